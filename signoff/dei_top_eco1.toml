include = ["signoff/dei_top_eco1.limits.toml", "signoff/dei_top_common.toml", "signoff/dei_top_modes.toml"]
design = "eco/eco1/design.json"
patience = 3

# The patched copies, the netlist synthesized from them and the ECO's layout, all made by make
[files]
synth = "build/eco1/flow/synth/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# RELEASE 1.1 AS START
# The ECO starts from the final layout of release 1.1. Ports, pin shapes and order, the outline,
# every start cell's place and the M8 and M9 supply straps stay as they were. The cells below are
# the gates that the changed registers' old cones no longer need: the ECO's sweep removes them,
# as listed in the ECO's insert report.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
reason = "the 91 listed cells are the old fan-in gates of the changed read-back and film flag registers, which drive nothing once the new cones are in and are swept"
except = [
  "_52609_", "_52610_", "_52611_", "_52612_", "_52613_", "_52614_", "_52615_", "_52616_",
  "_52617_", "_52618_", "_52619_", "_52620_", "_52621_", "_52622_", "_52623_", "_52624_",
  "_52626_", "_52664_", "_52666_", "_52668_", "_52671_", "_52672_", "_52675_", "_52676_",
  "_52677_", "_52678_", "_52679_", "_52680_", "_52681_", "_52682_", "_52683_", "_52684_",
  "_52685_", "_52686_", "_52688_", "_52689_", "_52690_", "_52691_", "_52692_", "_52693_",
  "_52694_", "_52695_", "_52696_", "_52697_", "_52698_", "_52700_", "_52701_", "_52702_",
  "_52703_", "_52704_", "_52705_", "_52706_", "_52707_", "_52708_", "_52709_", "_52710_",
  "_52711_", "_52712_", "_52713_", "_52714_", "_52715_", "_52716_", "_52717_", "_52718_",
  "_52719_", "_52720_", "_52721_", "_52722_", "_52723_", "_52724_", "_52725_", "_52726_",
  "_52727_", "_52728_", "_52729_", "_52730_", "_52731_", "_52732_", "_52733_", "_52734_",
  "_52735_", "_52736_", "_52737_", "_52738_", "_52739_", "_52740_", "_63608_", "_63617_",
  "_63618_", "_63619_", "rebuffer292",
]

# ECO TARGETS
# Derived again for release 3.1 from the reports that come before each route (run eco1-31-a): the
# patch holds 131 cells of the new netlist (119 gates and 12 registers), the sweep removes the 91
# gates of the old cones, and ECO 1's own hold stage at the block's 7 ps margin adds 4 delay cells
# at their capture pins, with 8 nets. The insert stage lists 460 nets with changed pins, and the 91
# nets of removed drivers count as rerouted too. The router holds every other net's wiring and lets
# go only those that shut a new cell in or lie within 0.1 um of a violation that it cannot mend
# around: 29 of them changed in eco1-31-a, and twice that is allowed. Release 1.2's bound of 585
# had no room for the hold stage.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 91

# Twice the patch's 131 cells, the 4 hold cells among them
[[goal]]
figure = "cells_added"
max = 262

# 460 and 8 nets with changed pins, 91 nets removed with their drivers, 58 more
[[goal]]
figure = "nets_rerouted"
max = 617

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
files = ["build/eco1/src/tb/dei_model.sv", "build/eco1/src/tb/dei_pictures.sv", "build/eco1/src/tb/dei_gate_tb.sv"]
plusargs = ["+test=gate", "+test=comb"]
