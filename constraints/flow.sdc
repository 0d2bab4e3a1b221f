# CLOCKS
create_clock -name vclk -period 909 [get_ports vclk]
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
