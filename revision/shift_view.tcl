# SHIFT SDC VIEW OF 1.0.2 AND 1.1.2
# The views script of 1.0 reads each mode from constraints/. This runs it without a view, so that
# it loads the final database at the slow corner and checks the commit for the header, and then
# writes the shift mode of the revision (REVISION_SDC) as the configuration's shift SDC view.
set ::env(FLOW_VIEW) none
set ::env(FLOW_VIEW_CORNER) slow
set ::env(FLOW_VIEW_MODE) shift
source flow/views.tcl

read_tree_constraints $::env(REVISION_SDC)
write_sdc $views/${top}_shift.sdc
put_header $views/${top}_shift.sdc "#" ""
