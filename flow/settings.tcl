# FLOORPLAN
# The outline was fixed at RTL freeze from about 12,420 um2 of cells and macros at 53% utilization and
# an aspect ratio of 1.3. The height is a whole number of 2.16 um (eight rows, 45 M4 tracks), so
# the north macros' pins sit on tracks with the macros flush with the top of the core, and the
# width is a whole number of sites.
set core_width 175.014
set core_height 133.920
set die_margin 2.16                ;# core to die, eight rows
set macro_master fakeram_256x64    ;# masters of the macros, one or more
set macro_channel 14.0             ;# pin channel between the two macros of a pair
# Instance name patterns of the three stores, with the number of macros each must hold
set macro_stores {
  current  {*store*cur*}  4
  previous {*store*prev*} 4
  history  {*hist*}       1
}

# The floorplan check holds the block's netlist to 53% of the core. A grade in the block's fixed
# slot states a ceiling instead.
set utilization_ceiling {}

# HALOS AND BLOCKAGES
set macro_halo 1.08                ;# rows are cut this far from a macro, four rows
set channel_mouth 4.32              ;# depth of the soft blockage at each channel mouth

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# TAPS
set tap_distance 25

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M1 M2 M5 M6 M7 M8 M9}
set power_only_layers {M8 M9}

# POWER GRID
# Width, spacing from the VDD strap to the VSS strap, pitch and offset of each strap layer, in um.
# The macro rows draw about 2.7 W/mm2, 3.9 uA/um2 at 0.7 V. Each strap collects the current of its
# own pitch and is fed by the layer above at that layer's pitch, so its worst drop is
# J x pitch x feed^2 x ohm_per_um / 8: M5 0.3 mV, M6 0.4, M7 0.5, M8 0.2, and M9 3.3 between
# bumps 50 um apart, about 7 mV per rail once the spreading around each bump is doubled in. That
# is 1% of the supply against the 2.5% limit, which leaves the rest for vias and the bump footprint.
set grid_straps {
  M5 0.12  0.072 5.4  0.300
  M6 0.288 0.096 5.4  0.513
  M7 0.544 4.856 10.8 1.000
  M8 1.6   3.800 10.8 1.500
  M9 1.6   3.800 10.8 1.500
}

# BUMPS AND STATIC DROP
set bump_pitch 50.0                ;# um, between bumps of one rail
set bump_size 16.0                 ;# um, side of a bump pad on M9
set ir_activity 0.2                ;# transitions a vclk cycle, in place of the workload
set macro_power {fakeram_256x64 0.0025}   ;# W per macro of each master
set supply_voltage 0.7             ;# V at the typical corner
set top_metal_resistance 0.01      ;# kohm per um at the least width, for M8 and M9

# PLACEMENT
set place_density 0.62
set output_buffers_at_register {}  ;# outputs whose buffers stand beside their registers

# CLOCK TREE AND REPAIR
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 32          ;# registers under one leaf buffer
set clock_cluster_diameter 30      ;# um, span of a leaf's registers
set clock_roots_at_port {}         ;# clock ports whose root buffers stand beside them
# Hold is repaired on estimates against the constraints' own 8 ps uncertainty alone, and the ECO
# mends what extraction then shows. The port registers keep 8 ps more through every repair,
# because a top's tree sets the clock of the block's neighbours and so their hold.
set hold_margin 0                  ;# ps, after the tree and at global route
set port_hold_margin 8             ;# ps more at the registers that inputs reach
set scan_enable_fanout 64          ;# most loads of one net of the scan_en tree

# THRESHOLD VOLTAGE
# The block repairs setup from the tree on, with every move at once, and keeps its flavours
# after routing. A grade may repair at placement too, swap flavours before it sizes, and swap
# back where slack allows.
set place_setup_repair 0
set vt_first 0
set vt_recovery 0
set vt_recovery_window 20          ;# ps of vclk slack below its global-route figure
set vt_recovery_guard 5            ;# ps over the margin that a cell's own slack must keep
set vt_recovery_rounds 2           ;# steps of one flavour each
set vt_recovery_batch 2000         ;# cells swapped before the timing is checked
set vt_recovery_least_batch 30

# GLOBAL ROUTE
# Share of each layer's tracks that global routing leaves to the detailed router
set route_adjustments {M2-M7 0.25}
set route_setup_miss 20            ;# ps of setup at the slow corner that routing may still close

# FILL
# Fillers alone, since decap cells placed after routing can break the spacing to wires. Each gap
# takes fillers of its neighbours' threshold voltage.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# The routed design is judged on its extraction as sign-off extracts, on which the flow's hold
# figures equal sign-off's (runs/hold-margin.rst). A top's flat timing reads hold inside the block
# worse than the block alone, so every hold endpoint keeps 6 ps over the constraints' uncertainty
# at sign-off, at FF and SS; the ECO repairs to 7 ps, since its new wires are estimated until they
# are routed and extracted. Delay cells go at the capture pin, in SLVT where the endpoint has less
# than eco_short_setup of setup at SS, and ahead of any flavour recovery.
set eco_hold_margin 7.0            ;# ps, on extracted parasitics and the new cells' estimates
set eco_parasitics rcx             ;# rcx: extracted as sign-off extracts; router: the router's own
set eco_hold_method capture        ;# capture: flow/hold_margin.tcl; repair: the tool's hold repair
set eco_hold_first 1               ;# hold repair ahead of the flavour recovery
set eco_short_setup 40             ;# ps of setup at SS under which a hold cell is SLVT
# The sinks' late arrivals spread within 28 ps at SS, under the 30 ps skew target with room for
# the hold census's same-leaf limit; the trim slows the earliest leaves (flow/hold_margin.tcl).
set eco_skew_target 28.0           ;# ps, 0 for none

# SPARE CELLS
# None in the block
set spare_cells_of_cluster {}

# SCAN
set scan_chains {vclk {0 13} fclk {14 14} cfg_clk {15 15}}   ;# chains of each clock, first and last
set scan_band 5.0                  ;# height of the bands of the stitch's serpentine, um
set scan_leaf_band 10.0            ;# height of the bands in which leaves are ordered after the tree, um
set async_inputs {vclk_rst_n cfg_rst_n}

# GRADE
# A grade's own settings follow and replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
