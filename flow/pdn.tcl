source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/2_2_pins.odb

set block [ord::get_db_block]

# TAPS
# Rules of the kit's tapcell script: a tap every 25 um, taps as end caps, and rows cut
# 2 um around the macros. They go in ahead of the grid, so that the rails follow the
# cut rows and stop short of the macros.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M9 pairs every 10.8 um, so that the register file flush with the east core edge has a
# pair within 5 um. At 21.6 um the nearest stood 16 um away, and that macro dropped 4.1%
# on VDD and 4.8% on VSS. Each M8 strap stands alone in a gap between M6 pairs, 1 um clear of them (the
# spacing of a wide M8 wire), so that the via stacks from M6 up to M9 pass beside it.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and more between V8 cuts than the default arrays give.
# The stack from M6 to M9 leaves an M7 pad as wide as its cut array, and M7 may be at
# most 0.64 um wide, so the array is four cuts across.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps at half the core pitch or closer cross the macros' M4 rails, two pairs a macro at
# least. The register files draw most of the block's power, and their rails between the straps
# hold the worst drop.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M8 and M9 carry no resistance in the kit, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# CHECKS
# Every instance pin on its supply, and both nets one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName] [[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  error "pdn: $open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Every macro has vias from its M4 rails to the straps on both supplies
set rail_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend rail_vias [list $net [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reached {}
  foreach point $rail_vias {
    lassign $point net x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend reached $net
    }
  }
  if {[llength [lsort -unique $reached]] != 2} {
    error "pdn: [$inst getName] does not reach both supplies"
  }
}

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "pdn: %d taps, utilization with taps %.1f%%" $taps [expr {100 * $used / $core_area}]]

write_db $::env(FLOW_RESULTS)/2_3_pdn.odb
