source flow/setup.tcl
read_db $::env(PATHS_DB)

# With the tree built, the port budgets count from the port registers' mean arrival
if {$::env(PATHS_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PATHS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(PATHS_PARASITICS)

# WORST ENDPOINTS
# One path an endpoint, with its depth, the largest stage and where the time goes
proc short_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

set clock $::env(PATHS_CLOCK)
set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1]
puts [format "%-4s %8s %5s %8s %8s %6s  %-60s %-60s %s" "" slack cells "cell ps" "wire ps" fanout startpoint endpoint "largest stage"]
set index 0
foreach path $paths {
  incr index
  set points [get_property $path points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout_most 0
  set largest ""
  set largest_delay 0.0
  set previous_arrival ""
  set previous_pin ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
        if {$step > $largest_delay} {
          set largest_delay $step
          set largest "[get_property [get_cells -of_objects $pin] ref_name] [format %.0f $step]"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
          set fanout_most [expr {max($fanout_most, $fanout)}]
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_arrival $arrival
  }
  set start [short_name [get_property [lindex $points 0] pin]]
  set end [short_name [get_property [lindex $points end] pin]]
  puts [format "%-4d %8.1f %5d %8.1f %8.1f %6d  %-60s %-60s %s" $index [get_property $path slack] $cells \
    $cell_delay $wire_delay $fanout_most $start $end $largest]
}
