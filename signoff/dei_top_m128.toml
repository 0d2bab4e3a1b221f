include = ["signoff/dei_top_m128.limits.toml", "signoff/dei_top_common.toml", "signoff/dei_top_modes.toml"]
design = "grades/m128/design.json"
patience = 3

# The sources with ECO 1's, ECO 2's and the derivative's patches, and the derivative's own netlist
# and layout, all made by make
[files]
synth = "build/m128/flow/synth/synth.v"
def = "build/m128/flow/final.def"
gds = "build/m128/flow/final.gds"

# MACROS
# The line stores' 256x128 macros, with the released model's rule that read data is undefined
# after a cycle without ce_in
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# RELEASE 1.1'S SLOT
# The derivative is placed anew in the block's slot: the outline, the ports with their pin shapes
# and order, and the M8 and M9 supply straps stay as release 1.1 left them. Macros, the grid below
# M8 and placement are free.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# Recorded: the workload power, beside the block's 74.40 mW, and the netlist's cells before layout
[[goal]]
figure = "power_mw"

[[goal]]
figure = "synth_cells"

# HOLD MARGIN
# A chip top's flat timing reads hold inside the block worse than the block alone, so every hold
# endpoint keeps 6 ps over the constraints' uncertainty (doc/flow.rst, ECO hold margin).
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# BENCHES

# The root clock gate is watched from inside the design, which the main bench may not do.
[[extra_bench]]
top = "dei_gate_tb"
files = ["build/m128/src/tb/dei_model.sv", "build/m128/src/tb/dei_pictures.sv", "build/m128/src/tb/dei_gate_tb.sv"]
plusargs = ["+test=gate", "+test=comb"]
