source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/final.odb
write_abstract_lef $::env(VIEWS_LEF)
