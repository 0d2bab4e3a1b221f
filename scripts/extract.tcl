source $::env(SETUP_DIR)/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# OPENRCX
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)

# ROUTED LENGTH OF EACH NET
report_wire_length -net [get_nets *] -detailed_route -file $::env(EXTRACT_LENGTHS)
