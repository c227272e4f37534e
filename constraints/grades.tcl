# SPEED GRADES
# Bus clock period and bus-side budgets in ps. A grade's own SDC sets speed_grade before it
# sources the shared file; without it the released 850 MHz grade applies.
set grade_settings {
  850m {bus_period 1176 bus_port 470 irq_out 530 crossing 1176}
  1g {bus_period 1000 bus_port 400 irq_out 450 crossing 1000}
}
if {![info exists speed_grade]} {
  set speed_grade 850m
}
if {![dict exists $grade_settings $speed_grade]} {
  error "grades.tcl: speed grade '$speed_grade' is not one of [dict keys $grade_settings]"
}
set grade [dict get $grade_settings $speed_grade]
