# Row cut around the SRAMs

# Cut the rows a halo wide around each SRAM, so no cell lands in its keep-out.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
