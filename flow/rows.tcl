# Rows clear of the macros

# The keep-out is 5 um so that the read registers can sit at the macro pins.
cut_rows -halo_width_x 5 -halo_width_y 5
