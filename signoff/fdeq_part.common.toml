[[mode]]
name = "func"
sdc = ["constraints/fdeq_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_part.sdc"]

# The register file counts with the specification's 2.5 mW, so its view is
# the kit's own without the internal power tables (see flow/kit).
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.no_power.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the partition's common test ports; its clock gates take scan_en, and its registers have synchronous resets that need no test bypass"

# PORT BUDGETS
# Derived from the top's budgets in the specification, section Port budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "west_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "east_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

# POWER
# The workload run goes on past its sustained stretch with corner cases;
# power is taken from the sustained stretch alone.
[power]
to_ns = "workload_end_ns"
