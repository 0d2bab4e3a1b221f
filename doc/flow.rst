Crete-DEI flow release
======================

Crete-DEI is the first block taken through the production flow for ASAP7 at
1.1 GHz, and the flow that built it is released for the partitions that
follow. It takes a block from RTL to a signed-off GDS and hand-off views with
one ``make`` call. The flow lives in ``flow/`` (set-up and stage scripts, and
the block's settings in ``flow/settings.tcl``), ``constraints/`` (one SDC a
mode), the ``Makefile`` and ``tools/``, which holds every line that names a
particular synthesis, layout or equivalence tool. This note is for the owner
of the next partition: what the flow derives by itself, what each stage does,
what a partition must bring, and how far its estimates can be trusted.

Set-up
------

``flow/setup.tcl`` runs first and reads the kit as installed: the NLDM
Liberty of every cell family at SS, FF and TT for the threshold voltages of
``FLAVOURS`` (LVT, RVT, SLVT), the technology and cell LEFs, the macro's LEF
and Liberty, the OpenRCX rules of the platform, its track definitions and its
via resistances. It only removes cells and tightens values, and it writes
everything to ``build/flow/setup/``, so a new kit release is taken up by
running it again.

Cell lists. The rules and the number of the 606 library cells that each one
bars from synthesis and repair (``cells_report.txt``):

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells barred
     - Reason
   * - Drive below 1
     - 171
     - weak logic
   * - More than six inputs
     - 63
     - wide logic
   * - Latches
     - 18
     - the clock gates are whole cells and need none
   * - Flops without a scan twin
     - 9
     - every flop becomes a scan flop after the floorplan, and ASAP7's
       scan flops have QN alone
   * - Delay cells
     - 12
     - freed for hold repair alone
   * - All rules
     - 249
     -

The 36 scan and falling-edge flops are also kept out of synthesis, which maps
to plain rising flops. The scan flops come in at the scan swap.
Clock buffers and inverters are those of drive 4 and more in the first flavour,
and clock gates are the ICG cells of every drive.

Wire RC. Each routing layer is fitted to OpenRCX with the kit's rules on a test
set of five parallel 20 um wires at every second track, between crossing combs
at every second track on the layers below and above. The middle wire's total
capacitance, ground and coupling, and its resistance per um are the layer's
value. A lone wire and five wires on adjacent tracks give each layer's
crowding factors, which only the crowding estimate model reads. Vias keep the
platform's resistance, because neither the rules nor the LEF give one.

.. list-table::
   :header-rows: 1

   * - Layer
     - ohm/um
     - fF/um
     - Lone
     - Crowded
   * - M1
     - 31.3
     - 0.126
     - 0.96
     - 1.91
   * - M2
     - 29.7
     - 0.148
     - 0.92
     - 1.55
   * - M3
     - 31.3
     - 0.133
     - 0.95
     - 1.73
   * - M4
     - 18.1
     - 0.160
     - 0.91
     - 1.61
   * - M5
     - 19.0
     - 0.143
     - 0.98
     - 1.78
   * - M6
     - 11.9
     - 0.145
     - 0.90
     - 1.77
   * - M7
     - 12.5
     - 0.153
     - 0.99
     - 1.74

Before layers are assigned, estimates take the mean of M2 and M4 for
horizontal wires and of M3 and M5 for vertical ones. Clock wires take M5.

Stage margins. A stage's setup margin is the wire's share of a path times the
error of that stage's wire estimate against extraction. Wires are about 30% of
a vclk path. At global routing 90% of the nets over 20 um lie within 21% of
extraction, as measured by ``make correlation``. Placement and the tree stage
use Steiner lengths and mean layers, which cannot do better, so they take 25%.
Detailed routing is extracted with the sign-off rules and keeps 5% for the
corner and coupling. The period is the configuration's vclk period, read from
its design description (``VCLK_PERIOD_PS``), so a faster grade gets smaller
margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate error
     - Setup margin at 909 ps
     - Setup margin at 769 ps
   * - Placement
     - 25%
     - 68 ps
     - 58 ps
   * - Clock tree and its repair
     - 25%
     - 68 ps
     - 58 ps
   * - Global routing
     - 21% (measured)
     - 57 ps
     - 48 ps
   * - Detailed routing, extracted
     - 5%
     - 14 ps
     - 12 ps

Threshold voltage gain. ``scripts/vt_gain.py`` measures how much faster LVT
and SLVT are than RVT at SS, from the NLDM tables of eleven common logic cells
and the scan flop at 20 ps input slew and 2 fF load, and writes
``vt_gain.txt`` beside the set-up. On the installed kit LVT is 22.7% and SLVT
36.7% faster than RVT in the mean of the logic cells, and the scan flop's
clock to output is 25.9% and 40.9% faster.

Hold margins. Every hold repair aims at the constraints' own 8 ps hold
uncertainty, which sign-off applies too, and adds a stage margin on top:

.. list-table::
   :header-rows: 1

   * - Where
     - Margin
     - Reason
   * - After the tree and at global route, on estimates
     - 0 ps
     - the ECO mends what extraction then shows
   * - ECO, on extracted parasitics (``eco_hold_margin``)
     - 7 ps
     - 6 ps at sign-off for a chip top's flat timing, and 1 ps for the new
       cells' wires, which are estimated until they are routed
   * - Registers that inputs reach, every repair
     - 8 ps more, or 8 ps in all at the ECO
     - a top's tree sets the neighbours' clocks, and so the hold at the ports

The port margin is set as hold uncertainty on those registers' clock pins for
the repair alone. The hold repair's option to leave ends that already meet the
margin alone stands in ``tools/tools.mk`` (``HOLD_REPAIR_ARGS``), because
without it the repair pads them by its own choice.

ECO hold margin. A chip top times the block flat with its own clock tree, and
reads hold inside the block worse than the block alone. The block keeps 6 ps
at sign-off on every hold endpoint, functional and shift, at FF and SS, over
the 8 ps uncertainty, and the flat harness (``make flat-harness``,
``runs/hold-margin.rst``) measures the loss against that figure. The ECO stage
times the routed design on its extraction as sign-off extracts
(``scripts/extract.tcl``, OpenRCX with the platform's cut resistances), on
which the flow's final hold figures equal sign-off's within 0.5 ps on every
configuration (``make hold-agreement``). The router's own extraction gave the
clock wires and the macro inputs less delay, and read FF hold up to 1.9 ps
better than sign-off. The 1 ps on top of the 6 ps covers the new cells' wires,
which the ECO times on estimates: the routed and extracted layouts came out
0.0 to 0.4 ps under the 7 ps. The registers that inputs reach keep their
8 ps, which already exceeds the margin, so the ECO adds only what the margin
exceeds it by.

The ECO's delay cells (``flow/hold_margin.tcl``) go in front of the endpoint's
own pin, placed at that pin, so that no other path from the launching register
slows. The cell is HB1xp67 in RVT, or in SLVT where the endpoint has less than
40 ps of setup at SS (``eco_short_setup``): at 10 ps slew SLVT adds 13.3 ps at
FF for 23.3 ps at SS, RVT 17.9 ps for 35.6 ps. A cell that would take its
endpoint's setup below 0 is taken out again and the endpoint is listed. The
hold repair runs ahead of any flavour recovery, which then sees the final
cells. ``final_hold_cells.txt`` lists each cell with its endpoint's hold and
setup on the extracted layout.

Ahead of the hold repair the ECO trims vclk's skew: where the sinks' late
arrivals at SS spread over ``eco_skew_target`` (28 ps) on the routed
extraction, the leaf buffers of the earliest sinks go one flavour slower,
which keeps their footprint and wires (``eco_skew_report.txt``). The project's
clock report reads the same spread on the final layout, against the
specification's 30 ps and the hold census's same-leaf limit. The derivative
read 30.3 ps once the extraction carried the cut resistances, and 27.3 ps
after four leaf buffers went from LVT to RVT; the block reads 20.4 ps and is
left as it is.

Release 1.0 repaired every path to 10 ps on estimates and 8 ps on extracted
parasitics, on the strength of a flat-timing observation from outside this
block. No run of this block showed it, and the margins cost about 4,900 hold
cells with the old scan order (``runs/hold-recovery.rst``).

Clock tree. The builder balances the macros' clock pins with the registers,
and a clock gate with under two clusters of registers gets its leaf buffer
before the tree is built, so that the builder balances that branch too. A leaf
buffer added after the tree made such a branch 15 to 30 ps late. The
specification's skew target of 30 ps is derived in its clocking section.

Scan order. Chains are stitched by location after global placement, so that
placement sees them, and ordered again once the tree is built. Each clock's
leaves are taken along a serpentine of ``scan_leaf_band`` (10 um) over their
centroids, and each leaf's flops are walked in one run. A scan-in is then fed
by a flop of its own leaf wherever one is left, and the bare shift path meets
hold with the flop's own clock-to-output. The floorplan and scan check fails
a chain that enters a leaf twice.

Stages
------

Each stage reads the database of the one before, writes its own database and
DEF under ``build/flow/``, and runs again only when the content of its inputs
changes. Settings are named as they stand in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads, writes
     - Settings
   * - Synthesis
     - ``tools/synth.tcl``
     - RTL, functional SDC; ``synth/synth.v``
     - cell lists of the set-up
   * - Floorplan
     - ``flow/floorplan.tcl``
     - netlist; ``floorplan``
     - ``core_width``, ``core_height``, ``die_margin``, ``macro_stores``,
       ``macro_channel``, ``macro_halo``, ``channel_mouth``
   * - Scan swap
     - ``flow/scan_swap.tcl``
     - ``floorplan``; ``scan_swap``
     - scan flops of the set-up
   * - Pins
     - ``flow/pins.tcl``
     - ``scan_swap``; ``pins``
     - ``pin_layer_horizontal``, ``pin_layer_vertical``
   * - Taps
     - ``flow/taps.tcl``
     - ``pins``; ``taps``
     - ``tap_distance``
   * - Power grid
     - ``flow/grid.tcl``
     - ``taps``; ``grid``
     - ``grid_straps``, ``power_layers``
   * - Global placement
     - ``flow/global_place.tcl``
     - ``grid``; ``global_place``
     - ``place_density``
   * - Scan stitch
     - ``flow/scan_stitch.tcl``
     - ``global_place``; ``scan_stitch``
     - ``scan_chains``, ``scan_band``
   * - Placement and repair
     - ``flow/place.tcl``
     - ``scan_stitch``; ``place``
     - placement margin
   * - Clock tree
     - ``flow/cts.tcl``
     - ``place``; ``cts``
     - ``clock_root_buffer``, ``clock_leaf_buffer``,
       ``clock_cluster_size``, ``clock_cluster_diameter``
   * - Scan order
     - ``flow/scan_order.tcl``
     - ``cts``; ``scan_order``
     - ``scan_chains``, ``scan_leaf_band``
   * - Repair after the tree
     - ``flow/cts_repair.tcl``
     - ``scan_order``; ``cts_repair``
     - tree margin, ``hold_margin``, ``port_hold_margin``,
       ``scan_enable_fanout``
   * - Global routing
     - ``flow/global_route.tcl``
     - ``cts_repair``; ``global_route``
     - ``route_adjustments``, global-route margin, ``route_setup_miss``,
       ``hold_margin``
   * - Detailed routing
     - ``flow/detail_route.tcl``
     - ``global_route``; ``detail_route`` and its SPEF
     - ``signal_layers``, ``fill_cells``
   * - Extraction of the routed design
     - ``scripts/extract.tcl``
     - ``detail_route``; ``detail_route_rcx.spef``
     - the kit's rules, the platform's cut resistances
   * - ECO
     - ``flow/eco.tcl``, ``flow/hold_margin.tcl``
     - ``detail_route`` and ``detail_route_rcx.spef``; ``eco``
     - ``eco_hold_margin``, ``eco_short_setup``, ``eco_parasitics``,
       ``eco_hold_method``, ``eco_hold_first``
   * - Final
     - ``flow/final.tcl``, ``scripts/extract.tcl``, ``flow/final_report.tcl``
     - ``eco``; ``final``, ``final.v``, ``final_rcx.spef``, reports
     - detailed-route margin
   * - GDS
     - ``flow/merge_gds.py``
     - ``final.def``; ``final.gds``
     - cell GDS of each flavour
   * - Views
     - ``flow/views.tcl``
     - ``final``; ``views/``
     - one session a corner and a mode
   * - Extraction
     - ``scripts/extract.tcl``
     - ``final.def``; ``build/checks/extraction/final.spef``
     - the kit's rules

The stages after placement time the slow and the fast corner together, so
that setup and hold are repaired at once, and write the same report
(``STAGE_report.txt``). Every stage sources ``tools/estimates.tcl`` after the
set-up's RC values. Global routing stops the flow when setup misses by more
than ``route_setup_miss`` (20 ps), since detailed routing and the ECO close a
few picoseconds at most. The ECO stage repairs the routed database only where
something violates or hold is under its margin, keeps every unchanged cell in
place and routes again only the nets of new or changed cells.

Functional ECO
--------------

A late change of function is made on the routed database of a release, so
that the rest of the layout keeps its timing and its sign-off. The released
RTL, testbench and scripts stay as they are and ``make`` still rebuilds the
release's database from them. The change is a set of patches in ``eco/NAME``
(RTL, model and testbench), which ``make`` applies to a copy in
``build/NAME/src``, and the ECO has a flow folder (``build/NAME/flow``) and a
sign-off configuration of its own. ECO 1 (``make eco1``) is the first and is
the pattern for the next.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Reads, writes
   * - Synthesis
     - ``tools/synth.tcl``
     - patched RTL, with the release's settings; ``synth/synth.v``
   * - Cones
     - ``scripts/eco_cones.py``
     - release's ``final.v`` and the new netlist; ``patch.tcl``, ``cones.txt``
   * - Insert
     - ``flow/eco1_insert.tcl``
     - release's ``final.odb`` and the patch; ``eco1_insert``
   * - Route
     - ``flow/eco1_route.tcl``, ``flow/eco_hold.tcl``
     - ``eco1_insert``; ``detail_route`` and its SPEF
   * - Repair
     - ``flow/eco1_repair.tcl`` (the block's ``flow/eco.tcl`` with held
       wiring)
     - ``detail_route``; ``eco``
   * - Final
     - ``flow/final.tcl``
     - as for the block
   * - Nets
     - ``scripts/eco_nets.py`` (``make eco1-nets``)
     - both final DEFs; each net new, removed, reconnected or rerouted
   * - GDS
     - ``flow/merge_gds.py``
     - ``final.def``; ``final.gds``

No tool computes a functional patch, so the cones step finds it. Both
netlists share the names of their registers, clock gates and macros, and are
cut there. They are simulated on the same random values at the cuts, and a net
of the new netlist whose values equal those of a routed net is taken from the
layout. Gates are copied from the new netlist behind every register input,
macro input or output whose values differ, back to such nets. Random values
cannot tell apart nets that differ only in rare states (an address decode), so
ABC's equivalence checker then proves every pair taken as equal, and each
counterexample, with a few hundred patterns near it, joins the simulation
until the proof holds. The result is exact, and the sign-off command's own
equivalence check proves it again on the final netlist.

The insert step adds the copied gates as they are and each new register as a
scan flop of the same size and flavour. A changed input takes its new net
where its own buffers begin, so hold buffers in front of it stay. Gates whose
outputs no longer drive anything are swept, back through their inputs. New
cells start at the mean of the pins on their nets, and a new register also
counts the register of the nearest index in its own array. Only new cells are
legalized, with every start cell locked. Each new flop hangs on the leaf of the
nearest flop under the same clock gate, and joins the scan chain right after
that flop, so the chain's ports, clock and leaf runs are kept. The route step
removes the wires of the nets whose pins changed and routes those nets alone.

The detailed router rips up and moves neighbours to make room, whatever their
wire type, but never moves special wiring. The route therefore holds every
other net: its wire is detached and kept in the block, and a copy of its shapes
stands as special wiring while the router runs; then the copies go and each
kept wire returns to its net unchanged (``flow/eco_hold.tcl``). Where a new
cell has no pin access under held wires, the nets whose wires on M1 to M3
cross it are let go; where the router leaves violations that it cannot mend
around held wires, the nets within 0.1 um of each are let go; and the route
goes on from the wires it has, for at most eight rounds, and fails if it does
not close. The block's ECO stage then repairs setup and hold where something
violates, with every unchanged cell locked, and routes the nets of the cells it
changed the same way. ``make eco1-nets`` lists every net that differs from the
release's layout, with the changed net nearest each rerouted one.

In ECO 1 (run ``eco1-b``, ``runs/eco1.rst``) the cones step found 19 changed
points and copied 119 gates and 12 registers, the sweep removed 91 gates, and
585 nets differ from release 1.1's layout: 551 new, removed or reconnected,
30 neighbours that the router was let to move, and 4 nets of buffers that the
repair resized. No start cell moved. The stages from the patched RTL to the
GDS took about 14 minutes at 8 threads, 6 of them in the cones step.

A metal-only ECO keeps every cell and fill in place (the ``base_layers`` item
of ``[frozen]``), so it needs spare cells placed in the release's own layout.
Releases 1.1 and 1.2 have none. The 1.3 GHz grade carries them, and ECO 2 is
made with them (see Metal-only ECO).

Grades
------

A grade is a new layout of a released function at another clock, in the same
slot of the floorplan. The function, the testbench and the slot stay as
released, so a grade comes from the layout alone. The 1.3 GHz grade
(``dei_top_g13``, ``make g13``) is the first: ECO 1's patched sources placed
and routed anew at 769 ps in release 1.1's outline, with release 1.1's ports,
pin shapes and pin order and its M8 and M9 straps.

A grade runs the block's stages in a folder of its own (``build/g13``) and
brings only these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``grades/g13/design.json``
     - the patched sources and benches, with vclk at 0.769 ns
   * - ``constraints/g13/*.sdc``
     - one file a mode that sets ``vclk_period`` and reads the block's file;
       the DMA and scaler budgets and the crossings' bounds follow the period
   * - ``grades/g13/settings.tcl``
     - settings that replace the block's: the repair order, the flavour
       recovery, the spare cells and the utilization ceiling
   * - ``signoff/dei_top_g13.toml``
     - the sign-off configuration, with the grade's shift-mode port entries
       and ``[frozen]`` against release 1.1's final layout

Closing by threshold voltage. The three flavours share footprints, so a swap
costs no area. With ``vt_first`` set, every setup repair first runs with flavour
swaps alone and only then with sizing and buffering, and with
``place_setup_repair`` set it also runs at placement against the placement
margin. The clock buffers are of the first flavour (LVT) and the repairs
leave them. Flops are mapped to RVT and the repairs may swap them like any
cell: in the grade 703 of 12,778 flops (5.5%) ended LVT or SLVT, against 494
of 12,670 (3.9%) in the block, and the same-leaf shift hold hardly moved.

Netlist. Synthesis keeps the block's settings. The netlists made for 769 ps
and for 909 ps were both placed and routed globally (run g13-a), and the one
made for 769 ps was taken, with less cell area and less SLVT at global route:

.. list-table::
   :header-rows: 1

   * - Synthesized for
     - Cells
     - Placement vclk WNS
     - Placement area, SLVT
     - Global route vclk WNS
     - Global route area, SLVT
   * - 769 ps
     - 37,186
     - +63.2 ps
     - 7,512.0 um2, 3.8%
     - +63.1 ps
     - 7,744.9 um2, 4.9%
   * - 909 ps
     - 37,241
     - +66.8 ps
     - 7,500.6 um2, 5.9%
     - +64.0 ps
     - 7,748.0 um2, 5.6%

Flavour recovery. After routing, the ECO stage moves logic cells one flavour
slower (SLVT to LVT, LVT to RVT), those of most slack first, in batches of up
to 2,000 that are taken back whole when the worst setup slack falls under the
recovery margin, and tried again in quarters down to 30 cells. The margin is
the global-route vclk slack less 20 ps, and never under the routed stage's
12 ps, so that the extracted WNS stays within the correlation's 25 ps of the
global-route figure. Swaps keep the footprint, so no wire moves. The stage
writes the flavour mix and the standard cells' leakage at SS before and after
to ``recovery_report.txt``. A new grade runs the hold repair ahead of the
recovery (``eco_hold_first``), so that the recovery sees the final hold cells.
The 1.3 GHz grade itself is built as released: its settings keep the router's
own extraction, the tool's hold repair at 3 ps and the recovery first, so its
final DEF stays release 2.0's byte for byte.

Spare cells. A ``spares`` stage after global placement lays out clusters of
spare cells (``spare_cells_of_cluster``): eight NAND2, eight NOR2, eight
inverters, four AOI22, four OAI22, four buffers, four scan flops and a TIEHI
and TIELO cell. Cluster sites start on a grid of ``spare_pitch`` (35 um); a
site on a macro moves to the nearest free point, and a cluster is added at the
farthest free point until no free point lies more than ``spare_reach`` (24 um)
from a cluster. Gate inputs and flop data are tied to the cluster's TIELO, and
gates and ties are ``dont_touch``. The flops are left free for the tree
builder. Their clock pins hang on the ungated vclk net and their enables on
``scan_en``, so the stitch and the scan order take them into the vclk chains
like any other flop. ``make spare-census`` lists the clusters and the farthest
core point from any of them.

The derivative with 256x128 line stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dei_top_m128`` (``make m128``, folder ``build/m128``) is a new tape-out of
ECO 2's function at 909 ps, with the derivative's RTL patch, in release 1.1's
outline with its pins and its M8 and M9 straps. It keeps the block's
constraints and synthesis settings, and brings these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``grades/m128/rtl.patch``
     - the line store on two 256x128 macros, applied after ECO 1's and ECO 2's
       patches; the bench and model take ECO 1's and ECO 2's patches unchanged
   * - ``grades/m128/design.json``
     - the patched sources and benches, with both macro masters
   * - ``grades/m128/settings.tcl``
     - the macro masters, stores and drop power, the clear west span, the
       utilization ceiling, the spare cells as on the grade, and the outputs
       whose buffers stand beside their registers
   * - ``grades/m128/floorplan.tcl``
     - the single north row of five macros (``STAGE_SCRIPT_floorplan``)
   * - ``grades/m128/global_place.tcl``
     - pass-through stage two placed under its pins before global placement
       (``STAGE_SCRIPT_global_place``)
   * - ``signoff/dei_top_m128.toml``
     - the sign-off configuration, with the 256x128 model and ``[frozen]``
       against release 1.1's final layout
   * - ``models/fakeram_256x128.sv``
     - the macro's model, whose read data are undefined after a cycle
       without ``ce_in``

``MACROS`` gives the set-up its macro masters, whose LEF and typical Liberty
follow the cells'. The grid script is the block's: its macro grid takes every
master in ``macro_master``, and the core grid's M5 straps cross the macros'
M4 supply pins. The stage scripts not listed are the block's. The project's
checks of the block run on the derivative with ``make m128-checks``, together
with the unit bench of the store (``make m128-store-sim``) and the
utilization of the core and of the placeable area (``make utilization``).

Metal-only ECO
--------------

ECO 2 (``make eco2``, release 2.1) changes the grade's function in the metal
and via layers alone, with the grade's spare cells. The patches in
``eco/eco2`` are applied after ECO 1's to a copy in ``build/eco2/src``, the
patched RTL is synthesized at 769 ps with the grade's settings, and the stages
below run in ``build/eco2/flow`` on a copy of the grade's final database. Each
saves its result and runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Reads, writes
   * - Cones
     - ``scripts/eco_cones.py``
     - grade's ``final.v`` and the new netlist; ``cones.txt``
   * - Spare map
     - ``scripts/eco_spares.py``, ``eco/eco2/spares.txt``
     - both netlists and the recipe; ``spare_map.tcl``, ``spare_map.txt``
   * - Bind
     - ``flow/eco2_bind.tcl``
     - grade's ``final.odb`` and parasitics; ``eco2_bind``, ``eco2_bind.txt``
   * - Route
     - ``flow/eco2_route.tcl``, ``flow/eco_hold.tcl``
     - ``eco2_bind``; ``detail_route``
   * - Check of the gates
     - ``flow/eco2_check.tcl``, ``scripts/extract.tcl``
     - ``detail_route`` and its extraction; ``eco2_gates``
   * - Hold margin, two passes
     - ``flow/eco2_hold.tcl``, ``flow/eco2_hold_route.tcl``
     - the stage before and its extraction; ``eco2_hold1``,
       ``eco2_hold1_route``, ``eco2_hold2``, ``eco2_hold2_route``
   * - Check at the margin
     - ``flow/eco2_check.tcl``
     - ``eco2_hold2_route`` and its extraction; ``eco``
   * - Final, GDS
     - ``flow/final.tcl``, ``flow/final_report.tcl``, ``flow/merge_gds.py``
     - ``eco``; ``final``, ``final.gds``

The cones step is ECO 1's proof. It lists the changed register inputs and
their cones in the new netlist, which are only a record here, because the new
netlist's gates cannot be placed.

The spare map is written by hand as a recipe in spare types (NAND2, NOR2,
INV, AOI22, OAI22, BUF). A gate's inputs name nets by what they carry: a
register's output (``q:``) or data input (``d:``), any net of equal value
(``same:``) or of the complement (``not:``), or a named net. A ``rewire`` line
moves one input of the gate in front of a register, and a ``move`` line moves
register pins. The script proves every candidate net of a reference equal to
the first, applies the recipe to the routed netlist and proves that netlist
equal to the new one at every compare point, before any pin moves. A recipe
that is wrong stops here. Its report counts the gates of each changed bit.

The bind stage first reads the present slack of the changed endpoints on the
grade's extracted layout. Each gate then takes the free spare of its type
with the least wire to its pins, over three passes so that linked gates
settle near each other. A spare is free while its output drives nothing, and
one is skipped when no M2 track crosses one of its pins clear of another
net's wire or via. Of a reference's equal candidates, the net with the pin
nearest the spare is taken. The spare's inputs leave the cluster's tie net.
The bound paths are timed before routing: the change in slack on placement
estimates is added to the extracted slack, and a negative result stops the
stage.

The route takes the wires off the nets whose pins changed and routes them
with every other net held (``flow/eco_hold.tcl``, as in ECO 1). No cell moves,
so the fill stays. Antennas must come out clean, since a diode is a
base-layer cell. The check stage times the routed change and its limits. It
cannot add a repair cell, so a violation stops it, and the fix goes back to
the choice of spare, the wiring or a spare buffer or inverter in the recipe.

Since release 3.1 the check of the gates times them on their extraction as
sign-off extracts and saves ``eco2_gates``, and the hold margin follows in
metal. Each hold endpoint below 6.5 ps takes a free spare BUFx4, or a pair of
INVx2, at its capture pin: the one with the least added wire, at most 60 um,
that keeps every endpoint's setup at SS above 20 ps on estimates and breaks
no slew or capacitance limit (``eco/eco2/settings.tcl``). Each pass is routed
with every other net held, the second pass takes what the first pass's new
wires moved below the margin, and the last check holds 6.0 ps on the routed
change's extraction. ``make eco2-hold-equal`` proves the final netlist equal
to the gates' at every register, macro and output pin.

``make eco2-checks`` runs ECO 2's project checks: the reset simulation with
``field_cut`` held at 1 through the reset, scan, the clock report, the drop
cross-check, equivalence, the hold census, the census of the spares left
(``--left``) and the mask report (``scripts/mask_report.py``), which compares
the two GDS files by XOR and passes only when metal and via layers from M1 and
V1 up differ. ``make eco2-nets`` lists the nets that differ from the grade's
layout.

In release 3.1 the hold margin bound 42 spare BUFx4 and 22 INVx2 pairs at 64
endpoints, none out of reach, and both routes closed in their first round
(``runs/hold-margin.rst``).

In ECO 2 (run ``eco2-a``, ``runs/eco2.rst``) the proof found 61 changed
points, the recipe needed ten spare gates in clusters 9 and 10, and 23 nets
changed their pins. The held-wiring route closed in its first round with no
net let go and took 6 seconds, the mask report found only M2 to M7 and V1 to
V6 changed, and every figure of the flow's final report equals the grade's.
In a clean build (run ``build-2.1``) the stages from the patched RTL to the
GDS took 8 minutes at 8 threads, 5.5 of them in the cones and spare-map
proofs.

What a partition brings
-----------------------

A new partition keeps the set-up, the stage scripts and ``tools/``, and
brings its own:

- RTL, with SRAMs, clock gates and synchronizers behind wrappers, and the
  file list in ``design.json``;
- outline (``core_width``, ``core_height``), fixed at its RTL freeze from the
  synthesized area at its chosen starting utilization;
- macro placement: ``macro_stores`` and the placement rules in
  ``flow/floorplan.tcl``, which are written for this block's two macro rows;
- pin placement by interface in ``flow/pins.tcl``;
- grid pitches and widths in ``grid_straps``, checked against its own current
  density, and the bump positions for the drop analysis;
- constraints by mode: clocks and uncertainties, port budgets, derates and
  exceptions with written reasons (``constraints/``);
- scan chains by clock (``scan_chains``) and their ports.

The block's own choices rather than the flow's are the outline, the macro
and pin placement, ``place_density`` (0.62), ``route_adjustments`` (0.25),
the tree's buffers and cluster sizes, and the grid's pitches. The cell rules,
the RC fit, the stage margins, the hold margins and the scan order are the flow's, and a
partition should change them only with a measurement of its own.

Measured flow results
---------------------

The specification asks for two measured results of the flow.

.. list-table::
   :header-rows: 1

   * - Result
     - Target
     - Measured
     - Run
   * - Global-route wire capacitance against OpenRCX, nets over 20 um
     - within 10% for 90%
     - **58.4%** (missed)
     - ``make correlation``, run signoff-12
   * - vclk WNS at global route against extraction
     - within 25 ps
     - 9.1 ps
     - ``make correlation``, run signoff-12
   * - Endpoints that meet the tree stage's margin and fail after extraction
     - none
     - none of 26,259
     - ``make stage-margins``, run signoff-12

On the 1.3 GHz grade (run g13-c) the same checks give 56.2% of 4,048 nets,
a vclk WNS 17.5 ps apart (61.4 ps on global routes, 44.0 ps extracted, after
the flavour recovery), and none of 26,379 endpoints that met the tree stage's
58 ps margin fails after extraction. The capacitance figure does not improve
on the block's, and the pending row stands for both.

The capacitance target is missed. The estimate is right on the median (0.995
in signoff-12) but each net's coupling spreads it from 0.79 to 1.21, because the coupling is
set by the detailed router's choice of tracks, which the global route does not
hold. Five attempts are recorded in ``runs/correlation.rst``. The best is
60.0% on held-out nets, and the place-and-route tool's own crowding forecast
gave 22.4%. Timing does not suffer from the spread, since the errors of a
path's nets partly cancel: the vclk WNS agrees within 9.1 ps. A partition
that takes this flow should therefore trust global-route timing and its 57 ps
margin, but not a single net's capacitance.

Known limits
------------

- The kit has one set of OpenRCX rules, so the slow and the fast SPEF are the
  same parasitics and only the cells change between corners.
- The macro has a typical view only. Its delays carry a 10% derate at both
  corners, and every figure through a macro is an estimate.
- The synthesis script, the layout tool's estimate hook, the clock tree's
  skew bound, the hold repair's option and the equivalence job stand in
  ``tools/`` and hold options of
  those tools alone. A change of tool means rewriting them.
- The crosstalk of a net is not analysed. Setup and hold are timed with
  coupling capacitance grounded.
- The drop analysis is static, with a uniform switching activity of 0.2
  transitions per vclk cycle instead of the workload's.
- The GDS of the macros is empty, since the kit ships none, and DRC and LVS
  therefore stop at their outlines.
