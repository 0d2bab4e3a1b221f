include = ["signoff/dei_top_g13_eco2.limits.toml", "signoff/dei_top_common.toml"]
design = "eco/eco2/design.json"
patience = 3

# The sources with ECO 1's and ECO 2's patches, the netlist synthesized from them at 769 ps, and
# ECO 2's layout on the grade's, all made by make
[files]
synth = "build/eco2/flow/synth/synth.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# MODES AT 769 PS
# The grade's constraints; shift mode shares the port constraints, so the DMA and scaler budgets
# there are the grade's.

[[mode]]
name = "func"
sdc = ["constraints/g13/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g13/shift.sdc"]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]

[[timing.port]]
name = "scl_*"
modes = ["shift"]
input_ns = [0.0, 0.309]
output_ns = [0.0, 0.309]

# BENCHES

# The root clock gate is watched from inside the design, which the main bench may not do.
[[extra_bench]]
top = "dei_gate_tb"
files = ["build/eco2/src/tb/dei_model.sv", "build/eco2/src/tb/dei_pictures.sv", "build/eco2/src/tb/dei_gate_tb.sv"]
plusargs = ["+test=gate", "+test=comb"]

# THE GRADE AS START
# ECO 2 connects spare cells of the grade's final layout and adds, removes, moves, resizes or swaps
# none, so every base layer stays: the same cells in the same places, fill too. Ports, pin shapes
# and order, the outline and the M8 and M9 supply straps stay as well.
[frozen]
start = "build/g13/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9"]

# ECO TARGETS
# Derived before the route from the binding reports: the gates' of eco2-a, the hold margin's of
# both its passes. No cell may change, so each cell figure is 0. The gates change the pins of 23
# nets: the 10 outputs of the spare gates, the 9 nets that gain or lose pins (the two select
# registers' outputs, one reset copy and one inverted reset copy, the three since next-state nets,
# the read-back's bit-8 net and the qualified ID select), the two inverted reset copies that hand
# their loads to keep, and the tie nets of the two clusters used. The hold margin binds 42 spare
# BUFx4 and 22 pairs of spare INVx2 in its two passes (62 and 2 endpoints) and changes the pins of
# 169 nets: the 86 spare outputs, the 62 nets that hand their endpoints to spares (two of them hand
# two), and the tie nets of the 21 clusters whose spares it takes. One of those tie nets is the
# gates', so 191 nets are counted in all. The router holds every other net's wiring and lets go
# only a net that shuts a used spare's pin in or lies within 0.1 um of a violation that it cannot
# mend around; two are allowed for each spare cell used, 192 for the 96, as for the gates alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 191 nets with changed pins and an allowance of 192
[[goal]]
figure = "nets_rerouted"
max = 383

# A top's flat timing reads hold inside the block 4 to 6 ps worse than the block alone, so every
# hold endpoint keeps 6 ps over the constraints' uncertainty, in both modes and at both corners.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# The grade's bound on workload power
[[goal]]
figure = "power_mw"
max = 95

# Recorded: the netlist's cells before layout
[[goal]]
figure = "synth_cells"
