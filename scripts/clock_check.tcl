if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  puts "clock_check: FAIL no database, set CLOCK_DB"
  exit 1
}
set work $::env(CLOCK_WORK)
file mkdir $work

# LIMITS IN PS
set insertion_limit 350.0
set skew_limit 80.0
set spread_limit 29.0
set port_mean_least 300.0
set external_latency 350.0
foreach {name variable} {CLOCK_INSERTION_PS insertion_limit CLOCK_SKEW_PS skew_limit CLOCK_SPREAD_PS spread_limit
                         CLOCK_PORT_MEAN_PS port_mean_least CLOCK_EXTERNAL_PS external_latency} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
set corners {SS TT FF}
set modes {func shift}

# ONE CORNER AND MODE
# Each corner and mode is timed in a session of its own, as sign-off does, by this
# script run again with CLOCK_SESSION set.
if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) corner mode spef
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

  # An ICG held open by case analysis passes no rising edge in OpenSTA, which would leave
  # its registers unclocked in shift mode. Its falling-only condition is dropped in a copy.
  suppress_message STA 1212
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set library $work/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $library
  }
  read_db $::env(CLOCK_DB)

  # Parasitics are read again after the SDC, whose arrivals fixed the nets' reduced models
  proc parasitics {spef} {
    if {$spef eq "estimate"} {
      source $::env(PLATFORM_DIR)/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    } else {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
      read_spef $spef
      sta::set_path_divider /
    }
  }
  parasitics $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  parasitics $spef

  # SINKS
  # A pin's latency is midway between its early and late arrival, as sign-off takes it.
  # Flops come from the procedures that the SDC sources, which leave the macros out, and the macros'
  # wclk and rclk are added.
  set macros [::clock_arrival::macros]
  set sinks [::clock_arrival::latencies $macros]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {wclk rclk} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} {
        continue
      }
      dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict set sinks $clock $pin $times
        dict set macro_pins $pin 1
      }
    }
  }

  # PORT PATHS
  # Each path's figures are taken at once, since the next search frees its path ends.
  # Bounds of set_max_delay are left out.
  proc port_path {end} {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {[$end is_path_delay] || $launch eq "" || $capture eq ""} {
      return {}
    }
    set start [get_property $end startpoint]
    return [list [get_name $launch] [get_name $capture] [$start is_top_level_port] \
      [$end is_output_delay] [$end min_max] [$end slack] [get_full_name [$end pin]] [get_full_name $start]]
  }
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set port_paths {}
  set port_registers {}
  foreach end [sta::find_timing_paths -from $inputs -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      if {[$end min_max] eq "max"} {
        dict set port_registers [[$end target_clk_path] pin] 1
      }
      lappend port_paths [port_path $end]
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend port_paths [port_path $end]
      if {[$end min_max] eq "max"} {
        lappend outputs [$end pin]
      }
    }
  }

  # PORT REGISTERS
  # Registers that capture from an input or launch to an output in a setup check
  foreach pin [get_fanin -to [lsort -unique $outputs] -flat -startpoints_only] {
    dict set port_registers $pin 1
  }

  # FIGURES BY CLOCK
  proc ps {seconds} {
    return [expr {$seconds * 1e12}]
  }
  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  proc failed {text} {
    puts "clock_check: FAIL $text"
  }
  set label "$corner $mode"
  set shift [dict create]
  set outside_latency [dict create]
  foreach clock [lsort [dict keys $sinks]] {
    set flops {}
    set macro_times {}
    set port_times {}
    set all {}
    dict for {pin times} [dict get $sinks $clock] {
      set latency [ps [lindex [dict values $times] 0]]
      lappend all $latency
      if {[dict exists $macro_pins $pin]} {
        lappend macro_times $latency
      } else {
        lappend flops $latency
      }
      if {[dict exists $port_registers $pin]} {
        lappend port_times $latency
      }
    }
    set most [tcl::mathfunc::max {*}$all]
    set least [tcl::mathfunc::min {*}$all]
    set skew [expr {$most - $least}]
    set flop_mean [mean $flops]
    puts [format "clock_check: %s %s insertion %.1f to %.1f ps, skew %.1f ps, %d flops (mean %.1f ps), %d macro pins (%s)" \
      $label $clock $least $most $skew [llength $flops] $flop_mean [llength $macro_times] \
      [expr {[llength $macro_times] ? [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "none"}]]
    if {$most > $insertion_limit} {
      failed [format "%s %s insertion %.1f ps, above %s ps" $label $clock $most $insertion_limit]
    }
    if {$skew > $skew_limit} {
      failed [format "%s %s skew %.1f ps, above %s ps" $label $clock $skew $skew_limit]
    }
    if {![llength $port_times]} {
      failed "$label $clock has no port registers"
      continue
    }
    set port_mean [mean $port_times]
    set spread [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$port_times] - $port_mean}] [expr {$port_mean - [tcl::mathfunc::min {*}$port_times]}]]
    set off_mean [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$port_times] - $flop_mean}] [expr {$flop_mean - [tcl::mathfunc::min {*}$port_times]}]]
    puts [format "clock_check: %s %s port registers %d, mean %.1f ps, spread %.1f ps, %.1f ps at most from the mean of all flops" \
      $label $clock [llength $port_times] $port_mean $spread $off_mean]
    if {$spread > $spread_limit} {
      failed [format "%s %s port registers spread %.1f ps about their mean, above %s ps" $label $clock $spread $spread_limit]
    }
    if {$off_mean > $spread_limit} {
      failed [format "%s %s port registers %.1f ps from the mean of all flops, above %s ps" $label $clock $off_mean $spread_limit]
    }
    if {$corner eq "SS" && $port_mean < $port_mean_least} {
      failed [format "%s %s port registers' mean %.1f ps, below %s ps" $label $clock $port_mean $port_mean_least]
    }
    # The neighbours are balanced to the external latency at SS and are built from the
    # same cells, so at TT and FF their latency scales as this tile's flop mean does.
    set outside $external_latency
    if {$corner ne "SS"} {
      set outside [expr {$external_latency * $flop_mean / [dict get $::env(CLOCK_SS_MEANS) $clock]}]
    }
    dict set outside_latency $clock $outside
    dict set shift $clock [expr {$outside - $flop_mean}]
    puts [format "clock_check: %s %s flop mean %.1f ps, outside latency %.1f ps" $label $clock $flop_mean $outside]
  }

  # PORT PATHS AGAINST THE EXTERNAL LATENCY
  # The SDC counts port budgets from the register nearest the mean arrival. An outside
  # clock of the external latency launches inputs that much later and captures outputs
  # that much later, so each budget moves by the external latency minus the mean. Only
  # the fabric edge and the NoC endpoint are balanced to it, so the AHB-Lite, interrupt,
  # reset and test ports keep the budgets that sign-off times.
  set worst [dict create]
  foreach record $port_paths {
    if {![llength $record]} {
      continue
    }
    lassign $record launch_clock capture_clock from_port to_port side slack pin start
    set port [expr {$to_port ? $pin : $start}]
    if {![regexp {^(fabric_in|fabric_out|m_axi_|s_axis|m_axis)} $port]} {
      continue
    }
    set moved 0.0
    if {$from_port && [dict exists $shift $launch_clock]} {
      set moved [expr {$moved - [dict get $shift $launch_clock]}]
    }
    if {$to_port && [dict exists $shift $capture_clock]} {
      set moved [expr {$moved + [dict get $shift $capture_clock]}]
    }
    set check setup
    if {$side eq "min"} {
      set moved [expr {-$moved}]
      set check hold
    }
    set clock [expr {$to_port ? $capture_clock : $launch_clock}]
    set direction [expr {$to_port ? "output" : "input"}]
    set slack [expr {[ps $slack] + $moved}]
    set key [list $clock $direction $check]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $pin]
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign $key clock direction check
    lassign [dict get $worst $key] slack pin
    puts [format "clock_check: %s %s %s %s slack against the outside clock %+.1f ps (%s)" \
      $label $clock $direction $check $slack $pin]
    if {$slack < 0.0} {
      failed [format "%s %s %s %s slack %.1f ps against an outside latency of %.1f ps" \
        $label $clock $direction $check $slack [dict get $outside_latency $clock]]
    }
  }
  exit 0
}

# PARASITICS
# Sign-off's SPEF when given, else extraction with the platform's rules. The rules hold no
# via resistance, so the cuts take the platform's values first. A database that is not
# routed yet is timed with estimated wires ("estimate").
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
} else {
  set spef $work/clock_check.spef
  read_liberty [lindex $::env(WC_NLDM_LIB_FILES) 0]
  read_db $::env(CLOCK_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# SESSIONS
# SS runs first, since the other corners scale the outside latency by its flop means
set failures 0
set ::env(CLOCK_SS_MEANS) {}
foreach corner $corners {
  foreach mode $modes {
    set log $work/${corner}_$mode.log
    set ::env(CLOCK_SESSION) [list $corner $mode $spef]
    set status [catch {exec openroad -exit -no_init -threads $::env(CLOCK_THREADS) [info script] > $log 2>@1}]
    set found 0
    foreach line [split [exec cat $log] "\n"] {
      if {[string match "clock_check: *" $line]} {
        puts $line
        incr found
        if {[string match "clock_check: FAIL *" $line]} {
          incr failures
        }
        if {$corner eq "SS" && $mode eq "func" && [regexp {^clock_check: SS func (\S+) flop mean ([0-9.]+) ps} $line -> clock mean]} {
          dict set ::env(CLOCK_SS_MEANS) $clock $mean
        }
      }
    }
    if {$status || !$found} {
      puts "clock_check: FAIL $corner $mode did not run to its end, see $log"
      incr failures
    }
  }
}
unset ::env(CLOCK_SESSION)

if {$failures} {
  puts "CLOCK CHECK FAIL ($failures)"
  exit 1
}
puts "CLOCK CHECK PASS"
