# Sign-off configuration of the nidd_topo level; the specification's limits come from the locked file.
include = "signoff/nidd_topo.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nidd_topo.v"
def = "build/eco/nidd_topo.def"
gds = "build/fill/nidd_topo.gds"

# Feed points of the chip grid: five TopMetal1 taps a rail, as the floorplan stage finds them on the
# straps (power_sources.toml in its build folder); they move with the outline.
[power]
sources.VDD = [["TopMetal1", 34.800, 4.560], ["TopMetal1", 3754.800, 4.560], ["TopMetal1", 34.800, 2369.280], ["TopMetal1", 1874.800, 1183.140], ["TopMetal1", 1914.800, 4.560]]
sources.VSS = [["TopMetal1", 14.800, 4.150], ["TopMetal1", 3774.800, 4.150], ["TopMetal1", 14.800, 2369.690], ["TopMetal1", 1894.800, 1183.140], ["TopMetal1", 1894.800, 4.150]]

# The kit's extra DRC rules take two and a half hours on one core at this size. They are left
# out, as at a release of over 10,000 cells, and make drc-extra runs them in a configuration of
# its own. The density rules are judged on the filled GDS.
[decks]
extra_rules = false
density = true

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

# AHB-Lite: bit 0 of HTRANS tells SEQ from NONSEQ. The slave answers both alike, one word at a
# time, so only bit 1 (a transfer or not) is read.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ transfers alike; only HTRANS[1] decides a transfer"

# Memory BIST with stuck cells, in two-port SRAM stand-ins that replace the kit's models in this bench alone
[[extra_bench]]
top = "tb_bist_one_run"
files = ["tb/tb_ahb_master.sv", "tb/tb_jtag_driver.sv", "tests/mbist_fault/faulty_sram_2p.v", "tests/mbist_fault/tb_bist_one_run.sv"]
inc = ["tests/netlist"]
plusargs = [
  "+expect_fail=0000",
  "+stuck_in=u_growth. +stuck_address=154 +stuck_bit=5 +stuck_value=0 +expect_fail=0fff",
  "+stuck_in=u_growth. +stuck_address=33 +stuck_bit=14 +stuck_value=1 +expect_fail=0fff",
  "+stuck_in=g_bank[7]. +stuck_address=154 +stuck_bit=5 +stuck_value=0 +expect_fail=0080",
  "+stuck_in=g_engine[3]. +stuck_address=33 +stuck_bit=14 +stuck_value=1 +expect_fail=0800",
]

# MBIST_STATUS through the TAP, with every bit of the BIST crossings skewed at random
[[extra_bench]]
top = "tb_status_crossing"
files = ["tests/unit/control/tb_status_crossing.sv"]

# Clock-domain crossings
# The AHB side and the core meet through a request and acknowledge handshake, and the TAP and the
# BIST controller through a command request and a status word request, each with its acknowledge.
# Each control level passes a two-flop synchronizer wrapper; the words beside it are held by the
# sender from request to acknowledge and read only once the synchronized level has arrived.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.answer_q", "u_ahb_slave.host_req", "u_mbist.cmd_ack", "u_regs.host_ack", "u_regs.host_busy", "u_regs.reset_pending_q", "u_tap.cmd_req"]
reason = "handshake and status levels, each held by its sender until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_req", "u_tap.status_ack"]
reason = "request and acknowledge levels of the BIST status word's two-phase handshake, each toggled only once the other side has answered the last toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.host_addr", "u_ahb_slave.host_wdata", "u_ahb_slave.host_write", "u_ahb_slave.host_stage", "u_tap.cmd_abort", "u_tap.cmd_start"]
reason = "address, data and command words held from request to acknowledge, read once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_error", "u_regs.host_rdata"]
reason = "answer and read data held from acknowledge until the next request, read once the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_word"]
reason = "BIST status word held from request to acknowledge, read once the synchronized request arrives"

# The core reset reaches the AHB side only as data of its synchronizer, which tells the front end
# to end accesses with an ERROR response.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_sync.stage_q"]
modes = ["func", "mbist"]
reason = "core reset state sent to the AHB side through its synchronizer"

# The TAP reset also resets the BIST status sender on core_clk, so that a core reset never
# withdraws a status request. It is no reset synchronizer: the sender's flops are reset together
# with the TAP's end of the handshake, and at the release each of them already holds what its
# input gives but the first stage of the settle chain, which the sender waits out.
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_mbist.status_settle_q", "u_mbist.u_status_ack_sync.stage_q", "u_mbist.u_status_ack_sync.sync_q", "u_mbist.status_req"]
reason = "TAP reset of the BIST status sender on core_clk; at release every sender flop holds what its input gives but the first settle stage, and the sender sends only from the second"

# In test mode every reset comes straight from its pin, so core_rst_n also resets the AHB side.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "in capture the tester drives the resets from the pins and holds them still while the capture pulses run"

# The data transition limit that the constraints set, derived in the constraints chapter
[timing]
max_slew_ns = 1.0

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
