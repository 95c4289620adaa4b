# Row cut around the SRAMs

# Cut the rows a keep-out wide in front of each SRAM's pin edge and behind it,
# but only 2 um at its sides. The rows in the 60 um gaps between SRAMs then
# reach a TopMetal1 strap of each supply: cut 10 um short at both sides,
# their 40 um of rail met a strap of one supply only, and the other supply
# hung on a short strap piece (17.5 mV of VSS drop there in run R2, against
# 7.7 mV on VDD).
cut_rows -halo_width_x $::env(MACRO_SIDE_HALO) -halo_width_y $::env(MACRO_HALO)
