source [file join [file dirname [info script]] common.tcl]

load_design $build/5_route.odb
set ::clock_tree_built 1
read_sdc_mode func
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# EXTRACTED PARASITICS
read_spef -corner slow $build/5_3_eco_input.spef
read_spef -corner fast $build/5_3_eco_input.spef

source [file join [file dirname [info script]] eco_figures.tcl]

set before [measure]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NETLIST BEFORE THE REPAIR
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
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
# The whole block is routed again after the repair. On run C that route
# kept hold where the repair left it and moved setup by up to 18 ps, so hold
# takes 8 ps of margin, slew and capacitance 5%, and setup is won back by
# the swap step.
set slew_margin 5
set cap_margin 5
set hold_margin 8
set setup_margin 2

global_route -start_incremental

# CLOCK LEAVES
# The limit on clock-pin slew is 60 ps at TT, and these pins read about
# 1.44 times their TT slew at SS. Where a clock pin reads over 75 ps at SS,
# the sinks of its net that lie more than 15 um from the driver are moved,
# in groups that fit in 15 um, to copies of the leaf buffer placed among
# them, since the slew comes from the long wire rather than from the load.
# A copy keeps the number of stages. A buffer added behind the old one made the far sinks the latest
# of the domain (88.1 ps of register skew on the global route's estimate,
# against 59.7 ps with the copy).
source [file join [file dirname [info script]] clock_groups.tcl]
set clock_slew_limit 75.0

# The placement check sets up the legaliser's grid. Without it the first
# inserted buffer crashes the resizer (signal 8 in pointOffMacro).
check_placement
set near_distance [ord::microns_to_dbu 15]
set group_size [ord::microns_to_dbu 15]

# Sinks are halved across the longer side of their box until each group
# fits in a square of the given size.
proc sink_groups {iterms size} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ($width <= $size && $height <= $size)} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [sink_groups [lrange $sorted $half end] $size]]
}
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
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near_distance} {
      lappend far_iterms $iterm
    }
  }
  if {[llength $far_iterms] == 0} {
    utl::warn FLW 85 "Clock net [$net getName] has no sink beyond 15 um and is left as it is."
    continue
  }
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  if {![regexp {^BUFx} [$master getName]]} {
    utl::warn FLW 87 "Clock net [$net getName] is driven by [$master getName], not a buffer, and is left as it is."
    continue
  }

  # Each group of far sinks gets a copy of its own, placed on the sink
  # nearest the group's centre, because the centre itself can fall on a
  # wall. A single copy for far sinks spread over 36 um read as slow as the
  # leaf before it.
  foreach group [sink_groups $far_iterms $group_size] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set best_distance ""
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set location [list $x $y]
      }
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
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr clock_buffers
  }
}
utl::info FLW 86 "[dict size $slow_nets] clock nets over [format %.0f $clock_slew_limit] ps at SS, $clock_buffers clock buffers added."

# DATA SLEW
# The repair works to 85% of the Liberty limit of 320 ps, because
# repair_design counts only pins over the limit that it is given, and the
# second route raised one net by 11% over the first route's extraction
# (runs/signoff_mended.rst).
set_max_transition 272 [current_design]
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
# NETS TO ROUTE
# The wires of nets whose pins changed are removed here, and the
# incremental global route gives those nets guides. The route stage removes
# the other wires and routes the whole block.
set touched 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 81 "[llength $new_cells] cells added, [llength $changed_cells] resized, $touched nets changed, $destroyed wires removed."

global_route -end_incremental -allow_congestion

# REPORT
set report [open $build/reports/5_3_eco_repair.txt w]
foreach key [dict keys $before] {
  puts $report "$key [dict get $before $key]"
}
puts $report "margins slew ${slew_margin}% cap ${cap_margin}% hold $hold_margin setup $setup_margin"
puts $report "clock_buffers $clock_buffers"
puts $report "latches_removed $removed_latches"
puts $report "cells_added [llength $new_cells]"
puts $report "cells_resized [llength $changed_cells]"
puts $report "nets_changed $touched"
close $report

write_db $build/5_3_eco.odb
