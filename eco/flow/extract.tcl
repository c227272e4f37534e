set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
# The start database by default; the change's second round extracts round 1's routed one
set database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$::env(ECO_START)/final.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(ECO_RESULTS)/start.spef"}]
read_db $database

# EXTRACTION
# The change's repair reads these parasitics for every net that it does not touch
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
