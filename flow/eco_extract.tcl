# Extraction of the routed database ahead of the ECO, in a session of its own
# The extraction rewrites every wire that it reads (flow/eco_timing.tcl), so the ECO session, which
# keeps the wires of the nets it does not touch, reads this session's SPEF instead of extracting.

utl::set_metrics_stage "eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_timing.tcl]
eco_extract 5_eco_before
puts "eco_extract: [join [lmap corner $::env(CORNERS) {file tail $::env(RESULTS_DIR)/5_eco_before_$corner.spef}] {, }] written"
