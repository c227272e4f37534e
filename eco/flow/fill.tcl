# FILL HELPERS
# Fill by row, taking a run of fill out, and the nearest run that holds a cell. Sourced by
# the patch and by the change stage's second round.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc padded_area {insts} {
  global site_width
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + ([$master getWidth] + 2 * $site_width) * double([$master getHeight])}]
  }
  return $area
}
# Fill by row, each as x0 x1 instance
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
proc fill_in {x0 y0 x1 y1} {
  global fill_rows
  set found {}
  dict for {y entries} $fill_rows {
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    foreach entry $entries {
      lassign $entry left right inst
      if {$left < $x1 && $right > $x0} {
        lappend found $inst
      }
    }
  }
  return $found
}
set fill_removed {}
set fill_gone [dict create]
proc remove_fill {insts} {
  global fill_removed fill_rows fill_gone
  foreach inst $insts {
    dict set fill_gone $inst 1
    set y [[$inst getBBox] yMin]
    dict set fill_rows $y [lsearch -all -inline -not -index 2 [dict get $fill_rows $y] $inst]
    set box [$inst getBBox]
    lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    odb::dbInst_destroy $inst
  }
}

# A run of fill long enough for the cell and two free sites each side, in the nearest
# of the twenty rows above and below
proc free_spot {x y width} {
  global fill_rows site_width row_height
  set need [expr {$width + 4 * $site_width}]
  set best ""
  set best_distance Inf
  dict for {row entries} $fill_rows {
    if {abs($row - $y) > 20 * $row_height} {
      continue
    }
    set runs {}
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry left right
      if {[llength $runs] && [lindex $runs end 1] == $left} {
        lset runs end 1 $right
      } else {
        lappend runs [list $left $right]
      }
    }
    foreach run $runs {
      lassign $run left right
      if {$right - $left < $need} {
        continue
      }
      set low [expr {$left + 2 * $site_width}]
      set high [expr {$right - $width - 2 * $site_width}]
      set spot [expr {$low + max(0, min($high - $low, (($x - $low) / $site_width) * $site_width))}]
      set distance [expr {abs($spot - $x) + abs($row - $y)}]
      if {$distance < $best_distance} {
        set best [list $spot $row]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Every placed cell by row, each as x0 x1 instance, and the cells and the fill that a cell
# overlaps where it stands
proc cells_by_row {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}
proc cells_in {rows x0 y0 x1 y1} {
  global fill_gone
  set found {}
  dict for {y entries} $rows {
    if {$y < $y0 || $y > $y1} {
      continue
    }
    foreach entry $entries {
      lassign $entry left right inst
      if {$left < $x1 && $right > $x0 && ![dict exists $fill_gone $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}
proc overlaps {inst rows} {
  set box [$inst getBBox]
  set fill {}
  set cells 0
  foreach other [cells_in $rows [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - 1}]] {
    if {$other eq $inst} {
      continue
    }
    if {[[$other getMaster] isFiller]} {
      lappend fill $other
    } else {
      incr cells
    }
  }
  return [list $cells $fill]
}
