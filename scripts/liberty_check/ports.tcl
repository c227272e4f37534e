# PORT SLACK BY GROUP
# The groups of the SDC with port budgets. Clocks, resets and test ports have none. Each port's
# setup and hold slack is reported for a rising and a falling edge at the port, as the models
# keep an arc for each. An edge that reaches no timing check, and a port that reaches no pin,
# is reported as none. The timer is brought up to date first, since a property read before can
# come back stale.
report_worst_slack -max
report_worst_slack -min
foreach group {fabric_inputs fabric_outputs ahb_inputs ahb_outputs axi_inputs axi_outputs
               stream_inputs stream_outputs irq_outputs} {
  set ports [set ::$group]
  puts $report "group $group [llength $ports]"
  foreach port [lsort -dictionary [lmap object $ports {get_full_name $object}]] {
    set object [get_ports $port]
    set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $port]]]
    set fields {}
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $object slack_${side}_$edge]
        if {!$connected || ![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack none
        }
        lappend fields ${check}_$edge $slack
      }
    }
    puts $report "port $port $fields"
  }
}
puts $report "end"
