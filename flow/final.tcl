source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage eco
define_scenes
set_propagated_clock [all_clocks]

# FINAL DATABASE AND NETLIST
# Written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat $fill_cells TAPCELL*] $flow_dir/final.v

# THE ROUTER'S OWN EXTRACTION
# Kept as final_slow.spef and final_fast.spef for ECO 2's binding on the grade, which was made on
# them. The report and the checks read final_rcx.spef, extracted as sign-off extracts
# (scripts/extract.tcl, flow/final_report.tcl).
extract_parasitics -ext_model_file $rcx_rules
foreach scene {slow fast} { write_spef $flow_dir/final_$scene.spef }
