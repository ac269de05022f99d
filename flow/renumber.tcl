# The placed database again, with every object numbered in file order
#
# Global placement's timing-driven repair inserts buffers and removes those of
# its round before, and the removed objects' slots go back on the database's
# free lists in one of two orders (runs/rebuild-1). Later stages take those
# slots for their new cells and nets, and the detailed router reads pins in
# database order, so the order would decide which of two layouts a build
# reaches. This stage writes placement's database as DEF and reads that into
# a new database (renumber_read.tcl), which holds no free slot, so the clock
# tree and everything after it start from the same database whichever order
# the placer left.
#
# DEF holds no supply connection rules, no routing layer range and no block
# properties, so they are carried over as commands, and the new database must
# give back the same DEF and the same block summary (block_summary.tcl), or
# the stage fails.

set results $::env(RESULTS_DIR)
read_db $results/3_5_place_dp.odb
set block [ord::get_db_block]

write_def $results/3_6_renumber_in.def

source [file join $::env(FRINGE_ROOT) flow block_summary.tcl]

# Supply connection rules, the routing layer range and the block's
# properties, as the commands that make them again
set stream [open $results/3_6_renumber_connect.tcl w]
foreach rule [$block getGlobalConnects] {
  set command [list add_global_connection -net [[$rule getNet] getName] \
                 -inst_pattern [$rule getInstPattern] -pin_pattern [$rule getPinPattern]]
  if {[$rule getRegion] ne "NULL"} {
    error "renumber: a supply rule of [[$rule getNet] getName] is bound to a region, which this stage does not carry"
  }
  puts $stream $command
}
foreach {setter value} [::block_layers $block] {
  puts $stream "\[ord::get_db_block\] $setter $value"
}
# A new property goes to the head of the list, so they are made last first
foreach property [lreverse [::block_properties $block]] {
  lassign $property kind name value
  puts $stream "odb::db${kind}Property_create \[ord::get_db_block\] [list $name $value]"
}
close $stream

set stream [open $results/3_6_renumber_in.summary w]
puts $stream [::block_summary $block]
close $stream

set ::env(RENUMBER_DEF) $results/3_6_renumber_in.def
set ::env(RENUMBER_CONNECT) $results/3_6_renumber_connect.tcl
set ::env(RENUMBER_OUT) $results/3_6_renumber
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join $::env(FRINGE_ROOT) flow renumber_read.tcl] >@ stdout 2>@ stderr

foreach kind {def summary} {
  if {[catch {exec cmp $results/3_6_renumber_in.$kind $results/3_6_renumber.$kind} message]} {
    error "renumber: the new database does not give back the placed database's $kind: $message"
  }
}
file copy -force $results/3_6_renumber.odb $results/3_place.odb
puts "renumber: 3_place.odb holds [llength [$block getInsts]] instances and [llength [$block getNets]] nets in file order"
