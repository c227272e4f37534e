# SPARE CELLS
# Sourced at the end of the global placement stage of the frozen design (SPARE_CLUSTERS=1),
# before the placement stage's detailed placement. The plan's *Spare cells* derives the
# grid: 16 clusters along the north band and 16 along the south band at an 18 um pitch, two
# in the AHB-Lite column and one in each of the nine channels between a macro pair, 43 in
# all. A cluster holds 11 LVT logic cells, two SDFHx1 flops and a TIELOx1 and TIEHIx1 of its
# own. Every input, the flops' D, SI, SE and CLK included, is tied to the cluster's TIELO;
# outputs stay open. The gates and ties are dont_touch, the flops are not (a dont_touch
# flop stops the clock tree builder, ODB-0370), and every spare is FIRM, so that no
# legalization moves it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_um {value} {
  return [expr {$value / double($::dbu)}]
}

# CLUSTER
# Name, master and the row (0 or 1) that it takes in a cluster of two rows. A band or
# column cluster is one row of 116 sites (6.264 um); a channel cluster is two rows of 58
# sites (3.132 um) each.
set spare_mix {
  {flop_0   SDFHx1   0}
  {xor2_0   XOR2xp5  0}
  {buf_0    BUFx4f   0}
  {oa21_0   OA21x2   0}
  {ao21_0   AO21x1   0}
  {tielo    TIELOx1  0}
  {flop_1   SDFHx1   1}
  {aoi22_0  AOI22xp5 1}
  {inv_0    INVx2    1}
  {inv_1    INVx2    1}
  {nand2_0  NAND2xp5 1}
  {nand2_1  NAND2xp5 1}
  {nor2_0   NOR2xp33 1}
  {nor2_1   NOR2xp33 1}
  {tiehi    TIEHIx1  1}
}

proc spare_master {name} {
  set master [$::db findMaster "${name}_ASAP7_75t_L"]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_L"
  }
  return $master
}

# Row lengths in database units
set spare_row_width {0 0 1 0}
foreach cell $spare_mix {
  lassign $cell suffix master row
  set width [[spare_master $master] getWidth]
  lset spare_row_width $row [expr {[lindex $spare_row_width $row] + $width}]
}
set spare_width_one [expr {[lindex $spare_row_width 0] + [lindex $spare_row_width 1]}]
set spare_width_two [tcl::mathfunc::max [lindex $spare_row_width 0] [lindex $spare_row_width 1]]

# FREE ROW SPACE
# Fixed instances (taps, macros) and hard blockages by row, and the rows by bottom edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_bottoms [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# The row whose span holds x0..x1 at bottom y, or NULL
proc spare_row_at {x0 x1 y} {
  if {![dict exists $::rows $y]} {
    return NULL
  }
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Nearest row bottom to y
proc spare_row_bottom {y} {
  set best [lindex $::row_bottoms 0]
  foreach bottom $::row_bottoms {
    if {abs($bottom - $y) < abs($best - $y)} {
      set best $bottom
    }
  }
  return $best
}

# Site-aligned left edge for a run of width w and rows rows, centred on cx with its lowest
# row at bottom y, inside the limits x_low..x_high, clear of fixed cells, blockages and
# other clusters; searched outwards from the centre a site at a time
set taken {}
proc spare_spot {cx y width rows x_low x_high} {
  set row [spare_row_at [expr {$cx - 1}] [expr {$cx + 1}] $y]
  if {$row eq "NULL"} {
    error "spares: no row under [format %.3f [spare_um $cx]] [format %.3f [spare_um $y]] um"
  }
  set origin [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set start [expr {$origin + round(($cx - $width / 2.0 - $origin) / double($site)) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set x1 [expr {$x + $width}]
      set y1 [expr {$y + $rows * $::row_height}]
      if {$x < $x_low || $x1 > $x_high} {
        continue
      }
      set whole 1
      for {set r 0} {$r < $rows} {incr r} {
        if {[spare_row_at $x $x1 [expr {$y + $r * $::row_height}]] eq "NULL"} {
          set whole 0
        }
      }
      if {$whole && ![spare_overlaps $x $y $x1 $y1 $::fixed] && ![spare_overlaps $x $y $x1 $y1 $::keepouts] \
          && ![spare_overlaps $x $y $x1 $y1 $::taken]} {
        lappend ::taken [list $x $y $x1 $y1]
        return $x
      }
    }
  }
  error "spares: no free run of [format %.3f [spare_um $width]] um near [format %.3f [spare_um $cx]] [format %.3f [spare_um $y]] um"
}

# One cluster: name, left edge, lowest row bottom and row count (1 or 2)
set spare_count 0
set spare_insts {}
set spare_nets {}
proc spare_cluster {cluster x y rows} {
  set lo_net [odb::dbNet_create $::block "spare_${cluster}_lo"]
  $lo_net setSigType SIGNAL
  set next [list $x $x]
  foreach cell $::spare_mix {
    lassign $cell suffix master_name row
    set master [spare_master $master_name]
    if {$rows == 1} {
      set row 0
    }
    set inst [odb::dbInst_create $::block $master "spare_${cluster}_$suffix"]
    set bottom [expr {$y + $row * $::row_height}]
    set orient [[lindex [dict get $::rows $bottom] 0] getOrient]
    $inst setOrient $orient
    $inst setLocation [lindex $next $row] $bottom
    $inst setPlacementStatus FIRM
    lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
    if {$rows == 1} {
      lset next 1 [lindex $next 0]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $lo_net
      } elseif {$master_name eq "TIELOx1" && [$iterm isOutputSignal]} {
        $iterm connect $lo_net
      }
    }
    lappend ::spare_insts $inst
    incr ::spare_count
  }
  lappend ::spare_nets $lo_net
}

# GRID
# Macros west to east, in pairs that face their pins into the channel between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
if {[llength $macros] != 18} {
  error "spares: 18 macros expected, [llength $macros] found"
}
set core [$block getCoreArea]
set bottom [[[lindex $macros 0] getBBox] yMin]
set tops [lsort -integer [lmap inst $macros { [$inst getBBox] yMax }]]
set top [lindex $tops [expr {[llength $tops] / 2}]]
set halo [expr {round(2.0 * $dbu)}]
set strip [expr {round(1.5 * $dbu)}]

# Bands: 16 clusters 18 um apart, the first 9 um from the west core edge, each band's
# cluster on the row nearest the band's middle (the median macro top for the north band)
set pitch [expr {round(18.0 * $dbu)}]
set north_y [spare_row_bottom [expr {($top + [$core yMax]) / 2 - $row_height / 2}]]
set south_y [spare_row_bottom [expr {([$core yMin] + $bottom) / 2 - $row_height / 2}]]
for {set i 0} {$i < 16} {incr i} {
  set cx [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
  foreach {band y} [list n $north_y s $south_y] {
    set x [spare_spot $cx $y $spare_width_one 1 [$core xMin] [$core xMax]]
    spare_cluster [format "%s%02d" $band $i] $x $y 1
  }
}

# AHB-Lite column: two clusters on its centre line, a quarter of the macro height above
# the row bottom and below the median top, clear of the late change's room
set column_east [expr {[[[lindex $macros 0] getBBox] xMin] - $halo}]
set cx [expr {([$core xMin] + $column_east) / 2}]
foreach {name y} [list a0 [expr {$bottom + ($top - $bottom) / 4}] a1 [expr {$top - ($top - $bottom) / 4}]] {
  set y [spare_row_bottom [expr {$y - $row_height / 2}]]
  set x [spare_spot $cx $y $spare_width_one 1 [$core xMin] $column_east]
  spare_cluster $name $x $y 1
}

# Channels: two rows of 58 sites between the hold strips, halfway up the lower macro of
# the pair. In the request table channel the late change's room takes the middle, and the
# cluster stands in the free width east of it.
for {set pair 0} {$pair < 9} {incr pair} {
  set west [lindex $macros [expr {2 * $pair}]]
  set east [lindex $macros [expr {2 * $pair + 1}]]
  set x_low [expr {[[$west getBBox] xMax] + $halo + $strip}]
  set x_high [expr {[[$east getBBox] xMin] - $halo - $strip}]
  set y_top [tcl::mathfunc::min [[$west getBBox] yMax] [[$east getBBox] yMax]]
  set y [spare_row_bottom [expr {($bottom + $y_top) / 2 - $row_height}]]
  set cx [expr {($x_low + $x_high) / 2}]
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x_low && $bx1 <= $x_high && $by0 < $y + 2 * $row_height && $y < $by1} {
      set x_low $bx1
      set cx [expr {($x_low + $x_high) / 2}]
    }
  }
  set x [spare_spot $cx $y $spare_width_two 2 $x_low $x_high]
  spare_cluster "c$pair" $x $y 2
}

# PROTECTION
# global_connect leaves a dont_touch instance's supply pins open, so the supplies are
# connected first
global_connect
foreach inst $spare_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

puts [format "spares: 43 clusters, %d cells, %.2f um of row a cluster (%d sites)" $spare_count \
  [spare_um $spare_width_one] [expr {$spare_width_one / [[[lindex [$block getRows] 0] getSite] getWidth]}]]
foreach box $taken {
  lassign $box x0 y0 x1 y1
  puts [format "spares: cluster at %.3f %.3f to %.3f %.3f um" [spare_um $x0] [spare_um $y0] [spare_um $x1] [spare_um $y1]]
}
