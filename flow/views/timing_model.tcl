set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)
set liberty $::env(VIEWS_LIBERTY)
set early_liberty $::env(VIEWS_EARLY_LIBERTY)

# LIBERTY OF ONE CORNER
# One corner a session: with several loaded, every model gets the slow clock-to-output
source $::env(PLATFORM_TCL)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(FLOW_RESULTS)/final.odb
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The functional SDC without its driving cells, and each input's slew from those drivers at this
# corner (flow/views/port_slews.tcl). As in finishing, the SPEF is read again after the SDC.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/views.sdc
source $::env(VIEWS_PORT_SLEWS)
read_spef $::env(VIEWS_SPEF)
foreach clock {bus_clk fabric_clk} {
  puts [format "views: %s %s mean arrival at the registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

write_timing_model -library_name rancagua_bit_$corner -cell_name rancagua_bit $liberty.part

# INPUT CHECKS WITH OCV
# write_timing_model sets the derates aside, and no timer derates a setup or hold value, so
# each input's checks are taken from its derated slack instead. Without uncertainty, a setup
# margin is the period less the port's arrival and slack, and a hold margin its arrival less
# its slack. The resets have no input delay, only a bound, and keep the model's arcs. The
# timer is brought up to date first, since the model left the first port's arrival stale.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
set resets [lmap port $::reset_inputs {get_full_name $port}]
set margins [dict create]
foreach port [get_ports -filter "direction == input" *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || [get_full_name $port] in $resets} {
    continue
  }
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    set setup_slack [get_property $pin slack_max_$edge]
    set hold_slack [get_property $pin slack_min_$edge]
    if {[string is double -strict $late] && abs($late) < 1e6 && [string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
      dict set margins [get_full_name $port] setup $edge [list $late $setup_slack]
    }
    if {[string is double -strict $early] && abs($early) < 1e6 && [string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
      dict set margins [get_full_name $port] hold $edge [expr {$early - $hold_slack}]
    }
  }
}

# EARLY CLOCK TO OUTPUT
# The model's one clock-to-output arc of each output is its latest path at nominal delay, which
# hold at the SoC top would take too. The early library lowers each arc by the spread between
# the output's latest and earliest nominal arrival.
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side 1.0 -cell_delay [get_lib_cells */fakeregfile_*]
}
report_worst_slack -max
report_worst_slack -min
set spread [dict create]
foreach port [get_ports -filter "direction == output" *] {
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    if {$early > $late} {
      error "views: [get_full_name $port] arrives earlier on its latest path than on its earliest"
    }
    dict set spread [get_full_name $port] $edge [expr {$late - $early}]
  }
}

# BOTH LIBRARIES
proc shifted {line shift} {
  regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail
  return $head[join [lmap number [split $numbers ,] {format %.5f [expr {$number - $shift}]}] ,]$tail
}

set source [open $liberty.part]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set header "Timing model of rancagua_bit at $corner, written by make views (flow/views/timing_model.tcl) from the final database of $::env(VIEWS_RUN)"
set late_file [open $liberty w]
set early_file [open $early_liberty w]
puts $late_file "/* $header, latest clock-to-output, for max analysis */"
puts $early_file "/* $header, earliest clock-to-output, for min analysis */"
set pin ""
set related ""
set check ""
set table ""
set changed_inputs {}
set changed_outputs {}
set edges {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
foreach line $lines {
  set late_line $line
  set early_line $line
  regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
  regexp {^\s*related_pin : "(\w+)";} $line -> related
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set check ""
  }
  regexp {^\s*timing_type : (setup|hold|rising_edge)} $line -> check
  regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table
  if {[regexp {^\s*values\("} $line] && [dict exists $edges $table]} {
    set edge [dict get $edges $table]
    if {$check eq "setup" && [dict exists $margins $pin setup $edge]} {
      lassign [dict get $margins $pin setup $edge] arrival slack
      set margin [expr {[get_property [get_clocks $related] period] - $arrival - $slack}]
      regexp {values\("([-0-9.]+)"\)} $line -> nominal
      if {$margin <= $nominal || $margin > $nominal + 150.0} {
        error "views: $pin setup $edge margin $margin ps with derates, $nominal ps without"
      }
      set late_line [regsub {values\("[-0-9.]+"\)} $line [format {values("%.5f")} $margin]]
      set early_line $late_line
      lappend changed_inputs $pin
    } elseif {$check eq "hold" && [dict exists $margins $pin hold $edge]} {
      set margin [dict get $margins $pin hold $edge]
      regexp {values\("([-0-9.]+)"\)} $line -> nominal
      if {$margin <= $nominal || $margin > $nominal + 150.0} {
        error "views: $pin hold $edge margin $margin ps with derates, $nominal ps without"
      }
      set late_line [regsub {values\("[-0-9.]+"\)} $line [format {values("%.5f")} $margin]]
      set early_line $late_line
      lappend changed_inputs $pin
    } elseif {$check eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {![dict exists $spread $pin $edge]} {
        error "views: $pin has a clock-to-output arc but no arrival"
      }
      set early_line [shifted $line [dict get $spread $pin $edge]]
      lappend changed_outputs $pin
    }
  }
  if {[regexp {^library \(} $line]} {
    set early_line "library (rancagua_bit_${corner}_early) \{"
  }
  puts $late_file $late_line
  puts $early_file $early_line
}
close $late_file
close $early_file
file delete $liberty.part

set changed_inputs [lsort -unique $changed_inputs]
set changed_outputs [lsort -unique $changed_outputs]
puts "views: $corner checks of [llength $changed_inputs] inputs taken with derates, early arcs of [llength $changed_outputs] outputs"
if {[llength $changed_outputs] != [dict size $spread]} {
  error "views: early arcs on [llength $changed_outputs] outputs, but [dict size $spread] outputs are timed"
}
