if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "vt_share: FAIL no database, set VT_DB"
  exit 1
}
read_db $::env(VT_DB)
set block [ord::get_db_block]
set slvt_limit 35.0
if {[info exists ::env(VT_SLVT_LIMIT)]} {
  set slvt_limit $::env(VT_SLVT_LIMIT)
}
set failures 0

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    return ""
  }
  return [dict get {SL SLVT L LVT R RVT} $flavour]
}

# STANDARD CELLS
# Taps, fill, decaps and macros are left out
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
      || [$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr left_out
    continue
  }
  set vt [flavour $master]
  if {$vt eq ""} {
    puts "vt_share: FAIL [$inst getName] is a [$master getName], of no known threshold voltage"
    incr failures
    continue
  }
  dict incr counts $vt
  incr cells
}
if {$cells == 0} {
  puts "vt_share: FAIL no standard cells in $::env(VT_DB)"
  exit 1
}

set slvt_share [percent [dict get $counts SLVT] $cells]
puts [format "vt_share: %d standard cells, %d taps, fill cells and macros left out" $cells $left_out]
puts [format "vt_share: LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" [percent [dict get $counts LVT] $cells] \
  $slvt_share [percent [dict get $counts RVT] $cells]]
if {$slvt_share > $slvt_limit} {
  puts [format "vt_share: FAIL SLVT %.1f%% of cells, above %s%%" $slvt_share $slvt_limit]
  incr failures
} else {
  puts [format "vt_share: pass SLVT %.1f%% of cells, at most %s%%" $slvt_share $slvt_limit]
}

# FLOPS
set flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    continue
  }
  incr flops
  if {[flavour $master] ne "LVT"} {
    lappend other_flops "[$inst getName] ([$master getName])"
  }
}
set share [percent [expr {$flops - [llength $other_flops]}] $flops]
if {[llength $other_flops]} {
  puts [format "vt_share: FAIL %d of %d flops and latches not LVT (LVT %.2f%%), first %s" \
    [llength $other_flops] $flops $share [lindex $other_flops 0]]
  incr failures
} else {
  puts [format "vt_share: pass %d flops and latches, LVT %.2f%%" $flops $share]
}

# CLOCK BUFFERS
# Every buffer, inverter and clock gate between a clock pin and its port
set clock_cells [dict create]
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach pin {CLK wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
}
set visited [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  switch -regexp [[$gate getMaster] getName] {
    ^ICG { set input CLK }
    ^(BUF|HB|INV) { set input A }
    default { continue }
  }
  dict set clock_cells $gate 1
  lappend nets [[$gate findITerm $input] getNet]
}
set other_clock {}
foreach gate [dict keys $clock_cells] {
  if {[flavour [$gate getMaster]] ne "LVT"} {
    lappend other_clock "[$gate getName] ([[$gate getMaster] getName])"
  }
}
set clock_count [dict size $clock_cells]
puts [format "vt_share: %d clock buffers, inverters and gates, LVT %.1f%%" $clock_count \
  [percent [expr {$clock_count - [llength $other_clock]}] $clock_count]]
foreach cell [lrange $other_clock 0 4] {
  puts "vt_share: clock cell not LVT: $cell"
}

if {$failures} {
  puts "VT SHARE FAIL"
  exit 1
}
puts "VT SHARE PASS"
