source [file join [file dirname [info script]] common.tcl]

load_design $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_mode func
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals stay on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only
# the power mesh.
# The first detailed route ended its third pass with 5,591 violations, most
# of them on M2 and M3, which carried half the demand while M4 to M6 were
# under a quarter full. M2 and M3 are derated further to spread the wires.
# With 0.5 and 0.4 they still carried 56% and 53% against 29% to 3% on M4
# to M7, and 80% of the router's first-pass markers were on M2 and M3.
# Its later passes then took over an hour each, so the route outgrew a
# working session, and M2 and M3 are derated again.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4-M7 0.25
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/5_1_grt_congestion.rpt

# REPAIR ON ROUTED PARASITICS
# On the fourth route, pins that this estimate passed read up to 11.6% over
# the slew limit after extraction, and hold fell 2.6 ps in the legalization
# below and 5.8 ps more from this estimate to extraction. The margins cover
# both.
estimate_parasitics -global_routing
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold buffers landed on setup-critical paths in the first pass (-36.7 ps
# after them), so setup is repaired once more.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_timing.rpt

# The legalization above took lane 1's blend paths from +5.1 ps to -60.2 ps
# (38 endpoints) on the five-place RTL, through one 45-load net of the ring,
# so setup is repaired again on the legal placement.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_final.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/reports/5_1_grt_antennas.txt

# REPORTS
estimate_parasitics -global_routing
set report_file $build/reports/5_1_grt.txt
set report [open $report_file w]
puts $report "instances           [llength [$block getInsts]]"
puts $report "setup_wns_ps        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] (slow)"
puts $report "setup_tns_ps        [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $report "hold_wns_ps         [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] (fast)"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $report_file
puts [read [open $report_file]]
write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
