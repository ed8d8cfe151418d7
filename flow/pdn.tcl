source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
connect_supplies

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps in VDD/VSS pairs. Three of the pairs are
# centred on the columns where the chip's TopMetal2 straps feed the block, and the others
# repeat at the same pitch.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x0 [um [[$block getCoreArea] xMin]]
set top_strap_pitch [expr {$die_width / 3.0 / $top_straps_per_third}]
set pair_offset [expr {($top_strap_width + $top_strap_spacing) / 2.0}]
set first_column [expr {[lindex $supply_columns 0] * $die_width}]

# pdngen counts the offset from the core's edge to the middle of the first strap.
set top_strap_offset [expr {fmod($first_column - $core_x0 - $pair_offset, $top_strap_pitch)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $top_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 straps cross them at a
# pitch that puts several on both the periphery (VDD!) and the array (VDDARRAY!) part.
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# One pin per rail where each TopMetal2 strap of the chip crosses a TopMetal1 strap of its own
# net: the VDD strap of a row lies half the row's gap below its line, the VSS strap above.
set top_layer [$tech findLayer TopMetal1]
foreach {net_name side} {VDD -1 VSS 1} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach row $supply_rows {
        set y [expr {$row * $die_height + $side * $supply_row_gap / 2.0}]
        foreach column $supply_columns {
            set x [expr {$column * $die_width + $side * $pair_offset}]
            set box [list [expr {$x - $top_strap_width / 2.0}] [expr {$y - $supply_pin_height / 2.0}] \
                [expr {$x + $top_strap_width / 2.0}] [expr {$y + $supply_pin_height / 2.0}]]
            set box [lmap value $box { dbu $value }]
            set covered 0
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} continue
                    if {[$wire xMin] <= [lindex $box 0] && [$wire xMax] >= [lindex $box 2] &&
                        [$wire yMin] <= [lindex $box 1] && [$wire yMax] >= [lindex $box 3]} {
                        set covered 1
                    }
                }
            }
            if {!$covered} {
                error "no $net_name strap on TopMetal1 under the supply pin at [format {%.2f %.2f} $x $y]"
            }
            set pin [odb::dbBPin_create $bterm]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $top_layer {*}$box
            puts [format "supply pin %s at %.2f %.2f" $net_name $x $y]
        }
    }
}

# CHECKS
# Nothing of the grid in the keep-out, all supply pins on their nets, both nets connected.
set keepout [keepout_box]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMax] > [lindex $keepout 0] && [$wire yMax] > [lindex $keepout 1]} {
                error "$net_name has a wire in the keep-out at [um [$wire xMin]] [um [$wire yMin]]"
            }
        }
    }
}
check_grid unplaced

save_stage 2_pdn
