source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
apply_tool_hook
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $build/reports/floorplan.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# OUTLINE
# The die is fixed. Its width is a multiple of 18 sites, so that the supply columns at a sixth,
# a half and five sixths of it fall on the grid of the TopMetal1 straps, and the core between
# one row at the bottom and the top is a whole number of rows. The report compares it with the
# area that the netlist needs at the target utilization.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {$macro_area + $keepout_area + $cell_area / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $row_height}]
set width_steps [expr {$die_width / (18 * $site_width)}]
set rows [expr {$core_height / $row_height}]
if {abs($width_steps - round($width_steps)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "die $die_width x $die_height um is off the grid of 18 sites and whole rows"
}

note "cell area         [format %.0f $cell_area] um2 (synthesized netlist)"
note "cells at [format %.0f [expr {$core_utilization * 100}]]%     [format %.0f [expr {$cell_area / $core_utilization}]] um2"
note "macros with halos [format %.0f $macro_area] um2 ($macro_count macros, [format %.0f $macro_halo] um halo)"
note "keep-out          [format %.0f $keepout_area] um2"
note "core area         [format %.0f $core_area] um2 needed at the target utilization"
note "core              [format %.2f $core_width] x [format %.2f $core_height] um = [format %.0f [expr {$core_width * $core_height}]] um2"
note "die               [format %.2f $die_width] x [format %.2f $die_height] um = [format %.0f [expr {$die_width * $die_height}]] um2 (fixed), aspect [format %.3f [expr {$die_width / $die_height}]]"
note "utilization       [format %.1f [expr {100 * $cell_area / ($core_width * $core_height - $macro_area - $keepout_area)}]]% of the core left by macros, halos and keep-out"

initialize_floorplan -die_area "0 0 $die_width $die_height" -site $site \
    -core_area "$core_margin $row_height [expr {$die_width - $core_margin}] [expr {$die_height - $row_height}]"

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Grid positions measured from the core's lower left corner.
proc snap_down {value step {origin 0.0}} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value step {origin 0.0}} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Two macros of a pair face one channel with their pin edges. The pitch between their
# origins is a whole number of rows, so the channel comes out slightly over its nominal width.
proc pair_pitch {height} {
    snap_up [expr {$height + $::macro_channel}] $::row_height
}

proc place {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    note [format "macro %-60s %-6s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Orientations of a pair: the lower macro is flipped so that its pins face up into the
# channel. The pair to the east is the mirror image of the pair to the west.
set pair_orientations {
    0 {MX R0}
    1 {R180 MY}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# ACCUMULATOR
# Banks 0 and 1 lie side by side along the south edge from the west corner, banks 2 and 3 along
# the north edge; buffer 0 of each bank is the lower macro of its pair.
lassign [master_size $accumulator_master] accumulator_width accumulator_height
set accumulator_pitch [pair_pitch $accumulator_height]
set accumulator_macros [macro_instances $accumulator_master]
if {[llength $accumulator_macros] != 8} {
    error "expected 8 accumulator macros, found [llength $accumulator_macros]"
}
set north_upper_y [snap_down [expr {$core_y1 - $accumulator_height}] $row_height $core_y0]
foreach inst $accumulator_macros {
    set bank [name_index [$inst getName] g_bank]
    set upper [string match *u_buffer1* [$inst getName]]
    set column [expr {$bank % 2}]
    set x [snap_up [expr {$core_x0 + $macro_edge_gap + $column * ($accumulator_width + $macro_column_gap)}] $site_width $core_x0]
    if {$bank < 2} {
        set y [expr {$core_y0 + $upper * $accumulator_pitch}]
    } else {
        set y [expr {$north_upper_y - (1 - $upper) * $accumulator_pitch}]
    }
    place $inst $x $y [lindex [dict get $pair_orientations $column] $upper]
}
set south_top [expr {$core_y0 + $accumulator_pitch + $accumulator_height}]
set north_bottom [expr {$north_upper_y - $accumulator_pitch}]
set accumulator_east [expr {[snap_up [expr {$core_x0 + $macro_edge_gap + $accumulator_width + $macro_column_gap}] $site_width $core_x0] + $accumulator_width}]
note "accumulator rows  [format %.2f [expr {$accumulator_east - $core_x0}]] x [format %.2f [expr {$south_top - $core_y0}]] um each,\
    channel [format %.2f [expr {$accumulator_pitch - $accumulator_height}]] um"

# PHASORS
# Two mirrored pairs side by side, centred in the band between the accumulator rows, each pair
# facing one channel, wider than the accumulators', with the pin edges of its two macros. Lane l reads macro l: lanes 0 and 1
# are the pair to the west, lanes 2 and 3 the pair to the east, and the lower macro of a pair is
# the even lane's.
lassign [master_size $phasor_master] phasor_width phasor_height
set phasor_pitch [snap_up [expr {$phasor_height + $phasor_channel}] $row_height]
set phasor_macros [macro_instances $phasor_master]
if {[llength $phasor_macros] != 4} {
    error "expected 4 phasor macros, found [llength $phasor_macros]"
}
set band_bottom [expr {$south_top + $macro_halo}]
set band_top [expr {$north_bottom - $macro_halo}]
set band_middle [expr {($south_top + $north_bottom) / 2}]

# LANE REGIONS
# Each lane's cells, as the netlist gives them, less the cells on a phasor macro's data and
# address pins, which stay free to sit in the channel at the pins. Clock, enable and tie nets
# of many loads are passed over.
set members_file $build/reports/lane_members.txt
exec python3 scripts/unit_area.py $::env(FLOW_NETLIST) --lef $cell_lef --members $members_file
set pin_cells [dict create]
foreach inst $phasor_macros {
    set lane [name_index [$inst getName] g_lane]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                dict set pin_cells [[$other getInst] getName] $lane
            }
        }
    }
}
# A lane's area as placed: its flops as their scan twins, and a tie cell of its own for each
# flop whose reset is tied off.
proc master_area {name} {
    lassign [master_size $name] width height
    expr {$width * $height}
}
set tie_area [master_area sg13g2_tiehi]
proc placed_area {inst} {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master]} {
        set area [master_area [dict get $::scan_twins $master]]
        set reset [$inst findITerm RESET_B]
        if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
            foreach driver [[$reset getNet] getITerms] {
                if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set area [expr {$area + $::tie_area}]
                    break
                }
            }
        }
        return $area
    }
    master_area $master
}
set lane_cells [dict create 0 {} 1 {} 2 {} 3 {}]
set lane_area [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
set text [read_text $members_file]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+) lane_(\d)$} $line -> name lane]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "lane $lane cell $name is not in the netlist"
    }
    if {[dict exists $pin_cells [$inst getName]]} continue
    dict lappend lane_cells $lane $inst
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + [placed_area $inst]}]
}

# The western regions are half the band tall each, and as wide as the largest lane needs at the
# region density. The eastern ones take the width left up to the margin at the east pins, and
# reach beyond the band, east of the accumulator rows, as far as that width makes them short.
set region_height [expr {$band_middle - $band_bottom}]
set largest_lane [tcl::mathfunc::max {*}[dict values $lane_area]]
set region_width [snap_up [expr {$largest_lane / $lane_region_density / $region_height}] $site_width]
set west_x0 [snap_up [expr {$core_x0 + $sweep_strip_width}] $site_width $core_x0]
set west_x1 [expr {$west_x0 + $region_width}]
set pair_x0 [snap_up [expr {$west_x1 + $macro_halo}] $site_width $core_x0]
set pair_x1 [snap_up [expr {$pair_x0 + $phasor_width + $phasor_column_gap}] $site_width $core_x0]
set east_x0 [expr {$pair_x1 + $phasor_width + $macro_halo}]
set east_x1 [snap_down [expr {$core_x1 - $lane_east_margin}] $site_width $core_x0]
lassign [master_size $loop_master] loop_width loop_height
set east_height [snap_up [expr {max($region_height, $largest_lane / $lane_region_density / ($east_x1 - $east_x0))}] $row_height $core_y0]
if {$east_x1 - $east_x0 < $region_width / 2 || $band_middle - $east_height < $core_y0 ||
    $band_middle + $east_height > $die_height - $keepout_size - 2 * $macro_halo - $loop_height} {
    error "no room for the eastern lane regions: [format %.2f [expr {$east_x1 - $east_x0}]] x [format %.2f $east_height] um"
}

set phasor_y [snap_down [expr {$band_middle - ($phasor_pitch + $phasor_height) / 2}] $row_height $core_y0]
foreach inst $phasor_macros {
    set lane [name_index [$inst getName] g_lane]
    set pair [expr {$lane / 2}]
    set upper [expr {$lane % 2}]
    set x [expr {$pair ? $pair_x1 : $pair_x0}]
    set y [expr {$phasor_y + $upper * $phasor_pitch}]
    place $inst $x $y [lindex [dict get $pair_orientations $pair] $upper]
}

# The scan step puts new flops in place of the old, so global placement fills the groups again
# from this list.
set groups_file [open $build/reports/lane_groups.txt w]
foreach lane {0 1 2 3} {
    if {$lane < 2} {
        set box [list $west_x0 $band_bottom $west_x1 $band_middle]
    } else {
        set box [list $east_x0 [expr {$band_middle - $east_height}] $east_x1 $band_middle]
    }
    if {$lane % 2} {
        lset box 3 [expr {2 * $band_middle - [lindex $box 1]}]
        lset box 1 $band_middle
    }
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [dict get $lane_cells $lane] {
        $group addInst $inst
        puts $groups_file "[$inst getName] lane_$lane"
    }
    set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    note [format "lane %d region     %s um, %.0f um2, %d cells of %.0f um2 with scan (%.1f%%)" $lane \
        [lmap value $box { format %.2f $value }] $area [llength [dict get $lane_cells $lane]] \
        [dict get $lane_area $lane] [expr {100 * [dict get $lane_area $lane] / $area}]]
}

# MACRO CHANNELS
# The channel between the two macros of a pair is fenced for the cells that work at their pins
# during global placement. Any other cell placed there reaches the logic north and south of the
# pair only round a macro, through the channel's mouths, a detour that placement does not see.
# In run 20 cells of the BIST comparator, the sweep, the estimator and the loop filled the
# channels, and their wires overflowed the mouths and broke timing and slew once routed.
# A phasor channel holds its macros' pin cells and the BIST comparators of its two macros;
# the accumulator channels hold the accumulator's cells, the pin cells of its macros and their
# comparators, in one group over the four channels.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

proc input_cone {iterm} {
    set cells {}
    set seen [dict create]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [llength [$net getITerms]] > 9} continue
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $seen [$inst getName]] || [sequential $inst]} continue
            dict set seen [$inst getName] 1
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cells
}

# Comparator k checks macro k: the accumulator's eight, then lane l's phasor macro as 8 + l.
# A cell in the cones of two comparators stays free.
set comparators [dict create]
set cone_count [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_mbist\.mismatch\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
    set cone [linsert [input_cone [$inst findITerm D]] 0 $inst]
    dict set comparators $index $cone
    foreach cell $cone {
        dict incr cone_count [$cell getName]
    }
}
if {[dict size $comparators] != 13} {
    error "expected 13 BIST comparators, found [dict size $comparators]"
}
proc comparator_cells {indexes} {
    set cells {}
    foreach index $indexes {
        foreach cell [dict get $::comparators $index] {
            if {[dict get $::cone_count [$cell getName]] == 1} {
                lappend cells $cell
            }
        }
    }
    return $cells
}

proc channel_box {lower upper} {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    list [um [$lower_box xMin]] [expr {[um [$lower_box yMax]] + $::macro_halo}] \
        [um [$lower_box xMax]] [expr {[um [$upper_box yMin]] - $::macro_halo}]
}

proc fence {name boxes cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set box_area 0.0
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
        set box_area [expr {$box_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set count 0
    foreach inst $cells {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        puts $::groups_file "[$inst getName] $name"
        set area [expr {$area + [placed_area $inst]}]
        incr count
    }
    note [format "%-17s %d boxes, %.0f um2, %d cells of %.0f um2 with scan (%.1f%%)" $name [llength $boxes] \
        $box_area $count $area [expr {100 * $area / $box_area}]]
}

set phasor_by_lane [dict create]
foreach inst $phasor_macros {
    dict set phasor_by_lane [name_index [$inst getName] g_lane] $inst
}
foreach pair {0 1} {
    set lower [dict get $phasor_by_lane [expr {2 * $pair}]]
    set upper [dict get $phasor_by_lane [expr {2 * $pair + 1}]]
    set cells [comparator_cells [list [expr {8 + 2 * $pair}] [expr {9 + 2 * $pair}]]]
    dict for {name lane} $pin_cells {
        if {$lane / 2 == $pair} {
            lappend cells [$block findInst $name]
        }
    }
    fence channel_$pair [list [channel_box $lower $upper]] $cells
}

set accumulator_cells [comparator_cells {0 1 2 3 4 5 6 7}]
foreach inst $accumulator_macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            lappend accumulator_cells [$other getInst]
        }
    }
}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+) u_accum$} $line -> name]} {
        lappend accumulator_cells [$block findInst $name]
    }
}
set accumulator_pairs [dict create]
foreach inst $accumulator_macros {
    dict set accumulator_pairs [name_index [$inst getName] g_bank] [string match *u_buffer1* [$inst getName]] $inst
}
set accumulator_boxes {}
foreach bank {0 1 2 3} {
    lappend accumulator_boxes [channel_box [dict get $accumulator_pairs $bank 0] [dict get $accumulator_pairs $bank 1]]
}
fence accumulator_channels $accumulator_boxes $accumulator_cells
close $groups_file

# LOOP TABLE
# On the east edge right under the keep-out, pins down towards the loop logic.
lassign [master_size $loop_master] loop_width loop_height
set loop_macros [macro_instances $loop_master]
if {[llength $loop_macros] != 1} {
    error "expected 1 loop macro, found [llength $loop_macros]"
}
set loop_x [snap_down [expr {$core_x1 - $loop_width}] $site_width $core_x0]
set loop_y [snap_down [expr {$die_height - $keepout_size - $macro_halo - $loop_height}] $row_height $core_y0]
place [lindex $loop_macros 0] $loop_x $loop_y R0

# KEEP-OUT
# The chip's monitor goes into the north-east corner: no cells, macros, supply or signal wires.
set keepout [keepout_box]
create_blockage -region [lmap value $keepout { um $value }]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}
note "keep-out          [lmap value $keepout { um $value }]"

# ROWS
# No rows under the macros and their halos, nor in the keep-out. A row piece shorter than the
# pitch of the TopMetal1 straps could miss both rails' straps, so such pieces go too.
set top_strap_pitch [expr {$die_width / 3.0 / $top_straps_per_third}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width [expr {$top_strap_pitch + 2 * $top_strap_width + $top_strap_spacing}]
lassign $keepout keepout_x0 keepout_y0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
    set origin [$row getOrigin]
    set sites [expr {($keepout_x0 - [lindex $origin 0]) / [$site_master getWidth]}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_master {*}$origin $orientation HORIZONTAL $sites [$site_master getWidth]
    }
}

# PINS
# West: the stream and its clock and reset, in the middle band between the accumulator rows.
# East: the corrections, below the loop macro. South: host, TAP and test pins, east of the
# south accumulator row.
proc port_names {patterns} {
    lsort -unique [lmap port [get_ports $patterns] { get_full_name $port }]
}
set west_range [format %.2f-%.2f [expr {$south_top + $macro_halo}] [expr {$north_bottom - $macro_halo}]]
set east_range [format %.2f-%.2f [expr {$core_y0 + $pin_edge_margin}] [expr {$loop_y - $macro_halo}]]
set south_range [format %.2f-%.2f [expr {$accumulator_east + $macro_halo}] [expr {$core_x1 - $pin_edge_margin}]]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_range
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_range
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_range
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer
note "pins              west y $west_range, east y $east_range, south x $south_range"

# CHECKS
check_macros
check_constrained $build/reports/floorplan_check_setup.rpt

close $report
save_stage 1_floorplan
write_def $build/1_floorplan.def
