# The timing models are written from the functional constraints without set_driving_cell and
# without set_load. write_timing_model adds the clock port's driver to every arc and an input's
# driver to its own, which the SoC top would count again with its own drivers. It builds each
# output's table along the load axis from the output's own net, so a load already read into the
# net's parasitics would be counted twice. The inputs' slews from the drivers are set apart, in
# each corner's session (flow/views/port_slews.tcl).
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load
