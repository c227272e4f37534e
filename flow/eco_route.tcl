set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_RESULTS)/reports
source $::env(PLATFORM_TCL)
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
read_db $::env(FLOW_RESULTS)/${eco_out}_groute.odb
set block [ord::get_db_block]

# UNTOUCHED NETS ROUTED AGAIN
set file [open $::env(ECO_ROUTE)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTING
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete $reports/${eco_out}_drc.rpt
detailed_route \
  -output_drc $reports/${eco_out}_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set markers 0
if {[file exists $reports/${eco_out}_drc.rpt]} {
  set file [open $reports/${eco_out}_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
if {$markers > 0} {
  write_db $::env(FLOW_RESULTS)/${eco_out}_failed.odb
  error "eco_route: $markers violations after detailed routing, see $reports/${eco_out}_drc.rpt"
}
write_db $::env(FLOW_RESULTS)/$eco_out.odb

# LAYOUT PICTURE
write_def $::env(FLOW_RESULTS)/$eco_out.def
exec $::env(PYTHON_EXE) flow/layout_image.py $::env(FLOW_RESULTS)/$eco_out.def $reports/$eco_out.png
