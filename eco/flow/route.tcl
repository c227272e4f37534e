set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_TCL)
# 5_2_eco for the change's first round, 5_3_eco for its second
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
set ::env(ECO_OUT) $eco_out
read_db $::env(ECO_RESULTS)/${eco_out}_groute.odb
set block [ord::get_db_block]

# DETAILED ROUTING
# Each attempt runs the frozen flow's route script in a session of its own, from the
# globally routed change. A pin that an attempt names in DRT-1231 has the wires of its
# net destroyed in the next, so that the pin gets an access point.
set extra {}
set extra_file $::env(ECO_RESULTS)/${eco_out}_extra_nets.txt
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set file [open $extra_file w]
  puts $file [join [lsort -unique $extra] "\n"]
  close $file
  set log $::env(ECO_RESULTS)/logs/route_${eco_out}_$attempt.log
  set ::env(ECO_ROUTE) $extra_file
  set failed [catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl > $log 2>@1}]
  puts [exec tail -n 5 $log]
  if {!$failed} {
    puts "eco_route: detailed route passed in attempt $attempt, [llength [lsort -unique $extra]] untouched nets routed again"
    exit
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $pins]} {
    error "eco_route: detailed route failed in attempt $attempt for another reason than DRT-1231, see $log"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: pin $pin not found"
    }
    puts "eco_route: attempt $attempt stopped on $pin, net [[$iterm getNet] getName] is routed again"
    lappend extra [[$iterm getNet] getName]
  }
}
error "eco_route: detailed route failed in every attempt"
