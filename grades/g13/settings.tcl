# FLOORPLAN
# The block's slot is fixed, so sizing, hold cells and spares must fit under 65% of its core.
set utilization_ceiling 65.0

# THRESHOLD VOLTAGE
# Setup repair swaps failing paths to faster flavours before it sizes or buffers, from placement
# on. After routing, cells whose paths keep slack go back to slower flavours.
set place_setup_repair 1
set vt_first 1
set vt_recovery 1

# SPARE CELLS
# Clusters on a grid of about 35 um, so that no free point of the core lies more than 24 um from
# one. Each holds about 5 um2, some 1.5% of the cell area over the clusters.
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

# ECO
# The grade is release 2.0's base, whose masks the premium SoC holds, and is built as released: its
# ECO stage keeps the router's own extraction, the tool's hold repair at 3 ps and the flavour
# recovery ahead of it. Its 6 ps margin is ECO 2's metal-only change on that base.
set eco_hold_margin 3.0
set eco_parasitics router
set eco_hold_method repair
set eco_hold_first 0
