set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_RESULTS)/reports

# CLOCK LEAVES ROUTED AGAIN
# Sign-off holds every clock pin to 60 ps of slew at TT. The global router can send a leaf
# net far round a crowded band: in repair-1 clknet_leaf_80_fabric_clk_regs, whose pins lie
# within 52 x 2 um along the north band, had its guides run down to y = 12 um, 171.5 um of
# wire and 95.1 ps at four register clock pins, which no stronger driver mends (BUFx16f:
# 85.4 ps). Every net with a clock pin above 57 ps on the extracted layout is routed again,
# globally on its own and then in detail among the kept wires.
source $::env(PLATFORM_TCL)
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(FLOW_RESULTS)/$::env(LEAF_IN).odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(LEAF_SPEF)

set limit 57.0
set nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    puts [format "leaf_route: %s at %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
    lappend nets $net
  }
}
set nets [lsort -unique $nets]

# Routed length on every layer, from the wire's points
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {$total / 1000.0}]
}

if {![llength $nets]} {
  puts "leaf_route: no clock pin above $limit ps, nothing routed again"
  write_db $::env(FLOW_RESULTS)/5_5_leaf.odb
  exit
}

set lengths {}
foreach net $nets {
  dict set lengths [$net getName] [wire_length $net]
  odb::dbWire_destroy [$net getWire]
  grt::add_net_to_route $net
}
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose
write_db $::env(FLOW_RESULTS)/5_5_leaf_groute.odb

# DETAILED ROUTING
# The routing script of the change rounds, with no untouched net to add
set none $::env(FLOW_RESULTS)/5_5_leaf_extra_nets.txt
close [open $none w]
set ::env(ECO_OUT) 5_5_leaf
set ::env(ECO_ROUTE) $none
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl > $::env(FLOW_RESULTS)/logs/leaf_route_detail.log 2>@1
puts [exec tail -n 3 $::env(FLOW_RESULTS)/logs/leaf_route_detail.log]
dict for {name length} $lengths {
  puts [format "leaf_route: %s routed again, %.1f um before" $name $length]
}
