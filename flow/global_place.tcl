source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/2_3_pdn.odb

# CONSTRAINTS
# The log of the SDC is kept, to find names that match nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# NETLIST CLEAN-UP
# Synthesis buffers go before timing-driven placement, every constant load gets its
# own tie cell, and every port gets a buffer at its pin
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
buffer_ports
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60
global_connect
estimate_parasitics -placement

# CI CHECKS
set block [ord::get_db_block]
set failures {}

# Names in the SDC that match nothing
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "sdc: $line"
  }
}

# Unclocked registers, loops and clocks of check_setup. Inputs without an input delay
# are left out, because the asynchronous resets have a maximum delay instead.
utl::teeStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  lappend failures "check_setup: [lindex [split $setup_log "\n"] 0]"
}

# Unconstrained endpoints. The scan inputs stay open until the chains are stitched
# after global placement, so open SI pins are left out.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
set open_scan_inputs [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
foreach line [split $endpoint_log "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![dict exists $open_scan_inputs $pin]} {
    lappend failures "unconstrained endpoint: $pin"
  }
}

# Macros: fixed, R0 or MY, inside the core, on the manufacturing grid, pins on M4
# tracks, and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name is outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  set pin [[$inst findITerm "rdata_out\[0\]"] getBBox]
  if {[lsearch -exact $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
    lappend failures "macro: $name has its pins off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on its net, and both nets one connected grid. The cells
# are not on rows yet, so the grid check takes the fixed instances only.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net $message"
  }
}

foreach failure $failures {
  puts "global_place: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "global_place: [llength $failures] checks failed"
}
puts "global_place: constraints, macros and supplies pass"

# SPARE CELLS
# Placed after global placement and before the placement stage's detailed placement, in
# the frozen design only; the changed design inherits them with the frozen final database
if {$::env(SPARE_CLUSTERS)} {
  source flow/spares.tcl
} else {
  puts "global_place: no spare cells in this design"
}

write_db $::env(FLOW_RESULTS)/3_1_global_place.odb
