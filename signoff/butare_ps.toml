# Butare-PS sign-off configuration

include = ["signoff/butare_ps.limits.toml", "signoff/butare_ps.common.toml"]
design = "design.json"

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/orfs/results/ihp-sg13g2/butare_ps/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/butare_ps/$variant/$stage.odb"
gds = "build/orfs/results/ihp-sg13g2/butare_ps/$variant/6_final.gds"
