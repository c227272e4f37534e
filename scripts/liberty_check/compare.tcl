lassign $argv corner flat_file model_file tolerance

set groups {fabric_inputs fabric_outputs ahb_inputs ahb_outputs axi_inputs axi_outputs stream_inputs stream_outputs
            irq_outputs}
set failures 0
proc failed {text} {
  global failures
  puts "liberty_check: FAIL $text"
  incr failures
}

# REPORTS
# Every line must be understood, and every group and the end mark must be present
proc load {file kind} {
  global corner
  set slacks [dict create]
  if {![file exists $file]} {
    failed "$corner no $kind report $file"
    return $slacks
  }
  set source [open $file]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  if {[lindex $lines 0] ne "liberty_check $kind $corner"} {
    failed "$corner $kind report $file begins with '[lindex $lines 0]'"
    return $slacks
  }
  set group ""
  set ended 0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set value {(-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?|none)}
    if {$ended} {
      failed "$corner $kind report line $number after the end: '$line'"
    } elseif {[regexp {^reference \w+ late -?[0-9.]+ early -?[0-9.]+$} $line]} {
      continue
    } elseif {[regexp {^group (\w+) ([0-9]+)$} $line -> group count]} {
      dict set slacks $group {}
    } elseif {$group ne "" && [regexp "^port (\\S+) setup_rise $value setup_fall $value hold_rise $value hold_fall $value\$" \
        $line -> port setup_rise setup_fall hold_rise hold_fall]} {
      dict set slacks $group $port [list $setup_rise $setup_fall $hold_rise $hold_fall]
    } elseif {$line eq "end"} {
      set ended 1
    } else {
      failed "$corner $kind report line $number not understood: '$line'"
    }
  }
  if {!$ended} {
    failed "$corner $kind report $file has no end mark"
  }
  return $slacks
}
set flat [load $flat_file flat]
set model [load $model_file model]

# PORT SLACK, MODEL AGAINST FLAT
foreach group $groups {
  if {![dict exists $flat $group] || ![dict exists $model $group]} {
    failed "$corner group $group is missing from a report"
    continue
  }
  set flat_ports [dict get $flat $group]
  set model_ports [dict get $model $group]
  if {[lsort [dict keys $flat_ports]] ne [lsort [dict keys $model_ports]] || ![dict size $flat_ports]} {
    failed "$corner $group has [dict size $flat_ports] ports in the flat report and [dict size $model_ports] in the model's"
    continue
  }
  set summary {}
  foreach check {setup hold} indices {{0 1} {2 3}} {
    set worst_flat Inf
    set worst_model Inf
    set low Inf
    set high -Inf
    set misses {}
    dict for {port slacks} $flat_ports {
      foreach index $indices edge {rise fall} {
        set flat_slack [lindex $slacks $index]
        set model_slack [lindex [dict get $model_ports $port] $index]
        if {$flat_slack eq "none" && $model_slack eq "none"} {
          continue
        }
        if {$flat_slack eq "none" || $model_slack eq "none"} {
          lappend misses "$port $edge flat $flat_slack, model $model_slack"
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set worst_flat [expr {min($worst_flat, $flat_slack)}]
        set worst_model [expr {min($worst_model, $model_slack)}]
        set low [expr {min($low, $difference)}]
        set high [expr {max($high, $difference)}]
        if {abs($difference) > $tolerance} {
          lappend misses [format "%s %s flat %+.1f ps, model %+.1f ps" $port $edge $flat_slack $model_slack]
        }
      }
    }
    if {$worst_flat == Inf} {
      failed "$corner $group has no $check slack"
      continue
    }
    lappend summary [format "%s flat %+.1f model %+.1f (difference %+.1f to %+.1f)" $check $worst_flat $worst_model $low $high]
    foreach miss [lrange $misses 0 4] {
      failed "$corner $group $check $miss"
    }
    if {[llength $misses] > 5} {
      failed "$corner $group $check [expr {[llength $misses] - 5}] more ports beyond $tolerance ps"
    }
  }
  puts [format "liberty_check: %s %-15s %4d ports, %s" $corner $group [dict size $flat_ports] [join $summary ", "]]
}

if {$failures} {
  puts "liberty_check: $corner FAIL ($failures)"
  exit 1
}
puts "liberty_check: $corner PASS within $tolerance ps"
