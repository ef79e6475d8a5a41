include = "signoff/fdeq_top.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_top.sdc"]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.9]

# PORT BUDGETS
# The functional budgets are the specification's; shift mode keeps the same
# delays against its 10 ns clocks.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ifft_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "edge_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 0.9]

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register port serves every transfer alone, so it ignores HBURST and HPROT as an AHB-Lite slave may, and HTRANS[1] alone tells an active transfer from an idle one"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bits outside the registers' fields are ignored on writes, as the interface specifies, and no field reaches above bit 23"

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

# CROSSINGS
# Both channels between the clocks hand over held data with a toggle, which
# the other side takes through a two-flop synchronizer (the specification,
# section Register port and crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_dsp.write_ack", "u_reg_slave.write_req", "u_snapshot_receive.acknowledge", "u_snapshot_send.request"]
reason = "request and acknowledge toggles of the write channel and the status channel, each into fdeq_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_reg_slave.write_addr", "u_reg_slave.write_data"]
reason = "held address and data of the write channel, stable from before the request toggles until its acknowledge returns, and taken in the DSP domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_send.snapshot"]
to = ["u_snapshot_receive.status"]
reason = "held status snapshot, loaded in the fabric domain only on the synchronized request and not changed until the acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.meta", "u_fabric_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the fabric reset enters the DSP domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_hclk_reset_sync.meta", "u_fabric_hclk_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the fabric reset enters the register port through its own reset synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_dsp_reset_hclk_sync.meta", "u_dsp_reset_hclk_sync.rst_n_out", "u_dsp_reset_sync.meta", "u_dsp_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the DSP reset is synchronized into both domains"

# POWER
# The workload run goes on past its sustained stretch with corner cases;
# power is taken from the sustained stretch alone.
[power]
to_ns = "workload_end_ns"
