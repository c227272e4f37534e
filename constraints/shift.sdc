source [file join [file dirname [info script]] grades.tcl]

# CLOCKS
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 60 [get_clocks {bus_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {bus_clk fabric_clk}]

# MODE
# Every scan flop takes SI and every clock gate is open while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode passes the reset ports around the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift, and their paths only matter in capture
set_case_analysis 1 [get_ports {bus_rst_n fabric_rst_n}]

source [file join [file dirname [info script]] common.tcl]

# PORT BUDGETS
# Every port gets 20% of the 10 ns shift period in and out. This covers the tester's pads and
# the SoC's test routing to the tile, and leaves 8 ns for the first and last chain stages.
source /opt/signoff/sdc.tcl
set bus [at_mean_arrival bus_clk]
set fabric [at_mean_arrival fabric_clk]

# Scan chains
set_input_delay {*}$bus -max 2000 $bus_scan_inputs
set_input_delay {*}$bus -min 0 $bus_scan_inputs
set_input_delay {*}$fabric -max 2000 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$bus -max 2000 $bus_scan_outputs
set_output_delay {*}$bus -min 0 $bus_scan_outputs
set_output_delay {*}$fabric -max 2000 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Fabric edge and AHB-Lite
set_input_delay {*}$fabric -max 2000 [concat $fabric_inputs $ahb_inputs]
set_input_delay {*}$fabric -min 0 [concat $fabric_inputs $ahb_inputs]
set_output_delay {*}$fabric -max 2000 [concat $fabric_outputs $ahb_outputs]
set_output_delay {*}$fabric -min 0 [concat $fabric_outputs $ahb_outputs]

# AXI4, AXI4-Stream and interrupts
set_input_delay {*}$bus -max 2000 [concat $axi_inputs $stream_inputs]
set_input_delay {*}$bus -min 0 [concat $axi_inputs $stream_inputs]
set_output_delay {*}$bus -max 2000 [concat $axi_outputs $stream_outputs $irq_outputs]
set_output_delay {*}$bus -min 0 [concat $axi_outputs $stream_outputs $irq_outputs]

# CLOCK CROSSINGS
# The clocks come from separate tester channels and are not aligned. No chain crosses
# between them, but the functional crossings stay in the timing graph, so they keep the
# bound of the functional mode without clock latency, and hold does not apply across them.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks fabric_clk]
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks bus_clk]

unset speed_grade
