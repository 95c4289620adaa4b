# Butare-PS ECO 3 sign-off configuration

# This configuration is run from the patched copy (build/eco3/tree), whose
# design.json, RTL, bench, cases, model, specification and constraints carry
# ECOs 1 to 3. The copy's build folders are links to the checkout's.
include = ["signoff/butare_ps.limits.toml", "signoff/butare_ps.common.toml"]
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/butare_ps/eco3_ref/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/butare_ps/eco3/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/butare_ps/eco3/6_final.gds"

# The ECO edits ECO 2's final database in place and removes no cell. Fill
# cells that give way to new cells are not counted.
[frozen]
start = "build/orfs/results/ihp-sg13g2/butare_ps/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO size, derived in doc/spec.rst, section ECO 3
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets whose pins change, and the neighbours that the detailed router
# rewires for pin access beside the new cell
[[goal]]
figure = "nets_rerouted"
max = 90
