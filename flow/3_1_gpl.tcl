source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

load_design $build/2_floorplan.odb
read_sdc_mode func
check_constraints
set block [ord::get_db_block]

# SCAN SWAP
set domain [scan_domains {clk rp_clk}]
set flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flops
        if {![dict exists $domain [$inst getName]]} {
            utl::error FLW 40 "Flop [$inst getName] is on neither clk nor rp_clk."
        }
    }
}
set crossing [crossing_flops $domain {rst_n rp_rst_n}]
set swapped [scan_swap scan_en]
utl::info FLW 41 "Swapped $swapped of $flops flops for scan flops, $flops on clocks, [llength $crossing] capture from another domain or a reset pin."

# GLOBAL PLACEMENT
# Synthesis buffers were placed blind, so they go, and the resizer rebuffers
# during and after placement.
remove_buffers
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.70

# SCAN STITCH
# Nineteen chains share the clk flops, gated branches included, and one
# chain takes the register port's rp_clk flops.
set groups [dict create]
foreach clock {clk rp_clk} {
    dict for {group iterms} [clock_groups $block [[$block findBTerm $clock] getNet]] {
        dict set groups "$clock $group" $iterms
    }
}
set chains [scan_stitch $domain $groups {clk 19 rp_clk 1} 1100 $crossing $build/reports/scan_chains.txt]
foreach chain $chains {
    lassign $chain clock order
    lappend lengths($clock) [llength $order]
}
foreach clock [array names lengths] {
    utl::info FLW 42 "Chains on $clock: [join $lengths($clock) { }] flops."
}
write_db $build/3_1_gpl.odb

