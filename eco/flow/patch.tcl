set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: instance $name not found"
  }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# PORT BUFFERS
# A new load of an input port gets a buffer of its own, since every port meets the logic through
# a buffer or pad (sign-off's port_buffers). The plan names the synthesized netlist's nets, and
# there a port's net drives logic directly: in repair-2 the plan connected eco_cell_22 straight
# to ahb_haddr[6], beside the hold buffer that the frozen flow had put at that port.
set port_buffers [dict create]
proc port_buffer_net {net} {
  global port_buffers db
  set block [ord::get_db_block]
  set name [$net getName]
  if {![dict exists $port_buffers $name]} {
    set index [dict size $port_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_port_buffer_$index]
    set output [odb::dbNet_create $block eco_port_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set port_buffers $name $output
    puts "patch: eco_port_buffer_$index at input port $name"
  }
  return [dict get $port_buffers $name]
}

# PLAN FROM THE CONE COMPARISON
set seeds {}
set clocks {}
set file [open $::env(ECO_PLAN)]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    create {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "patch: no master $master_name"
      }
      odb::dbInst_create $block $master $name
    }
    register {}
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: no pin $name/$pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend seeds [[$iterm getNet] getName]
        $iterm disconnect
      }
      set net [net_named $net_name]
      set port [$block findBTerm $net_name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
        set net [port_buffer_net $net]
      }
      $iterm connect $net
    }
    port {
      lassign $fields - name net_name
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "patch: output $name has no port buffer to take the new cone"
      }
      set input [[$driver getInst] findITerm A]
      lappend seeds [[$input getNet] getName]
      $input disconnect
      $input connect [net_named $net_name]
    }
    clock {
      # On the clock's root until placement picks a leaf net
      lassign $fields - name pin source
      lappend clocks [list $name $pin $source]
      set port [$block findBTerm $source]
      if {$port ne "NULL"} {
        set root [$port getNet]
      } else {
        set root [[[find_inst $source] findITerm GCLK] getNet]
      }
      set iterm [[find_inst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $root
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
          lappend seeds [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "patch: unparsed plan line: $line"
    }
  }
}
close $file

# SWEEP
# Logic left without loads goes, back from the nets that lost a load. Nets are held by
# name, since a destroyed net's handle must not be used again.
set swept {}
while {[llength $seeds]} {
  set seeds [lassign $seeds name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(DFF|SDF|ICG|fake)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock] \
        && ![string match spare_* [$inst getName]]} {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend seeds [[$iterm getNet] getName]
        }
      }
      lappend swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    } else {
      continue
    }
  }
  odb::dbNet_destroy $net
}
puts "patch: [llength $swept] cells swept"

# SCAN FLOPS
source flow/scan_replace.tcl

# NEW CELLS
set new_insts {}
set is_new [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend new_insts $inst
    dict set is_new $inst 1
  }
}

# START PLACES
# Each new cell goes to the mean place of the cells that it connects to, a few rounds
# over, then into the room beside the request table if it is within reach of it
set room [lmap value $::env(ECO_ROOM) { expr {round($value * $dbu)} }]
lassign $room rx0 ry0 rx1 ry1
set reach [expr {round($::env(ECO_REACH) * $dbu)}]
set place [dict create]
foreach inst $new_insts {
  dict set place $inst [list [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}]]
}
proc centre_of {inst} {
  global place
  if {[dict exists $place $inst]} {
    return [dict get $place $inst]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [centre_of $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set in_room {}
set outside {}
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  set distance [expr {max($rx0 - $x, 0, $x - $rx1) + max($ry0 - $y, 0, $y - $ry1)}]
  if {$distance <= $reach} {
    set x [expr {min(max($x, $rx0), $rx1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $ry0), $ry1 - [[$inst getMaster] getHeight])}]
    lappend in_room $inst
  } else {
    lappend outside $inst
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# FILL TAKEN OUT
# Out of the room first, which is widened by a site column and a row at a time until its
# fill covers the new cells with their free sites and half as much again, since the
# free sites come in pieces. Each cell placed elsewhere takes out one run of fill, the
# nearest that holds it with two free sites each side.
source eco/flow/fill.tcl

set needed [expr {1.5 * [padded_area $in_room]}]
set step 0
while 1 {
  set fill [fill_in $rx0 $ry0 $rx1 $ry1]
  if {[padded_area $fill] - 2 * $site_width * double($row_height) * [llength $fill] >= $needed} {
    break
  }
  if {[incr step] > 100} {
    error "patch: no room for the new cells within 100 steps of the kept room"
  }
  if {$step % 2} {
    incr rx0 -$site_width
    incr rx1 $site_width
  } else {
    incr ry0 -$row_height
    incr ry1 $row_height
  }
}
remove_fill $fill
puts [format "patch: %d cells for the room, fill taken out of %.2f x %.2f um at (%.2f, %.2f)" [llength $in_room] \
  [expr {($rx1 - $rx0) / double($dbu)}] [expr {($ry1 - $ry0) / double($dbu)}] [expr {$rx0 / double($dbu)}] [expr {$ry0 / double($dbu)}]]

foreach inst $outside {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set spot [free_spot $x $y $width]
  if {$spot eq ""} {
    error "patch: no free run of fill near [$inst getName]"
  }
  lassign $spot x y
  remove_fill [fill_in [expr {$x - 2 * $site_width}] $y [expr {$x + $width + 2 * $site_width}] [expr {$y + 1}]]
  $inst setLocation $x $y
}
puts "patch: [llength $outside] cells placed beside their connections, [llength $fill_removed] fill cells taken out"

# LEGALIZATION
# Every start cell is locked, so only new cells move. A site is kept free beside each,
# as the change stage of the frozen flow does, to leave the router access to its pins.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# CLOCKS
# Each new flop takes the leaf net of its clock or clock gate whose nearest flop is
# closest to it. A leaf takes new flops up to a third of its own sinks, at least three,
# so that its buffer's slew and delay stay near what the tree was built for.
proc root_of {net} {
  global roots
  set start $net
  if {[dict exists $roots $start]} {
    return [dict get $roots $start]
  }
  set root ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [$inst getName]
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set roots $start $root
  return $root
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set roots [dict create]
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend sinks [root_of $net] [list $net {*}[centre $inst] $inst]
}

# The clock port behind a leaf net, through its clock gate
proc domain_of {net} {
  set root [root_of $net]
  set gate [[ord::get_db_block] findInst $root]
  if {$root ne "" && $gate ne "NULL"} {
    set root [root_of [[$gate findITerm CLK] getNet]]
  }
  return $root
}
set scan_flops [dict create]
dict for {root entries} $sinks {
  foreach entry $entries {
    lassign $entry net x y inst
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend scan_flops [domain_of $net] $entry
    }
  }
}
set leaf_of [dict create]
set leaf_sinks [dict create]
dict for {root entries} $sinks {
  foreach entry $entries {
    dict incr leaf_sinks [lindex $entry 0]
  }
}
set leaf_added [dict create]
foreach entry $clocks {
  lassign $entry name pin source
  set inst [find_inst $name]
  if {![dict exists $sinks $source]} {
    error "patch: no leaf net under $source for $name"
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance Inf
  foreach sink [dict get $sinks $source] {
    lassign $sink net sx sy
    if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= max(3, [dict get $leaf_sinks $net] / 3)} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: every leaf net under $source is full"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  dict set leaf_of $inst $best
  dict incr leaf_added $best
  puts [format "patch: %s clocked from %s, %.1f um from its nearest flop" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# SCAN STITCHING
# Each new scan flop goes into the chain just ahead of the nearest scan flop of its
# own clock, on its own leaf net where that has one, and takes its scan enable net
set chains {}
set file [open $::env(ECO_START)/scan_chains_final.tsv]
gets $file
while {[gets $file line] >= 0} {
  lappend chains [split $line "\t"]
}
close $file
# The chains of a clock stay balanced, as the chain check asks (the longest at most the
# shortest + 1 + 2%): a chain takes new flops only up to the mean length of its clock's chains
# with the new flops counted in. eco-8 stitched by distance alone and ran its bus_clk chains
# from 617 to 722 flops.
set chain_of [dict create]
set chain_count [dict create]
foreach row $chains {
  dict set chain_of [lindex $row 2] [lindex $row 0]
  dict incr chain_count [lindex $row 0]
}
set new_in [dict create]
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict incr new_in [domain_of [dict get $leaf_of $inst]]
  }
}
set chain_cap [dict create]
dict for {domain entries} $scan_flops {
  set domain_chains {}
  foreach entry $entries {
    set name [string map {\\ {}} [[lindex $entry 3] getName]]
    if {[dict exists $chain_of $name]} {
      lappend domain_chains [dict get $chain_of $name]
    }
  }
  set domain_chains [lsort -unique $domain_chains]
  if {![llength $domain_chains]} {
    continue
  }
  set total [expr {[dict exists $new_in $domain] ? [dict get $new_in $domain] : 0}]
  foreach chain $domain_chains {
    incr total [dict get $chain_count $chain]
  }
  set cap [expr {($total + [llength $domain_chains] - 1) / [llength $domain_chains]}]
  foreach chain $domain_chains {
    dict set chain_cap $chain $cap
  }
}
set stitched 0
foreach inst $new_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [dict get $leaf_of $inst]
  set domain [domain_of $leaf]
  lassign [centre $inst] x y
  set best ""
  set best_distance Inf
  if {![dict exists $scan_flops $domain]} {
    error "patch: no scan flop on $domain for [$inst getName]"
  }
  foreach entry [dict get $scan_flops $domain] {
    lassign $entry net cx cy candidate
    set candidate_name [string map {\\ {}} [$candidate getName]]
    if {![dict exists $chain_of $candidate_name]} {
      continue
    }
    set chain [dict get $chain_of $candidate_name]
    if {[dict get $chain_count $chain] >= [dict get $chain_cap $chain]} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y) + ($net eq $leaf ? 0 : 1000000)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no scan flop on $domain for [$inst getName]"
  }
  set next_si [$best findITerm SI]
  set link [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $link
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_scan_[incr stitched]"]
  }
  $next_si connect [$output getNet]
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect [[$best findITerm SE] getNet]

  set name [string map {\\ {}} [$inst getName]]
  set successor [string map {\\ {}} [$best getName]]
  set index [lsearch -exact -index 2 $chains $successor]
  if {$index < 0} {
    error "patch: $successor is not in the scan chain table"
  }
  set chains [linsert $chains $index [list [lindex $chains $index 0] 0 $name]]
  dict set chain_of $name [lindex $chains $index 0]
  dict incr chain_count [lindex $chains $index 0]
  puts "patch: [$inst getName] stitched ahead of [$best getName] in chain [lindex $chains $index 0]"
}

set file [open $::env(ECO_RESULTS)/scan_chains_final.tsv w]
puts $file "chain\tposition\tinstance"
set position 0
set chain ""
foreach row $chains {
  if {[lindex $row 0] ne $chain} {
    set chain [lindex $row 0]
    set position 0
  }
  puts $file "$chain\t$position\t[lindex $row 2]"
  incr position
}
close $file

# SWEPT AND REMOVED CELLS
set file [open $::env(ECO_RESULTS)/patch_removed.tsv w]
foreach entry $swept {
  puts $file "[join $entry \t]"
}
close $file
set file [open $::env(ECO_RESULTS)/patch_fill.tsv w]
foreach entry $fill_removed {
  puts $file "[join $entry \t]"
}
close $file

puts "patch: [llength $new_insts] cells added, [llength $swept] swept, $stitched new scan nets"
