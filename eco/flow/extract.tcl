set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(ECO_START)/final.odb

# EXTRACTION OF THE START
# The change's repair reads these parasitics for every net that it does not touch
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/start.spef
