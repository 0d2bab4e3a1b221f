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
# The flow repairs hold at the port registers against this value and a margin of its own.
set hold_uncertainty 8
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The flow times the functional clocks with scan_en left free, so that placement and repair see
# the shift paths too and hold is repaired on them. Sign-off holds it in each mode instead.

source constraints/ports.sdc

set scan_mode flow
source constraints/scan.sdc
