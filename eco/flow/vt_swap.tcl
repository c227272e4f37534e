set_thread_count $::env(FLOW_THREADS)

# THRESHOLD SWAPS ON THE ROUTED CHANGE
# A cell of the kit and its faster flavour share their footprint and pins, so swapping one for
# the other leaves the routing as it is. Each setup endpoint within the margin at SS has the
# logic cells of its worst path made super-low-threshold (SLVT), a path at a time, until no
# endpoint is left or no path has a cell left to swap. Registers and clock cells keep their
# flavour. If hold at FF or SS falls below the lower of its value before and the hold margin,
# the last path's swaps are taken back and the stage stops. Third round of eco-7: -1.4 ps on
# one endpoint after routing.
#
# The margin is the frozen design's sign-off setup slack (+18.5 ps), so that the change gives
# none of it away, with 6.5 ps kept for the difference between this stage's timing and
# sign-off's (0.9 ps on eco-11's worst path). With a 5 ps margin, eco-11 left its repair
# rounds' two new LVT buffers on the AHB-Lite address decode (rebuffer12049, wire12009) and
# signed off at +4.7 ps.
source $::env(PLATFORM_TCL)
define_corners SS FF
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner FF $library
}
read_db $::env(ECO_RESULTS)/$::env(ECO_IN).odb
set block [ord::get_db_block]
set spef $::env(ECO_RESULTS)/$::env(ECO_IN).spef
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set setup_margin 25.0
set hold_margin 5.0
proc setup_paths {} {
  global setup_margin
  return [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
}
proc worst_hold {} {
  set worst Inf
  foreach corner {FF SS} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set hold_before [worst_hold]
set hold_floor [expr {min($hold_before, $hold_margin)}]
puts [format "vt_swap: %d setup endpoints within %.1f ps at SS, hold %.1f ps before" [llength [setup_paths]] $setup_margin $hold_before]

set swapped {}
set tried [dict create]
for {set step 0} {$step < 50} {incr step} {
  set paths [setup_paths]
  if {![llength $paths]} {
    break
  }
  set batch {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $tried $endpoint]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [string match clk* [$inst getName]]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$faster eq "NULL"} {
        continue
      }
      lappend batch [list $inst [$inst getMaster]]
      $inst swapMaster $faster
    }
    if {[llength $batch]} {
      break
    }
    # Nothing left to swap on this endpoint's worst path
    dict set tried $endpoint 1
  }
  if {![llength $batch]} {
    puts "vt_swap: no cell left to swap on the paths within the margin"
    break
  }
  if {[worst_hold] < $hold_floor} {
    foreach entry $batch {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts "vt_swap: [llength $batch] swaps taken back, hold fell below [format %.1f $hold_floor] ps"
    break
  }
  foreach entry $batch {
    lappend swapped [[lindex $entry 0] getName]
  }
}
set left [llength [setup_paths]]
puts [format "vt_swap: %d cells made SLVT, %d setup endpoints left within %.1f ps, hold %.1f ps" \
  [llength $swapped] $left $setup_margin [worst_hold]]
foreach name $swapped {
  puts "vt_swap: $name"
}
write_db $::env(ECO_RESULTS)/$::env(ECO_OUT).odb
