source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY NAME
# Instances of one master whose names hold the unit's name, in the order of their
# wrapper index (u_ram_0, u_ram_1, u_ram_2)
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "macros: $count macros $master named $pattern expected, [llength $found] found"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set wreq [find_macros fakeregfile_32x46 *u_wreq_fifo* 1]
set rreq [find_macros fakeregfile_32x46 *u_rreq_fifo* 1]
set wdata [find_macros fakeregfile_64x64 *u_wdata_fifo* 3]
set table [find_macros fakeregfile_64x64 *u_request_table* 1]
set rob [find_macros fakeregfile_128x64 *u_rob* 2]
set rdata [find_macros fakeregfile_64x64 *u_rdata_fifo* 2]
set tx0 [find_macros fakeregfile_64x64 *u_tx0_fifo* 2]
set tx1 [find_macros fakeregfile_64x64 *u_tx1_fifo* 2]
set rx0 [find_macros fakeregfile_64x64 *u_rx0_fifo* 2]
set rx1 [find_macros fakeregfile_64x64 *u_rx1_fifo* 2]

set row [concat $wreq $rreq $wdata $table $rob $rdata $tx0 $tx1 $rx0 $rx1]
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
if {[llength $row] != 18 || $block_count != 18} {
  error "macros: 18 macros expected, [llength $row] found by name and $block_count in the netlist"
}

# ROW FROM WEST TO EAST
# Macros alternate MY and R0, so each pair faces its pins (left edge in R0) into the
# channel between them and stands back to back with the next pair. Channels share the
# free width, the request table channel takes half as much again for the accumulator
# of the late change, and the AHB-Lite column at the west end takes two. The last
# macro stands flush with the east core edge.
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set macro_width 0.0
set macro_height 0.0
foreach inst $row {
  set master [$inst getMaster]
  set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
  set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
}
set shares 11.5   ;# eight channels, the request table channel and the AHB-Lite column
set channel [expr {($core_east - $core_west - $macro_width) / $shares}]
set ahb_column [expr {2 * $channel}]
set table_channel [expr {1.5 * $channel}]
puts [format "macros: channel %.2f um, request table channel %.2f um, AHB-Lite column %.2f um" $channel $table_channel $ahb_column]
if {$channel < 8.0} {
  error "macros: channels of [format %.2f $channel] um leave no room for the FIFO logic and hold buffers"
}

# Bottoms in line, with the tallest macro under a 15 um north band. The bottom is
# rounded down to a multiple of 2.16 um, which is a multiple of both the row height
# and the M4 pitch, so the left-edge pins sit on M4 tracks and rows are cut on row
# boundaries.
set north_band 15.0
set bottom [expr {2.16 * floor(($core_north - $north_band - $macro_height) / 2.16)}]

set x [expr {$core_west + $ahb_column}]
set index 0
foreach inst $row {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $bottom] -orientation $orientation
  set x [expr {$x + $width}]
  if {$index % 2 == 0} {
    if {$inst eq [lindex $wdata 2]} {
      set x [expr {$x + $table_channel}]
    } else {
      set x [expr {$x + $channel}]
    }
  }
  incr index
}

# HOLD BUFFER ROOM
# The inputs need about five buffers each for their 50 ps of hold. A strip of 1.5 um
# beside each pin edge, beyond the 2 um row halo, stays empty in global placement
# (soft blockage), so repair can put the buffers right at the pins.
set halo 2.0
set strip 1.5
foreach inst $row {
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list [expr {$west - $halo - $strip}] $south [expr {$west - $halo}] $north] -soft
  } else {
    create_blockage -region [list [expr {$east + $halo}] $south [expr {$east + $halo + $strip}] $north] -soft
  }
}

# ROOM FOR THE LATE CHANGE
# Hard blockages keep free area for the ECO: 4.5 um x the table height in the middle of
# the request table channel, and 4 x 4 um in the middle of the AHB-Lite column. A grade
# built from the changed RTL has the change in its netlist and needs no room.
if {$::env(MACRO_ECO_ROOM)} {
  set box [$table getBBox]
  set table_west [expr {[$box xMin] / double($dbu)}]
  set table_south [expr {[$box yMin] / double($dbu)}]
  set table_north [expr {[$box yMax] / double($dbu)}]
  set centre [expr {$table_west - $table_channel / 2}]
  create_blockage -region [list [expr {$centre - 2.25}] $table_south [expr {$centre + 2.25}] $table_north]

  set centre [expr {$core_west + $ahb_column / 2}]
  set middle [expr {$bottom + $macro_height / 2}]
  create_blockage -region [list [expr {$centre - 2}] [expr {$middle - 2}] [expr {$centre + 2}] [expr {$middle + 2}]]
}

# REPORT
foreach inst $row {
  set box [$inst getBBox]
  puts [format "macros: %-40s %-20s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $::env(FLOW_RESULTS)/2_1_macros.odb
