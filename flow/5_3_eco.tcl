source [file join [file dirname [info script]] common.tcl]

load_design $build/5_route.odb
set ::clock_tree_built 1
read_sdc_mode func
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# EXTRACTED PARASITICS
# Extraction alone leaves the timer on its own estimates. The SPEF is
# written and read back for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef
read_spef -corner slow $build/5_3_eco_input.spef
read_spef -corner fast $build/5_3_eco_input.spef

# FIGURES
proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && [regexp $pattern [$master getName]]} {
      incr count
    }
  }
  return $count
}

# Hold is taken in the functional mode and with the scan controls free,
# which adds the shift paths.
proc measure {} {
  set figures [dict create \
    setup_wns [in_ps [sta::worst_slack_cmd max]] \
    setup_tns [in_ps [sta::total_negative_slack_cmd max]] \
    hold_wns [in_ps [sta::worst_slack_cmd min]] \
    hold_tns [in_ps [sta::total_negative_slack_cmd min]] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count] \
    buffers [count_cells {^(BUFx|HB)}] \
    cells [count_cells {}]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  dict set figures hold_wns_scan [in_ps [sta::worst_slack_cmd min]]
  dict set figures hold_tns_scan [in_ps [sta::total_negative_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $figures
}

set before [measure]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NETLIST BEFORE THE REPAIR
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# REPAIR
# Resizing keeps the cell's footprint, so that no cell grows into its
# neighbours. The scan controls are freed for hold so that the shift paths
# get buffers too, and hold repair keeps the setup margin on every path.
set slew_margin 2
set cap_margin 2
set hold_margin 4
set setup_margin 2

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -verbose

# PLACEMENT OF NEW CELLS
# Every cell that was there before is locked, so the legaliser places the
# new cells only.
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $old_cells [$inst getName]] 2]
  }
}
check_placement -verbose

set new_cells {}
set changed_cells {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend new_cells $inst
    continue
  }
  lassign [dict get $old_cells $name] master location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[$inst getMaster] ne $master} {
    lappend changed_cells $inst
  }
}
if {$moved > 0} {
  utl::error FLW 80 "$moved cells that were placed before the repair have moved."
}

# CHANGED NETS
# A net is routed again if its pins differ or one of its cells is new or
# resized. Every other wire is kept as routed.
set touched [dict create]
foreach inst [concat $new_cells $changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 81 "[llength $new_cells] cells added, [llength $changed_cells] resized, [dict size $touched] nets to route, $destroyed wires removed."

global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# Broken nets stop the router with DRT-0206. In a new session its first
# pass needs the memory of a full route: on the second route's database it
# took 44 GB at four threads and broke 16,755 nets that had kept their
# wires.
detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -save_guide_updates \
  -verbose 1
set markers [detailed_route_num_drvs]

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

# REPORTS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
set after [measure]
set report_file $build/reports/5_3_eco.txt
set report [open $report_file w]
puts $report [format "%-20s %12s %12s" figure before after]
foreach key {setup_wns setup_tns hold_wns hold_tns hold_wns_scan hold_tns_scan slew cap buffers cells} {
  puts $report [format "%-20s %12s %12s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "margins             slew ${slew_margin}% cap ${cap_margin}% hold $hold_margin setup $setup_margin"
puts $report "cells_added         [llength $new_cells]"
puts $report "cells_resized       [llength $changed_cells]"
puts $report "nets_routed         [dict size $touched]"
puts $report "router_markers      $markers"
puts $report "unrouted_nets       $unrouted"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report_file
puts [read [open $report_file]]

if {$markers > 0 || $unrouted > 0} {
  utl::error FLW 82 "The router left $markers markers and $unrouted unrouted nets."
}
write_db $build/5_3_eco.odb
