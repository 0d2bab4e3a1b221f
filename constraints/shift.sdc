# VCLK PERIOD
# The functional vclk period in ps: the block's 909, unless a grade's constraints set it before
# they read this file. The port budgets and the crossings' bounds follow it.
if {![info exists vclk_period]} { set vclk_period 909 }

# CLOCKS
# Scan shift runs every domain at 200 MHz.
create_clock -name vclk -period 5000 [get_ports vclk]
create_clock -name fclk -period 5000 [get_ports fclk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {vclk fclk}]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Shift mode: every flop takes SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc

set scan_mode shift
source constraints/scan.sdc
