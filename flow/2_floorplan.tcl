source [file join [file dirname [info script]] common.tcl]

read_verilog $build/1_synth.v
link_design $top
set block [ord::get_db_block]

# GRIDS AND TARGETS
# Heights on 2.16 um sit on both the 0.27 um rows and the 0.048 um M4 tracks that
# the macro pins are drawn on, and x on 0.432 um sits on the sites and M5 tracks.
set row_grid 2.16
set x_grid 0.432
set margin 2.16
set aspect 1.3
set target_util 0.53
set keepout 22.0
set wall_width 16.72
set pair_gap 0.016            ;# puts the odd wall's pin face on an M5 track
set pin_band 6.0
set east_min 28.0
set south_band 14.0
set halo 1.08

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# MACROS BY LANE
set walls {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {![regexp -nocase {lane\D{0,3}(\d+)} $name -> lane]} {
        utl::error FLW 1 "Macro $name has no lane number in its path."
    }
    dict lappend walls $lane [list [$master getName] $name]
}
set lanes [lsort -integer [dict keys $walls]]
set lane_count [llength $lanes]
if {$lane_count < 4 || $lane_count % 2 != 0 || [lindex $lanes end] != $lane_count - 1} {
    utl::error FLW 2 "Expected macros of an even number of lanes from 0, found lanes $lanes."
}

# Walls stand in pairs, so there is one strip more than pairs. Lane l sits in
# strip (l + 1) / 2, the dispatcher in the west strip and the packer in the east one.
set pair_count [expr {$lane_count / 2}]
set pair_list [lmap pair [lrange $lanes 0 [expr {$pair_count - 1}]] {set pair}]
set strip_list [concat $pair_list $pair_count]
set east_strip $pair_count

# Each wall from north to south: map bank 0, map bank 1, table, context store.
set stacks {}
foreach lane $lanes {
    set banks {}
    set table {}
    set store {}
    foreach entry [dict get $walls $lane] {
        lassign $entry master name
        switch $master {
            fakeram_256x64 { lappend banks $name }
            fakeram7_128x64 { lappend table $name }
            fakeregfile_64x64 { lappend store $name }
            default { utl::error FLW 3 "Unexpected macro $master ($name)." }
        }
    }
    if {[llength $banks] != 2 || [llength $table] != 1 || [llength $store] != 1} {
        utl::error FLW 4 "Lane $lane does not have two map banks, a table and a context store."
    }
    set banks [lsort -command {apply {{a b} {
        regexp -nocase {bank\D?(\d)} $a -> ia
        regexp -nocase {bank\D?(\d)} $b -> ib
        if {[info exists ia] && [info exists ib]} {
            return [expr {$ia - $ib}]
        }
        return [string compare $a $b]
    }}} $banks]
    dict set stacks $lane [concat $banks $table $store]
}

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Module areas from synthesis, grouped by the strip that holds them. A unit is
# a module instance directly under the top. The map write path, the register
# port, the resets and the top's own cells spread over all four strips.
set area_report $build/reports/synth_area.txt
if {![file readable $area_report]} {
    utl::error FLW 5 "Missing synthesis area report $area_report."
}
set report [open $area_report]
set areas {}
while {[gets $report line] >= 0} {
    if {[regexp {^(edec\S*)\s+\d+\s+\d+\s+([0-9.]+)$} $line -> path area]} {
        dict set areas $path $area
    }
}
close $report
if {![dict exists $areas edec]} {
    utl::error FLW 6 "No total for edec in $area_report."
}
set strip_weight {}
foreach strip $strip_list {
    dict set strip_weight $strip 0.0
}
set lane_strip {}
foreach lane $lanes {
    dict set lane_strip $lane [expr {($lane + 1) / 2}]
}
set shared [dict get $areas edec]
dict for {path area} $areas {
    if {$path eq "edec"} {
        continue
    }
    set unit 1
    foreach other [dict keys $areas] {
        if {$other ne "edec" && $other ne $path && [string first "$other." $path] == 0} {
            set unit 0
        }
    }
    if {!$unit} {
        continue
    }
    if {[regexp {lane\D{0,3}(\d+)} $path -> lane]} {
        set strip [dict get $lane_strip $lane]
    } elseif {[string match *dispatch* $path]} {
        set strip 0
    } elseif {[string match *pack* $path]} {
        set strip $east_strip
    } else {
        continue
    }
    dict set strip_weight $strip [expr {[dict get $strip_weight $strip] + $area}]
    set shared [expr {$shared - $area}]
}
foreach strip $strip_list {
    dict set strip_weight $strip [expr {[dict get $strip_weight $strip] + $shared / [llength $strip_list]}]
}

# OUTLINE
# The wall is 133.6 um tall, plus the step that puts the context store on the
# M4 grid and the three joints between its macros.
set joint_gap 0.192
set wall_height [expr {42.0 + 42.0 + 21.6 + 28.032 + 3 * $joint_gap}]
set free_area [expr {$cell_area / $target_util}]
set core_area_goal [expr {$free_area + $macro_area + $keepout * $keepout}]
# Of the two heights on the grid either side of the exact one, take the one
# whose utilization comes closer to the target.
set exact_height [expr {sqrt($core_area_goal / $aspect)}]
set best 1.0
foreach height [list [expr {floor($exact_height / $row_grid) * $row_grid}] [snap_up $exact_height $row_grid]] {
    set width [snap [expr {$aspect * $height}] $x_grid]
    set error [expr {abs($cell_area / ($width * $height - $macro_area - $keepout * $keepout) - $target_util)}]
    if {$error < $best} {
        set best $error
        set core_height $height
        set core_width $width
    }
}
set min_height [snap_up [expr {$wall_height + $south_band}] $row_grid]
if {$core_height < $min_height} {
    utl::warn FLW 7 "Core height [format %.2f $core_height] um raised to [format %.2f $min_height] um for the band under the walls."
    set core_height $min_height
    set core_width [snap [expr {$aspect * $core_height}] $x_grid]
}
set core_x $margin
set core_y $margin
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# STRIPS
# Each strip gets free area in proportion to its cells. A strip owns its own
# rows, half of the band under each neighbouring wall pair and the notch beside
# each context store that faces it, less the keep-out in the east strip.
set pair_width [expr {2 * $wall_width + $pair_gap}]
set strips_width [expr {$core_width - $pair_count * $pair_width}]
set band [expr {$core_height - $wall_height}]
set notch [expr {8.36 * 28.032}]
set free_total [expr {$core_width * $core_height - $macro_area - $keepout * $keepout}]
set weight_total 0.0
set minimum {}
foreach strip $strip_list {
    set weight_total [expr {$weight_total + [dict get $strip_weight $strip]}]
    dict set minimum $strip [expr {2 * $pin_band}]
}
dict set minimum 0 $pin_band
dict set minimum $east_strip $east_min
set desired {}
foreach strip $strip_list {
    set extra [expr {$band * $pair_width / 2.0 + $notch}]
    if {$strip == 0 || $strip == $east_strip} {
        set extra [expr {$extra / 2.0}]
    }
    set share [expr {$free_total * [dict get $strip_weight $strip] / $weight_total}]
    if {$strip == $east_strip} {
        set share [expr {$share + $keepout * $keepout}]
    }
    dict set desired $strip [expr {max(($share - $extra) / $core_height, 0.0)}]
}

# Strips under their minimum take the minimum, and the rest share what is left.
set width {}
set fixed {}
while 1 {
    set left $strips_width
    set open_total 0.0
    foreach strip $strip_list {
        if {[dict exists $fixed $strip]} {
            set left [expr {$left - [dict get $fixed $strip]}]
        } else {
            set open_total [expr {$open_total + [dict get $desired $strip]}]
        }
    }
    set changed 0
    foreach strip $strip_list {
        if {[dict exists $fixed $strip]} {
            dict set width $strip [dict get $fixed $strip]
            continue
        }
        dict set width $strip [expr {$left * [dict get $desired $strip] / $open_total}]
        if {[dict get $width $strip] < [dict get $minimum $strip]} {
            dict set fixed $strip [dict get $minimum $strip]
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
set x [expr {$core_x}]
set pair_x {}
foreach strip $pair_list {
    set x [snap [expr {$x + [dict get $width $strip]}] $x_grid]
    set room_east [expr {$core_right - ($pair_count - $strip) * $pair_width}]
    foreach later [lrange $strip_list [expr {$strip + 1}] end] {
        set room_east [expr {$room_east - [dict get $minimum $later]}]
    }
    set x [expr {min($x, floor($room_east / $x_grid + 1e-9) * $x_grid)}]
    lappend pair_x $x
    set x [expr {$x + $pair_width}]
}
set strip_edges [list $core_x]
foreach x $pair_x {
    lappend strip_edges $x [expr {$x + $pair_width}]
}
lappend strip_edges $core_right
set strip_widths {}
foreach {left right} $strip_edges {
    lappend strip_widths [format %.3f [expr {$right - $left}]]
}
if {[lindex $strip_widths end] < $east_min} {
    utl::error FLW 9 "East strip is [lindex $strip_widths end] um, under $east_min um."
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top] \
    -site asap7sc7p5t
source $kit_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

# WALLS
# Even lanes face west (R0), odd lanes are mirrored to face east. The context
# store sits on the inner half of the wall, so its pins face a notch of rows
# that opens into the strip. Stacked macros stand four M4 pitches apart,
# because an abutted macro's lowest M4 output pin lies within spacing of the
# obstruction of the macro below it. The gap is lower than a row, so no cell
# can be placed in it.
set heights {42.0 42.0 21.6 28.0}
foreach lane $lanes {
    set x0 [lindex $pair_x [expr {$lane / 2}]]
    set odd [expr {$lane % 2}]
    set y $core_top
    foreach name [dict get $stacks $lane] height $heights {
        set inst [$block findInst $name]
        set width_um [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$y < $core_top} {
            set y [expr {$y - $joint_gap}]
        }
        set y [expr {$y - $height}]
        if {$height == 28.0} {
            set y [expr {$y - 0.032}]
            if {$odd} {
                set x [expr {$x0 + $pair_width - 8.352 - $width_um}]
            } else {
                set x [expr {$x0 + 8.352}]
            }
        } elseif {$odd} {
            set x [expr {$x0 + $wall_width + $pair_gap}]
        } else {
            set x $x0
        }
        set orient [expr {$odd ? "MY" : "R0"}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUT
# The SoC's process and thermal monitor sits over the northeast corner on M1 to M7.
set keepout_box [list [expr {$core_right - $keepout}] [expr {$core_top - $keepout}] $core_right $core_top]
create_blockage -region $keepout_box

# The routing blockage runs on to the die edges, because the abstract leaves
# the corner open up to them and the router otherwise uses the margin (one
# wire on M2 and M3 on the fourth route).
set keepout_route_box [list {*}[lrange $keepout_box 0 1] $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout_route_box {um $value}]
}

# ROWS AND TAPS
# tapcell cuts rows only around macros, so the keep-out is cut from the rows here.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set keepout_left [um [expr {floor(([lindex $keepout_box 0] - $core_x) / $site_width) * $site_width + $core_x}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um [lindex $keepout_box 1]] || [$box xMax] <= $keepout_left} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($keepout_left - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# PINS
# Pins are spread evenly along their edge, on M4 for the west and east edges
# and M5 for the south edge, in bus order from low to high index.
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {$matched eq {}} {
            utl::error FLW 11 "No port matches $pattern."
        }
        lappend names {*}$matched
    }
    return $names
}

proc spread_pins {names layer edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2.0}]
    set size [expr {$edge eq "south" ? {0.024 0.192} : {0.192 0.024}}]
    foreach name $names {
        set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        set location [expr {$edge eq "south" ? [list $track 0.096] :
                            $edge eq "west" ? [list 0.096 $track] : [list [expr {$::die_width - 0.096}] $track]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $step}]
    }
}

set west [ports_of {bs_valid bs_ready bs_lane* bs_sub* bs_data* bs_room* pm_valid pm_ready pm_lane* pm_addr* pm_data*}]
set east [ports_of {lat_valid lat_ready lat_lane* lat_addr* lat_last lat_data*}]
set south [ports_of {scan_in* scan_out* clk rst_n scan_en test_mode rp_clk rp_rst_n rp_req rp_write rp_addr* rp_wdata* rp_ack rp_rdata*}]
spread_pins $west M4 west [expr {$core_y + 1.0}] [expr {$core_top - 1.0}]
spread_pins $east M4 east [expr {$core_y + 1.0}] [expr {[lindex $keepout_box 1] - 2.0}]
spread_pins $south M5 south [expr {$core_x + 2.0}] [expr {$core_right - 2.0}]
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 12 "Only $placed of [llength [$block getBTerms]] ports have a pin."
}

# POWER GRID
source [file join [file dirname [info script]] 2_pdn.tcl]

# MACRO LEGALITY
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        utl::error FLW 13 "Macro $name lies outside the core."
    }
    # Pins sit on M4 tracks (y) and the pin face on an M5 track (x).
    set face [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    if {[$box yMin] % [um 0.048] != 0 || $face % [um 0.048] != 0} {
        utl::error FLW 14 "Macro $name is off the track grid."
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            utl::error FLW 15 "Macros $name and [$other getName] overlap."
        }
    }
}

# REPORT
set util [expr {$cell_area / ($core_width * $core_height - $macro_area - $keepout * $keepout)}]
set report [open $build/reports/floorplan.txt w]
puts $report "die_um              [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "core_um             [format %.3f $core_width] x [format %.3f $core_height] at ($core_x, $core_y)"
puts $report "core_aspect         [format %.4f [expr {$core_width / $core_height}]]"
puts $report "cell_area_um2       [format %.1f $cell_area]"
puts $report "macro_area_um2      [format %.1f $macro_area]"
puts $report "keepout_um          [join [lmap value $keepout_box {format %.3f $value}] { }]"
puts $report "free_area_um2       [format %.1f [expr {$core_width * $core_height - $macro_area - $keepout * $keepout}]]"
puts $report "utilization_target  $target_util"
puts $report "utilization         [format %.4f $util]"
puts $report "wall_pairs_x_um     [join $pair_x { }]"
puts $report "strip_widths_um     [join $strip_widths { }]"
puts $report "strip_weights_um2   [join [lmap strip $strip_list {format %.1f [dict get $strip_weight $strip]}] { }]"
puts $report "south_band_um       [format %.3f $band]"
close $report
puts [read [open $build/reports/floorplan.txt]]

write_db $build/2_floorplan.odb
