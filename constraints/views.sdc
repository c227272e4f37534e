# The timing models are written from the functional constraints without set_driving_cell,
# because write_timing_model adds the clock port's driver to every arc and an input's driver
# to its own, which the SoC top would count again with its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
