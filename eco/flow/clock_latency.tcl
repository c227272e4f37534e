# LATE CLOCK PINS
# Sourced by the change stage from its second round on, where the parasitics come from the
# routed change. A new wire beside a frozen clock net loads it through their coupling, though
# the clock net itself is not routed again: in eco-8 a new net ran along
# clknet_0_u_ahb_regs.g_map_in[4].u_gate.gated_clk for 3.6 fF of its 28.3 fF, and the
# registers of that branch read 356.7 ps at SS (348.0 ps at the start), above the 350 ps
# insertion limit.
#
# While a register or macro clock pin reads more than 347 ps at SS (3 ps kept for the routing
# that follows, as in the frozen flow's change stage), every clock-tree buffer on the clock
# paths of those pins, up to six stages above each pin and through clock gates, is tried at
# each stronger size of its ladder, one at a time. The one trial that takes the latest of
# those pins down most, by 0.5 ps at least, stays, if the cell fits where it stands (fill
# aside) and no register of any clock falls below its floor (below). No cell moves and no
# clock net is routed again. On eco-8's routed database the guard made one buffer stronger,
# clkbuf_1_0__f_u_ahb_regs.g_map_in[4].u_gate.gated_clk (BUFx12 to BUFx12f), the last buffer
# of that branch, and took the latest pin from 356.7 to 346.1 ps in 46 s; the fabric_clk
# registers started at 310.7 ps against a floor of 300.5 ps.
#
# Needs the change stage's timing (SS corner, propagated clocks) and fill.tcl's helpers.
# Leaves clock_resized: the names of the buffers made stronger.
set clock_limit 347.0
set clock_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SS latency (ps) of a clock pin, as sign-off takes it: midway between early and late arrival
proc clock_pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set times [::clock_arrival::at_vertex $vertex rise 1]
  } else {
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      error "clock_latency: no active edge at [get_full_name $pin]"
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
  }
  set latest ""
  dict for {clock corners} $times {
    if {[dict exists $corners SS]} {
      set ps [expr {[dict get $corners SS] * 1e12}]
      set latest [expr {$latest eq "" ? $ps : max($latest, $ps)}]
    }
  }
  if {$latest eq ""} {
    error "clock_latency: no SS clock arrival at [get_full_name $pin]"
  }
  return $latest
}

# Register and macro clock pins above the limit
proc late_clock_pins {limit} {
  set late {}
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $sinks {
      if {[dict get $corners SS] * 1e12 > $limit} {
        lappend late $pin
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {wclk rclk} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin ne "" && [clock_pin_latency $pin] > $limit} {
        lappend late $pin
      }
    }
  }
  return [lsort -unique $late]
}

proc latest_of {pins} {
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [clock_pin_latency $pin])}]
  }
  return $latest
}

# Clock-tree buffers on a pin's clock path, nearest first
proc clock_path_buffers {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set buffers {}
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      if {[regexp {^(clkbuf|clkload|clkpad|delaybuf)_} [$driver getName]]} {
        lappend buffers $driver
      }
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

# The earliest register of each clock, and the floor that a trial may not take it below: the
# mean of the clock's registers less 26 ps (the clock script allows the port registers 29 ps
# about their mean; 3 ps kept), or the earliest register at the start where that is lower. In
# eco-9, written without a floor, the guard took clkbuf_leaf_4_fabric_clk from BUFx8 to BUFx12f,
# and the fabric_clk registers under it fell to 295.8 ps against a mean of 327.4 ps (31.6 ps).
proc earliest_by_clock {} {
  set earliest [dict create]
  set sums [dict create]
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set low Inf
    set sum 0.0
    dict for {pin corners} $sinks {
      set ps [expr {[dict get $corners SS] * 1e12}]
      set low [expr {min($low, $ps)}]
      set sum [expr {$sum + $ps}]
    }
    dict set earliest $clock $low
    dict set sums $clock [expr {$sum / max(1, [dict size $sinks])}]
  }
  return [list $earliest $sums]
}
lassign [earliest_by_clock] clock_earliest clock_mean
set clock_floor [dict create]
dict for {clock low} $clock_earliest {
  dict set clock_floor $clock [expr {min($low, [dict get $clock_mean $clock] - 26.0)}]
  puts [format "clock_latency: %s registers from %.1f ps, mean %.1f ps, floor %.1f ps at SS" $clock $low \
    [dict get $clock_mean $clock] [dict get $clock_floor $clock]]
}
proc above_floor {} {
  global clock_floor
  lassign [earliest_by_clock] earliest
  dict for {clock low} $earliest {
    if {[dict exists $clock_floor $clock] && $low < [dict get $clock_floor $clock]} {
      return 0
    }
  }
  return 1
}

set clock_resized {}
set clock_rows [cells_by_row]
set late [late_clock_pins $clock_limit]
puts [format "clock_latency: %d clock pins above %.0f ps at SS before the guard" [llength $late] $clock_limit]
for {set step 1} {$step <= 12 && [llength $late]} {incr step} {
  set start [latest_of $late]
  set buffers [dict create]
  foreach pin $late {
    foreach buffer [clock_path_buffers $pin] {
      dict set buffers $buffer 1
    }
  }
  set best ""
  set best_ps [expr {$start - 0.5}]
  foreach buffer [dict keys $buffers] {
    set old [$buffer getMaster]
    set at [lsearch -exact $clock_ladder [$old getName]]
    if {$at < 0} {
      continue
    }
    foreach name [lrange $clock_ladder [expr {$at + 1}] end] {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      lassign [overlaps $buffer $clock_rows] cells fill
      if {!$cells} {
        set ps [latest_of $late]
        if {$ps < $best_ps && [above_floor]} {
          set best [list $buffer $name]
          set best_ps $ps
        }
      }
      $buffer swapMaster $old
    }
  }
  if {$best eq ""} {
    puts [format "clock_latency: %d pins still above %.0f ps (latest %.1f ps), and no stronger buffer on their paths helps, fits and keeps the floor" \
      [llength $late] $clock_limit $start]
    break
  }
  lassign $best buffer name
  set old [[$buffer getMaster] getName]
  $buffer swapMaster [[ord::get_db] findMaster $name]
  lassign [overlaps $buffer $clock_rows] cells fill
  remove_fill $fill
  lappend clock_resized [$buffer getName]
  puts [format "clock_latency: %s %s to %s, latest late pin %.1f to %.1f ps" [$buffer getName] $old $name $start $best_ps]
  set late [late_clock_pins $clock_limit]
}
set clock_resized [lsort -unique $clock_resized]
puts [format "clock_latency: %d clock buffers made stronger, %d clock pins above %.0f ps at SS after the guard" \
  [llength $clock_resized] [llength $late] $clock_limit]
