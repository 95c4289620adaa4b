# Butare-PS ECO 2 sign-off configuration

# This configuration is run from the patched copy (build/eco2/tree), whose
# design.json, RTL, bench, cases, model, specification and constraints carry
# ECO 1 and ECO 2. The copy's build folders are links to the checkout's.
include = ["signoff/butare_ps.limits.toml", "signoff/butare_ps.common.toml"]
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/butare_ps/eco2_ref/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/butare_ps/eco2/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/butare_ps/eco2/6_final.gds"

# The ECO edits ECO 1's final database in place. The one cell it removes is
# ECO 1's gate on bit 0 of the ID read, which revision 0x0102 reads as 0.
# Fill cells that give way to new cells are not counted.
[frozen]
start = "build/orfs/results/ihp-sg13g2/butare_ps/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco1_block_id"]
reason = "ECO 2 sets bit 1 of the ID read in place of bit 0 for BLOCK_ID 0x4250_0102, so ECO 1's gate on bit 0 comes out"

# ECO size, derived in doc/spec.rst, section ECO 2
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 10 nets whose pins change, and the neighbours that the detailed router
# rewires for pin access beside the new cells
[[goal]]
figure = "nets_rerouted"
max = 90
