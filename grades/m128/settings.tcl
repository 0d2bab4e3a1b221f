# THE DERIVATIVE WITH 256x128 LINE STORES
# Read after the block's settings, whose values stand where this file is silent. The derivative
# is the block at 909 ps with the line stores on 256x128 macros, in release 1.1's slot.

# MACROS
# Two 256x128 macros for each line store, the history in one 256x64 macro
set macro_master {fakeram_256x128 fakeram_256x64}
set macro_stores {
  current  {*store*cur*}  2
  previous {*store*prev*} 2
  history  {*hist*}       1
}
# The static drop takes 2.5 mW for each 64 bits of word.
set macro_power {fakeram_256x128 0.005 fakeram_256x64 0.0025}

# FLOORPLAN
# One macro row flush with the north edge from the west: the history macro with its pins facing
# east, then the F(n) pair and the F(n-2) pair, each facing across a pin channel of its own. The
# west edge stays clear of macros from the core's foot to the history macro's foot, 91.92 um,
# where release 1.1's DMA, register and scan pins lie.
set west_clear_height 91.92        ;# um from the core's foot
# Release 1.1's west pins above that lie beside the history macro, which is obstructed on the
# routing layers over its cells, short of its pin edge.
set obstructed_over_history {M5 M6 M7}
set pin_edge_clearance 1.2         ;# um
# The slot is fixed, so sizing, hold cells and spares must fit under 65% of its core.
set utilization_ceiling 65.0

# SPARE CELLS
# As on the 1.3 GHz grade: clusters on a grid of about 35 um, so that no free point of the core,
# the pin channels included, lies more than 24 um from one.
set spare_pitch 35.0               ;# um
set spare_reach 24.0               ;# um
set spare_cluster_width 6.0        ;# um
set spare_cells_of_cluster {
  nand2 NAND2x1_ASAP7_75t_R   8
  nor2  NOR2x1_ASAP7_75t_R    8
  inv   INVx2_ASAP7_75t_R     8
  aoi22 AOI22x1_ASAP7_75t_R   4
  oai22 OAI22x1_ASAP7_75t_R   4
  buf   BUFx4_ASAP7_75t_R     4
  flop  SDFHx1_ASAP7_75t_L    4
  tiehi TIEHIx1_ASAP7_75t_R   1
  tielo TIELOx1_ASAP7_75t_R   1
}

# CLOCK TREE
# The root buffers of the west clock ports stand beside their pins, so that the port nets reach no
# macro (the tree builder puts vclk's in the F(n) channel).
set clock_roots_at_port {vclk cfg_clk}

# PLACEMENT
# Pass-through stage two stands under its pins in the band's north side, and so do its output
# buffers.
set output_buffers_at_register {pt_out_data*}
