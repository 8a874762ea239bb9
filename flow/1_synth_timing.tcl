source [file join [file dirname [info script]] common.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report $build/reports/synth_timing_$mode.txt

# Wire-load-free timing of the synthesized netlist, clocks ideal
load_design $build/1_synth.v
read_sdc_mode $mode

# CONSTRAINT CHECKS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set file [open $report]
set findings [string trim [read $file]]
close $file

# PATHS
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report

if {$findings ne ""} {
  utl::error FLW 100 "check_setup is not clean in $mode mode, see $report"
}
