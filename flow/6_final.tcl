source [file join [file dirname [info script]] common.tcl]

load_design $::env(FINAL_INPUT)
set block [ord::get_db_block]

# SUPPLY PINS
# global_connect skips do-not-touch cells (ODB-0383), which leaves the
# clock delay buffers of the tree stage with supply pins on no net. The
# flag is lifted for the connection and set again.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
write_db $build/6_final.odb

# NETLIST AND DEF
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_def $build/6_final.def
write_verilog -remove_cells $physical_only $build/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# The port budgets take the register nearest the mean clock arrival when the
# SDC is read, so it is read on extracted parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_sdc_mode func

# REPORTS
set report_file $build/reports/6_final.txt
set report [open $report_file w]
puts $report "instances           [llength [$block getInsts]]"
puts $report "setup_wns_ps        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] (slow, extracted)"
puts $report "setup_tns_ps        [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $report "hold_wns_ps         [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] (worst of both corners, extracted)"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report_file
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $report_file
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [read [open $report_file]]
exec [info nameofexecutable] -no_splash -no_init -python -exit [file join [file dirname [info script]] layout_png.py] \
    $build/6_final.odb $build/reports/6_final.png
