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
read_db $::env(TIMING_DB)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# As in the finish stage: the SDC takes its port budgets from arrivals, so the SPEF is
# read again after it
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

set reports $::env(TIMING_REPORTS)
file mkdir $reports
set summary [open $reports/timing.tsv w]
puts $summary "item\tcorner\tcheck\tslack_ps\tpath"

proc record {item corner side paths} {
  set check [dict get {max setup min hold} $side]
  if {![llength $paths]} {
    puts $::summary "$item\t$corner\t$check\t\tno path"
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $::summary [format "%s\t%s\t%s\t%.1f\t%s to %s" $item $corner $check [get_property $path slack] $start $end]
}

set checks {max SS min SS min FF}

# CLOCKS
foreach {side corner} $checks {
  foreach clock {bus_clk fabric_clk} {
    record $clock $corner $side [find_timing_paths -path_group $clock -path_delay $side -corner $corner]
  }
}

# CHANGED REGISTERS
# Their D pins, and the nets that the change loads, by the pins that the gate file names
set endpoints {}
set loaded {}
set file [open $::env(METAL_GATES)]
foreach line [split [read $file] "\n"] {
  lassign [split $line "\t"] gate master pin target
  if {$line eq "" || [string index $line 0] eq "#" || ![string match */* $target]} {
    continue
  }
  set slash [string last / $target]
  set name [string map {[ \\[ ] \\]} [string range $target 0 [expr {$slash - 1}]]]
  set iterm [[$block findInst $name] findITerm [string range $target [expr {$slash + 1}] end]]
  if {$pin eq "Y"} {
    lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  } else {
    lappend loaded [[$iterm getNet] getName]
  }
}
close $file
set endpoints [lsort -unique $endpoints]
foreach name $endpoints {
  set pin [get_pins $name]
  foreach {side corner} $checks {
    record "to [get_full_name $pin]" $corner $side [find_timing_paths -to $pin -path_delay $side -corner $corner]
  }
  foreach corner {SS FF} {
    report_checks -to $pin -path_delay min_max -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
      > "$reports/[regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]_$corner.rpt"
  }
}
foreach name [lsort -unique $loaded] {
  set net [get_nets $name]
  foreach {side corner} $checks {
    record "through $name" $corner $side [find_timing_paths -through $net -path_delay $side -corner $corner]
  }
}

# SPARES IN USE
# After the change, every gate drives a net metal_GATE
foreach net [$block getNets] {
  if {![string match metal_* [$net getName]]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set output [get_pins "[$driver getName]/Y"]
  foreach {side corner} $checks {
    record "through [$driver getName]/Y" $corner $side [find_timing_paths -through $output -path_delay $side -corner $corner]
  }
  puts $summary [format "slew [$driver getName]/Y\tworst\tslew\t%.1f\t" [get_property $output slew_max]]
}

# SLEW AND CAPACITANCE
puts $summary "slew violations\tworst\tslew\t[sta::max_slew_violation_count]\t"
close $summary
puts [exec cat $reports/timing.tsv]
