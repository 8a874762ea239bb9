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

# Clock pins of registers, clock gates and macros, worst first, as
# {slew pin} pairs at the slow corner, in ps.
proc clock_pin_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    lappend slews [list [get_property $pin slew_max] $pin]
  }
  return [lsort -real -decreasing -index 0 $slews]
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
    clock_slew [format %.1f [lindex [clock_pin_slews] 0 0]] \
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

# LOCKUP LATCHES AFTER RESET SYNCHRONIZERS
# The stitch put a lockup latch right after the first stage of the core
# reset synchronizer, which then drives a second capture of its metastable
# node (sign-off crossings, reset/rst_n). The latch is taken out and the
# next flop's scan input hangs on the first stage itself. Shift hold on that
# path is then repaired with the others below.
proc reset_port_of {net} {
  foreach level {0 1 2} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n rp_rst_n}} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set removed_latches 0
set removed_names {}
foreach latch [$block getInsts] {
  if {![string match lockup_* [$latch getName]]} {
    continue
  }
  set input_net [[$latch findITerm D] getNet]
  set stage ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq "" || ![string match SDFH* [[$stage getMaster] getName]] || [reset_port_of [[$stage findITerm D] getNet]] eq ""} {
    continue
  }
  set output_net [[$latch findITerm Q] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $latch} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  utl::info FLW 91 "Lockup latch [$latch getName] after [$stage getName] taken out."
  lappend removed_names [$latch getName]
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $output_net
  incr removed_latches
}

# The chain list of the final database leaves those latches out.
set file [open $build/reports/scan_chains.txt]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set file [open $build/reports/5_3_eco_scan_chains.txt w]
foreach line $lines {
  if {[regexp {^lockup (\S+)$} $line -> name] && $name in $removed_names} {
    continue
  }
  puts $file $line
}
close $file

# REPAIR
# Resizing keeps the cell's footprint, so that no cell grows into its
# neighbours. The scan controls are freed for hold so that the shift paths
# get buffers too, and hold repair keeps the setup margin on every path.
set slew_margin 2
set cap_margin 2
set hold_margin 4
set setup_margin 2

global_route -start_incremental

# CLOCK LEAVES
# The limit on clock-pin slew is 60 ps at TT, and these pins read about
# 1.44 times their TT slew at SS. Where a clock pin reads over 75 ps at SS,
# the sinks of its net that lie more than 15 um from the driver are moved
# to a copy of the leaf buffer placed among them, since the slew comes from
# the long wire rather than from the load. A copy keeps the number of
# stages. A buffer added behind the old one made the far sinks the latest
# of the domain (88.1 ps of register skew on the global route's estimate,
# against 59.7 ps with the copy).
source [file join [file dirname [info script]] clock_groups.tcl]
set clock_slew_limit 75.0

# The placement check sets up the legaliser's grid. Without it the first
# inserted buffer crashes the resizer (signal 8 in pointOffMacro).
check_placement
set near_distance [ord::microns_to_dbu 15]
set slow_nets [dict create]
foreach entry [clock_pin_slews] {
  lassign $entry slew pin
  if {$slew <= $clock_slew_limit} {
    break
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slow_nets [$net getName] $net
}
set clock_buffers 0
foreach net [dict values $slow_nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 84 "Clock net [$net getName] has no cell driver and is left as it is."
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far_iterms {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near_distance} {
      lappend far_iterms $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far_iterms] == 0} {
    utl::warn FLW 85 "Clock net [$net getName] has no sink beyond 15 um and is left as it is."
    continue
  }
  # The copy goes on the far sink nearest their centre, because the centre
  # itself can fall on a wall when the sinks lie on both sides of it.
  set count [llength $far_iterms]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best_distance ""
  foreach iterm $far_iterms {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set location [list $x $y]
    }
  }
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  if {![regexp {^BUFx} [$master getName]]} {
    utl::warn FLW 87 "Clock net [$net getName] is driven by [$master getName], not a buffer, and is left as it is."
    continue
  }
  set name eco_clock_$clock_buffers
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far_iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr clock_buffers
}
utl::info FLW 86 "[dict size $slow_nets] clock nets over [format %.0f $clock_slew_limit] ps at SS, $clock_buffers clock buffers added."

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

# The new cells' supply pins join the rails before the route, so that the
# router sees their rail shapes as part of the supply nets.
global_connect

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

# PIN ACCESS
# A cell pin that has lost its access point stops the router with
# DRT-1231, also on a net that the repair did not touch (two scan-enable
# pins of lane 3 in a trial on the second route). Pin access is computed
# here, once, and every net with a standard-cell pin that has no access
# point is routed again from its guides.
pin_access
set blocked_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0 && [llength [net_pins $net]] > 1} {
      utl::info FLW 88 "Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point; net [$net getName] is routed again."
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr blocked_pins
    }
  }
}
utl::info FLW 89 "$blocked_pins pins without an access point."

# DETAILED ROUTE
# Every net keeps its saved guides. A router in a new session loads the
# kept wires, routes only the nets without wires in its first three passes
# and may rip up any net with guides after that. A net without guides
# could never be ripped up, so its markers would stay.
set route_args [list \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -no_pin_access \
  -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
set route_log $build/logs/5_3_eco_route_attempt.log
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $route_log]
  set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $file] -> pin_name]
  close $file
  if {$attempt == 3 || !$found} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error $message
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] 1
  utl::warn FLW 90 "Route attempt $attempt stopped on pin $pin_name; net [$net getName] is routed again."
}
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
foreach key {setup_wns setup_tns hold_wns hold_tns hold_wns_scan hold_tns_scan slew cap clock_slew buffers cells} {
  puts $report [format "%-20s %12s %12s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "margins             slew ${slew_margin}% cap ${cap_margin}% hold $hold_margin setup $setup_margin"
puts $report "clock_buffers       $clock_buffers"
puts $report "latches_removed     $removed_latches"
puts $report "cells_added         [llength $new_cells]"
puts $report "cells_resized       [llength $changed_cells]"
puts $report "nets_routed         [dict size $touched]"
puts $report "router_markers      $markers"
puts $report "unrouted_nets       $unrouted"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report_file
puts [read [open $report_file]]

# The database is kept for inspection whether or not the route is clean.
write_db $build/5_3_eco_routed.odb
if {$markers > 0 || $unrouted > 0} {
  utl::error FLW 82 "The router left $markers markers and $unrouted unrouted nets."
}
write_db $build/5_3_eco.odb
