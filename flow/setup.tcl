set_thread_count $::env(FLOW_THREADS)

# LIBERTY AT THE SLOW CORNER
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
