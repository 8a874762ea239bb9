# ASAP7 has no scan_replace that works on this kit, so flops are swapped and
# chained here with odb. Every DFFHQNx* becomes the SDFHx* of the same drive
# (D, SE, SI, CLK, QN). The chains invert, since SDFH has only QN.

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 30 "Port $name is missing."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_flop {inst} {
    return [regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

# Clock domain of every flop, traced from the clock ports through clock gates
# and clock buffers. Returns a dict of flop name to clock.
proc scan_domains {clocks} {
    set domain {}
    foreach clock $clocks {
        set queue [list [port_net $clock]]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[is_flop $inst] && $pin eq "CLK"} {
                    dict set domain [$inst getName] $clock
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    lappend queue [output_net $inst GCLK]
                } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
                    lappend queue [output_net $inst Y]
                } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
                    continue
                } else {
                    utl::warn FLW 31 "Clock $clock reaches [$inst getName]/$pin."
                }
            }
        }
    }
    return $domain
}

# Flops that capture from another clock domain or from a reset pin: the
# first stages of the synchronizers and the held data of the handshake.
# A chain must not end on one of them. Every crossing has one end in a
# domain other than the largest, so only those flops are traced, forward
# from their outputs and backward from their inputs, through three levels of
# logic.
proc crossing_flops {domain reset_ports} {
    set block [ord::get_db_block]
    set sizes {}
    dict for {name clock} $domain {
        dict incr sizes $clock
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
    set found {}

    dict for {name clock} $domain {
        if {$clock eq $largest} {
            continue
        }
        set inst [$block findInst $name]
        set front [list [output_net $inst QN]]
        for {set level 0} {$level <= 3 && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isOutputSignal]} {
                        continue
                    } elseif {[dict exists $domain [$load getName]]} {
                        if {[dict get $domain [$load getName]] ne $clock} {
                            dict set found [$load getName] 1
                        }
                    } elseif {[is_logic $load]} {
                        foreach out [$load getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend next [$out getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }

        set front [list [[$inst findITerm D] getNet]]
        for {set level 0} {$level <= 3 && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set driver [$iterm getInst]
                    if {![$iterm isOutputSignal]} {
                        continue
                    } elseif {[dict exists $domain [$driver getName]]} {
                        if {[dict get $domain [$driver getName]] ne $clock} {
                            dict set found $name 1
                        }
                    } elseif {[is_logic $driver]} {
                        foreach input [$driver getITerms] {
                            if {[$input isInputSignal]} {
                                lappend next [$input getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
    }

    # Reset synchronizers sample the pin itself, or through an inverter.
    foreach port $reset_ports {
        set front [list [port_net $port]]
        for {set level 0} {$level <= 1 && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isOutputSignal]} {
                        continue
                    } elseif {[dict exists $domain [$load getName]]} {
                        dict set found [$load getName] 1
                    } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                        lappend next [output_net $load Y]
                    }
                }
            }
            set front $next
        }
    }
    return [dict keys $found]
}

proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
                utl::error FLW 32 "[$inst getName] is a $master, which has no scan twin."
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            utl::error FLW 33 "No SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]."
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    global_connect
    return $count
}

# Chains are cut from the flops sorted west to east, so each chain covers a
# narrow slice of the core. Inside a slice the chain runs up and down an even
# number of columns, so it starts and ends at the south edge near its pins.
proc order_slice {flops column_width} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $column_width)))}]
    set step [expr {($right - $left) / double($columns) + 1e-6}]
    set bins [lrepeat $columns {}]
    foreach flop $flops {
        set column [expr {min($columns - 1, int(([lindex $flop 1] - $left) / $step))}]
        lset bins $column [concat [lindex $bins $column] [list $flop]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 2 $direction [lindex $bins $column]]
    }
    return $order
}

# Flops of one clock group (one clock gate's subtree, or the ungated tree)
# follow each other in a chain, in the order of the slice, so that the
# chain changes group as seldom as it can. Synchronizer first stages lead
# their group's run, because a lockup latch after one of them would load
# the metastable node with a second capture.
proc order_by_group {order group_of crossing_set} {
    set members [dict create]
    foreach name $order {
        dict lappend members [dict get $group_of $name] $name
    }
    set result {}
    dict for {group names} $members {
        set first {}
        set rest {}
        foreach name $names {
            if {[dict exists $crossing_set $name]} {
                lappend first $name
            } else {
                lappend rest $name
            }
        }
        if {[llength $rest] == 0} {
            utl::warn FLW 101 "Clock group $group holds only synchronizer stages, so a lockup latch follows one of them."
        }
        lappend result {*}$first {*}$rest
    }
    return $result
}

proc scan_stitch {domain groups chains_per_clock max_length crossing report_file} {
    set block [ord::get_db_block]
    set group_of [dict create]
    dict for {group iterms} $groups {
        foreach iterm $iterms {
            dict set group_of [[$iterm getInst] getName] $group
        }
    }
    set crossing_set {}
    foreach name $crossing {
        dict set crossing_set $name 1
    }
    set chains {}
    dict for {clock count} $chains_per_clock {
        set flops {}
        dict for {name flop_clock} $domain {
            if {$flop_clock ne $clock} {
                continue
            }
            set box [[$block findInst $name] getBBox]
            lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        }
        set flops [lsort -real -index 1 $flops]
        set total [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            set slice [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
            if {[llength $slice] > $max_length} {
                utl::warn FLW 34 "A $clock chain holds [llength $slice] flops, over $max_length."
            }
            set order [order_by_group [lmap flop [order_slice $slice 3.0] {lindex $flop 0}] $group_of $crossing_set]
            # Move the last flop that is not a crossing to the end of the chain.
            for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
                if {![dict exists $crossing_set [lindex $order $last]]} {
                    break
                }
            }
            if {$last < 0} {
                utl::error FLW 35 "A $clock chain holds only synchronizer stages."
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
            lappend chains [list $clock $order]
        }
    }

    # Connect scan_in[i] to the first SI, each QN to the next SI, the last QN
    # to scan_out[i]. The RTL ties scan_out low, and that tie is removed.
    # Where the chain passes to another clock group, a lockup latch clocked
    # with the group that it leaves holds the bit for the low half of the
    # clock, so shift hold never rests on the skew between the groups.
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set latches 0
    set report [open $report_file w]
    puts $report "# generated by flow/scan_stitch.tcl"
    puts $report "# Each chain runs from scan_in\[INDEX\] through the flops below, in order, to"
    puts $report "# scan_out\[INDEX\]. Every SI takes the previous QN, so the flop at position K"
    puts $report "# (from 0) holds the scan_in bit inverted when K is odd, and scan_out gives it"
    puts $report "# inverted when the length is odd, as the line after each header states."
    puts $report "# A line 'lockup NAME' is a lockup latch between the flops around it; it"
    puts $report "# passes the bit on without inversion and holds no shift position."
    set index 0
    foreach chain $chains {
        lassign $chain clock order
        set previous [port_net "scan_in\[$index\]"]
        set previous_inst ""
        puts $report "chain $index domain $clock length [llength $order]"
        puts $report "# inverted [expr {[llength $order] % 2}]"
        foreach name $order {
            set inst [$block findInst $name]
            if {$previous_inst ne "" && [dict get $group_of $name] ne [dict get $group_of [$previous_inst getName]]} {
                set latch_name "lockup_${index}_$latches"
                set latch [odb::dbInst_create $block $latch_master $latch_name]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "${latch_name}_q"]
                [$latch findITerm Q] connect $previous
                set from [$previous_inst getBBox]
                set to [$inst getBBox]
                $latch setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
                $latch setPlacementStatus PLACED
                puts $report "lockup $latch_name"
                incr latches
            }
            [$inst findITerm SI] connect $previous
            puts $report [string map {\\ {}} $name]
            set previous [output_net $inst QN]
            set previous_inst $inst
        }
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous

        # Synthesis shares one tie net among every constant output, named
        # after one of them. Left under the port's name, it would join that
        # port again in the written netlist, so it takes the name of an
        # output that it still drives.
        if {$old ne "NULL" && [$old getName] eq [$bterm getName] && [llength [$old getBTerms]] > 0} {
            set name [[lindex [$old getBTerms] 0] getName]
            if {[$block findNet $name] ne "NULL"} {
                set name "${name}_tie"
            }
            $old rename $name
        }
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            set drivers {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach driver $drivers {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $old
            }
        }
        incr index
    }
    close $report
    global_connect
    utl::info FLW 36 "Inserted $latches lockup latches."
    return $chains
}
