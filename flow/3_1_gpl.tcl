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

# CLOCK GATE SPLIT
# A clock gate with flops on both sides of a wall pair gets leaf wires
# across the pair's 33 um of macros, which the tree stage estimates at a
# third of their routed slew. Such a gate is cloned once for each strip
# that holds its flops, and each copy stands among the flops it drives.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set pairs {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column low high
  if {[llength $pairs] > 0 && $low <= [lindex $pairs end 1] + [ord::microns_to_dbu 1.0]} {
    lset pairs end 1 [expr {max($high, [lindex $pairs end 1])}]
  } else {
    lappend pairs [list $low $high]
  }
}
utl::info FLW 44 "[llength $pairs] wall pairs between [expr {[llength $pairs] + 1}] strips."

set split_gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set strip 0
    foreach pair $pairs {
      if {$x > ([lindex $pair 0] + [lindex $pair 1]) / 2} {
        incr strip
      }
    }
    dict lappend sinks $strip [list $iterm $x $y]
  }
  if {[dict size $sinks] < 2} {
    continue
  }
  incr split_gates

  # The gate keeps the strip with most flops and moves to their centre.
  set home ""
  dict for {strip members} $sinks {
    if {$home eq "" || [llength $members] > [llength [dict get $sinks $home]]} {
      set home $strip
    }
  }
  dict for {strip members} $sinks {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$strip == $home} {
      $inst setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_strip$strip"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_strip$strip"]
    $net setSigType [$gated getSigType]
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
    utl::info FLW 45 "[$clone getName] drives [llength $members] flops in strip $strip, [llength [dict get $sinks $home]] stay with [$inst getName] in strip $home."
  }
}
utl::info FLW 46 "Split $split_gates clock gates across wall pairs with $clones clones."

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

