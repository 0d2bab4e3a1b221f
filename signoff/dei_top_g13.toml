include = ["signoff/dei_top_g13.limits.toml", "signoff/dei_top_common.toml"]
design = "grades/g13/design.json"
patience = 3

# The patched sources of ECO 1 and the grade's own netlist and layout, all made by make
[files]
synth = "build/g13/flow/synth/synth.v"
def = "build/g13/flow/final.def"
gds = "build/g13/flow/final.gds"

# MODES AT 769 PS
# Shift mode shares the port constraints, so the DMA and scaler budgets there are the grade's.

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

# RELEASE 1.1'S SLOT
# The grade is placed anew in the block's slot: the outline, the ports with their pin shapes and
# order, and the M8 and M9 supply straps stay as release 1.1 left them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# GRADE TARGETS
# Release 1.2's workload power is 74.40 mW at 1.1 GHz, of which 1.19 mW is leakage; the dynamic
# part scaled to 1.3 GHz is about 86.5 mW. The swapped flavours and the spare cells' load come on
# top, and 95 mW leaves 8.5 mW for them.
[[goal]]
figure = "power_mw"
max = 95

# Recorded: the netlist's cells before layout
[[goal]]
figure = "synth_cells"

# BENCHES

# The root clock gate is watched from inside the design, which the main bench may not do.
[[extra_bench]]
top = "dei_gate_tb"
files = ["build/eco1/src/tb/dei_model.sv", "build/eco1/src/tb/dei_pictures.sv", "build/eco1/src/tb/dei_gate_tb.sv"]
plusargs = ["+test=gate", "+test=comb"]
