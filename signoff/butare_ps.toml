# Butare-PS sign-off configuration

include = "signoff/butare_ps.limits.toml"
design = "design.json"

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/orfs/results/ihp-sg13g2/butare_ps/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/butare_ps/$variant/$stage.odb"
gds = "build/orfs/results/ihp-sg13g2/butare_ps/$variant/6_final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into chains at placement"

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
from = ["u_reg_port/held_*", "u_reg_port/rdata_hold"]
reason = "address, write flag and data are held while the request is up, and read data while the acknowledge is up"

# memory BIST start and status
[[crossing]]
scheme = "synchroniser"
from = ["bist_run"]
reason = "BIST start from the test data register's update stage"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
reason = "BIST done into the test data register"

[[crossing]]
scheme = "static"
from = ["bist_fail"]
reason = "fail bits are stable from before done rises until the next run, and are captured only after done is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "tdr_trst_n"]
modes = ["func"]
reason = "each domain releases its reset through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the registers' resets directly"
