# Rows cut around the SRAMs

# The cut leaves a keep-out on every side of each SRAM for its pin access and
# the straps that join its supply pins.
lassign $::env(MACRO_PLACE_HALO) keep_out_x keep_out_y
cut_rows -halo_width_x $keep_out_x -halo_width_y $keep_out_y
