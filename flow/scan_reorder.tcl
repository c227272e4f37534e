# SCAN ORDER BY CLOCK LEAF
# Stitched by location before the tree, a chain steps between flops on different leaf
# nets, and those links need hold cells in shift mode. Each chain keeps its flops and
# is reordered so that the flops of one leaf net follow each other.
set block [ord::get_db_block]
set chains_per_clock 8

proc flop_behind {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
      ^SDF { return $inst }
      ^(BUF|HB|INV) { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each step goes to the nearest flop not yet taken
proc nearest_from {x y flops} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $flops {
      lassign [centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [centre $inst] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# CHAINS AS STITCHED
# Followed from each flop's SI back to the flop before it
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops are on no chain
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set previous [flop_behind $net]
  if {$previous ne ""} {
    dict set next $previous $inst
    continue
  }
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      error "scan_reorder: [$inst getName] has SI from neither a flop nor a scan_in port"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![regexp {^scan_in\[([0-9]+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain]} {
    error "scan_reorder: [$inst getName] has SI from port [[lindex [$net getBTerms] 0] getName]"
  }
  dict set first $chain $inst
}

set chain_file $::env(FLOW_RESULTS)/scan_chains_final.tsv
set table [open $chain_file w]
puts $table "chain\tposition\tinstance"
set links 0
set released {}
for {set chain 0} {$chain < 2 * $chains_per_clock} {incr chain} {
  if {![dict exists $first $chain]} {
    error "scan_reorder: chain $chain has no first flop"
  }
  set stitched [list [dict get $first $chain]]
  set in_net [[[lindex $stitched 0] findITerm SI] getNet]
  while {[dict exists $next [lindex $stitched end]]} {
    lappend stitched [dict get $next [lindex $stitched end]]
  }
  # The pin that takes the chain to scan_out: the first gate back from the port whose
  # input net has other loads or a flop as its driver
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while 1 {
    set gate [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$gate getMaster] getName]]} {
      error "scan_reorder: scan_out\[$chain\] is driven through [$gate getName]"
    }
    set out_pin [$gate findITerm A]
    set net [$out_pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[$net getITermCount] > 2 || [string match SDF* [[$driver getMaster] getName]]} {
      break
    }
  }
  if {[flop_behind [$out_pin getNet]] ne [lindex $stitched end]} {
    error "scan_reorder: scan_out\[$chain\] is not driven from the last flop of chain $chain"
  }

  # LEAF GROUPS
  # Groups follow each other in the order of their mean place in the stitched chain
  set groups [dict create]
  set position 0
  foreach inst $stitched {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] [lmap member $members { lindex $member 1 }]]
  }
  lassign [centre [lindex $stitched 0]] x y
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    set part [nearest_from $x $y [lindex $group 1]]
    lappend order {*}$part
    lassign [centre [lindex $part end]] x y
  }

  # RESTITCHING
  set previous $in_net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend released [$si getNet]
    $si disconnect
    $si connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_link_$position"]
    }
    set previous [$output getNet]
    puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  lappend released [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous
  incr links [expr {[dict size $groups] - 1}]
  puts "scan_reorder: chain $chain, [llength $order] flops on [dict size $groups] leaf nets"
}
close $table

# A released net left without a load goes, with the buffers that drove only it
set removed 0
set released [lsort -unique $released]
while {[llength $released]} {
  set released [lassign $released net]
  if {[$net getITermCount] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    lappend released [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan_reorder: $links links between leaf nets, $removed unloaded buffers removed"
