source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/final.odb

# Fill, taps and decaps have no signal pin and stay out of the plain netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# The netlist with supply pins keeps every cell of the layout, for LVS at the top
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
