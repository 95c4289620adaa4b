# Row cut around the SRAMs

# Cut the rows a keep-out wide around each SRAM, so no cell lands in front of
# its pins. The side keep-out is a setting of its own (MACRO_SIDE_HALO).
cut_rows -halo_width_x $::env(MACRO_SIDE_HALO) -halo_width_y $::env(MACRO_HALO)
