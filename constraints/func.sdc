source [file join [file dirname [info script]] grades.tcl]

# CLOCKS
create_clock -name bus_clk -period [dict get $grade bus_period] [get_ports bus_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks bus_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {bus_clk fabric_clk}]

# MODE
# The chains hold still and the reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set bus [at_mean_arrival bus_clk]
set fabric [at_mean_arrival fabric_clk]

# Fabric edge
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# AHB-Lite, ahb_hresetn included
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# AXI4 manager
set_input_delay {*}$bus -max [dict get $grade bus_port] $axi_inputs
set_input_delay {*}$bus -min 0 $axi_inputs
set_output_delay {*}$bus -max [dict get $grade bus_port] $axi_outputs
set_output_delay {*}$bus -min 0 $axi_outputs

# AXI4-Stream
set_input_delay {*}$bus -max [dict get $grade bus_port] $stream_inputs
set_input_delay {*}$bus -min 0 $stream_inputs
set_output_delay {*}$bus -max [dict get $grade bus_port] $stream_outputs
set_output_delay {*}$bus -min 0 $stream_outputs

# Interrupts
set_output_delay {*}$bus -max [dict get $grade irq_out] $irq_outputs
set_output_delay {*}$bus -min 0 $irq_outputs

# ASYNCHRONOUS RESETS
# bus_rst_n and fabric_rst_n may assert at any time and are synchronized inside, so they
# have no input delay. The bound of one bus cycle keeps them from spreading over
# several edges of either clock, and hold does not apply to them.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The clocks are asynchronous. Gray pointers, synchronizer inputs and FIFO words read
# through flops must arrive within one cycle of the faster clock, so both directions are
# bounded at one bus period without clock latency, and hold does not apply across them.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks fabric_clk]
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks bus_clk]

# SCAN PORTS
# Delays as in the shift mode
set_input_delay {*}$bus -max 2000 $bus_scan_inputs
set_input_delay {*}$bus -min 0 $bus_scan_inputs
set_input_delay {*}$fabric -max 2000 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$bus -max 2000 $bus_scan_outputs
set_output_delay {*}$bus -min 0 $bus_scan_outputs
set_output_delay {*}$fabric -max 2000 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# The chains carry data only with scan_en at 1, which the shift mode times, so setup is not
# checked at their ends here. Hold is, so that repair with this file also covers them.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

unset speed_grade
