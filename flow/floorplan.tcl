source flow/setup.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(FLOW_RESULTS)/synth.v
link_design rancagua_bit

# SCAN REPLACEMENT
if {[file exists flow/scan_replace.tcl]} {
  source flow/scan_replace.tcl
} else {
  puts "floorplan: flow/scan_replace.tcl does not exist yet, flops stay as synthesized"
}

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
set row_height 0.27
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_rows [expr {$macro_rows + ceil([$master getHeight] / ($row_height * $dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A 4:1 die with a margin of four rows, so that the die height is a whole
# number of rows and the die width a whole number of sites. Taps are estimated
# from the rows: one tap every 100 um of row (every 50 um on every second row),
# two end caps a row and about 1.2 more for each row of macro height.
set utilization 0.53
set margin [expr {4 * $row_height}]
set tap_area [expr {0.108 * $row_height}]
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
  set height [expr {(10 * $margin + sqrt(100 * $margin * $margin - 16 * (4 * $margin * $margin - $core_area))) / 8}]
  set rows [expr {round($height / $row_height) - 8}]
  set core_width [expr {4 * ($rows + 8) * $row_height - 2 * $margin}]
  set tap_count [expr {$rows * (2 + $core_width / 100.0) + 1.2 * $macro_rows}]
}
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set rows [expr {round($::env(DIE_HEIGHT) / $row_height) - 8}]
  puts "floorplan: die height fixed at $::env(DIE_HEIGHT) um"
}
set die_height [expr {($rows + 8) * $row_height}]
set die_width [expr {4 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set tap_count [expr {$rows * (2 + $core_width / 100.0) + 1.2 * $macro_rows}]
set used [expr {$cell_area + $macro_area + $tap_count * $tap_area}]

puts [format "floorplan: standard cells %.0f um2, macros %.0f um2, taps about %.0f um2" $cell_area $macro_area [expr {$tap_count * $tap_area}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" $die_width $die_height $core_width $core_height $rows]
puts [format "floorplan: starting utilization %.1f%%" [expr {100 * $used / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(FLOW_RESULTS)/1_floorplan.odb
