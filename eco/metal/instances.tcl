read_db $::env(INSTANCES_DB)

# Every instance with its master, place, orientation and placement status, sorted by name
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  lappend rows [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] "\t"]
}
if {![llength $rows]} {
  error "instances: $::env(INSTANCES_DB) holds no instance"
}
set file [open $::env(INSTANCES_TABLE) w]
puts $file [join [lsort $rows] "\n"]
close $file
puts "instances: [llength $rows] instances of $::env(INSTANCES_DB) in $::env(INSTANCES_TABLE)"
