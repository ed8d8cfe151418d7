source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(FLOW_BUILD)
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $build/final.def

# The host block round the change with the wires of the change alone: this session drops every
# other net's wire before the picture and saves nothing.
foreach net [[ord::get_db_block] getNets] {
    if {![string match eco_* [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area {1080 130 1400 430} -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    $build/eco_change.png
