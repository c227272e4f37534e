set_thread_count $::env(FLOW_THREADS)

# LIBERTY AT SS AND FF
source $::env(PLATFORM_TCL)
define_corners SS FF
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner FF $library
}
read_db $::env(FLOW_RESULTS)/[expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "5_2_eco"}].odb
set block [ord::get_db_block]

# FILL
# Plain fill cells only, in both threshold flavours, since each cell's implant is
# continued by fill of its own kind. Decap cells placed after routing can break
# spacing to the wires.
# The room kept free for the late change is filled too, so its placement blockages go
# first. An ECO there removes the fill.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# Every row is filled when the cells' widths add up to the rows' length
set row_length 0
foreach row [$block getRows] {
  incr row_length [[$row getBBox] dx]
}
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr covered [$master getWidth]
  }
}
if {$covered != $row_length} {
  error [format "finish: cells cover %.1f of %.1f um of rows" [ord::dbu_to_microns $covered] [ord::dbu_to_microns $row_length]]
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches
write_db $::env(FLOW_RESULTS)/final.odb
write_def $::env(FLOW_RESULTS)/final.def
exec $::env(PYTHON_EXE) flow/gds.py $::env(FLOW_RESULTS)/final.def $::env(FLOW_RESULTS)/final.gds rancagua_bit >@ stdout
file mkdir $::env(FLOW_RESULTS)/reports
exec $::env(PYTHON_EXE) flow/layout_image.py $::env(FLOW_RESULTS)/final.def $::env(FLOW_RESULTS)/reports/final.png

# EXTRACTION
# The rules hold no via resistance, which the platform's values give. Each corner
# reads the SPEF itself.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_RESULTS)/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final.spef
}

# The SDC takes its port budgets from arrivals on these parasitics, and the nets' reduced
# models are only right once the SPEF is read again after it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final.spef
}

# REPORTS
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
set summary [open $reports/final.txt w]
foreach corner {SS FF} {
  foreach side {max min} {
    foreach clock {bus_clk fabric_clk} {
      set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_group $clock -path_delay $side -corner $corner]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      puts $summary [format "%-12s %s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $corner \
        [dict get {max setup min hold} $side] $wns $tns [llength $paths]]
    }
    report_checks -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
      -group_path_count 5 > $reports/final_${corner}_$side.rpt
  }
}

# Cells, fill and macros left out
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d, SLVT %.1f%%, cell area %.0f um2" $cells [expr {100.0 * $slvt / $cells}] $cell_area]
close $summary
puts [exec cat $reports/final.txt]
