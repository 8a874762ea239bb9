# CLOCK GROUPS
# A group is the set of clock sinks below one clock gate, or below the
# clock root with no gate between. Clock buffers and inverters are passed
# through. Returns a dict of group name to a list of sink iterms.
proc clock_groups {block root_net} {
  set groups [dict create]
  set pending [list [list $root_net ungated]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net group
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend groups $group $iterm
          set out [$inst findITerm GCLK]
          if {[$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [$inst getName]]
          }
        }
        continue
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $group]
          }
        }
        continue
      }
      dict lappend groups $group $iterm
    }
  }
  return $groups
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

proc percentile {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

# LATENCY REPORT
# Late arrival at SS (the slow corner's maximum) and early arrival at FF (the
# fast corner's minimum) of every register clock pin, by group. Skew is the
# spread of the registers of a group, and over all registers of the clock;
# clock-gate pins and macro clock pins are listed apart.
proc report_clock_groups {block clock_port report_file} {
  set root [[$block findBTerm $clock_port] getNet]
  set groups [clock_groups $block $root]
  set out [open $report_file w]
  puts $out [format "%-58s %6s %8s %8s %8s %8s %8s %8s" group sinks ss_min ss_med ss_max ff_min ff_med ff_max]
  set all_slow {}
  set all_fast {}
  set macro_slow {}
  set gate_slow {}
  foreach group [lsort [dict keys $groups]] {
    set slow {}
    set fast {}
    foreach iterm [dict get $groups $group] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      switch [sink_kind $iterm] {
        macro {lappend macro_slow $late}
        gate {lappend gate_slow $late}
        register {
          lappend slow $late
          lappend fast $early
        }
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    set slow [lsort -real $slow]
    set fast [lsort -real $fast]
    lappend all_slow {*}$slow
    lappend all_fast {*}$fast
    puts $out [format "%-58s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $slow] \
      [lindex $slow 0] [percentile $slow 0.5] [lindex $slow end] \
      [lindex $fast 0] [percentile $fast 0.5] [lindex $fast end]]
  }
  set all_slow [lsort -real $all_slow]
  set all_fast [lsort -real $all_fast]
  puts $out ""
  puts $out [format "registers          %6d" [llength $all_slow]]
  puts $out [format "ss latency         min %.1f  5%% %.1f  median %.1f  95%% %.1f  max %.1f ps" \
    [lindex $all_slow 0] [percentile $all_slow 0.05] [percentile $all_slow 0.5] [percentile $all_slow 0.95] [lindex $all_slow end]]
  puts $out [format "ff latency         min %.1f  5%% %.1f  median %.1f  95%% %.1f  max %.1f ps" \
    [lindex $all_fast 0] [percentile $all_fast 0.05] [percentile $all_fast 0.5] [percentile $all_fast 0.95] [lindex $all_fast end]]
  puts $out [format "ss skew            %.1f ps (registers, clock-gate pins aside)" [expr {[lindex $all_slow end] - [lindex $all_slow 0]}]]
  puts $out [format "ff skew            %.1f ps" [expr {[lindex $all_fast end] - [lindex $all_fast 0]}]]
  if {[llength $macro_slow] > 0} {
    set macro_slow [lsort -real $macro_slow]
    puts $out [format "macro clock pins   %d, ss latency %.1f to %.1f ps" [llength $macro_slow] [lindex $macro_slow 0] [lindex $macro_slow end]]
  }
  if {[llength $gate_slow] > 0} {
    set gate_slow [lsort -real $gate_slow]
    puts $out [format "clock-gate pins    %d, ss latency %.1f to %.1f ps" [llength $gate_slow] [lindex $gate_slow 0] [lindex $gate_slow end]]
  }
  close $out
  return [expr {[lindex $all_slow end] - [lindex $all_slow 0]}]
}

# BALANCE ENTRIES
# Every clock gate is an entry, delayed at its clock pin, and so is the set
# of ungated registers on each leaf net, delayed by a buffer in front of
# those registers alone, so that the clock gates on the same leaf keep
# their timing. Each macro clock pin is an entry of its own, delayed by a
# buffer beside the macro. Returns a list of {kind pins measured}.
proc clock_entries {block clock_port} {
  set root [[$block findBTerm $clock_port] getNet]
  set groups [clock_groups $block $root]
  set entries {}
  set leaves [dict create]
  foreach group [dict keys $groups] {
    set registers {}
    foreach iterm [dict get $groups $group] {
      switch [sink_kind $iterm] {
        register {lappend registers $iterm}
        macro {lappend entries [list macro [list $iterm] [list $iterm]]}
      }
    }
    if {$group ne "ungated"} {
      if {[llength $registers] > 0} {
        lappend entries [list gate [list [[$block findInst $group] findITerm CLK]] $registers]
      }
      continue
    }
    foreach iterm $registers {
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net registers} $leaves {
    lappend entries [list leaf $registers $registers]
  }
  return $entries
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc median_latency {registers} {
  set late {}
  foreach iterm $registers {
    lappend late [get_property [iterm_pin $iterm] arrival_max_rise]
  }
  return [percentile [lsort -real $late] 0.5]
}

# LATENCY BALANCE
# The tree builder balances the gated subtrees against the ungated leaves
# only coarsely. The target is the 99th percentile of the entries' median
# latencies at SS after the tree, so that the few latest entries (a gate
# copy beside the keep-out, say) do not cost a buffer in front of every
# other entry. Each round puts one buffer in front of every entry
# whose median lies more than the tolerance below the target, and the next
# round judges the new timing. Macro clock pins aim at the target less the
# macro advance. Returns the number of buffers inserted.
proc balance_clock_latency {block clock_port buffer_cell tolerance rounds macro_advance} {
  set inserted 0
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set entries [clock_entries $block $clock_port]
    set medians [lmap entry $entries {median_latency [lindex $entry 2]}]
    if {$target eq ""} {
      set register_medians {}
      foreach entry $entries median $medians {
        if {[lindex $entry 0] ne "macro"} {
          lappend register_medians $median
        }
      }
      set target [percentile [lsort -real $register_medians] 0.99]
    }
    set added 0
    set spread {}
    foreach entry $entries median $medians {
      set deficit [expr {$target - $median}]
      if {[lindex $entry 0] eq "macro"} {
        set deficit [expr {$deficit - $macro_advance}]
      }
      lappend spread $deficit
      if {$deficit <= $tolerance} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm [lindex $entry 1] {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [iterm_pin $iterm]
      }
      set count [llength $pins]
      set location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
      set name clock_delay_$inserted
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
      incr inserted
      incr added
    }
    set spread [lsort -real $spread]
    utl::info FLW 64 "Clock balance round $round: [llength $entries] entries, target [format %.1f $target] ps, deficit up to [format %.1f [lindex $spread end]] ps, $added buffers."
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  return $inserted
}

# LATE GATES
# The tree builder delays some clock gates for subtrees that it takes to be
# short, and leaves others far from their leaf buffer. A gate whose registers
# come out more than the tolerance after the typical gate is moved to the
# ungated leaf whose buffer is nearest, where that leaf is earlier than its
# present clock pin and its buffer is within reach, so that the leaf's own
# registers see little more load. With no such leaf, a gate behind the tree
# builder's delay buffers is taken to the net ahead of them. The latency
# balance then has a lower target.
proc delay_chain_input {net} {
  set start $net
  while {[string match delaynet_* [$net getName]]} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] findITerm A]
      }
    }
    if {$source eq "" || $source eq "NULL" || [$source getNet] eq "NULL"} {
      break
    }
    set net [$source getNet]
  }
  if {$net eq $start} {
    return ""
  }
  return $net
}

proc advance_late_gates {block clock_port tolerance reach} {
  set reach [ord::microns_to_dbu $reach]
  estimate_parasitics -placement
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$clock_port [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $net $x $y [get_property [iterm_pin $iterm] arrival_max_rise]]
      }
    }
  }
  set gates {}
  foreach entry [clock_entries $block $clock_port] {
    if {[lindex $entry 0] eq "gate"} {
      lappend gates [list [lindex $entry 1 0] [median_latency [lindex $entry 2]]]
    }
  }
  set typical [percentile [lsort -real [lmap gate $gates {lindex $gate 1}]] 0.5]
  set moved 0
  foreach gate $gates {
    lassign $gate pin median
    if {$median <= $typical + $tolerance} {
      continue
    }
    set arrival [get_property [iterm_pin $pin] arrival_max_rise]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y leaf_arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $reach || $leaf_arrival >= $arrival - $tolerance} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [delay_chain_input [$pin getNet]]
      set best_distance 0
    }
    if {$best eq "" || $best eq [$pin getNet]} {
      continue
    }
    $pin disconnect
    $pin connect $best
    incr moved
    utl::info FLW 66 "[[$pin getInst] getName] moved to [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away; its registers were [format %.1f [expr {$median - $typical}]] ps after the typical gate."
  }
  return $moved
}
