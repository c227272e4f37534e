source flow/setup.tcl
suppress_message PPL 70
read_db $::env(FLOW_RESULTS)/2_1_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# COLUMNS
# West to east: AHB-Lite registers and interrupts, write path, read path, streams. The
# write path ends halfway across the channel between the last write data macro and the
# request table, and the read path ends at the east edge of the read data FIFO.
proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west Inf
  set east -Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set west [expr {min($west, [[$inst getBBox] xMin] / double($dbu))}]
      set east [expr {max($east, [[$inst getBBox] xMax] / double($dbu))}]
    }
  }
  return [list $west $east]
}

set write_west [lindex [macro_box *u_wreq_fifo*] 0]
set read_west [expr {([lindex [macro_box *u_wdata_fifo*] 1] + [lindex [macro_box *u_request_table*] 0]) / 2}]
set stream_west [lindex [macro_box *u_rdata_fifo*] 1]
set columns [dict create \
  ahb [list 0.0 $write_west] \
  write [list $write_west $read_west] \
  read [list $read_west $stream_west] \
  streams [list $stream_west $die_width]]
dict for {column range} $columns {
  puts [format "pins: column %-8s %7.2f to %7.2f um" $column {*}$range]
}

# PIN SLOTS
# Pins go on every second track of their layer, M5 on the north and south edges and M4
# on the west edge, 2 um clear of the corners. In the order of their ideal places, each
# pin takes the first free slot at or after its own.
set pitch 0.096
set corner 2.0

proc spread {pins low high} {
  set ideal {}
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    lappend ideal [list $pin [expr {$low + ($index + 0.5) * $step}]]
    incr index
  }
  return $ideal
}

proc legalize {ideal fixed offset low high} {
  global pitch
  set placed {}
  set last -Inf
  foreach entry [lsort -real -index 1 $ideal] {
    lassign $entry pin position
    set slot [expr {$offset + $pitch * ceil((max($position, $last + $pitch, $low) - $offset) / $pitch - 0.001)}]
    foreach taken $fixed {
      if {abs($slot - $taken) < $pitch - 0.001} {
        set slot [expr {$taken + $pitch}]
      }
    }
    if {$slot > $high} {
      error "pins: no room for $pin before [format %.2f $high] um"
    }
    lappend placed [list $pin $slot]
    set last $slot
  }
  return $placed
}

proc place_edge {placed layer edge} {
  global die_width die_height
  foreach entry $placed {
    lassign $entry pin slot
    switch $edge {
      north { place_pin -pin_name $pin -layer $layer -location [list $slot $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $layer -location [list $slot 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer $layer -location [list 0 $slot] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
  }
}

# Bus bits in ascending order, names in the order given
proc bus_bits {name width {low 0}} {
  set bits {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ports_like {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}

# NORTH EDGE
# Logical lane l is slot l after reset, so each slot sits over the column that uses the
# larger part of its logical lane (Rancagua-BIT interface, logical lane table). Within a
# column the inbound and outbound slots are each spread over its whole width, in slot
# order. Read requests count to the write path, where their FIFO stands.
set inbound_columns {ahb 32 write 264 read 265 streams 447}   ;# last logical bit of each column
set outbound_columns {ahb 7 write 13 read 145 streams 327}

proc lane_column {lane ranges} {
  set votes [dict create]
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    foreach {column last} $ranges {
      if {$bit <= $last} {
        dict incr votes $column
        break
      }
    }
  }
  set best ""
  dict for {column count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $column
    }
  }
  return $best
}

set north_centre [expr {$pitch * round($die_width / 2 / $pitch) + 0.012}]
set north_fixed [list $north_centre [expr {$north_centre + 2 * $pitch}]]
set north {}
foreach {port lanes ranges} [list fabric_in 56 $inbound_columns fabric_out 41 $outbound_columns] {
  set by_column [dict create]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    dict lappend by_column [lane_column $lane $ranges] $lane
  }
  dict for {column slots} $by_column {
    lassign [dict get $columns $column] low high
    set low [expr {max($low, $corner)}]
    set high [expr {min($high, $die_width - $corner)}]
    set step [expr {($high - $low) / [llength $slots]}]
    set index 0
    foreach lane $slots {
      set start [expr {$low + $index * $step}]
      lappend north {*}[spread [bus_bits $port 8 [expr {8 * $lane}]] $start [expr {$start + $step}]]
      incr index
    }
  }
}
set north_placed [legalize $north $north_fixed 0.012 $corner [expr {$die_width - $corner}]]
lappend north_placed [list fabric_clk $north_centre] [list fabric_rst_n [expr {$north_centre + 2 * $pitch}]]
place_edge $north_placed M5 north

# SOUTH EDGE
# Each column's groups are spread over it in order: interrupts in the AHB-Lite column,
# AW, W and B under the write path, AR and R under the read path, then the four streams.
set south_groups [list \
  ahb [ports_like irq*] \
  write [concat [ports_like m_axi_aw*] [ports_like m_axi_w*] [ports_like m_axi_b*]] \
  read [concat [ports_like m_axi_ar*] [ports_like m_axi_r*]] \
  streams [concat [ports_like m_axis0_*] [ports_like m_axis1_*] [ports_like s_axis0_*] [ports_like s_axis1_*]]]
set south {}
foreach {column pins} $south_groups {
  lassign [dict get $columns $column] low high
  lappend south {*}[spread $pins [expr {max($low, $corner)}] [expr {min($high, $die_width - $corner)}]]
}
set south_centre $north_centre
set south_fixed [list $south_centre [expr {$south_centre + 2 * $pitch}]]
set south_placed [legalize $south $south_fixed 0.012 $corner [expr {$die_width - $corner}]]
lappend south_placed [list bus_clk $south_centre] [list bus_rst_n [expr {$south_centre + 2 * $pitch}]]
place_edge $south_placed M5 south

# WEST EDGE
# AHB-Lite from the north end, then the test ports, spread over the whole edge
set ahb_order [concat ahb_hresetn ahb_hsel ahb_htrans\[1\] ahb_htrans\[0\] ahb_hwrite [ports_like ahb_hsize*] \
  [ports_like ahb_haddr*] ahb_hready [ports_like ahb_hwdata*] ahb_hreadyout ahb_hresp [ports_like ahb_hrdata*]]
set test_order [concat test_mode scan_en [ports_like scan_in*] [ports_like scan_out*]]
set west_pins [concat $ahb_order $test_order]
set west {}
set index 0
set step [expr {($die_height - 2 * $corner) / [llength $west_pins]}]
foreach pin $west_pins {
  lappend west [list $pin [expr {$die_height - $corner - ($index + 0.5) * $step}]]
  incr index
}
set west_placed [legalize [lsort -real -index 1 $west] {} 0.012 $corner [expr {$die_height - $corner}]]
place_edge $west_placed M4 west

# EVERY PORT PLACED
set placed_names [lmap entry [concat $north_placed $south_placed $west_placed] {lindex $entry 0}]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_names [$port getName]] < 0} {
    error "pins: [$port getName] has no place on an edge"
  }
}
if {[llength $placed_names] != [llength [lsort -unique $placed_names]]} {
  error "pins: a port is placed twice"
}
puts "pins: [llength $north_placed] north, [llength $south_placed] south, [llength $west_placed] west"

write_db $::env(FLOW_RESULTS)/2_2_pins.odb
