source flow/setup.tcl
read_db $::env(FLOW_RESULTS)/final.odb

# ASAP7 ships one set of extraction rules, so every corner gets this one extraction. The
# rules hold no via resistance, which the platform's values give.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
