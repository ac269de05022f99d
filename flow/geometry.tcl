# Bank sandwiches, columns and channels in microns

set bank_channel 180.0
set column_gap 40.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match RM_IHPSG13_2P_512x32_* [$master getName]]} {
      lappend sram_masters $master
    }
  }
}
if {[llength $sram_masters] != 1} {
  error "expected one 2P 512x32 macro master, found [llength $sram_masters]"
}
set sram_master [lindex $sram_masters 0]
set macro_width [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height [ord::dbu_to_microns [$sram_master getHeight]]

# Columns are snapped down to the site grid and rows to the row grid, so a
# macro flush with the east or north edge may sit up to one step inside it.
set site_width 0.48
set row_height 3.78
set east_column [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]
set west_column [expr {$core_left + floor(($east_column - $column_gap - $macro_width - $core_left) / $site_width) * $site_width}]

set top_plane0 [expr {$core_bottom + floor(($core_top - $macro_height - $core_bottom) / $row_height) * $row_height}]
set top_plane1 [expr {$core_bottom + floor(($top_plane0 - $bank_channel - $macro_height - $core_bottom) / $row_height) * $row_height}]
set bottom_plane1 $core_bottom
set bottom_plane0 [expr {$core_bottom + ceil(($macro_height + $bank_channel) / $row_height) * $row_height}]

set middle_channel_bottom [expr {$bottom_plane0 + $macro_height}]
set middle_channel_top $top_plane1
if {$middle_channel_top - $middle_channel_bottom < 100.0} {
  error "the channel between bank rows is only [expr {$middle_channel_top - $middle_channel_bottom}] um high"
}
