# A copy of a database whose free slots stand in a given order: buffers and
# nets are made and then removed, first to last or last to first
# (RENUMBER_ORDER), which leaves the same design behind.

read_db $::env(RENUMBER_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set made {}
for {set i 0} {$i < 40} {incr i} {
  set inst [odb::dbInst_create $block $master free_slot_buffer_$i]
  set net [odb::dbNet_create $block free_slot_net_$i]
  [$inst findITerm A] connect $net
  lappend made [list $inst $net]
}
if {$::env(RENUMBER_ORDER) eq "reverse"} {
  set made [lreverse $made]
}
foreach pair $made {
  lassign $pair inst net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
write_db $::env(RENUMBER_COPY)
