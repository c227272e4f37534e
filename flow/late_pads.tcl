set_thread_count $::env(FLOW_THREADS)

# LATE CLOCK PINS, LAST GUARD
# The change rounds take out the balance pad nearest a clock pin above 347 ps at SS, up to
# five stages above it. In repair-1 the AHB-Lite map registers still read 363.3 ps on the
# final extraction, 21 ps over the tree stage's estimate: they hang below a clock gate six
# stages under two pads in series (clkpad_7621, clkpad_7320), which the rounds never reach.
# This guard looks up to ten stages, through buffers and clock gates, takes out the nearest
# pad, moves its loads to its input net and routes that net again.
source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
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

set insertion_limit 347.0
proc late_clock_pins {limit} {
  set latency [dict create]
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $sinks {
      dict for {corner seconds} $corners {
        dict set latency $pin $seconds
      }
    }
  }
  set late {}
  dict for {pin seconds} $latency {
    if {$seconds * 1e12 > $limit} {
      lappend late [sta::sta_to_db_pin $pin]
    }
  }
  return $late
}

set pad_nets {}
foreach pass {1 2} {
  set late [late_clock_pins $insertion_limit]
  set pads [dict create]
  foreach iterm $late {
    set net [$iterm getNet]
    for {set level 0} {$level < 10 && $net ne "NULL"} {incr level} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set driver [$output getInst]
      set master [[$driver getMaster] getName]
      if {[string match clkpad_* [$driver getName]]} {
        dict set pads [$driver getName] 1
        break
      }
      if {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  puts "late_pads: pass $pass, [llength $late] clock pins above $insertion_limit ps, [dict size $pads] pads above them"
  if {![dict size $pads]} {
    break
  }
  foreach name [dict keys $pads] {
    set driver [$block findInst $name]
    set input [[$driver findITerm A] getNet]
    set net [[$driver findITerm Y] getNet]
    lappend pad_nets [$input getName]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    puts "late_pads: $name ([[$driver getMaster] getName]) taken out, its loads on [$input getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  read_spef $::env(LEAF_SPEF)
}
puts "late_pads: [llength [late_clock_pins $insertion_limit]] clock pins above $insertion_limit ps after the guard, on placement estimates for the changed nets"

set pad_nets [lsort -unique $pad_nets]
if {![llength $pad_nets]} {
  write_db $::env(FLOW_RESULTS)/5_5_pads.odb
  exit
}
foreach name $pad_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose
write_db $::env(FLOW_RESULTS)/5_5_pads_groute.odb

set none $::env(FLOW_RESULTS)/5_5_pads_extra_nets.txt
close [open $none w]
set ::env(ECO_OUT) 5_5_pads
set ::env(ECO_ROUTE) $none
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl > $::env(FLOW_RESULTS)/logs/late_pads_detail.log 2>@1
puts [exec tail -n 3 $::env(FLOW_RESULTS)/logs/late_pads_detail.log]
