# Rows around the SRAMs

# Cut the rows inside each SRAM's keep-out, which also clears the channel between the columns
# and the gap between back-to-back rows
lassign $::env(SRAM_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
