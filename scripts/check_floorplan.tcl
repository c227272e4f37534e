read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "check_floorplan: pass $text"
  } else {
    puts "check_floorplan: FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Cells count as legalized once every placed standard cell stands on a row
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set off_row 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    incr off_row
  }
}
set legalized [expr {$off_row == 0}]
if {!$legalized} {
  puts "check_floorplan: $off_row cells are not on rows yet, keep-outs and tap distance are not judged"
}

# OUTLINE
# A 4:1 die with its long side along the fabric edge (north)
set die [$block getDieArea]
set core [$block getCoreArea]
result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == 4 * [$die dy]}] \
  [format "outline %.2f x %.2f um is 4:1, long side north" [um [$die dx]] [um [$die dy]]]

# STARTING UTILIZATION
# Cells, taps and macros over the core at the start of placement, read from the
# database after the power grid
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100 * $used / (double([$core dx]) * [$core dy])}]
}
set start_db [odb::dbDatabase_create]
# The start of placement; the ECO's check reads the frozen design's, since the ECO starts later
odb::read_db $start_db [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$::env(FLOW_RESULTS)/2_3_pdn.odb"}]
set start [utilization [[$start_db getChip] getBlock]]
set planned $::env(PLANNED_UTILIZATION)
result [expr {abs($start - $planned) <= 1.0}] [format "starting utilization %.1f%% (%.1f%% planned)" $start $planned]
puts [format "check_floorplan: utilization of this database %.1f%%" [utilization $block]]

# MACRO ROW
# West to east by unit, alternating MY and R0 so that each pair faces its pins into
# the channel between them, pairs back to back, bottoms in line, the last macro
# flush with the east core edge
set order {u_wreq_fifo u_rreq_fifo u_wdata_fifo u_wdata_fifo u_wdata_fifo u_request_table u_rob u_rob \
  u_rdata_fifo u_rdata_fifo u_tx0_fifo u_tx0_fifo u_tx1_fifo u_tx1_fifo u_rx0_fifo u_rx0_fifo u_rx1_fifo u_rx1_fifo}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
result [expr {[llength $macros] == 18}] "[llength $macros] macros"

set bottom [[[lindex $macros 0] getBBox] yMin]
set index 0
set row_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  set unit [lindex $order $index]
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {![string match "*$unit*" [$inst getName]]} {
    puts "check_floorplan: [$inst getName] stands where $unit belongs"
    set row_ok 0
  }
  if {[$inst getOrient] ne $orientation} {
    puts "check_floorplan: [$inst getName] is [$inst getOrient], $orientation expected"
    set row_ok 0
  }
  if {[$box yMin] != $bottom} {
    puts "check_floorplan: [$inst getName] is not in line with the row"
    set row_ok 0
  }
  if {$index > 0} {
    set gap [expr {[$box xMin] - [[[lindex $macros [expr {$index - 1}]] getBBox] xMax]}]
    if {($index % 2 == 1 && $gap <= 0) || ($index % 2 == 0 && $gap != 0)} {
      puts "check_floorplan: [$inst getName] leaves [format %.2f [um $gap]] um to its west neighbour"
      set row_ok 0
    }
  }
  incr index
}
if {[[[lindex $macros end] getBBox] xMax] != [$core xMax]} {
  puts "check_floorplan: the east macro is not flush with the core edge"
  set row_ok 0
}
result $row_ok "macro row in data flow order, MY and R0 facing their channels"

# KEEP-OUTS
# A soft strip for hold buffers beside every pin edge, and hard room for the late
# change beside the request table and in the AHB-Lite column, with no cell inside.
# The finishing stage removes the blockages for fill, so a filled layout is not judged.
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set filled 1
    break
  }
}
if {$filled} {
  puts "check_floorplan: keep-outs not judged, the layout is filled"
} else {
  set soft 0
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    } else {
      lappend hard [$blockage getBBox]
    }
  }
  result [expr {$soft == 18}] "$soft hold buffer strips beside the macro pins"

  set table_box [[lindex $macros 5] getBBox]
  set beside_table 0
  set in_ahb_column 0
  foreach box $hard {
    if {[$box xMax] <= [$table_box xMin] && [$box xMin] >= [[[lindex $macros 4] getBBox] xMax]} {
      incr beside_table
    }
    if {[$box xMax] <= [[[lindex $macros 0] getBBox] xMin]} {
      incr in_ahb_column
    }
  }
  set intruders 0
  if {$legalized} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      foreach box $hard {
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
          incr intruders
        }
      }
    }
  }
  set inside [expr {$legalized ? "$intruders cells inside" : "cells not judged"}]
  if {$::env(MACRO_ECO_ROOM)} {
    result [expr {$beside_table == 1 && $in_ahb_column == 1 && $intruders == 0}] \
      "room for the late change beside the request table and in the AHB-Lite column, $inside"
  } else {
    result [expr {[llength $hard] == 0}] "no room kept for the late change, which this grade's netlist holds"
  }
}

# PIN SIDES AND LAYERS
# Fabric edge north, bus side south, configuration and test west, nothing east;
# signal pins on M4 or M5, clocks within 0.5 um of the centre of their edge
proc expected_edge {name} {
  switch -glob $name {
    fabric_* { return north }
    m_axi_* - m_axis* - s_axis* - irq* - bus_clk - bus_rst_n { return south }
    ahb_* - scan_* - test_mode { return west }
  }
  return none
}
set wrong_side 0
set wrong_layer 0
set centre [expr {[$die dx] / 2}]
set clock_ok 1
set slot_x [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape yMax] == [$die yMax]} {
        set edge north
      } elseif {[$shape yMin] == [$die yMin]} {
        set edge south
      } elseif {[$shape xMin] == [$die xMin]} {
        set edge west
      } else {
        set edge east
      }
      if {$edge ne [expected_edge $name]} {
        puts "check_floorplan: $name is on the $edge edge"
        incr wrong_side
      }
      if {[[$shape getTechLayer] getName] ni {M4 M5}} {
        incr wrong_layer
      }
      if {$name in {fabric_clk bus_clk} && abs($x - $centre) > $dbu / 2} {
        set clock_ok 0
      }
      if {[regexp {^fabric_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit % 8 == 0} {
        dict set slot_x $direction [expr {$bit / 8}] $x
      }
    }
  }
}
result [expr {$wrong_side == 0}] "pins on their edges"
result [expr {$wrong_layer == 0}] "signal pins on M4 and M5"
result $clock_ok "fabric_clk and bus_clk at the centre of their edges"

set slot_order 1
dict for {direction slots} $slot_x {
  set last -1
  foreach slot [lsort -integer [dict keys $slots]] {
    if {[dict get $slots $slot] <= $last} {
      set slot_order 0
    }
    set last [dict get $slots $slot]
  }
}
result $slot_order "fabric lanes in slot order from west to east"

# ROUTING LAYERS
# Supply straps only on M1, M2, M5, M6, M8 and M9 (M3 and M7 hold via pads only), and
# block supply pins on M8 and M9. Sign-off judges the signal wires' top layer.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        lappend supply_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {[llength [lsearch -all -inline -not -regexp $supply_layers {^M[125689]$}]] == 0}] "supply straps on [join $supply_layers {, }]"

set pin_layers {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
result [expr {$pin_layers eq {M8 M9}}] "supply pins on [join $pin_layers {, }]"


# TAP DISTANCE
# Every standard cell within 30 um of a tap in its row
if {$legalized} {
  set taps [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict lappend taps [$box yMin] $x
    } else {
      lappend cells [list [$box yMin] $x]
    }
  }
  dict for {y list} $taps {
    dict set taps $y [lsort -integer $list]
  }
  set worst 0
  set far 0
  foreach cell $cells {
    lassign $cell y x
    set nearest Inf
    if {[dict exists $taps $y]} {
      set list [dict get $taps $y]
      set low 0
      set high [expr {[llength $list] - 1}]
      while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $list $middle] < $x} {
          set low [expr {$middle + 1}]
        } else {
          set high $middle
        }
      }
      foreach candidate [list [lindex $list $low] [lindex $list [expr {max($low - 1, 0)}]]] {
        set nearest [expr {min($nearest, abs($candidate - $x))}]
      }
    }
    if {$nearest > 30 * $dbu} {
      incr far
    }
    set worst [expr {max($worst, $nearest)}]
  }
  result [expr {$far == 0}] [format "every cell within 30 um of a tap in its row, worst %.1f um" [um $worst]]
}

# SPARE CELLS
# The plan's *Spare cells*: with SPARE_CLUSTERS=1, 43 clusters (16 along each band, two in
# the AHB-Lite column, one in each of the nine channels). Each holds the same 15 LVT cells
# in one row, or in two rows in a channel, packed without a gap; every input is tied to
# the cluster's TIELO, whose net reaches nothing else, and every other output is open;
# gates and ties are dont_touch and every spare is FIRM. With SPARES_REF_DB, each spare
# stands where it stood there, with the same master and orientation. No standard cell of
# the logic lies more than 20 um (Manhattan, from its centre to the cluster's box) from a
# cluster. With SPARE_CLUSTERS=0 the design holds no spare.
set spare_mix [lsort {AO21x1 AOI22xp5 BUFx4f INVx2 INVx2 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 OA21x2 SDFHx1 SDFHx1 TIEHIx1 TIELOx1 XOR2xp5}]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {!$::env(SPARE_CLUSTERS)} {
  result [expr {[dict size $clusters] == 0}] "no spare cells in this design, [dict size $clusters] clusters found"
} else {
  set expected {}
  for {set i 0} {$i < 16} {incr i} {
    lappend expected [format n%02d $i] [format s%02d $i]
  }
  lappend expected a0 a1 c0 c1 c2 c3 c4 c5 c6 c7 c8
  set missing [lmap name $expected { expr {[dict exists $clusters $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $clusters] { expr {$name in $expected ? [continue] : $name} }]
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[dict size $clusters] spare clusters of 43[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}][expr {[llength $extra] ? ", not planned [join $extra {, }]" : ""}]"

  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set bad_mix {}
  set bad_ties {}
  set bad_pack {}
  set bad_status {}
  set bad_supply {}
  set boxes {}
  set spares 0
  dict for {cluster insts} $clusters {
    incr spares [llength $insts]
    set masters [lsort [lmap inst $insts { regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {} }]]
    set lvt [expr {[llength [lsearch -all -inline -not -glob [lmap inst $insts { [$inst getMaster] getName }] *_ASAP7_75t_L]] == 0}]
    if {$masters ne $spare_mix || !$lvt} {
      lappend bad_mix "$cluster ([join $masters { }])"
    }
    # Ties: one TIELO net, loaded by this cluster's inputs alone
    set lo_net NULL
    foreach inst $insts {
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set lo_net [[$inst findITerm L] getNet]
      }
    }
    set tie_ok [expr {$lo_net ne "NULL" && [llength [$lo_net getBTerms]] == 0}]
    if {$tie_ok} {
      foreach iterm [$lo_net getITerms] {
        if {[lsearch -exact $insts [$iterm getInst]] < 0} {
          set tie_ok 0
        }
      }
    }
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ($lo_net eq "NULL" || [$iterm getNet] ne $lo_net)} {
          set tie_ok 0
        }
        if {[$iterm isOutputSignal] && ![string match TIELO* $master] && [$iterm getNet] ne "NULL"} {
          set tie_ok 0
        }
      }
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD"))
            || ($type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS"))} {
          lappend bad_supply [$inst getName]
        }
      }
      set gate [expr {![string match SDF* $master]}]
      if {[$inst getPlacementStatus] ne "FIRM" || [$inst isDoNotTouch] != $gate} {
        lappend bad_status [$inst getName]
      }
    }
    if {!$tie_ok} {
      lappend bad_ties $cluster
    }
    # Packing: the cells fill their box exactly, one row or two
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    set area 0
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set rows [expr {($y1 - $y0) / $row_height}]
    if {$rows < 1 || $rows > 2 || abs(double($x1 - $x0) * ($y1 - $y0) - $area) > 1.0} {
      lappend bad_pack $cluster
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  result [expr {[llength $bad_mix] == 0}] "$spares spare cells, every cluster 11 LVT logic cells, 2 SDFHx1, a TIELOx1 and a TIEHIx1[expr {[llength $bad_mix] ? ": [join $bad_mix {; }]" : ""}]"
  result [expr {[llength $bad_ties] == 0}] "every spare input on its cluster's TIELO and every spare output open[expr {[llength $bad_ties] ? ", not so in [join $bad_ties {, }]" : ""}]"
  result [expr {[llength $bad_supply] == 0}] "every spare on VDD and VSS[expr {[llength $bad_supply] ? ", [llength $bad_supply] supply pins open or on the wrong net, first [lindex $bad_supply 0]" : ""}]"
  result [expr {[llength $bad_pack] == 0}] "every cluster packed in one row or two[expr {[llength $bad_pack] ? ", not so: [join $bad_pack {, }]" : ""}]"
  result [expr {[llength $bad_status] == 0}] "every spare FIRM, gates and ties dont_touch, flops not[expr {[llength $bad_status] ? ": not so for [join [lrange $bad_status 0 9] {, }]" : ""}]"

  # Places against an earlier database of the same design
  if {[info exists ::env(SPARES_REF_DB)] && $::env(SPARES_REF_DB) ne ""} {
    set ref_db [odb::dbDatabase_create]
    odb::read_db $ref_db $::env(SPARES_REF_DB)
    set ref_block [[$ref_db getChip] getBlock]
    set ref_count 0
    set changed {}
    foreach inst [$ref_block getInsts] {
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      incr ref_count
      set now [$block findInst [$inst getName]]
      if {$now eq "NULL"} {
        lappend changed "[$inst getName] removed"
      } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient] \
          || [[$now getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend changed "[$inst getName] moved or resized"
      }
    }
    result [expr {[llength $changed] == 0 && $ref_count == $spares}] \
      "$ref_count spares of [file tail $::env(SPARES_REF_DB)] kept in place and master, $spares here[expr {[llength $changed] ? ": [join [lrange $changed 0 9] {, }]" : ""}]"
  } else {
    puts "check_floorplan: spare places not compared, no earlier database given (SPARES_REF_DB)"
  }

  # Distance from every standard cell of the logic to the nearest cluster
  set worst 0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced] || [string match spare_* [$inst getName]] \
        || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest Inf
    foreach cluster $boxes {
      lassign $cluster x0 y0 x1 y1
      set d [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  result [expr {$worst <= 20 * $dbu}] [format "every logic cell within 20 um of a spare cluster, worst %.2f um (%s)" [um $worst] $worst_name]
}

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks pass"
