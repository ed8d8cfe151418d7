# Run by OpenROAD on a DEF that the router's session writes, with sign-off's extraction engine
# and rules, so that the flow's slack and sign-off's agree.
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
