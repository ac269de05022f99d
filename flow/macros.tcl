# Bank sandwiches of the eight 512x32 macros

source [file join $::env(FRINGE_ROOT) flow geometry.tcl]

# Banks 0 and 1 form the upper row, 2 and 3 the lower one. Even banks are in
# the west column. Plane 0 faces its pins down into the bank channel and
# plane 1, mirrored, faces them up.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {u_bank\\?\[(\d)\\?\].*u_plane([01])[./]u_sram$} $name -> bank plane]} {
    error "macro $name is not a bank plane"
  }
  set x [expr {$bank % 2 ? $east_column : $west_column}]
  set row [expr {$bank < 2 ? "top" : "bottom"}]
  set y [set ${row}_plane$plane]
  set orientation [expr {$plane ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "placed $placed of 8 bank macros"
}
