# Writes a copy of a placed database with a macro turned R180 and one AXI4 pin on the
# north edge, which check_floorplan must reject
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set macro [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
}] {.+}] 0]
set inst [$block findInst $macro]
$inst setPlacementStatus PLACED
$inst setOrient R180
puts "bad_floorplan: $macro turned R180"

set die [$block getDieArea]
set term [$block findBTerm m_axi_arvalid]
foreach pin [$term getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set width [$box getDX]
  set height [$box getDY]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {[$die xMax] / 2}]
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
puts "bad_floorplan: m_axi_arvalid moved to the north edge"

write_db $::env(BAD_DB)
