read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# RELEASED ABSTRACT
# Every pin shape of the LEF as "pin layer x0 y0 x1 y1", power pins included
set released [dict create]
set size ""
set pin ""
set layer ""
set lef [open $::env(PINS_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [format "%.3f x %.3f" $width $height]
  } elseif {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
    set layer ""
  } elseif {[regexp {^  OBS} $line]} {
    break
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$layer eq ""} {
      error "check_pins: a RECT of $pin has no layer in $::env(PINS_LEF)"
    }
    dict set released [join [list $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]]] 1
  } elseif {[regexp {^  END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $lef
if {[dict size $released] == 0 || $size eq ""} {
  error "check_pins: no pins or no SIZE read from $::env(PINS_LEF)"
}

# THIS DATABASE
set built [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$bterm getName] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      dict set built [join $shape] 1
    }
  }
}

# COMPARISON
set failures 0
set die [$block getDieArea]
set die_size [format "%s x %s" [um [$die dx]] [um [$die dy]]]
if {$die_size ne $size} {
  puts "check_pins: FAIL die $die_size, released $size"
  incr failures
}
foreach shape [dict keys $released] {
  if {![dict exists $built $shape]} {
    puts "check_pins: FAIL released shape missing here: $shape"
    incr failures
  }
}
foreach shape [dict keys $built] {
  if {![dict exists $released $shape]} {
    puts "check_pins: FAIL shape not in the released abstract: $shape"
    incr failures
  }
}
if {$failures > 0} {
  error "check_pins: $failures differences from $::env(PINS_LEF)"
}
puts "check_pins: PASS [dict size $built] pin shapes of [llength [$block getBTerms]] ports equal $::env(PINS_LEF), die $die_size um"
