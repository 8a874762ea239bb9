source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

load_design $build/3_place.odb
read_sdc_mode func
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops around them, and every macro input would then need hold
# buffers. Their clock pins leave the tree here and join the nearest leaf of
# the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      utl::error FLW 60 "Macro pin [$inst getName]/$pin is not on the clk net."
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}
utl::info FLW 61 "Took [llength $macro_clock_pins] macro clock pins off the clk net."

# CLOCK TREE
# Clock wires are estimated and routed on M4 to M7, and the tree uses LVT
# buffers only, as the flops do. Sinks are clustered 20 at a time within
# 40 um. The tree builder's own clustering gave a shorter tree with a
# tighter spread, but needed 14,377 hold buffers against 9,130.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Each macro clock pin joins the ungated clk leaf whose buffer is nearest.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk [$net getName]]} {
    set driver [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 62 "The clock tree has no ungated clk leaf."
}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 63 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer."
}

detailed_placement

# LATENCY BALANCE
# The gated subtrees come out of the tree builder up to 120 ps apart, and
# the ungated leaves spread over 170 ps. The latest gates move to earlier
# nets first. Buffers in front of the early clock gates and leaves then
# bring every group to the target. The macros are
# clocked 60 ps ahead of the registers, which the setup budget of a stage
# ending on macro pins allows, so that their inputs meet the 55 ps hold
# with few buffers.
set ::clock_tree_built 1
read_sdc_mode func
estimate_parasitics -placement
report_clock_groups $block clk $build/reports/4_cts_clock_built.txt
set moved [advance_late_gates $block clk 20.0 25.0]
utl::info FLW 67 "Moved $moved late clock gates to earlier nets."
detailed_placement
set delay_buffers [balance_clock_latency $block clk BUFx4_ASAP7_75t_L 10.0 10 60.0]
utl::info FLW 65 "Inserted $delay_buffers clock delay buffers."

# The supply pins are joined before the buffers are marked do-not-touch,
# since global_connect skips such cells (ODB-0383).
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_clock_groups $block clk $build/reports/4_cts_clock.txt
puts [read [open $build/reports/4_cts_clock.txt]]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets are taken at the mean arrival of the port registers, so the
# SDC is read again once the tree exists.
estimate_parasitics -placement
read_sdc_mode func
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period

# TIMING REPAIR
# Setup is repaired at SS and hold at FF. The scan controls are freed for
# hold, so that the shift paths between neighbouring flops get their buffers
# too; they are held again for setup.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 20 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_file $build/reports/4_cts.txt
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
write_db $build/4_cts.odb
