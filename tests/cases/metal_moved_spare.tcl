read_db $::env(MOVE_DB)
set inst [[ord::get_db_block] findInst $::env(MOVE_SPARE)]
if {$inst eq "NULL"} {
  error "move_spare: no instance $::env(MOVE_SPARE)"
}
lassign [$inst getLocation] x y
set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
# A FIRM instance refuses a new origin, so its status is lifted for the move and set again
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus $status
puts "move_spare: $::env(MOVE_SPARE) moved by one site ([expr {$site / double([[ord::get_db_block] getDbUnitsPerMicron])}] um) to the east"
write_db $::env(MOVE_OUT)
write_def $::env(MOVE_DEF)
