set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_RESULTS)/reports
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
# A round reads ECO_IN and writes ECO_OUT. A second round repairs what the first
# round's own routes took from the margins.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
read_db $::env(FLOW_RESULTS)/$eco_in.odb
set block [ord::get_db_block]

# EXTRACTION
# Extraction drops the router's patches, so it runs in a session of its own, this script
# again with ECO_EXTRACT set
set spef $::env(FLOW_RESULTS)/${eco_out}_input.spef
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
set ::env(ECO_EXTRACT) 1
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

# The SDC takes its port budgets from arrivals on these parasitics, so the SPEF is read
# again after it
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# MISSES
# Setup at SS and hold at both corners, each against a small margin
set setup_margin 5.0
set hold_margin 5.0
proc misses {side corner margin} {
  return [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]]
}
set counts [dict create]
foreach {side corner margin} [list max SS $setup_margin min SS $hold_margin min FF $hold_margin] {
  dict set counts "$side $corner" [misses $side $corner $margin]
}
dict set counts slew [sta::max_slew_violation_count]

# LATE CLOCK PINS
# Balanced on global routes, some branches arrive a few picoseconds above the insertion
# limit once routed. 3 ps are kept for the sign-off reading.
set insertion_limit 347.0
proc late_clock_pins {limit} {
  set latency [dict create]
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $sinks {
      dict set latency $pin [dict get $corners SS]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {wclk rclk} {
      set pin [get_pins "[$inst getName]/$name"]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict set latency $pin [dict get $corners SS]
      }
    }
  }
  set late {}
  dict for {pin seconds} $latency {
    if {$seconds * 1e12 > $limit} {
      lappend late [sta::sta_to_db_pin $pin]
    }
  }
  return $late
}
dict set counts clock [llength [late_clock_pins $insertion_limit]]
puts "eco: endpoints within the margin and slew violations before the change: $counts"

# With ECO_REPAIR=0 the routed database goes on unchanged, for a database whose change
# the router can't finish
if {$::env(ECO_REPAIR) eq "0"} {
  puts "eco: repairs switched off, the routed database goes on unchanged"
  write_db $::env(FLOW_RESULTS)/$eco_out.odb
  write_def $::env(FLOW_RESULTS)/$eco_out.def
  exec $::env(PYTHON_EXE) flow/layout_image.py $::env(FLOW_RESULTS)/$eco_out.def $reports/$eco_out.png
  exit
}

# CHANGE
# Unchanged cells are locked for the legalization, so that only new and resized cells
# move, and the nets whose pins changed are routed again. Slew is repaired with 15% of
# margin: repaired with none, the scan_en tree still read up to 8% over the limit at
# sign-off (12 pins at FF).
set changed 0
set nets {}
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
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked [$inst getName]
  }
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# The balance pad nearest a late pin, up to five stages above it and through clock
# gates, is taken out and its loads moved to its input net. Upsizing the pads instead
# made more pins late, since a stronger pad loads the buffer before it. On route-7 the
# late pins sat below a clock gate, four stages under their pad.
set pad_nets {}
foreach pass {1 2} {
  set pads [dict create]
  foreach iterm [late_clock_pins $insertion_limit] {
    set net [$iterm getNet]
    for {set level 0} {$level < 5 && $net ne "NULL"} {incr level} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set driver [$output getInst]
      set master [[$driver getMaster] getName]
      if {[string match clkpad_* [$driver getName]]} {
        dict set pads [$driver getName] 1
        break
      }
      if {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  foreach name [dict keys $pads] {
    set driver [$block findInst $name]
    set input [[$driver findITerm A] getNet]
    set net [[$driver findITerm Y] getNet]
    lappend pad_nets [$input getName]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "eco: pass $pass, [dict size $pads] balance pads taken out, [llength [late_clock_pins $insertion_limit]] clock pins above $insertion_limit ps"
}

# FLOPS IN LVT
# At 1 GHz the repairs of the tree stage and the global routes took seven launch flops of the
# read engine's gate enables to SLVT, where every flop stays LVT. With ECO_LVT_FLOPS they go back
# to their LVT twins, of the same footprint, and the rounds' repairs take no SLVT flop.
if {[info exists ::env(ECO_LVT_FLOPS)] && $::env(ECO_LVT_FLOPS) eq "1"} {
  set_dont_use [get_lib_cells {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^((DFF|SDF|DHL|DLL).*)_ASAP7_75t_SL$} $master -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      incr swapped
    }
  }
  puts "eco: $swapped SLVT flops and latches back to LVT"
}

# PARASITICS OF THE REPAIRS
# The resizer drops the extracted parasitics at its first change (EST-0027) and times the
# rest on wire load models, which hid setup misses of 25 ps on the AHB-Lite read paths.
# With placement estimates as its source it estimates only the nets that it changes, and
# the others keep the extraction. The nets that took a removed pad's loads are estimated.
if {$::env(ECO_KEPT_PARASITICS) eq "1"} {
  set pad_file $::env(FLOW_RESULTS)/${eco_out}_pad_nets.txt
  set file [open $pad_file w]
  puts $file [join [lsort -unique $pad_nets] "\n"]
  close $file
  set kept_spef $::env(FLOW_RESULTS)/${eco_out}_kept.spef
  puts [exec $::env(PYTHON_EXE) eco/flow/spef_without.py $spef $pad_file $kept_spef]
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $kept_spef
  }
}

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Hold repair can stop with a few endpoints left (RSZ-0064). Each register pin still
# short of the margin gets a hold cell of its own in front of it.
set hold_cells 0
foreach corner {FF SS} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name holdfix_ -net_name holdfix_net_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr hold_cells
  }
}
puts "eco: $hold_cells hold cells in front of pins that hold repair left"
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set held {}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# A site kept free beside each moved cell, since a new buffer that abutted an AHB-Lite
# register left its SI pin without an access point (DRT-1231)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# New and changed cells can take the router's access to a neighbour's pins (DRT-1231
# on a net that was not touched), so cells within 1 um of them have their nets routed
# again too
set nets {}
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  set box [$inst getBBox]
  set reach [$block getDbUnitsPerMicron]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {$right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      break
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pins_of $net])} {
    lappend nets $net
  }
}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose
puts "eco: $changed cells added, moved or resized, [llength [lsort -unique $nets]] nets routed again"
if {![llength $nets]} {
  write_db $::env(FLOW_RESULTS)/$eco_out.odb
  write_def $::env(FLOW_RESULTS)/$eco_out.def
  exec $::env(PYTHON_EXE) flow/layout_image.py $::env(FLOW_RESULTS)/$eco_out.def $reports/$eco_out.png
  exit
}

# DETAILED ROUTING
# The router computes access points only for the pins of nets that it must route. When
# a search window rips up an untouched neighbour to clear a violation, a pin of that
# neighbour can have none, and the route stops (DRT-1231). Each attempt runs in a
# session of its own from the globally routed change; the net on every pin that such a
# message names has its wires destroyed in the next attempt, so that its pins get
# access points and it is routed from its kept guides.
write_db $::env(FLOW_RESULTS)/${eco_out}_groute.odb
set extra {}
set extra_file $::env(FLOW_RESULTS)/${eco_out}_extra_nets.txt
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set file [open $extra_file w]
  puts $file [join [lsort -unique $extra] "\n"]
  close $file
  set log $::env(FLOW_RESULTS)/logs/${eco_out}_route_$attempt.log
  set ::env(ECO_ROUTE) $extra_file
  set failed [catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl > $log 2>@1}]
  unset ::env(ECO_ROUTE)
  puts [exec tail -n 5 $log]
  if {!$failed} {
    puts "eco: detailed route passed in attempt $attempt, [llength [lsort -unique $extra]] untouched nets routed again"
    exit
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $pins]} {
    error "eco: detailed route failed in attempt $attempt for another reason than DRT-1231, see $log"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin not found"
    }
    puts "eco: attempt $attempt stopped on $pin, net [[$iterm getNet] getName] is routed again"
    lappend extra [[$iterm getNet] getName]
  }
}
error "eco: detailed route failed in every attempt"
