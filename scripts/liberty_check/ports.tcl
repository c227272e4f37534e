# PORT SLACK BY GROUP
# The groups of the SDC with port budgets. Clocks, resets and test ports have none. A port
# that reaches no pin, or no timing check, is reported as none. The timer is brought up to
# date first, since a property read before can come back stale.
report_worst_slack -max
report_worst_slack -min
foreach group {fabric_inputs fabric_outputs ahb_inputs ahb_outputs axi_inputs axi_outputs
               stream_inputs stream_outputs irq_outputs} {
  set ports [set ::$group]
  puts $report "group $group [llength $ports]"
  foreach port [lsort -dictionary [lmap object $ports {get_full_name $object}]] {
    set object [get_ports $port]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6 ||
          ![llength [get_pins -quiet -of_objects [get_nets -quiet $port]]]} {
        set slack none
      }
      lappend slacks $slack
    }
    puts $report "port $port setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
}
puts $report "end"
