set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)

# INPUT SLEWS OF THE INTERFACE'S DRIVERS
# The timing models are written without the functional SDC's driving cells (constraints/views.sdc),
# so that the SoC top counts its own drivers' delay once. Without a driver, though, each input
# would switch with no slew at all, and the first clock buffers behind bus_clk and fabric_clk would
# be timed some 8 ps faster at SS than behind the BUFx2 that the SDC puts there. The top sees each
# input as the model's pin capacitance, the whole net's, and drives it as a lumped load; the wire
# behind the pin stays in the model's arcs. This session therefore times the block with the
# drivers and the lumped-capacitance delay calculator at one corner, and writes for each input
# the slew that its driver gives it there, as set_input_transition commands that the model's
# session reads after its SDC.
source $::env(PLATFORM_TCL)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(FLOW_RESULTS)/final.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
read_spef $::env(VIEWS_SPEF)
set_delay_calculator lumped_cap
report_worst_slack -max
report_worst_slack -min

set lines {}
set ports 0
foreach port [lsort -dictionary [lmap object [get_ports -filter "direction == input" *] {get_full_name $object}]] {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_${side}_$edge]
      if {![string is double -strict $slew] || $slew < 0.0 || $slew > 1000.0} {
        error "port_slews: $corner $port has no $side $edge slew ('$slew')"
      }
      lappend lines [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew $port]
    }
  }
  incr ports
}
if {!$ports} {
  error "port_slews: $corner no input port"
}
set file [open $::env(VIEWS_PORT_SLEWS).part w]
puts $file "# Input slews at $corner from the functional SDC's driving cells, written by make views"
puts $file "# (flow/views/port_slews.tcl) from the final database of $::env(VIEWS_RUN)"
puts $file [join $lines "\n"]
close $file
file rename -force $::env(VIEWS_PORT_SLEWS).part $::env(VIEWS_PORT_SLEWS)
puts "views: $corner input slews of $ports ports written"
