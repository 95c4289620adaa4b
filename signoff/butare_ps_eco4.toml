# Butare-PS ECO 4 sign-off configuration

# This configuration is run from the patched copy (build/eco4/tree), whose
# design.json, RTL, bench, cases, model, specification and constraints carry
# ECOs 1 to 4. The copy's build folders are links to the checkout's.
include = ["signoff/butare_ps.limits.toml", "signoff/butare_ps.common.toml"]
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/butare_ps/eco4_ref/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/butare_ps/eco4/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/butare_ps/eco4/6_final.gds"

# The ECO edits ECO 3's final database in place. Fill cells that give way
# to new cells are not counted. The new registers of the test data register
# and the inverters that clock fail_held are new sinks of the tdr_tck tree.
[frozen]
start = "build/orfs/results/ihp-sg13g2/butare_ps/eco3/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco2_block_id", "eco3_block_id", "eco4_fail_clock_*", "u_tdr.done_last*", "u_tdr.fail_held*"]
reason = "ECO 4 sets bit 2 of the ID read in place of bits 0 and 1 for BLOCK_ID 0x4250_0104, so the gates of ECO 2 and ECO 3 on those bits come out, and it hangs done_last and the twelve fail_held registers, with the two inverters that clock fail_held on the falling edge, on leaves of the tdr_tck tree, whose existing cells stay as they are"

# ECO size, derived in doc/spec.rst, section ECO 4
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 72 nets whose pins change, and the neighbours that the detailed
# router rewires for pin access beside the new cells
[[goal]]
figure = "nets_rerouted"
max = 200
