source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

read_constraints $::env(FLOW_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

check_macros
check_constrained $build/reports/global_place_check_setup.rpt

# TIE CELLS
# Synthesis leaves one tie cell for every constant in the design (the reset pins of the flops
# without reset, and the SRAMs' mask and delay pins). Each load gets a tie cell beside it, so
# that the placer sees no net across the die.
repair_tie_fanout

# LANE REGIONS AND CHANNEL FENCES
set block [ord::get_db_block]
set text [read_text $build/reports/lane_groups.txt]
set gone 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+) (\w+)$} $line -> name group_name]} continue
    set inst [$block findInst $name]
    set group [$block findGroup $group_name]
    if {$group eq "NULL"} {
        error "no group $group_name for the lane regions and channels"
    }
    if {$inst eq "NULL"} {
        incr gone
    } elseif {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
}

# Tie cells from the repair above join their load's region, and those of a macro's pins its
# channel.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            set group [$load_inst getGroup]
            set load_master [[$load_inst getMaster] getName]
            if {$load_master eq $phasor_master} {
                set group [$block findGroup channel_[expr {[name_index [$load_inst getName] g_lane] / 2}]]
            } elseif {$load_master eq $accumulator_master} {
                set group [$block findGroup accumulator_channels]
            }
            if {$group ne "NULL" && $load_inst ne $inst} {
                $group addInst $inst
                break
            }
        }
        break
    }
}
foreach group [$block getGroups] {
    puts "[$group getName]: [llength [$group getInsts]] cells"
}
puts "lane cells of the floorplan that repair removed: $gone"

global_placement -timing_driven -density $place_density

# The lane regions go once the lanes are placed, so that the buffers of repair and of the clock
# trees, which join no region, can stand anywhere.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

connect_supplies
check_grid unplaced
save_stage 4_global_place
