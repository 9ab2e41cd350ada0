# Sign-off configuration of the nidd_topo level; the specification's limits come from the locked file.
include = "signoff/nidd_topo.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nidd_topo.v"
def = "build/route/nidd_topo.def"
gds = "build/route/nidd_topo.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# Budgets of the ports that the specification leaves to the block: the chip releases each reset
# from its own synchronizer on that reset's clock, in the window of that clock's data ports.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]

# The test host gets 10 ns of each 25 ns half period of tck.
[[timing.port]]
name = "trst_n"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "jtag_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The tester gets 40% of the scan clock's period on each side.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In shift mode the functional ports keep their budgets against the 40 ns clocks.
[[timing.port]]
name = "twr_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "clu_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers: the chip's clock tree ends in a drive 8 buffer, and every other input comes from a
# chip-level register through a drive 4 buffer; outputs drive about 100 um of wire.
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15
