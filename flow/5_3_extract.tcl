source [file join [file dirname [info script]] common.tcl]

load_design $build/5_route.odb

# EXTRACTION
# Extraction rewrites every wire in order and drops the router's patch
# shapes, so it runs in a session of its own and the repair reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef
