# Butare-PS ECO 1 sign-off configuration

# This configuration is run from the patched copy (build/eco1/tree), whose
# design.json, RTL, bench, cases, model and specification carry the change.
# The copy's build/orfs is a link to the checkout's.
include = ["signoff/butare_ps.limits.toml", "signoff/butare_ps.common.toml"]
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/butare_ps/eco1_ref/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/butare_ps/eco1/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/butare_ps/eco1/6_final.gds"

# The ECO edits the base's final database in place. The one logic cell it
# removes is the push-start NAND, whose site its replacement takes. Fill
# cells that give way to new cells are not counted.
[frozen]
start = "build/orfs/results/ihp-sg13g2/butare_ps/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_70405_"]
reason = "ECO 1 replaces the peak detector's push-start gate, a three-input NAND of the room comparator and list_done, with a two-input gate of the new room"

# ECO size, derived in doc/spec.rst, section ECO 1
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 23 nets whose pins change, and the neighbours that the detailed router
# rewires for pin access beside the new cells
[[goal]]
figure = "nets_rerouted"
max = 110
