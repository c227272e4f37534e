set speed_grade 1g
source [file join [file dirname [info script]] .. func.sdc]
