source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/3_1_global_place.odb

# CONSTRAINTS
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Scan flops may be resized among themselves after replacement
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# SCAN CHAINS
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  puts "place: flow/scan_stitch.tcl does not exist yet, chains stay open"
}

# REPAIR AT THE SLOW CORNER
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(FLOW_RESULTS)/3_place.odb

# REPORTS
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
set summary [open $reports/3_place.txt w]

# Slack by clock
foreach clock {bus_clk fabric_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -path_delay max]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts $summary [format "%-12s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $wns $tns [llength $paths]]
  report_checks -path_group $clock -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_$clock.rpt
}

# Area and cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "cells %d, SLVT %.1f%%, cell area %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.1f%% of a %.0f um2 core" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
close $summary
puts [exec cat $reports/3_place.txt]

# LAYOUT PICTURE
write_def $::env(FLOW_RESULTS)/3_place.def
exec $::env(PYTHON_EXE) flow/layout_image.py $::env(FLOW_RESULTS)/3_place.def $reports/3_place.png
