source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "6_place"}]
read_def $build/$stage.def

# Cells, macros, the keep-out and the TopMetal1 straps; the Metal1 rails would hide the cells.
save_image -width 1400 \
    -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
    -display_option {Layers/Via1 false} -display_option {Layers/Via4 false} \
    $build/$stage.png
