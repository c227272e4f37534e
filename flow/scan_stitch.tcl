# SCAN CHAINS BY LOCATION
set block [ord::get_db_block]
set chains_per_clock 8
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(FLOW_RESULTS)/scan_chains.tsv
}

# The port behind a net, through clock gates, buffers and inverters
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    switch -regexp [[$gate getMaster] getName] {
      ^ICG { set net [[$gate findITerm CLK] getNet] }
      ^(BUF|HB|INV) { set net [[$gate findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# A buffer at a scan port's pin, as buffer_ports gives the other ports
proc port_buffer {name port input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# Each step goes to the nearest flop not yet taken
proc nearest_order {flops} {
  set order [list [lindex $flops 0]]
  set rest [lrange $flops 1 end]
  lassign [lindex $flops 0] x y
  while {[llength $rest]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $rest {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $rest $best]
    lassign [lindex $rest $best] x y
    set rest [lreplace $rest $best $best]
  }
  return $order
}

# SCAN FLOPS BY CLOCK
set flops [dict create bus_clk {} fabric_clk {}]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops stay off the chains, their pins tied until an ECO uses them
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock_net]} {
    dict set sources $clock_net [port_behind $clock_net]
  }
  set clock [dict get $sources $clock_net]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock', not from bus_clk or fabric_clk"
  }
  if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "[$inst getName] has SE off scan_en"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# STITCHING
# Each clock's flops are cut into equal slices along the long axis, one chain a slice, so
# that no chain mixes clocks and no lockup latch is needed. SDFH has QN only, so every
# stage inverts.
file mkdir [file dirname $chain_file]
set table [open $chain_file w]
puts $table "chain\tposition\tinstance"
set constants {}
set chain 0
foreach clock {bus_clk fabric_clk} {
  set sorted [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $sorted]
  for {set slice 0} {$slice < $chains_per_clock} {incr slice} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[[$port getNet] getITermCount]} {
      error "scan_in\[$chain\] already drives a pin"
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    port_buffer "scan_in_buffer_$chain" $port [$port getNet] $previous

    set position 0
    set members [lrange $sorted [expr {$slice * $count / $chains_per_clock}] [expr {($slice + 1) * $count / $chains_per_clock - 1}]]
    foreach flop [nearest_order $members] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      }
      set previous [$output getNet]
      puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
      incr position
    }

    # The RTL drives scan_out with 0, through a port buffer or straight from a tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set gate [[[$port getNet] getFirstOutput] getInst]
    switch -regexp [[$gate getMaster] getName] {
      ^(BUF|HB) {
        set input [$gate findITerm A]
        lappend constants [$input getNet]
        $input disconnect
        $input connect $previous
      }
      ^TIE {
        odb::dbInst_destroy $gate
        port_buffer "scan_out_buffer_$chain" $port $previous [$port getNet]
      }
      default {
        error "scan_out\[$chain\] is driven by [$gate getName], not by a constant"
      }
    }
    puts "scan_stitch: chain $chain on $clock, $position flops"
    incr chain
  }
}
close $table

# Tie cells left without loads
foreach net [lsort -unique $constants] {
  set tie [[$net getFirstOutput] getInst]
  if {[$net getITermCount] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
