include = ["signoff/dei_top.limits.toml", "signoff/dei_top_common.toml", "signoff/dei_top_modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
files = ["tb/dei_model.sv", "tb/dei_pictures.sv", "tb/dei_gate_tb.sv"]
plusargs = ["+test=gate", "+test=comb"]
