# Butare-PS sign-off settings shared by the base and its ECOs

# The kit's extra DRC rule sets run on one thread each, and two of them had
# not finished after two hours on this die (runs P3 and R1; the other four
# and the main deck found no marker). A release leaves them out above 10,000
# cells, so every run does the same.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

# scan_clk outside test, where it reaches only the deselected clock mux inputs
[[timing.port]]
name = "scan_clk"
modes = ["func", "bist"]
input_ns = [0.0, 8.0]

# scan_in outside test, where the chain heads are idle tester pins given
# half the clk period; the tester drives them only in shift and capture
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

# lockup latches where a chain passes from the port_clk root to core_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain's data half a scan cycle where the two clock roots' insertion delays differ"

# register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored, and no writable register has bits above 23"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into chains at placement"

# The chain that holds the register port's reg_clk flops ends on one of them,
# so in the functional modes its scan_out shows a reg_clk register on a port
# timed against clk. The tester reads scan_out only in the test modes. Which
# flop ends the chain follows the placement (access_wdata in R2, access_addr
# in R4, another in R5), so the entry names the unit.
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out*"]
modes = ["func", "bist"]
reason = "scan_out is observed only in shift and capture, where both clock roots carry scan_clk"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request"]
reason = "four-phase request from the reg_clk half, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/acknowledge"]
reason = "four-phase acknowledge from the clk half, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write", "u_reg_port/rdata_hold"]
reason = "address, write flag and data are held while the request is up. Read data is loaded only at the clk edge that raises the acknowledge, which the reg_clk half answers at most once, and is not loaded again before the request falls and rises, or, after rst_n, before the core leaves reset, which is after the reg_clk half has stopped answering"

# memory BIST status
# bist_run, the BIST start from the test data register, is held by case
# analysis in every mode, so it makes no crossing to list.
[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
reason = "BIST done into the test data register"

[[crossing]]
scheme = "qualified"
from = ["u_acc.u_acc_a*_b*.bist_fail", "u_profile.u_prof_b*.bist_fail"]
reason = "the test data register samples the fail bits into fail_held only while done_sync is 0 and shows the held sample only while done_sync and done_last are 1, so the sample shown was taken half a tck cycle after one sample of done at 1 and before the next, while a reset or a new run had not yet cleared them"

# resets
# reg_rst_n and tdr_trst_n clear their own domains at once and are released
# there through a two-flop synchronizer. rst_n reaches the clk domain and
# the reg_clk half of the register port only as the data of a synchronizer,
# so both its edges arrive on clock edges.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_test_ctrl.u_core_reset.*", "u_test_ctrl.u_port_core_reset.*"]
modes = ["func", "bist"]
reason = "the core and the reg_clk half of the register port each sample rst_n in a two-flop synchronizer, so that neither its assertion nor its release changes a register between edges of its clock"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n", "tdr_trst_n"]
modes = ["func", "bist"]
reason = "reg_rst_n and tdr_trst_n each clear only their own domain at once and are released there through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the registers' resets directly"

# coverage exclusions
[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "the March state is only ever loaded with the six codes of state_t and reset sets IDLE, so no input leads to codes 6 and 7"

# power
[power]
workload = "test=workload"
mode = "func"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
