# Rows clear of the macros

source [file join $::env(FRINGE_ROOT) flow geometry.tcl]

# The keep-out above and below a macro is 5 um, so that the read registers can
# sit at its pins. Across, it takes half the gap between the columns, which
# leaves no row there. Cells in that gap would have no TopMetal1 strap above
# their rails and no room for their nets.
cut_rows -halo_width_x [expr {$column_gap / 2 + 0.5}] -halo_width_y 5
