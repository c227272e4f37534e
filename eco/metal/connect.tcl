set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_TCL)
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Database names escape the brackets of a bus bit
proc find_pin {path} {
  set slash [string last / $path]
  set name [string map {[ \\[ ] \\]} [string range $path 0 [expr {$slash - 1}]]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "connect: instance $name not found"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "connect: no pin $path"
  }
  return $iterm
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# GATES
set gates {}
set rows {}
set file [open $::env(METAL_GATES)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] gate master pin target
  if {[lsearch -exact $gates $gate] < 0} {
    lappend gates $gate
    dict set gate_master $gate $master
  }
  lappend rows [list $gate $pin $target]
}
close $file
if {![llength $gates]} {
  error "connect: no gate in $::env(METAL_GATES)"
}

# Register pins that move onto a gate's output
set moved {}
foreach row $rows {
  lassign $row gate pin target
  if {$pin eq "Y"} {
    lappend moved [find_pin $target]
  }
}

# PLACES TO REACH
# Each connection of a gate is a list of points: the pins of an existing net (the register
# pins that move and every spare left aside), or the place of another gate
set fixed [dict create]
set links [dict create]
foreach row $rows {
  lassign $row gate pin target
  if {$pin eq "Y"} {
    dict lappend fixed $gate [list [centre [[find_pin $target] getBBox]]]
  } elseif {[lsearch -exact $gates $target] >= 0} {
    dict lappend links $gate $target
    dict lappend links $target $gate
  } else {
    set points {}
    foreach iterm [[[find_pin $target] getNet] getITerms] {
      if {[lsearch -exact $moved $iterm] < 0 && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend points [centre [$iterm getBBox]]
      }
    }
    dict lappend fixed $gate $points
  }
}

# SPARES LEFT
# A spare is unused while its output is open and its inputs are on its cluster's tie net
set candidates [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set unused 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend candidates [[$inst getMaster] getName] [list $inst {*}[centre [$inst getBBox]]]
  }
}

# A database from before release 2.0 has no spares at all
if {![dict size $candidates]} {
  error "connect: $::env(METAL_START) holds no unused spare_ cell"
}

proc distance {x y points} {
  set best Inf
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# The gate's cost at x y: the distances to the nearest point of each of its connections,
# summed, and the largest of them
proc cost {gate x y} {
  global fixed links place
  set distances {}
  if {[dict exists $fixed $gate]} {
    foreach points [dict get $fixed $gate] {
      lappend distances [distance $x $y $points]
    }
  }
  if {[dict exists $links $gate]} {
    foreach other [dict get $links $gate] {
      lappend distances [distance $x $y [list [dict get $place $other]]]
    }
  }
  return [list [tcl::mathop::+ {*}$distances] [tcl::mathfunc::max {*}$distances]]
}

# SPARE CHOICE
# Every gate starts at the mean of the register pins that move, then takes the nearest
# free spare of its master, gate by gate, until a round changes nothing. Between two spares
# at the same summed distance, the one whose farthest connection is nearer is taken, since
# a gate between two of its connections can often slide along a row at no cost.
set sum_x 0
set sum_y 0
foreach iterm $moved {
  lassign [centre [$iterm getBBox]] x y
  incr sum_x $x
  incr sum_y $y
}
set place [dict create]
foreach gate $gates {
  dict set place $gate [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
}
set chosen [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  set taken {}
  foreach gate $gates {
    set master "[dict get $gate_master $gate]_ASAP7_75t_L"
    set best ""
    set best_cost {Inf Inf}
    if {[dict exists $candidates $master]} {
      foreach candidate [dict get $candidates $master] {
        lassign $candidate inst x y
        if {[lsearch -exact $taken $inst] >= 0} {
          continue
        }
        set value [cost $gate $x $y]
        if {[lindex $value 0] < [lindex $best_cost 0] || ([lindex $value 0] == [lindex $best_cost 0] && [lindex $value 1] < [lindex $best_cost 1])} {
          set best $candidate
          set best_cost $value
        }
      }
    }
    if {$best eq ""} {
      error "connect: no unused spare $master is left for $gate"
    }
    lassign $best inst x y
    lappend taken $inst
    if {![dict exists $chosen $gate] || [lindex [dict get $chosen $gate] 0] ne $inst} {
      set changed 1
    }
    dict set chosen $gate [list $inst $best_cost]
    dict set place $gate [list $x $y]
  }
  if {!$changed} {
    break
  }
}
puts "connect: spares chosen in $round rounds"

# Spares used, with their place, the summed distance to the points that they connect and
# the farthest of those
set file [open $::env(METAL_RESULTS)/spares_used.tsv w]
puts $file "gate\tspare\tmaster\tx_um\ty_um\torient\tdistance_um\tfarthest_um"
foreach gate $gates {
  lassign [dict get $chosen $gate] inst value
  lassign [$inst getLocation] x y
  lassign $value sum farthest
  puts $file [join [list $gate [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] [um $sum] [um $farthest]] "\t"]
  puts [format "connect: %-12s %-22s %-20s at (%s, %s) um, %s um to its connections, the farthest %s um" $gate [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [um $sum] [um $farthest]]
}
close $file

# Pins of every net at the start, to find the nets that the change touches
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [pins_of $net]
  }
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# CONNECTIONS
# The spare gates and their tie nets are dont_touch, which can stop odb from changing their
# pins. It is lifted for the change and set again after it.
set start_nets [dict create]
foreach row $rows {
  lassign $row gate pin target
  if {$pin ne "Y" && [lsearch -exact $gates $target] < 0} {
    dict set start_nets $target [[find_pin $target] getNet]
  }
}
set output_net [dict create]
foreach gate $gates {
  set inst [lindex [dict get $chosen $gate] 0]
  set tie ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  set net [odb::dbNet_create $block "metal_$gate"]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  dict set output_net $gate $net
  dict set tie_of $gate $tie
}
foreach row $rows {
  lassign $row gate pin target
  set inst [lindex [dict get $chosen $gate] 0]
  if {$pin eq "Y"} {
    set iterm [find_pin $target]
    $iterm disconnect
    $iterm connect [dict get $output_net $gate]
    continue
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {[lsearch -exact $gates $target] >= 0} {
    $iterm connect [dict get $output_net $target]
  } else {
    $iterm connect [dict get $start_nets $target]
  }
}
foreach gate $gates {
  [lindex [dict get $chosen $gate] 0] setDoNotTouch 1
  [dict get $tie_of $gate] setDoNotTouch 1
}

# Every input of a used spare must now be off its tie net
foreach gate $gates {
  set inst [lindex [dict get $chosen $gate] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_lo [[$iterm getNet] getName]]} {
      error "connect: [$inst getName]/[[$iterm getMTerm] getName] is still tied, the gate file leaves it out"
    }
  }
}

# NETS ROUTED AGAIN
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pins_of $net])} {
    lappend nets $net
  }
}
set file [open $::env(METAL_RESULTS)/nets.tsv w]
puts $file "net\tpins_before\tpins_after"
foreach net $nets {
  set before [expr {[dict exists $net_pins [$net getName]] ? [llength [dict get $net_pins [$net getName]]] : 0}]
  puts $file "[$net getName]\t$before\t[$net getITermCount]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file
global_route -end_incremental
puts "connect: [llength $gates] spares connected, [llength $nets] nets routed again"

write_db $::env(METAL_OUT)
