source [file join [file dirname [info script]] common.tcl]

# One view a session: with several corners loaded, a corner's model would take clock-to-output
# times from another.
set view $::env(FLOW_VIEW)
set corner $::env(FLOW_VIEW_CORNER)
set mode $::env(FLOW_VIEW_MODE)
set views $build/views
file mkdir $views

set cell_lib [dict get {slow FLOW_CELL_LIB typ FLOW_TYP_CELL_LIB fast FLOW_FAST_CELL_LIB} $corner]
set macro_libs [dict get {slow FLOW_MACRO_LIBS typ FLOW_TYP_MACRO_LIBS fast FLOW_FAST_MACRO_LIBS} $corner]
set ::cell_lib $::env($cell_lib)
set ::macro_libs $::env($macro_libs)
load_stage final
set_layer_parasitics

switch $view {
    liberty {
        read_tree_constraints constraints/model.sdc
        read_spef $build/final.spef
        write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
        # The platform's extraction rules hold one model, so each corner's SPEF is that extraction.
        file copy -force $build/final.spef $views/${top}_$corner.spef
    }
    abstract {
        # The keep-out's routing obstructions stay out of the abstract, so that the top can
        # place its monitor there.
        set block [ord::get_db_block]
        lassign [keepout_box] kx0 ky0 kx1 ky1
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] >= $kx0 && [$box yMin] >= $ky0 && [$box xMax] <= $kx1 && [$box yMax] <= $ky1} {
                odb::dbObstruction_destroy $obstruction
            }
        }
        write_abstract_lef $views/$top.lef
        write_verilog $views/$top.v
        file copy -force $build/final.gds $views/$top.gds
    }
    sdc {
        read_tree_constraints constraints/$mode.sdc
        write_sdc $views/${top}_$mode.sdc
    }
}
