set_thread_count $::env(FLOW_THREADS)
set reports $::env(ECO_RESULTS)/reports
file mkdir $reports

# LIBERTY AT SS AND FF
source $::env(PLATFORM_TCL)
define_corners SS FF
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner FF $library
}
# ROUNDS
# Round 1 patches the start database and routes the changed nets. Round 2 reads round 1's
# routed database with its extracted parasitics and repairs what routing took, since the
# placement estimates of the changed nets read low (eco-5: -116.7 ps after routing against
# +14.6 ps at global route).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_out [dict get {1 5_2_eco 2 5_3_eco} $eco_round]
if {$eco_round == 1} {
  read_db $::env(ECO_START)/final.odb
} else {
  read_db $::env(ECO_RESULTS)/5_2_eco.odb
}
set block [ord::get_db_block]

# Pins of every net at the start, to find the nets that the change touches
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

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# PATCH
if {$eco_round == 1} {
  source eco/flow/patch.tcl
} else {
  set new_insts {}
  source eco/flow/fill.tcl
}
set patched [dict create]
foreach inst $new_insts {
  dict set patched [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS
# Nets whose pins the patch changed, new ones and frozen ones with new loads alike, are
# estimated from placement. Every other net takes the start's extracted parasitics, read
# over the estimate from a copy without the changed nets: read in full, the SPEF gave a
# reused decode net only its old wire, and eco-3 routed a 71 um branch on it unrepaired. The
# SDC takes its port budgets from arrivals, so the SPEF is read again after it.
if {$eco_round == 1} {
  set patched_nets [open $::env(ECO_RESULTS)/patched_nets.txt w]
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pins_of $net])} {
      puts $patched_nets [$net getName]
    }
  }
  close $patched_nets
  set kept_spef $::env(ECO_RESULTS)/start_kept.spef
  puts [exec $::env(PYTHON_EXE) eco/flow/spef_without.py $::env(ECO_RESULTS)/start.spef \
    $::env(ECO_RESULTS)/patched_nets.txt $kept_spef]
} else {
  set kept_spef $::env(ECO_RESULTS)/5_2_eco.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $kept_spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner {SS FF} {
  read_spef -corner $corner $kept_spef
}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# LATE CLOCK PINS
# From the second round on, on the routed change's parasitics, ahead of repair, so that repair
# mends what the stronger clock buffers do to hold
# A cell swapped after the SPEF was read, even one swapped back after a trial, leaves the
# parasitics in a state that repair refuses (EST-0104), so they are set up again as above once
# the guard has run.
set clock_resized {}
if {$eco_round == 2} {
  source eco/flow/clock_latency.tcl
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $kept_spef
  }
}

# REPAIR
# On the whole design, as in the frozen change stage. Start cells that repair resizes are
# reported with the new ones.
# Round 2 keeps 60 ps of setup margin, as the frozen flow does at global route and for the
# same paths: the AHB-Lite read paths cross the die twice, and the nets that a round routes
# again read 40 to 70 ps slower once routed than their estimates (eco-5: +15.3 ps at round 2's
# global route with a 15 ps margin, -54.3 ps after its route).
set setup_margin [expr {$eco_round == 1 ? 5.0 : 60.0}]
set hold_margin 5.0
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# No start cell may move. A start cell that repair made wider than the free room beside it
# (fill aside) gets its old size back and is kept from repair, and repair runs again, up to
# three passes. eco-3 moved two such cells to other rows.
set kept_size {}
for {set pass 1} {$pass <= 3} {incr pass} {
  # A driver that got its old size back is kept from repair, so its slew is mended with
  # buffers instead (eco-8: an INVx1 with six loads read 386 ps against 320 ps)
  if {$pass > 1} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
  }
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
  set rows [cells_by_row]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $patched $name] || ![dict exists $before $name] || [[$inst getMaster] isFiller]} {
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
  puts "change: round $eco_round, repair pass $pass, $restored start cells given their old size back"
  if {!$restored} {
    break
  }
}
foreach inst $kept_size {
  $inst setDoNotTouch false
}
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} > $reports/change_${eco_round}_setup.rpt
report_checks -path_delay min -corner FF -format full_clock_expanded -fields {slew cap fanout} > $reports/change_${eco_round}_hold.rpt

# LEGALIZATION OF THE REPAIR CELLS
# New cells go to the nearest run of fill that holds them. A resized start cell that
# now overlaps a neighbour moves the same way, and one that only overlaps fill takes
# that fill out.
set rows [cells_by_row]

# Candidates are listed first, since taking out fill would leave stale handles in a
# list of every instance
set candidates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    lappend candidates $inst
  }
}
set movable {}
set resized 0
foreach inst $candidates {
  set name [$inst getName]
  set master ""
  if {[dict exists $patched $name]} {
    set master [dict get $patched $name]
  } elseif {[dict exists $before $name]} {
    set master [lindex [dict get $before $name] 1]
  }
  if {$master ne ""} {
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
    lassign [overlaps $inst $rows] cells fill
    if {!$cells} {
      remove_fill $fill
      continue
    }
  }
  lappend movable $inst
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set spot [free_spot $x $y $width]
  if {$spot eq ""} {
    error "change: no free run of fill near $name"
  }
  lassign $spot x y
  remove_fill [fill_in [expr {$x - 2 * $site_width}] $y [expr {$x + $width + 2 * $site_width}] [expr {$y + 1}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "change: [llength $movable] cells to place after repair, $resized start cells resized, [llength $fill_removed] fill cells taken out in all"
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
check_placement -verbose

# NETS ROUTED AGAIN
# Only the nets whose pins changed. A neighbour whose pin loses its access point stops
# the route with DRT-1231, and the route stage then routes that net again as well.
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pins_of $net])} {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "change: round $eco_round, [llength $nets] nets routed again"

# Nets routed again, for the report
set file [open $::env(ECO_RESULTS)/[dict get {1 nets_rerouted.txt 2 nets_rerouted_2.txt} $eco_round] w]
foreach net $nets {
  puts $file [$net getName]
}
close $file

write_db $::env(ECO_RESULTS)/${eco_out}_groute.odb
