# PORT ENVIRONMENT
# Neighbour blocks drive through a BUFx4 and present 4 fF, a BUFx4 input and a short wire. RVT is
# named because the clock gate wrapper instantiates an RVT cell, so that library is always loaded.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# ELECTRICAL
# Sign-off allows 60 ps of slew at clock pins at the typical corner. The slow corner is about 1.3
# times slower in slew, so 80 ps here keeps the tree inside that.
set_max_transition 80 -clock_path [all_clocks]

# The functional vclk period, set by the mode's constraints with the clock, gives the DMA's and the
# scaler's budgets and the bounds of the resets and crossings below.
if {![info exists vclk_period]} { error "the mode's constraints set no vclk_period" }

# Port budgets count from the mean clock arrival at the registers once the tree is built.
if {[info commands at_mean_arrival] eq ""} {
  source [file join $::env(SIGNOFF_HELPERS) sdc.tcl]
}

# VIDEO DMA (vclk, west edge): 410 ps of the 909 ps period, the same share at any period
set dma_budget [expr {round($vclk_period * 410.0 / 909.0)}]
set outside [at_mean_arrival vclk]
set dma_in [get_ports dma_* -filter "direction == input"]
set dma_out [get_ports dma_* -filter "direction == output"]
set_input_delay {*}$outside -max $dma_budget $dma_in
set_input_delay {*}$outside -min 0 $dma_in
set_output_delay {*}$outside -max $dma_budget $dma_out
set_output_delay {*}$outside -min 0 $dma_out

# SCALER (vclk, east edge): 365 ps of the 909 ps period, the same share at any period
set scl_budget [expr {round($vclk_period * 365.0 / 909.0)}]
set scl_in [get_ports scl_* -filter "direction == input"]
set scl_out [get_ports scl_* -filter "direction == output"]
set_input_delay {*}$outside -max $scl_budget $scl_in
set_input_delay {*}$outside -min 0 $scl_in
set_output_delay {*}$outside -max $scl_budget $scl_out
set_output_delay {*}$outside -min 0 $scl_out

# PASS-THROUGH (fclk, south edge in, north edge out)
set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 550 [get_ports pt_in_*]
set_input_delay {*}$outside -min 0 [get_ports pt_in_*]
set_output_delay {*}$outside -max 450 [get_ports pt_out_*]
set_output_delay {*}$outside -min 0 [get_ports pt_out_*]

# REGISTER PORT (cfg_clk, west edge)
set outside [at_mean_arrival cfg_clk]
set reg_in [get_ports reg_* -filter "direction == input"]
set reg_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$outside -max 2500 $reg_in
set_input_delay {*}$outside -min 0 $reg_in
set_output_delay {*}$outside -max 2500 $reg_out
set_output_delay {*}$outside -min 0 $reg_out

# RESETS
# The delays give each reset the clock of its own synchronizer; the bounds below take over.
set_input_delay {*}[at_mean_arrival vclk] 0 [get_ports vclk_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
# vclk_rst_n and cfg_rst_n are asynchronous and each enters a two-flop synchronizer of its own
# domain. The wire to the first stage is bounded by one vclk period instead of a clock relation,
# and hold does not apply to an asynchronous edge.
set_max_delay $vclk_period -ignore_clock_latency -from [get_ports {vclk_rst_n cfg_rst_n}]
# Hold is cut for the same reason: the reset edge has no clock relation to the synchronizer.
set_false_path -hold -from [get_ports {vclk_rst_n cfg_rst_n}]

# CROSSINGS
# vclk and cfg_clk are asynchronous. The commit and status toggles enter synchronizers and the
# table and status words are qualified by them, so each path between the two is bounded by one
# vclk period, the faster clock, with clock latency left out. fclk has no crossing.
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks vclk]
# The same bound from vclk to cfg_clk, for the status word and the answer toggle.
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks vclk]
# As above, for the other direction.
set_false_path -hold -from [get_clocks vclk] -to [get_clocks cfg_clk]
