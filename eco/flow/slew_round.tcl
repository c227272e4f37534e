set_thread_count $::env(FLOW_THREADS)
set reports $::env(ECO_RESULTS)/reports
file mkdir $reports

# SLEW ROUND
# Runs on a routed change with its own extracted parasitics, which equal sign-off's: on eco-9's
# final database both read 392.6 ps at the worst scan-enable pin. The change rounds time their
# new nets on placement estimates, and two kinds of net read far better there than once routed
# (eco-9, estimate against extraction):
#  - a repair buffer's scan-enable net with 77 loads over 30 um: 168 ps against 393 ps, with
#    the same wire capacitance (15.0 and 16.3 fF), so the wire's resistance is under-read;
#  - a frozen INVx1 whose net the change took 30 um south: 211 ps against 359 ps, with 13.9 and
#    24.3 fF of wire, since the routed net detours.
# Of eco-9's nets with five pins or more, the 2,617 that read over 100 ps routed read at most
# 2.8 times (median 1.1) their estimate. This round finds every pin over the target on the
# extracted parasitics at SS, TT and FF, and repairs only there. The nets that repair makes are
# estimated with the signal wire's resistance and capacitance scaled by ECO_SLEW_R_SCALE and
# ECO_SLEW_C_SCALE: at 2.5 and 1.75, eco-9's final database estimates the first net above at
# 421.7 ps and the second at 347.3 ps (3% under its routed slew, which the target below and
# repair's 10% margin cover). The new cells are legalized into fill, their nets
# estimated again where they now stand, and repair runs again while a pin is over, up to three
# passes. A round that finds no pin over writes the file slew_clean and changes nothing.
set slew_limit 320.0
set slew_target [expr {0.95 * $slew_limit}]
set r_scale [expr {[info exists ::env(ECO_SLEW_R_SCALE)] ? $::env(ECO_SLEW_R_SCALE) : 2.5}]
set c_scale [expr {[info exists ::env(ECO_SLEW_C_SCALE)] ? $::env(ECO_SLEW_C_SCALE) : 1.75}]

# LIBERTY AT SS, TT AND FF
# Sign-off judges slew at all three, and TT read above SS at the worst pin in eco-9
source $::env(PLATFORM_TCL)
define_corners SS TT FF
foreach {corner files} [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] {
  foreach library [concat $files $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_RESULTS)/5_2_eco.odb
set block [ord::get_db_block]

proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [pins_of $net]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc changed_nets {} {
  global block net_pins
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pins_of $net])} {
      lappend nets $net
    }
  }
  return $nets
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
set new_insts {}
source eco/flow/fill.tcl

# PARASITICS
# Every net from the routed round's extraction; a net that this round changes is estimated
# with the scaled wire, from a copy of the extraction without it
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> wire_r wire_c]} {
  error "slew_round: no signal wire RC in $::env(PLATFORM_DIR)/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$r_scale * $wire_r}] -capacitance [expr {$c_scale * $wire_c}]
puts "slew_round: new nets estimated at [expr {$r_scale * $wire_r}] resistance and [expr {$c_scale * $wire_c}] capacitance a micron"
set routed_spef $::env(ECO_RESULTS)/5_2_eco.spef
proc load_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
}
load_parasitics $routed_spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
load_parasitics $routed_spef
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set_max_transition $slew_target [current_design]

# Pins over the target at any corner, from OpenSTA's report, each as pin and slew
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew_round: line not understood in $report: $line"
    }
  }
  close $file
  return $found
}
proc summary {violators} {
  if {![llength $violators]} {
    return "none"
  }
  lassign [lindex [lsort -real -decreasing -index 1 $violators] 0] pin slew
  return "[llength $violators] pins, worst $pin [format %.1f $slew] ps"
}
set violators [slew_violators $reports/slew_round_routed.rpt]
puts "slew_round: pins over [format %.1f $slew_target] ps on the routed parasitics at SS, TT or FF: [summary $violators]"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
if {![llength $violators]} {
  close [open $::env(ECO_RESULTS)/slew_clean w]
  close [open $::env(ECO_RESULTS)/nets_rerouted_2.txt w]
  close [open $::env(ECO_RESULTS)/5_3_eco_extra_nets.txt w]
  puts "slew_round: nothing to repair, the routed database stands"
  exit
}

# REPAIR, LEGALIZATION AND ESTIMATE AGAIN
# As in the change rounds: no start cell may move, so a start cell that repair made wider than
# the free room beside it (fill aside) gets its old size back and is kept from repair. New cells
# go to the nearest run of fill that holds them, and detailed placement moves only them.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set kept_size {}
set legalized [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  for {set fit 1} {$fit <= 3} {incr fit} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
    set rows [cells_by_row]
    set restored 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [[$inst getMaster] isFiller]} {
        continue
      }
      set old [lindex [dict get $before $name] 1]
      if {$old eq [[$inst getMaster] getName]} {
        continue
      }
      lassign [overlaps $inst $rows] cells fill
      if {$cells} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        $inst setDoNotTouch true
        lappend kept_size $inst
        incr restored
      }
    }
    puts "slew_round: pass $pass, repair $fit, $restored start cells given their old size back"
    if {!$restored} {
      break
    }
  }
  # Hold, where the new buffers' loads took a path below the margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5.0 -setup_margin 20.0
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

  # Legalization: resized start cells take out the fill that they overlap; new cells not yet
  # legalized go to the nearest run of fill
  set rows [cells_by_row]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      lappend candidates $inst
    }
  }
  set movable {}
  foreach inst $candidates {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        lassign [overlaps $inst $rows] cells fill
        if {$cells} {
          error "slew_round: start cell $name overlaps a neighbour after its size was restored"
        }
        remove_fill $fill
      }
      continue
    }
    if {[dict exists $legalized $name]} {
      continue
    }
    lappend movable $inst
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set spot [free_spot $x $y $width]
    if {$spot eq ""} {
      error "slew_round: no free run of fill near $name"
    }
    lassign $spot x y
    remove_fill [fill_in [expr {$x - 2 * $site_width}] $y [expr {$x + $width + 2 * $site_width}] [expr {$y + 1}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set legalized $name 1
  }
  set moving [dict create]
  foreach inst $movable {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  puts "slew_round: pass $pass, [llength $movable] new cells legalized, [dict size $legalized] in all, [llength $fill_removed] fill cells taken out in all"

  # The changed nets estimated again where their cells now stand
  set file [open $::env(ECO_RESULTS)/slew_changed_nets.txt w]
  foreach net [changed_nets] {
    puts $file [$net getName]
  }
  close $file
  set kept_spef $::env(ECO_RESULTS)/slew_kept.spef
  puts [exec $::env(PYTHON_EXE) eco/flow/spef_without.py $routed_spef $::env(ECO_RESULTS)/slew_changed_nets.txt $kept_spef]
  load_parasitics $kept_spef
  set violators [slew_violators $reports/slew_round_pass_$pass.rpt]
  puts "slew_round: pass $pass, pins over [format %.1f $slew_target] ps after legalization: [summary $violators]"
  if {![llength $violators]} {
    break
  }
}
foreach inst $kept_size {
  $inst setDoNotTouch false
}
check_placement -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} > $reports/slew_round_setup.rpt
report_checks -path_delay min -corner FF -format full_clock_expanded -fields {slew cap fanout} > $reports/slew_round_hold.rpt

# NETS ROUTED AGAIN
set nets [lsort -unique [changed_nets]]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "slew_round: [llength $nets] nets routed again"
set file [open $::env(ECO_RESULTS)/nets_rerouted_2.txt w]
foreach net $nets {
  puts $file [$net getName]
}
close $file
write_db $::env(ECO_RESULTS)/5_3_eco_groute.odb
