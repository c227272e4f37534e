# Writes a copy of a stitched database in which one chain skips a flop, whose scan input is
# tied to the chain's port instead, which check_scan must reject
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set victim $inst
      break
    }
  }
}
if {$victim eq ""} {
  error "bad_scan: no stitched scan flop found"
}

set si [$victim findITerm SI]
$si disconnect
$si connect [[$block findBTerm scan_in\[0\]] getNet]
puts "bad_scan: [$victim getName] SI moved to scan_in\[0\]"

write_db $::env(BAD_DB)
