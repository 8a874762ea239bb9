source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

load_design $build/3_1_gpl.odb
read_sdc_mode func
set block [ord::get_db_block]

# REPAIR
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports leaves out inputs held by case analysis.
foreach port {scan_en test_mode} {
    insert_buffer -net [[port_net $port] getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer
}
estimate_parasitics -placement
# The resizer skips constant nets, so the case analysis is lifted while it
# builds the tree that carries scan_en to every SE pin.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        utl::error FLW 43 "Supply net $net is not fully connected after placement."
    }
}

# REPORTS
estimate_parasitics -placement
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
    }
}
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set free_area [expr {$free_area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set report_file $build/reports/3_place.txt
set report [open $report_file w]
puts $report "instances           [llength [$block getInsts]]"
puts $report "cells               $cells (taps left out)"
puts $report "cell_area_um2       [format %.1f $cell_area]"
puts $report "utilization         [format %.4f [expr {$cell_area / $free_area}]] of the core less macros and keep-out"
puts $report "setup_wns_ps        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] (slow)"
puts $report "setup_tns_ps        [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
close $report
foreach group {clk rp_clk} {
    report_checks -path_delay max -path_group $group -scenes slow -group_path_count 20 -format end >> $report_file
}
report_checks -path_delay max -path_group clk -scenes slow -fields {fanout capacitance slew} -digits 1 >> $report_file
puts [read [open $report_file]]
write_db $build/3_place.odb
exec [info nameofexecutable] -no_splash -no_init -python -exit [file join [file dirname [info script]] layout_png.py] \
    $build/3_place.odb $build/reports/3_place.png

# CONGESTION
# A global route on the placed cells, for judgement only; it is not saved.
# The clock is still ideal, and routing its net alone took most of an hour.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
    -congestion_report_file $build/reports/3_place_congestion.rpt
