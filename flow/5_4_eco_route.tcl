source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]

load_design $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc_mode func
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 70 "The database holds no global route."
}

# DETAILED ROUTE
# Every signal wire is removed and the whole block is routed again, from the
# guides that the first route saved and, for the nets of the repair, from
# the incremental global route's. A router in a new session did not accept
# the first route's wires as they were (runs/eco_stage.rst).
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 89 "$destroyed signal wires removed."
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter 8 \
  -output_drc $build/reports/5_4_eco_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $build/reports/5_4_eco_route_antennas.txt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# FILL
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE
# Both databases are written ahead of the extraction, which rewrites every
# wire in order and drops the router's patch shapes (the M2 end caps at V1).
# The unchecked one is kept for inspection whether or not the route is clean.
write_db $build/5_4_eco_route_unchecked.odb
if {$markers == 0 && $unrouted == 0} {
  write_db $build/5_4_eco_route.odb
}

# REPORT
# Figures before the repair come from the repair stage's report, and those
# after from the extraction of the new route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_4_eco_route.spef
read_spef -corner slow $build/5_4_eco_route.spef
read_spef -corner fast $build/5_4_eco_route.spef
set after [measure]

set file [open $build/reports/5_3_eco_repair.txt]
set repair_lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set before [dict create]
foreach line $repair_lines {
  dict set before [lindex $line 0] [lrange $line 1 end]
}

set report_file $build/reports/5_4_eco_route.txt
set report [open $report_file w]
puts $report [format "%-20s %12s %12s" figure before after]
foreach key [dict keys $after] {
  puts $report [format "%-20s %12s %12s" $key [dict get $before $key] [dict get $after $key]]
}
foreach line $repair_lines {
  if {![dict exists $after [lindex $line 0]]} {
    puts $report $line
  }
}
puts $report "router_markers $markers"
puts $report "unrouted_nets $unrouted"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report_file
puts [read [open $report_file]]

if {$markers > 0 || $unrouted > 0} {
  utl::error FLW 82 "The router left $markers markers and $unrouted unrouted nets."
}
