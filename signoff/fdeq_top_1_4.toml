include = ["signoff/fdeq_top.common.toml", "signoff/fdeq_top_1_4.frozen.toml"]
design = "design.json"

# Release 1.4 is a functional ECO of the routed top of release 1.3, around
# the ECO'd partition of release 1.4. The resynthesized netlist of the 1.4
# RTL is the reference of the equivalence check, so the patched layout is
# proved against the new RTL.
[files]
synth = "build/fdeq_top_1_4/synth/fdeq_top.v"
def = "build/fdeq_top_1_4/final/fdeq_top.def"
gds = "build/fdeq_top_1_4/final/fdeq_top.gds"

# PARTITION OF RELEASE 1.4
[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part_1_4/views/fdeq_part.lef"
gds = "build/fdeq_part_1_4/final/fdeq_part.gds"
lib = { slow = "build/fdeq_part_1_4/views/fdeq_part_slow.lib", fast = "build/fdeq_part_1_4/views/fdeq_part_fast.lib", typical = "build/fdeq_part_1_4/views/fdeq_part_typical.lib" }
report = "build/signoff/fdeq_part_1_4/report.json"

# FROZEN BASE
# The routed top of release 1.3, in the included [frozen] table. Only the
# cells that the patch removes and the registers it adds may differ there,
# besides the router's incremental wires.

# TARGETS OF THE RELEASE
# Release 1.3's targets on the top's own cells and its own power at the
# workload, with the partitions counted as macros, each with its own run's
# power, and no cell of the base moved.
[[goal]]
figure = "placed_cells"
max = 25000

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 15.9

[[goal]]
figure = "cells_moved"
max = 0

# TESTS OF RELEASE 1.4
# design.json lists twelve runs, as many as a bench may have, so the tests
# of the three mends of release 1.4 run as further runs of the same bench.
[[extra_bench]]
top = "fdeq_tb"
files = ["sim/fakeregfile_64x64.sv", "sim/ICGx1_ASAP7_75t_L.sv", "tb/fdeq_tb_pkg.sv", "tb/fdeq_tb.sv"]
plusargs = ["+test=fabric_flight +seed=13", "+test=swap_writes +seed=13", "+test=status_restart +seed=13"]

# PARITY COUNTS ACROSS A DSP RESET
# A bench of its own, since the main bench is locked: a failing block's
# parity pulse meets the fall of rst_n, swept over 12 edges, and every parity
# count must read 0 after each release (the specification, section Resets).
# The project's own check runs it as well, and on a bad input.
[[extra_bench]]
top = "parity_reset_tb"
files = ["sim/fakeregfile_64x64.sv", "sim/ICGx1_ASAP7_75t_L.sv", "tb/parity_reset_tb.sv"]
plusargs = ["+seed=14"]

# CROSSINGS OF RELEASE 1.4
# The status channel restarts with no toggle in flight: the hclk end clears
# its request synchronizer from one register after the DSP reset flag, and
# the clk end keeps its acknowledge synchronizer clear after its own reset
# until the hclk end's flushing flag has crossed (the specification, section
# Register port and crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_send.request"]
gated_by = ["u_fabric_hclk_reset_sync.rst_n_out", "dsp_up_hclk"]
reason = "the status request synchronizer is cleared in the hclk end's flush, which follows the fabric reset and the DSP reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_receive.acknowledge"]
gated_by = ["u_dsp_reset_sync.rst_n_out", "u_fabric_reset_sync.rst_n_out", "u_snapshot_send.waiting"]
reason = "the status acknowledge synchronizer is cleared while the clk end is in reset and until the hclk end has flushed"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_receive.flushing"]
reason = "the hclk end's flushing flag, a register, into its own fdeq_sync2 on the clk end, which waits for it after a reset"
