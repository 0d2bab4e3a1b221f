set out $::env(SYNTH_DIR)
source $::env(SETUP_DIR)/libs.tcl
source $::env(SETUP_DIR)/cells.tcl
set_thread_count $::env(THREADS)
file mkdir $out

# LIBRARIES
foreach lib $lib_slow { read_liberty $lib }
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lef]
set_dont_use $synth_dont_use

# REGISTERS
# Registers keep their names and polarity, and none is dropped or joined, so that the netlist
# pairs with the RTL one to one in the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top dei_top {*}$::env(RTL_FILES)
# A grade's constraints read the block's, so the block's folder is open to them too.
read_sdc -read_dir $::env(SIGNOFF_HELPERS) -read_dir [file normalize constraints] $::env(SDC_FILE)

synthesize -stages $out/stages

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist $out/synth.v
