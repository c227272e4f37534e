set_thread_count $::env(FLOW_THREADS)

# CLOCK SLEW GUARD
# Sign-off judges the clock pins' slew at TT against 60 ps. The frozen design's worst pin read
# 58.8 ps (route-8), and the change's new wires beside its leaf net took it to 60.6 ps in eco-5
# although the net itself was not touched. After the second round's repair, every clock pin
# whose TT slew is above 57 ps has its driver made one size stronger, as long as the stronger
# cell fits where it stands (fill aside), until it reads 57 ps or less. On route-8's database
# BUFx8 to BUFx10 took that pin from 60.6 to 57.7 ps and BUFx12 to 56.6 ps.
source $::env(PLATFORM_TCL)
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set database $::env(ECO_RESULTS)/5_3_eco_groute.odb
read_db $database
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(ECO_RESULTS)/5_2_eco.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(ECO_RESULTS)/5_2_eco.spef

set limit 57.0
set ladder {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
source eco/flow/fill.tcl

# Clock pins of registers and clock gates, with their TT slew (the kit times in ps)
proc clock_pins {} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend found [list $pin $slew]
  }
  return $found
}
proc overlapping_cells {inst} {
  set box [$inst getBBox]
  set cells {}
  set fill {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      if {[[$other getMaster] isFiller]} {
        lappend fill $other
      } elseif {![[$other getMaster] isBlock]} {
        lappend cells $other
      }
    }
  }
  return [list $cells $fill]
}

set resized {}
foreach entry [clock_pins] {
  lassign $entry pin slew
  if {$slew <= $limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  set name [$driver getName]
  while {$slew > $limit} {
    set step [lsearch -exact $ladder [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      puts "clock_slew: [get_full_name $pin] reads [format %.1f $slew] ps, and its driver $name has no stronger size"
      break
    }
    set old [$driver getMaster]
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
    lassign [overlapping_cells $driver] cells fill
    if {[llength $cells]} {
      $driver swapMaster $old
      puts "clock_slew: [get_full_name $pin] reads [format %.1f $slew] ps, and a stronger $name would overlap [[lindex $cells 0] getName]"
      break
    }
    remove_fill $fill
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend resized $name
    puts [format "clock_slew: %s now %s, %s reads %.1f ps at TT" $name [[$driver getMaster] getName] [get_full_name $pin] $slew]
  }
}
set worst 0.0
foreach entry [clock_pins] {
  set worst [expr {max($worst, [lindex $entry 1])}]
}
puts [format "clock_slew: %d drivers made stronger, worst clock pin slew %.1f ps at TT" [llength [lsort -unique $resized]] $worst]
write_db $database
