set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# LIBERTY AT SS AND FF
source $::env(PLATFORM_TCL)
define_corners SS FF
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner FF $library
}
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $::env(FLOW_RESULTS)/$eco_in.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION
# In a session of its own, as in the ECO rounds, since extraction drops the router's patches
set spef $::env(FLOW_RESULTS)/${eco_out}_input.spef
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
set ::env(ECO_EXTRACT) 1
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
source /opt/signoff/sdc.tcl

# LATENCY AT SS
# Register clock pins only: the register files hang on leaf nets of their own
set latency [dict create]
set sta_pin [dict create]
set clock_pins [dict create]
dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $sinks {
    dict set latency [sta::sta_to_db_pin $pin] [list $clock [expr {[dict get $corners SS] * 1e12}]]
    dict set sta_pin [sta::sta_to_db_pin $pin] $pin
    dict lappend clock_pins $clock $pin
  }
}

# REGISTER-FILE CLOCK PINS
# Each hangs on a BUFx12 of its own from the tree stage
set late_macro_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {wclk rclk} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      set picoseconds [expr {[dict get $corners SS] * 1e12}]
      dict lappend clock_pins $clock $pin
      if {$picoseconds > 345.0} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        lappend late_macro_drivers [list [$driver getInst] $picoseconds $pin $clock]
      }
    }
  }
}

# PORT REGISTERS
# As the clock script counts them: capture from an input, or launch to an output
set port_registers [dict create]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -corner SS -group_path_count 10000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_registers [sta::sta_to_db_pin [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
    lappend outputs [$end pin]
  }
}
foreach pin [get_fanin -to [lsort -unique $outputs] -flat -startpoints_only] {
  dict set port_registers [sta::sta_to_db_pin $pin] 1
}
set port_sums [dict create bus_clk {0.0 0} fabric_clk {0.0 0}]
dict for {iterm entry} $latency {
  lassign $entry clock picoseconds
  if {[dict exists $port_registers $iterm]} {
    lassign [dict get $port_sums $clock] sum count
    dict set port_sums $clock [list [expr {$sum + $picoseconds}] [expr {$count + 1}]]
  }
}
set port_mean [dict create]
dict for {clock sums} $port_sums {
  lassign $sums sum count
  dict set port_mean $clock [expr {$sum / $count}]
  puts [format "clock_eco: %s port registers' mean %.1f ps over %d" $clock [dict get $port_mean $clock] $count]
}

# BEFORE THE CHANGE
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [pins_of $net]
  }
}
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked [$inst getName]
  }
}
# Every net that this stage routes again stays on the clock layers, M4 and up. The incremental
# global router gives the tree's inner nets the signal layers: in route-1g-2 the net above the
# register-file driver clkmacro_1 came back with 56.9 of its 99.5 um on M2 and M3 (2.8 um
# before) and its branch 21 ps slow instead of 13 ps, which made the stronger driver 1.5 ps
# later where the timer had it 8 ps earlier. Routed again with the signal range at M4 to M7, the
# same net's guides stay on M4 and up but for one M2 and M3 guide at each pin (trial-1g-5: 4.2
# of 95.1 um on M2 and M3). The few signal nets that the legalization moves are routed on M4 and
# up too.
set_routing_layers \
  -signal $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# LEAVES AND THEIR BRANCHES
# A branch is the clock gate above a leaf buffer, or the clock root where no gate stands
proc branch_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves [dict create]
set sinks_of [dict create]
dict for {iterm entry} $latency {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend sinks_of [$net getName] $iterm
}
set branch_of_leaf [dict create]
dict for {name sinks} $sinks_of {
  set net [$block findNet $name]
  lassign [[$net getFirstOutput] getAvgXY] - x y
  set branch [branch_of $net]
  dict set branch_of_leaf $name $branch
  dict lappend leaves $branch [list $net $x $y]
}

# REGISTERS FAR FROM THEIR LEAF
# A register more than 20 um from its leaf buffer moves to the nearest leaf of the same branch
# if that one is less than half as far and its registers stand at least 5 ps under the cap
# below. In trial-1g-3 one register of a gated AHB-Lite branch hung 31 um from its leaf and
# 9 um from the branch's other leaf. Two registers moved onto the latest leaf of
# u_ahb_regs.g_inv_in[0] made it 5 ps later in the first trial of this stage.
set insertion_limit 345.0
set leaf_latest [dict create]
dict for {name sinks} $sinks_of {
  dict set leaf_latest $name [tcl::mathfunc::max {*}[lmap iterm $sinks {lindex [dict get $latency $iterm] 1}]]
}
set stray_dbu [expr {20 * $dbu}]
set moved 0
dict for {branch entries} $leaves {
  foreach entry $entries {
    lassign $entry net x y
    foreach iterm [dict get $sinks_of [$net getName]] {
      lassign [$iterm getAvgXY] - sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $stray_dbu} {
        continue
      }
      set best ""
      foreach other $entries {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_net ne $net && ($best eq "" || $other_distance < $best_distance)} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne "" && $best_distance < $distance / 2 && [dict get $leaf_latest [$best getName]] <= $insertion_limit - 5.0} {
        puts [format "clock_eco: %s/%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$net getName] [expr {$distance / double($dbu)}] [$best getName] \
          [expr {$best_distance / double($dbu)}]]
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
puts "clock_eco: $moved registers moved to a nearer leaf"

# EARLY AND LATE BRANCHES
# Measured on the extracted layout, a gated branch whose registers average more than 15 ps
# below their clock's port registers gets BUFx2 pads of about 20 ps each in front of its
# gate, none that would take its latest register above 345 ps. A gated branch with a
# register above 345 ps gets a gate one size stronger, and the leaf buffers that drive its
# late registers a stronger cell, as does a register file whose clock pin is late. The late
# leaves are wire-bound: a stronger gate alone took the latest register of
# u_ahb_regs.g_map_in[4] from 356.4 to 354.3 ps, and with the leaf from BUFx12 to BUFx16f it
# came to 320.9 ps.
#
# Each stronger cell is tried on the timer with this stage's extraction and kept only where
# the latest of the pins it was chosen for comes at least 5 ps earlier and no other sink of
# its clock comes later than both its clock's latest sink before and 345 ps. The timer does
# not see the legalization's moves: in route-1g-2 a stronger gate and leaf took
# u_ahb_regs.g_inv_in[0] from 345.9 to 351.0 ps, and in a trial of this stage with the nets
# routed on M4 and up, the stronger gate that the timer had 3.4 ps earlier moved 3.5 um and
# came 3.0 ps later: its input pin loads a BUFx2 pad of the tree stage, and the gate drives
# one buffer. That leaf hangs on a pad of its own from the tree stage, which a late leaf now
# loses first.
proc latest_arrival {pins} {
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      set latest [expr {max($latest, [dict get $corners SS] * 1e12)}]
    }
  }
  return $latest
}
proc try_stronger {cells pins clock reason} {
  global stronger resized clock_pins insertion_limit
  set kept {}
  set masters {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[dict exists $stronger $master]} {
      lappend kept $cell
      lappend masters $master
    }
  }
  set cells $kept
  if {![llength $cells]} {
    return
  }
  set chosen [dict create]
  foreach pin $pins {
    dict set chosen $pin 1
  }
  set others {}
  foreach pin [dict get $clock_pins $clock] {
    if {![dict exists $chosen $pin]} {
      lappend others $pin
    }
  }
  set before [latest_arrival $pins]
  set others_before [latest_arrival $others]
  foreach cell $cells master $masters {
    $cell swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  }
  set after [latest_arrival $pins]
  set others_after [latest_arrival $others]
  set names [join [lmap cell $cells { $cell getName }] ", "]
  if {$after <= $before - 5.0 && $others_after <= max($others_before, $insertion_limit)} {
    incr resized [llength $cells]
    puts [format "clock_eco: %s one size stronger (%s), %s: %.1f to %.1f ps on the timer, other sinks' latest %.1f to %.1f ps" \
      $names [join $masters ", "] $reason $before $after $others_before $others_after]
  } else {
    foreach cell $cells master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "clock_eco: %s kept (%s), %s: stronger gives %.1f from %.1f ps, other sinks' latest %.1f from %.1f ps" \
      $names [join $masters ", "] $reason $after $before $others_after $others_before]
  }
}
set pad_ps 20.0
set stronger {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set padded 0
set resized 0
set removed_pads 0
set clock_earliest [dict create]
dict for {iterm entry} $latency {
  lassign $entry clock picoseconds
  if {![dict exists $clock_earliest $clock] || $picoseconds < [dict get $clock_earliest $clock]} {
    dict set clock_earliest $clock $picoseconds
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set values {}
  set branch_pins {}
  set late_leaves {}
  set clock ""
  dict for {name sinks} $sinks_of {
    if {[dict get $branch_of_leaf $name] ne [$inst getName]} {
      continue
    }
    foreach iterm $sinks {
      lassign [dict get $latency $iterm] clock picoseconds
      lappend values $picoseconds
      lappend branch_pins [dict get $sta_pin $iterm]
      if {$picoseconds > $insertion_limit} {
        lappend late_leaves $name
      }
    }
  }
  if {![llength $values]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set latest [tcl::mathfunc::max {*}$values]
  set shortfall [expr {[dict get $port_mean $clock] - $mean}]
  set pads [expr {int(round($shortfall / $pad_ps))}]
  while {$pads > 0 && $latest + $pads * $pad_ps > $insertion_limit} {
    incr pads -1
  }
  if {$shortfall > 15.0 && $pads > 0} {
    lassign [$inst getLocation] x y
    set pin [get_pins "[$inst getName]/CLK"]
    for {set index 0} {$index < $pads} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name clkpad_eco_ -net_name clkpad_eco_net_ \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    incr padded $pads
    puts [format "clock_eco: %s mean %.1f ps, latest %.1f ps, %d pads in front of its gate" [$inst getName] $mean $latest $pads]
  }
  # A late leaf whose buffer hangs on a pad of its own loses the pad, where the pad and its
  # wire take at least 10 ps and the leaf's earliest register stays above its clock's
  # earliest register
  set unpadded {}
  foreach name [lsort -unique $late_leaves] {
    set leaf [[[$block findNet $name] getFirstOutput] getInst]
    set pad_net [[$leaf findITerm A] getNet]
    set pad_driver [$pad_net getFirstOutput]
    if {$pad_driver eq "NULL" || [llength [$pad_net getITerms]] != 2} {
      continue
    }
    set pad [$pad_driver getInst]
    if {![string match clkpad* [$pad getName]] || ![string match BUFx2_* [[$pad getMaster] getName]]} {
      continue
    }
    set pad_ps_measured [expr {[latest_arrival [get_pins "[$leaf getName]/A"]] - [latest_arrival [get_pins "[$pad getName]/A"]]}]
    set leaf_values [lmap iterm [dict get $sinks_of $name] { lindex [dict get $latency $iterm] 1 }]
    set leaf_earliest [tcl::mathfunc::min {*}$leaf_values]
    set leaf_latest [tcl::mathfunc::max {*}$leaf_values]
    if {$pad_ps_measured < 10.0 || $leaf_earliest - $pad_ps_measured < [dict get $clock_earliest $clock]} {
      puts [format "clock_eco: %s keeps its pad %s (%.1f ps), its registers %.1f to %.1f ps" $name [$pad getName] \
        $pad_ps_measured $leaf_earliest $leaf_latest]
      continue
    }
    set upstream [[$pad findITerm A] getNet]
    set leaf_input [$leaf findITerm A]
    $leaf_input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $leaf_input connect $upstream
    lappend unpadded $name
    incr removed_pads
    puts [format "clock_eco: %s loses its pad (%.1f ps), its registers %.1f to %.1f ps before" $name $pad_ps_measured \
      $leaf_earliest $leaf_latest]
  }
  set resize [list $inst]
  foreach name [lsort -unique $late_leaves] {
    if {$name ni $unpadded} {
      lappend resize [[[$block findNet $name] getFirstOutput] getInst]
    }
  }
  if {[llength $unpadded]} {
    set latest [latest_arrival $branch_pins]
  }
  foreach cell [expr {$latest > $insertion_limit ? $resize : {}}] {
    try_stronger [list $cell] $branch_pins $clock "latest register of [$inst getName]"
  }
}
# The late register-file drivers of a clock are tried together: in trial runs of this stage,
# clkmacro_17 and clkmacro_19 share their input net, and each one alone took the other's pin
# above 350 ps
set macro_groups [dict create]
foreach entry $late_macro_drivers {
  lassign $entry cell picoseconds pin clock
  dict lappend macro_groups $clock [list $cell $pin]
}
dict for {clock entries} $macro_groups {
  try_stronger [lmap entry $entries { lindex $entry 0 }] [lmap entry $entries { lindex $entry 1 }] $clock \
    "its [llength $entries] late register-file clock pins"
}
puts "clock_eco: $padded pads in front of early gates, $removed_pads pads of late leaves removed, $resized gates and buffers of late branches and register files resized"

# CLOCK GATES OF THE TIGHTEST ENABLES
# A gate's enable is checked at the gate's clock pin, and the tree stage clocks a gate about a
# buffer level ahead of its registers' leaves: in release-7 the read engine's burst and skid
# gates were clocked at 238 and 239 ps, 97 and 101 ps ahead of their launching flops, and their
# enables were the bus clock's worst paths (+62.4 and +64.7 ps at SS). A gate whose enable has
# less than 100 ps at SS, and whose gated net drives one buffer that drives only buffers, loses
# that buffer, so that the gate drives the buffers below it. BUFx2 pads then go in front of the
# gate, one at a time, each with the gate's size (x1 to x3) that brings the branch's latest
# register earliest, while that register stays within 2 ps of its latest before this step:
# the gate is then clocked later by about what the removed level took. The timer does not read
# the nets changed here as routed: on release-7's routed grade database the gate's clock net
# read 3.9 ps early once a pad was put in and taken out again, and in route-1g-3 the timer had
# the skid gate's registers at 304.3 ps (305.1 before) where the extraction after routing read
# 318.3 ps, and the burst gate's at 319.6 ps (325.4 before) where it read 336.0 ps. The second
# round read the skid gate at its own size 16.5 ps later after swapping it. A gate that takes no
# pad gets its buffer and size back.
proc gated_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[gated_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc loads_of {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}
proc enable_slack {inst} {
  sta::worst_slack_cmd max
  return [get_property [get_pins "[$inst getName]/ENA"] slack_max]
}
proc earliest_size {inst pins} {
  set best ""
  foreach size {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L} {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set latest [latest_arrival $pins]
    if {$best eq "" || $latest < [lindex $best 1]} {
      set best [list $size $latest]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return $best
}
proc remove_pad {pad} {
  set pad_net [[$pad findITerm Y] getNet]
  set upstream [[$pad findITerm A] getNet]
  set loads [loads_of $pad_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  foreach iterm $loads {
    $iterm connect $upstream
  }
}
set gate_levels 0
set gate_pads 0
# Taken by name, since the loop removes and adds cells
set gate_names [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
foreach name $gate_names {
  set inst [$block findInst $name]
  set size_before [[$inst getMaster] getName]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set slack_before [enable_slack $inst]
  if {$slack_before >= 100.0} {
    continue
  }
  set pins [gated_sinks $gated]
  set latest_before [latest_arrival $pins]
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set clock_before [latest_arrival $clock_pin]
  set limit [expr {$latest_before + 2.0}]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set root ""
  set roots [loads_of $gated]
  if {[llength $roots] == 1} {
    set root_inst [[lindex $roots 0] getInst]
    set root_net [[$root_inst findITerm Y] getNet]
    set below [loads_of $root_net]
    set buffers [lmap iterm $below { expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
    if {[string match BUF* [[$root_inst getMaster] getName]] && [llength $below] > 0 && [llength $buffers] == [llength $below]} {
      lassign [$root_inst getLocation] root_x root_y
      set root [list [$root_inst getName] [[$root_inst getMaster] getName] [ord::dbu_to_microns $root_x] \
        [ord::dbu_to_microns $root_y] [lmap iterm $below { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]]
      [$root_inst findITerm A] disconnect
      foreach iterm $below {
        $iterm disconnect
        $iterm connect $gated
      }
      odb::dbInst_destroy $root_inst
      odb::dbNet_destroy $root_net
    }
  }
  lassign [earliest_size $inst $pins] size latest
  set kept_size $size
  set kept_latest $latest
  set pads 0
  while {$pads < 3 && $latest <= $limit} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name clkpad_gate_ -net_name clkpad_gate_net_ \
      -location $location
    lassign [earliest_size $inst $pins] size latest
    if {$latest > $limit} {
      remove_pad [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      $inst swapMaster [[ord::get_db] findMaster $kept_size]
      break
    }
    set kept_size $size
    set kept_latest $latest
    incr pads
  }
  if {$pads == 0} {
    $inst swapMaster [[ord::get_db] findMaster $size_before]
    if {$root ne ""} {
      lassign $root root_name master root_x root_y loads
      insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $root_name -net_name ${root_name}_net -location [list $root_x $root_y]
    }
    puts [format "clock_eco: %s enable %.1f ps, no pad fits: branch's latest register %.1f ps, %.1f ps %s" \
      [$inst getName] $slack_before $latest_before $latest \
      [expr {$root eq "" ? "at the gate's best size on the timer" : "without its top buffer"}]]
    continue
  }
  incr gate_pads $pads
  if {$root ne ""} {
    incr gate_levels
  }
  puts [format "clock_eco: %s %s, %d pads, %s: enable %.1f to %.1f ps, clock pin %.1f to %.1f ps, latest register %.1f to %.1f ps on the timer" \
    [$inst getName] [expr {$root eq "" ? "keeps its buffers" : "loses its branch's top buffer [lindex $root 0]"}] $pads $kept_size \
    $slack_before [enable_slack $inst] $clock_before [latest_arrival $clock_pin] $latest_before $kept_latest]
}
puts "clock_eco: $gate_levels gates of tight enables lost their branch's top buffer, $gate_pads pads in front of them"

# LEGALIZATION
# Unchanged cells stay where they are, and a site is kept free beside each moved cell
set held {}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# NETS ROUTED AGAIN
# Nets whose pins changed, and every net of a cell within 1 um of a changed cell
set changed 0
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      break
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pins_of $net])} {
    lappend nets $net
  }
}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose
puts "clock_eco: $changed cells added, moved or resized, [llength [lsort -unique $nets]] nets routed again"

# DETAILED ROUTING
# flow/eco_route.tcl in sessions of its own, as in the ECO rounds: a pin that the router
# leaves without an access point (DRT-1231) has its net routed again in the next attempt
write_db $::env(FLOW_RESULTS)/${eco_out}_groute.odb
set extra {}
set extra_file $::env(FLOW_RESULTS)/${eco_out}_extra_nets.txt
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set file [open $extra_file w]
  puts $file [join [lsort -unique $extra] "\n"]
  close $file
  set log $::env(FLOW_RESULTS)/logs/${eco_out}_route_$attempt.log
  set ::env(ECO_ROUTE) $extra_file
  set failed [catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl > $log 2>@1}]
  unset ::env(ECO_ROUTE)
  puts [exec tail -n 5 $log]
  if {!$failed} {
    puts "clock_eco: detailed route passed in attempt $attempt, [llength [lsort -unique $extra]] untouched nets routed again"
    exit
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $pins]} {
    error "clock_eco: detailed route failed in attempt $attempt for another reason than DRT-1231, see $log"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock_eco: pin $pin not found"
    }
    lappend extra [[$iterm getNet] getName]
  }
}
error "clock_eco: detailed route failed in every attempt"
