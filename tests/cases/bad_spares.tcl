# Writes a copy of a database with spares, one spare removed and one moved, which
# check_floorplan must reject
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set removed [$block findInst spare_c3_nand2_1]
set moved [$block findInst spare_n05_inv_0]
if {$removed eq "NULL" || $moved eq "NULL"} {
  error "bad_spares: spare_c3_nand2_1 or spare_n05_inv_0 is not in $::env(CHECK_DB)"
}
# A dont_touch instance can't be destroyed (ODB-0362), nor its pins taken off a dont_touch
# net (ODB-0372)
$removed setDoNotTouch 0
[[$removed findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $removed
puts "bad_spares: spare_c3_nand2_1 removed"

lassign [$moved getLocation] x y
# A FIRM instance can't be moved (ODB-0359), so it is placed and made FIRM again
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * $site}] $y
$moved setPlacementStatus FIRM
puts "bad_spares: spare_n05_inv_0 moved by ten sites"

write_db $::env(BAD_DB)
