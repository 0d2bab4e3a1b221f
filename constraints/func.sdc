# VCLK PERIOD
# The functional vclk period in ps: the block's 909, unless a grade's constraints set it before
# they read this file. The port budgets and the crossings' bounds follow it.
if {![info exists vclk_period]} { set vclk_period 909 }

# CLOCKS
create_clock -name vclk -period $vclk_period [get_ports vclk]
create_clock -name fclk -period 1000 [get_ports fclk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {vclk fclk}]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Functional mode: scan shift is off, so the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc

# SCAN PORTS
# scan_in and scan_out carry no functional data. They keep the shift budget against their chain's clock
# so that every port has a delay, but with scan_en at 0 no setup path through them is real.
set scan_mode func
source constraints/scan.sdc
