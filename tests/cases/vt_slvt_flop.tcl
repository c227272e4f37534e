# ONE SCAN FLOP SWAPPED FOR ITS SLVT TWIN
read_db $::env(VT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(SDF\w+)_ASAP7_75t_L$} $name {\1_ASAP7_75t_SL} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "vt_slvt_flop: [$inst getName] is now a $twin"
    write_db $::env(VT_SCRATCH)
    exit 0
  }
}
puts "vt_slvt_flop: FAIL no LVT scan flop in $::env(VT_DB)"
exit 1
