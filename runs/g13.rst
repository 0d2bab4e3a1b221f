The 1.3 GHz grade
=================

The grade ``dei_top_g13`` is release 1.2's function (release 1.1 with ECO 1)
laid out anew at 769 ps in release 1.1's slot: the same outline, ports, pin
shapes, pin order and M8 and M9 straps, with placement and repair free and
spare cells for metal-only ECOs. The RTL, testbench and model are ECO 1's
patched copies, so the grade comes from the layout alone. It runs the block's
stages in ``build/g13`` with its own constraints (``constraints/g13``),
settings (``grades/g13/settings.tcl``) and sign-off configuration
(``signoff/dei_top_g13.toml``). ``doc/flow.rst`` (Grades) describes the
method; this note keeps the runs and the figures.

Budget and plan
---------------

At 909 ps release 1.1's worst vclk path keeps +89.4 ps at sign-off, so it
needs about 820 ps, 51 ps more than 769 ps. The stage margins come on top.
Derived from 769 ps they are 58 ps at placement and after the tree, 48 ps at
global route and 12 ps on extracted routes, against 68, 68, 57 and 14 ps at
909 ps. The set-up measured the gain of the faster flavours at SS from the
kit's Liberty (``vt_gain.txt``): LVT is 22.7% and SLVT 36.7% faster than RVT in
the mean of eleven logic cells, and the scan flop's clock to output 25.9% and
40.9% faster.

The plan was to close by flavour before size, since the three flavours share
footprints and the slot is fixed. Every setup repair, from placement on, first
swaps flavours alone and then sizes and buffers. The clock buffers stay LVT.
Flops may be swapped like other cells, which puts the same-leaf shift hold at
risk, so the skew target is derived again from the grade's own links.
After routing, logic cells with slack go one flavour slower, as far as the
correlation's bound allows.

Netlist
-------

Synthesis keeps the block's settings. Run ``g13-a`` (4 threads, before the
pins were copied from release 1.1) placed and routed globally the netlist
synthesized for 769 ps and the one synthesized for 909 ps, both from ECO 1's
patched RTL:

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

Both closed with margin. The netlist made for 769 ps was taken, because at
global route it has 3.1 um2 less cell area and 0.7 points less SLVT. It holds
37,186 cells (12,682 registers), and the sign-off command counts 37,177.

Stage by stage
--------------

Run ``g13-c`` (8 threads, the code of commit 28521bc) is the grade's
layout. Each stage's figures at the slow corner; "below margin" counts
the endpoints of all clocks under that stage's setup margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - vclk WNS
     - Below margin
     - LVT, RVT, SLVT
     - Cell area
     - Utilization
   * - Placement, after repair
     - 58 ps
     - +69.5 ps
     - 0
     - 18.8%, 77.1%, 4.1%
     - 7,525.8 um2
     - 59.1%
   * - After the tree, before repair
     - 58 ps
     - -87.4 ps
     - 53
     - 20.4%, 75.5%, 4.1%
     - 7,760.7 um2
     - 60.1%
   * - After the tree's repair
     - 58 ps
     - +68.6 ps
     - 0
     - 19.4%, 76.6%, 4.0%
     - 7,754.9 um2
     - 60.1%
   * - Global route, after repair
     - 48 ps
     - +52.9 ps
     - 0
     - 19.4%, 76.6%, 4.0%
     - 7,759.0 um2
     - 60.1%
   * - Detailed route, extracted
     - 12 ps
     - +62.3 ps
     - 0
     - 19.4%, 76.6%, 4.0%
     - 7,759.0 um2
     - 60.1%
   * - Final (after recovery and the ECO stage)
     - 12 ps
     - +34.4 ps
     - 0
     - 17.3%, 79.4%, 3.2%
     - 7,760.4 um2
     - 60.1%
   * - Sign-off
     - 0
     - +40.1 ps
     - 0
     - as final
     - 7,664.2 um2 (the sign-off command's count)
     - 60.1%

Global routing left 3 tracks of overflow on 3 gcell edges over the adjusted
capacity, with no edge short of tracks, as in the block, and detailed routing
ended with no router marker.

Worst paths and what fixed them:

- Placement. Before repair 47 endpoints lay under the repair's aim (the
  58 ps margin and the tool's own allowance for wires), led by
  ``scan_out[12]`` and the cadence unit's ``comb_difference[24]``. The
  flavour pass alone swapped 5,563 cells, resized none and added no buffer,
  and closed every endpoint to the margin. The full repair after it found
  nothing to do. The worst 20 vclk endpoints then lay between +69.5 and +76.4 ps
  (``u_interp.vma13[18]``, ``u_motion.fw_flat6[8]``, ``u_motion.match6[29]``
  and the like, ``place_paths.txt``).
- After the tree. The six failing vclk endpoints and most of the 53 below the
  margin were ``scan_out`` ports: the flow times them with its 400 ps scan
  budget at the functional period, and the scan order after the tree had
  moved some chain ends away from the west edge (``scan_out[10]`` at
  -87.4 ps). The tree's repair buffered them and swapped 4,658 cells by
  flavour, and no setting changed.
- Global route and routing. The worst endpoints were datapath registers
  (``u_cadence``, ``u_filmblend``, ``u_motion``) at +52.9 ps on global
  routes and +62.3 ps extracted. No path went back to placement: none needed
  a cluster or a copied register.

Flavour recovery
----------------

After routing the ECO stage moved logic cells one flavour slower, in two
rounds, keeping vclk above 32.9 ps (the global-route slack of 52.9 ps less
20 ps):

.. list-table::
   :header-rows: 1

   * - 
     - LVT, RVT, SLVT
     - Standard-cell leakage at SS
     - vclk WNS
   * - Before recovery
     - 19.4%, 76.6%, 4.0%
     - 0.278 mW
     - +62.3 ps
   * - After recovery
     - 17.3%, 79.4%, 3.2%
     - 0.260 mW
     - +34.4 ps

The rounds moved 1,181 of 5,457 and 421 of 4,482 candidates. The rest sit on
paths that the recovery margin binds, so the bound, not the slack of the
cells, limits the recovery. Swaps keep the footprint, so no wire moved. The
ECO stage then repaired hold at FF to its 3 ps margin (25 hold buffers and 6
resized cells, 58 nets routed again).

Spare cells
-----------

.. image:: g13_spares.png

The spare stage placed 24 clusters of 42 cells: eight NAND2x1, eight NOR2x1,
eight INVx2, four AOI22x1, four OAI22x1, four BUFx4, four SDFHx1 and a TIEHI
and TIELO cell. That is 1,008 cells and 119.7 um2, 1.5% of the final cell
area. Twenty sites come from a 5 by 4 grid, those on macros moved to the
nearest free point, and four more were added at the farthest free points.
The spare census (``make spare-census``) finds every free point of the core
within 22.7 um of a cluster, the farthest at the core's south-east corner
(177.2, 2.2 um), against the 25 um asked for.

The 96 spare flops hang on the free-running vclk tree, the branch of the
always-on input stage and not under any clock gate, so that a later register
can be made of one without a gate's enable. The tree builder gave them 22
leaves of that branch (``clknet_leaf_39_vclk`` and 21 more). Their D pins are
tied low and their SE pins take ``scan_en``. The stitch and the scan order put
them in the vclk chains like any other flop: the 14 vclk chains hold 808 and
809 flops (801 to 808 in ECO 1), and the scan simulation passes on all 16
chains.

Hold
----

Sign-off read FF hold 1.86 ps below the flow's final report on the first
routed pass (run ``g13-b`` against ``signoff-g13-a``: +3.2 ps in the flow,
+1.34 ps at sign-off), within the 3 ps that the ECO stage keeps. On ``g13-c``
the flow reports +3.3 ps and sign-off +2.3 ps (run ``signoff-g13-b``), a gap of
1.0 ps. The worst FF hold path at sign-off is a shift link into a spare
flop's SI (``u_out.history[22]`` to ``spare_23_flop_3/SI``).

The repairs swapped 703 of the 12,778 flops to LVT or SLVT (5.5%, against
3.9% in the block); the rest stay RVT, as synthesis mapped them. The
same-leaf shift links keep nearly the block's hold: the hold census finds a 10th percentile of 22.0 ps over 12,058 bare
same-leaf shift paths, which gives a skew target of 29.9 ps
(``scripts/skew_target.py``). The clock report measures vclk skew at
19.1 ps.

The hold census, by class of the hold cell's end pin:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (census-2.0)
     - Grade (g13-c)
   * - Macro input
     - 163
     - 99
   * - Scan in
     - 54
     - 24
   * - Input port
     - 349
     - 147
   * - Register to register
     - 0
     - 0
   * - Other
     - 2
     - 2
   * - Total
     - 568
     - 272

The input port cells are those on paths from an input port, which keep the
8 ps port margin; the macro input cells give the macros their 50 ps of hold.

Sign-off
--------

Run ``signoff-g13-b`` (the sign-off command with ``--record`` on the g13-c
layout) gave SIGNOFF PASS with 29 checks, the record written to
``runs/signoff.csv``. vclk setup at SS keeps +40.1 ps (``u_ela.edge6[50]`` to
``u_ela.ela7[31]``), hold +2.3 ps at FF and +16.0 ps at SS, and shift setup
+251.7 ps. The vclk port registers lie within 10.0 ps of their mean, the
static drop is 1.64% on VDD and 1.60% on VSS, and the workload power is
83.19 mW. The mutants check catches 30 of 30 and 20 of 20, and the patched
testbench covers 100% of lines and 99.2% of branches at 769 ps. ``[frozen]``
finds no change of ports, pins, pin order, outline, M8 or M9 against release
1.1's final layout.

The project checks (``make g13-checks``, run g13-c) pass but for the
correlation, whose pending row stands: 56.2% of 4,048 nets within 10%, against
58.4% on the block. Reset simulation on the RTL and the routed netlist, scan
simulation of all 16 chains, the clock report, the drop cross-check (1.48% and
1.45%), equivalence of the routed netlist to the patched RTL (1,266 of 1,266
compare points), the hold census, the stage margins and the spare census with
its tests all pass. The hand-off views and their checks pass (``make
g13-views``, run g13-views).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-12)
     - Grade (signoff-g13-b)
   * - vclk period
     - 909 ps
     - 769 ps
   * - vclk setup at SS, sign-off
     - +89.4 ps
     - +40.1 ps
   * - Hold at FF, sign-off
     - +1.4 ps
     - +2.3 ps
   * - Instances
     - 44,893
     - 45,430
   * - Cell area
     - 7,658.9 um2
     - 7,760.4 um2
   * - Utilization, final
     - 59.6%
     - 60.1%
   * - SLVT share (clock report)
     - 2.8%
     - 3.5%
   * - Hold cells
     - 568
     - 272
   * - vclk skew (clock report)
     - 20.3 ps
     - 19.1 ps
   * - Line-store read at SS
     - +335.9 ps
     - +183.1 ps
   * - Workload power
     - 74.40 mW
     - 83.19 mW
   * - Static drop
     - 1.47%
     - 1.64%
   * - Spare cells
     - none
     - 1,008 in 24 clusters

What failed on the way
----------------------

- The first synthesis of the grade read only the first line of its
  constraints: they read the block's file from a folder that the synthesis
  tool's SDC reader did not allow, which it reports as a warning and passes
  over. The netlist was unconstrained. Synthesis now allows the block's folder
  and stops on such a warning.
- The scan order stopped on the grade's first tree: chain 4's last leaf held
  only synchronizer stages. The order now moves the last other flop of the
  chain behind them.
- Run ``signoff-g13-a`` (layout ``g13-b``) failed ``frozen``: the pin
  placer had placed the ports anew, so 964 pins and 924 places in the pin
  order differed from release 1.1. The grade now copies every signal pin from
  release 1.1's final DEF (``PINS_FROM``). It also failed ``record``, since
  the grade had no row in ``runs/signoff.csv`` yet.
- The place-and-route tool's own power recovery changed no cell on the routed
  grade, with or without the footprint rule, so the recovery is a script of
  the ECO stage.
