# RISING SETUP CHECK OF m_axi_rvalid, 30 PS LONGER
/pin\("m_axi_rvalid"\)/ {
  pin = 1
}

pin && /timing_type : setup_rising/ {
  setup = 1
}

pin && setup && /rise_constraint/ {
  rise = 1
}

pin && setup && rise && /values\("/ {
  match($0, /"[-0-9.]+"/)
  value = substr($0, RSTART + 1, RLENGTH - 2) + 30.0
  $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
  pin = 0
  setup = 0
  rise = 0
  altered = 1
}

{
  print
}

END {
  if (!altered) {
    print "liberty_setup_arc: no rising setup check of m_axi_rvalid" > "/dev/stderr"
    exit 1
  }
}
