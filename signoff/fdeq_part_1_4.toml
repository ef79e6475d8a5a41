include = ["signoff/fdeq_part.limits.toml", "signoff/fdeq_part.common.toml", "signoff/fdeq_part_1_4.frozen.toml"]
design = "eco/fdeq_part.json"

# Release 1.4 is a functional ECO of the routed partition of releases 1.0
# and 1.1, with the read-enable change of release 1.2 and the valid
# pipeline change of release 1.4. The resynthesized netlist of the 1.4 RTL
# is the reference of the equivalence check, so the patched layout is proved
# against the new RTL.
[files]
synth = "build/fdeq_part_1_4/synth/fdeq_part.v"
def = "build/fdeq_part_1_4/final/fdeq_part.def"
gds = "build/fdeq_part_1_4/final/fdeq_part.gds"

# FROZEN BASE
# The routed partition of releases 1.0 and 1.1, in the included [frozen]
# table. Only the cells that the patch removes may differ there, besides
# the added gates and the router's incremental wires.

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

# TESTS OF RELEASE 1.4
# The partition's bench is the top's, whose twelve runs are all listed, so
# the tests of the three mends of release 1.4 run as further runs of it.
[[extra_bench]]
top = "fdeq_tb"
files = ["build/src/rtl/est/fdeq_est_correlate.sv", "build/src/rtl/est/fdeq_est_normalize.sv", "build/src/rtl/est/fdeq_est_reciprocal.sv", "build/src/rtl/est/fdeq_est_mult.sv", "build/src/rtl/est/fdeq_est_round.sv", "build/src/rtl/est/fdeq_est_smooth.sv", "build/src/rtl/est/fdeq_est.sv", "build/src/rtl/top/fdeq_parity_count.sv", "build/src/rtl/top/fdeq_snapshot_send.sv", "build/src/rtl/top/fdeq_snapshot_receive.sv", "build/src/rtl/top/fdeq_cfg_dsp.sv", "build/src/rtl/top/fdeq_reg_slave.sv", "build/src/rtl/top/fdeq_top.sv", "sim/fakeregfile_64x64.sv", "sim/ICGx1_ASAP7_75t_L.sv", "tb/fdeq_tb_pkg.sv", "tb/fdeq_tb.sv"]
plusargs = ["+test=fabric_flight +seed=13", "+test=swap_writes +seed=13", "+test=status_restart +seed=13"]
