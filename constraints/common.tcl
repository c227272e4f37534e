# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their cell delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT GROUPS
set fabric_inputs [get_ports fabric_in*]
set fabric_outputs [get_ports fabric_out*]

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]

set stream_inputs [get_ports -filter "direction == input" {m_axis* s_axis*}]
set stream_outputs [get_ports -filter "direction == output" {m_axis* s_axis*}]

set irq_outputs [get_ports irq*]

set reset_inputs [get_ports {bus_rst_n fabric_rst_n}]

set bus_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set fabric_scan_inputs [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set bus_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ahb_inputs
set_load 3.0 [all_outputs]
set_load 6.0 $ahb_outputs
