source [file join [file dirname [info script]] common.tcl]

load_design $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc_mode func
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 70 "The database holds no global route."
}

# DETAILED ROUTE
# The first three passes over the whole block take 60 to 90 minutes each.
# Later passes touch only the markers left and take minutes, so the router
# may run to eight passes. The fourth route ended its fifth pass with one
# marker. The marker report is written after every pass.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -droute_end_iter 8 \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1]
detailed_route {*}$route_args
check_antennas -report_file $build/reports/5_2_route_antennas.txt

# FILL
# Filler cells of both threshold flavours go in after the router. They
# carry only the supply rails, so no wire can break a spacing rule against
# them. Decap cells, which also carry M1 obstructions, are left out.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/5_route.odb
