set_thread_count $::env(FLOW_THREADS)

# LATE CLOCK GATES, LAST GUARD OF THE 1 GHZ GRADE
# The tree builder balances the clock gates against the deeper register tree with delay buffers
# of its own (delaybuf_*), on its estimate of each gated branch. In repair-1 the grade's
# AHB-Lite map and inversion registers came out above the 350 ps limit on the final extraction:
# u_ahb_regs.g_inv_out[3] read 382.7 ps at SS, below delaybuf_2_fabric_clk (45 ps) in front of
# its gate, and 571 fabric registers of twenty gated branches read above 350 ps. Their gates
# are clocked at 240 to 300 ps, and the gate with two buffer levels below it takes 80 to 115 ps.
# No balance pad stands above them, so the pad guard before this one finds nothing, and the
# clock stage's stronger gates take such a branch down by 3 to 4 ps.
#
# This guard hangs the clock pin of each gate whose latest register reads above 345 ps at SS
# on the output of another buffer of the same clock's ungated tree, within 25 um of the gate
# (70 um in a third pass, for gates that found none nearer), whose own registers read at most
# 335 ps (345 ps in the third pass): the one whose arrival, with 0.4 ps per um of wire and
# 1.5 ps for each gate that it took before in the pass, brings the branch's latest register
# nearest 332 ps, between 320 and 340 ps, with its earliest register no more than 22 ps under
# the mean of the clock's registers. A buffer left with no load is taken out. The branches are
# timed again, on placement estimates for the changed nets and the extraction for all others,
# and the next pass takes the gates still late. A branch that found no buffer gets stronger
# cells (below). The changed nets are then routed again, globally on their own and in detail
# among the kept wires.
#
# Trials on repair-1's grade database (runs/repair-2.rst):
# - gates-1g-1: with 0.2 ps per um and only buffers that already drove gates, the timer read the
#   moved branches 3 to 9 ps later than estimated (a buffer that took several gates slowed),
#   and eight gates found no buffer in reach.
# - gates-1g-2: with every ungated buffer and two passes of 25 um, two gates still found none
#   and 56 registers stayed above 345 ps, the latest at 374.6 ps below u_ahb_regs.g_inv_in[8],
#   whose registers spread 17 ps about their own gate.
# - gates-1g-3: with a third pass of 50 um and stronger cells, routed and extracted, the moved
#   branches read from 318.6 to 340.4 ps (-15.7 to +6.7 ps from their estimates), but two gates
#   hung on register-tree buffers took 80 registers to 350.2 ps, and u_ahb_regs.g_map_in[4]
#   read 359.8 ps (341.5 ps on the timer after its gate went from ICGx1 to ICGx2).
# - gates-1g-4 and gates-1g-5: with buffers whose registers read over 335 ps (then 340 ps) left
#   out, u_ahb_regs.g_inv_in[8] found none in the third pass and stayed at 353.3 ps on the timer
#   with an ICGx2; both were stopped before their routing ended.
# - gates-1g-6: with 345 ps in the third pass, g_inv_in[8] hung on delaybuf_9_fabric_clk,
#   43.7 um away (326.0 ps on the timer), and every branch read at most 345.4 ps once routed
#   but g_map_in[4], at 352.6 ps: its gate and both leaves made stronger had read 336.4 ps on
#   the timer. Its registers stand along 90 um of the north band below two leaves, and the
#   nearest earlier buffer, delaybuf_4_fabric_clk, stands 61 um from its gate.
source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(FLOW_RESULTS)/$::env(LEAF_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(LEAF_SPEF)

set act_limit 345.0
set target 332.0
set lowest 320.0
set highest 340.0
set below_mean 22.0
# Reach of each pass: the third takes the gates that found no buffer nearer
set reach_by_pass {25.0 25.0 70.0}
# Wire from a buffer to a gate that hangs on it, per um, with the load that it adds
set wire_ps_per_um 0.4
# A buffer takes a gate only while its own registers read at most this (345 ps in the third
# pass, which moves the few gates left), and each gate that it takes in a pass makes it this much
# later for the next choice
set loaded_cap_by_pass {335.0 335.0 345.0}
set taken_ps 1.5
# A branch made stronger cell by cell goes down to this
set resize_target 335.0

# SS latency (ps) of a pin, midway between early and late arrival, and its clock
proc pin_latency {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "late_gates: no pin $name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    return [list $clock [expr {[lindex [dict values $corners] 0] * 1e12}]]
  }
  error "late_gates: no clock arrival at $name"
}

# The gate above a register clock pin through buffers only, or "" for an ungated register
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# BRANCHES
# Every register clock pin by the gate above it; the clocks' means over all their registers
proc branches {} {
  set found [dict create]
  set sums [dict create]
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $sinks {
      set ps [expr {[lindex [dict values $corners] 0] * 1e12}]
      dict incr sums "$clock count"
      dict set sums "$clock sum" [expr {([dict exists $sums "$clock sum"] ? [dict get $sums "$clock sum"] : 0.0) + $ps}]
      set gate [gate_of [sta::sta_to_db_pin $pin]]
      if {$gate eq ""} {
        continue
      }
      dict lappend found [$gate getName] $ps
      dict set ::gate_clock [$gate getName] $clock
    }
  }
  set ::clock_mean [dict create]
  foreach key [dict keys $sums "* count"] {
    set clock [lindex $key 0]
    dict set ::clock_mean $clock [expr {[dict get $sums "$clock sum"] / [dict get $sums $key]}]
  }
  return $found
}
set ::gate_clock [dict create]
set names $::env(FLOW_RESULTS)/5_5_gates_nets.txt
set kept $::env(FLOW_RESULTS)/5_5_gates_kept.spef
set changed {}
set gone {}
set moved 0
set start [branches]
foreach pass {1 2 3} {
  set reach_um [lindex $reach_by_pass [expr {$pass - 1}]]
  set loaded_cap [lindex $loaded_cap_by_pass [expr {$pass - 1}]]
  set before [branches]

  # REGISTERS BELOW EACH CLOCK CELL
  # The latest register below each buffer and gate, leaving out the branches above 345 ps that
  # this pass moves: a gate hung on a buffer slows that buffer's other registers (in
  # gates-1g-3 two gates on clkbuf_3_7_0_fabric_clk_regs took 80 registers below it from 345
  # to 350 ps).
  set below [dict create]
  set skip_gate [dict create]
  dict for {name times} $before {
    if {[tcl::mathfunc::max {*}$times] > $act_limit} {
      dict set skip_gate $name 1
    }
  }
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $sinks {
      set ps [expr {[lindex [dict values $corners] 0] * 1e12}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
          break
        }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          if {[dict exists $skip_gate [$inst getName]]} {
            break
          }
          set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
          set net [[$inst findITerm A] getNet]
        } else {
          break
        }
        if {![dict exists $below $inst] || [dict get $below $inst] < $ps} {
          dict set below $inst $ps
        }
      }
    }
  }

  # BUFFERS OF THE UNGATED TREES
  # A clock buffer whose input comes from the clock root through buffers only, with its arrival,
  # if its registers read at most 335 ps
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[gate_of [$inst findITerm A]] ne ""} {
      continue
    }
    if {[dict exists $below $inst] && [dict get $below $inst] > $loaded_cap} {
      continue
    }
    lassign [pin_latency "[$inst getName]/Y"] clock ps
    lappend candidates [list $inst $clock $ps]
  }
  # Each gate that a buffer takes in this pass makes it later for the next choice
  set taken [dict create]

  # CHOICE
  set moves {}
  dict for {name times} $before {
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    if {$latest <= $act_limit} {
      continue
    }
    set gate [$block findInst $name]
    set clock [dict get $::gate_clock $name]
    set floor [expr {[dict get $::clock_mean $clock] - $below_mean}]
    lassign [pin_latency "$name/CLK"] - gate_ps
    set clock_iterm [$gate findITerm CLK]
    set driver [[[$clock_iterm getNet] getFirstOutput] getInst]
    lassign [center $gate] gx gy
    set best ""
    foreach candidate $candidates {
      lassign $candidate inst candidate_clock ps
      if {$candidate_clock ne $clock || $inst eq $driver} {
        continue
      }
      lassign [center $inst] cx cy
      set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$distance > $reach_um} {
        continue
      }
      if {[dict exists $taken $inst]} {
        set ps [expr {$ps + $taken_ps * [dict get $taken $inst]}]
      }
      set shift [expr {$gate_ps - ($ps + $wire_ps_per_um * $distance)}]
      set new_latest [expr {$latest - $shift}]
      if {$new_latest < $lowest || $new_latest > $highest || $earliest - $shift < $floor} {
        continue
      }
      set cost [expr {abs($new_latest - $target) + 0.1 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $new_latest $distance]
      }
    }
    if {$best eq ""} {
      puts [format "late_gates: pass %d, %s latest %.1f ps, gate clocked at %.1f ps: no buffer within %.0f um fits" \
        $pass $name $latest $gate_ps $reach_um]
      continue
    }
    lassign $best - inst new_latest distance
    puts [format "late_gates: pass %d, %s latest %.1f ps (earliest %.1f), gate clocked at %.1f ps below %s: onto %s (%.1f um), latest %.1f ps estimated" \
      $pass $name $latest $earliest $gate_ps [$driver getName] [$inst getName] $distance $new_latest]
    lappend moves [list $gate $inst]
    dict incr taken $inst
  }
  if {![llength $moves]} {
    break
  }

  # CHANGE
  set emptied {}
  foreach move $moves {
    lassign $move gate inst
    set clock_iterm [$gate findITerm CLK]
    set old_net [$clock_iterm getNet]
    set new_net [[$inst findITerm Y] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $new_net
    lappend changed [$old_net getName] [$new_net getName]
    lappend emptied [[$old_net getFirstOutput] getInst]
  }
  incr moved [llength $moves]
  foreach driver [lsort -unique $emptied] {
    set net [[$driver findITerm Y] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set input [[$driver findITerm A] getNet]
      puts "late_gates: pass $pass, [$driver getName] ([[$driver getMaster] getName]) has no load left and is taken out"
      set changed [lsearch -all -inline -not -exact $changed [$net getName]]
      lappend gone [$net getName]
      lappend changed [$input getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  set changed [lsort -unique $changed]

  # TIMED AGAIN
  # The changed nets on placement estimates, every other net from the extraction
  set file [open $names w]
  puts $file [join [concat $changed $gone] "\n"]
  close $file
  puts [exec $::env(PYTHON_EXE) eco/flow/spef_without.py $::env(LEAF_SPEF) $names $kept]
  estimate_parasitics -placement
  read_spef $kept
  set after [branches]
  foreach move $moves {
    set name [[lindex $move 0] getName]
    set old [dict get $before $name]
    set new [dict get $after $name]
    puts [format "late_gates: pass %d, %s latest %.1f to %.1f ps, earliest %.1f to %.1f ps" $pass $name \
      [tcl::mathfunc::max {*}$old] [tcl::mathfunc::max {*}$new] [tcl::mathfunc::min {*}$old] [tcl::mathfunc::min {*}$new]]
  }
}

# STRONGER CELLS
# A branch still above 345 ps, which found no buffer in reach, has its gate and the buffers
# below the gate tried at each stronger size, one trial at a time, where the cell fits where it
# stands. The trial that takes the branch's latest register down most, by 1 ps at least, stays
# while the branch's earliest register keeps the floor, until the branch is at 335 ps or no
# trial helps. The nets of a cell that changes size are routed again with the others. The
# timer reads these trials with the extracted wires of the old cells, and overstates them: in
# gates-1g-3 and gates-1g-6 it had u_ahb_regs.g_map_in[4] 15.6 and 20.7 ps earlier, and the
# extraction after routing 8.6 and 15.8 ps.
source eco/flow/fill.tcl
set ladders [dict create \
  BUF {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
       BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]

# The gate, the buffers below it and the register clock pins that they drive
proc branch_of_gate {gate} {
  set cells [list $gate]
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend cells $inst
        # The tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [list $cells $pins]
}
proc pins_range {pins} {
  sta::worst_slack_cmd max
  set low Inf
  set high 0.0
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set ps [expr {[lindex [dict values $corners] 0] * 1e12}]
      set low [expr {min($low, $ps)}]
      set high [expr {max($high, $ps)}]
    }
  }
  return [list $low $high]
}

set resized 0
dict for {name times} [branches] {
  if {[tcl::mathfunc::max {*}$times] <= $act_limit} {
    continue
  }
  set gate [$block findInst $name]
  set floor [expr {[dict get $::clock_mean [dict get $::gate_clock $name]] - $below_mean}]
  lassign [branch_of_gate $gate] cells pins
  lassign [pins_range $pins] low high
  puts [format "late_gates: %s latest %.1f ps, earliest %.1f ps, %d cells in its branch, %d registers" $name $high $low [llength $cells] [llength $pins]]
  for {set step 1} {$step <= 6 && $high > $resize_target} {incr step} {
    set rows [cells_by_row]
    set best ""
    set best_ps [expr {$high - 1.0}]
    foreach cell $cells {
      set old [$cell getMaster]
      set ladder [dict get $ladders [expr {[string match ICG* [$old getName]] ? "ICG" : "BUF"}]]
      set at [lsearch -exact $ladder [$old getName]]
      if {$at < 0} {
        continue
      }
      foreach master [lrange $ladder [expr {$at + 1}] end] {
        $cell swapMaster [[ord::get_db] findMaster $master]
        lassign [overlaps $cell $rows] overlapped
        if {!$overlapped} {
          lassign [pins_range $pins] trial_low trial_high
          if {$trial_high < $best_ps && $trial_low >= $floor} {
            set best [list $cell $master]
            set best_ps $trial_high
          }
        }
        $cell swapMaster $old
      }
    }
    if {$best eq ""} {
      puts [format "late_gates: %s stays at %.1f ps: no stronger cell in its branch helps by 1 ps, fits and keeps the floor" $name $high]
      break
    }
    lassign $best cell master
    set old [[$cell getMaster] getName]
    $cell swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
    incr resized
    lassign [pins_range $pins] low high
    puts [format "late_gates: %s %s to %s, branch latest %.1f ps, earliest %.1f ps" [$cell getName] $old $master $high $low]
  }
}
set changed [lsort -unique $changed]

set after [branches]
foreach {label times_by_gate} [list before $start after $after] {
  set latest 0.0
  set late 0
  dict for {name times} $times_by_gate {
    foreach ps $times {
      set latest [expr {max($latest, $ps)}]
      if {$ps > $act_limit} {
        incr late
      }
    }
  }
  puts [format "late_gates: %s the guard, %d gated register clock pins above %.0f ps, latest %.1f ps" $label $late $act_limit $latest]
}
dict for {clock mean} $::clock_mean {
  puts [format "late_gates: %s register mean %.1f ps after the guard" $clock $mean]
}
puts "late_gates: $moved gates hung on other buffers, $resized cells made stronger, [llength $changed] nets changed, times after the guard on placement estimates for the moved gates' nets"
if {!$moved && !$resized} {
  write_db $::env(FLOW_RESULTS)/5_5_gates.odb
  exit
}

# ROUTING
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "late_gates: changed net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose
write_db $::env(FLOW_RESULTS)/5_5_gates_groute.odb

set none $::env(FLOW_RESULTS)/5_5_gates_extra_nets.txt
close [open $none w]
set ::env(ECO_OUT) 5_5_gates
set ::env(ECO_ROUTE) $none
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl > $::env(FLOW_RESULTS)/logs/late_gates_detail.log 2>@1
puts [exec tail -n 3 $::env(FLOW_RESULTS)/logs/late_gates_detail.log]
