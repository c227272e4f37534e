# Writes a copy of a database with m_axi_arvalid moved one pin slot (0.192 um) east,
# which check_pins must reject
read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(0.192 * $dbu)}]
foreach pin [[$block findBTerm m_axi_arvalid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$corners
}
puts "moved_pin: m_axi_arvalid moved 0.192 um east"
write_db $::env(BAD_DB)
