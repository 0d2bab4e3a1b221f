ECO 2: a cut or padded field leaves film
========================================

ECO 2 makes release 2.1. It changes the 1.3 GHz grade's function late, in the
metal and via layers alone, with the spare cells that release 2.0 placed for
this. The grade's RTL, testbench and flow stay as they are, and ``make``
rebuilds the grade's database from them. The ECO's RTL, model and testbench
changes are patches in ``eco/eco2``, applied after ECO 1's, its stages run in
``build/eco2/flow`` and its sign-off configuration is
``signoff/dei_top_g13_eco2.toml``. The procedure is in the flow release
(``doc/flow.rst``, Metal-only ECO).

The change
----------

At the walk of a field whose ``cut`` or ``padded`` bit is set, after steps 1
and 2, the field's source gets ``lock32`` = 0, ``lock22`` = 0, ``since`` = 7,
mode video and partner previous, whatever ``lock_threshold`` holds.
``pb_last`` and the region flags are updated as for any field, and ``mixed``
follows from the mode. ``ID`` reads version 3 (0xDE100307). The select is the
input unit's ``field_cut`` and ``field_padded`` (DR-33), and the override
comes ahead of the source registers' reset gating (DR-34). The RTL patch is a
final override (``next_state``) after the walk's next state, so every
existing register and next-state net keeps its name (DR-31).

The cones found
---------------

The cones step compares the grade's routed netlist with the patched RTL's
(run ``eco2-a``)::

    patterns: 2048 random and 1280 from counterexamples, 6 proof rounds
    routed netlist: 42142 instances; changed netlist: 37720
    compare points: 13882, changed: 61, proven equal: 13821
    new registers: 0

The 61 changed points are the data inputs of bits 0 to 14 of the four source
registers (``mode``, ``partner``, ``mixed``, ``since``, ``lock32``, ``lock22``)
and of ``reg_rdata[8]``. In the new netlist their cones hold 41 gates of the
full library, which no metal-only change can place, so they are only a
record.

Gates per bit
-------------

The synthesized next state of each bit is shared by the four sources and
ends in a gate that takes the reset gating (the inverted synchronized reset)
at an AND input. A bit that the change clears needs no gate of its own: that
input moves to ``keep``, the reset gating with the select. ``partner`` and
``mixed`` are computed from the mode bits' next state, so they follow with no
pin moved. A bit set to 1 takes an AOI22 and an inverter. The recipe is
``eco/eco2/spares.txt``, and the spare map proves the routed netlist with the
recipe applied equal to the patched RTL's netlist at all 13,882 compare
points (1 proof round).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value at the walk of a cut or padded field
     - Own gates
     - Pins moved
   * - 0, 1
     - ``mode``
     - 0 (video)
     - none
     - reset-gating input of the next-state gate to ``keep``
   * - 2, 3
     - ``partner``, ``mixed``
     - 0
     - none
     - none, they follow the mode bits
   * - 4, 5, 6
     - ``since``
     - 1 each (7)
     - AOI22 and INV each
     - data inputs of the four source registers
   * - 7 to 10, 11 to 14
     - ``lock32``, ``lock22``
     - 0
     - none
     - reset-gating input of the next-state gate to ``keep``
   * - ``reg_rdata[8]``
     - ``ID`` bit 8
     - 1 when ``ID`` is read
     - INV and NAND2
     - data input of the read-back register

Two gates are shared: ``select`` (NAND2 of the two registers' QN outputs, so
cut or padded) and ``keep`` (NOR2 of the reset and ``select``). That is ten
spare gates in all: 3 AOI22, 4 INV, 2 NAND2 and 1 NOR2, against the 16 to 31
that the plan counted for an override on each bit (DR-31). The bit-8 term of
``ID`` takes the low-active qualified select that the read-back of ``ID``'s
other set bits uses, so ``reg_rdata`` stays 0 in the ``cfg_clk`` reset
(DR-34).

Binding
-------

The present setup slack of the 61 endpoints on the grade's extracted layout
is 67.0 ps at the worst (a ``partner`` bit, which the change does not slow).
Each gate took the free spare with the least wire to its pins, and 27 spares
were skipped because no M2 track reached one of their pins clear of held
wiring. Wire is the sum of Manhattan distances to the pins that the gate
meets; slack is the worst of the endpoints it drives, extracted before and
predicted after binding (run ``eco2-a``, ``eco2_bind.txt``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Cluster
     - Wire (um)
     - Slack before (ps)
     - Predicted (ps)
   * - ``select``
     - ``spare_10_nand2_6``
     - 10
     - 23.1
     - 113.6
     - 114.0
   * - ``keep``
     - ``spare_10_nor2_1``
     - 10
     - 177.7 (ten gates)
     - 113.6
     - 114.0
   * - ``since0_low``, ``since0``
     - ``spare_10_aoi22_0``, ``spare_10_inv_4``
     - 10
     - 39.7, 78.7
     - 269.7
     - 176.2
   * - ``since1_low``, ``since1``
     - ``spare_10_aoi22_1``, ``spare_10_inv_5``
     - 10
     - 39.1, 78.7
     - 280.7
     - 198.8
   * - ``since2_low``, ``since2``
     - ``spare_10_aoi22_3``, ``spare_10_inv_7``
     - 10
     - 41.6, 81.8
     - 284.4
     - 201.0
   * - ``rdata8_low``, ``rdata8``
     - ``spare_9_inv_3``, ``spare_9_nand2_2``
     - 9
     - 18.4, 29.1
     - 3,532.7
     - 3,458.4

Of the candidates that a reference allows, the binding took the reset copy
``net2068`` for ``keep`` and the inverted reset copy ``net1728`` for the three
AOI22 gates, each the one with a pin nearest the spare.

Nets rerouted
-------------

The nets whose pins change are 23, as the goal's comment derived before the
route: the 10 outputs of the spare gates, the two select registers' outputs,
one reset copy and one inverted reset copy that gain loads, the three
``since`` next-state nets and the read-back's bit-8 net that lose their
registers and feed a spare, the qualified ``ID`` select, the two inverted
reset copies (``net1706``, ``net1707``) that hand ten loads to ``keep``, and
the tie nets of clusters 9 and 10. The route closed in its first round with
no net let go (``held wires: 43600 nets``), and no antenna violation.
``make eco2-nets`` finds 10 new nets, 13 with changed pins and none rerouted
beyond them. The sign-off command counts 23 against the goal of 43 (23 and an
allowance of 20 stated before the route).

Timing on the update endpoints
------------------------------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Grade, extracted
     - Predicted after binding
     - ECO 2, extracted (``eco2_endpoints.txt``)
   * - worst of the 61, setup at SS
     - 67.0 ps
     - 67.2 ps
     - 67.1 ps
   * - ``since`` bits, setup at SS
     - 269.7 ps
     - 176.2 ps
     - 152.3 ps
   * - ``reg_rdata[8]``, setup at SS
     - 3,532.7 ps
     - 3,458.4 ps
     - 3,456.5 ps
   * - worst of the 61, hold at FF
     - 53.9 ps
     - 50.2 ps
     - 52.3 ps

The block's figures do not move: the flow's final report of ECO 2 equals the
grade's (vclk +34.4 ps, hold +3.3 ps at FF in the flow's report), and the
sign-off command reads vclk +40.1 ps at SS and hold +2.26 ps at FF, as for the
grade (run ``eco2-a-partial``).

The shared net ``eco2_keep`` (the NOR2 of the reset and the select) drives the
reset-gating inputs of ten next-state gates. Its load and worst transition at
SS were read with ``make eco2-keep-report`` on the layout and extracted SS
parasitics of the release sign-off run ``release-2.1-eco2``, against the
limits in the kit's SS Liberty. The sign-off report itself lists only the
worst pin of the whole design for each limit.

.. list-table::
   :header-rows: 1

   * - ``eco2_keep``, SS
     - Figure
     - Liberty limit
   * - Load on ``spare_10_nor2_1/Y`` (NOR2x1, RVT)
     - 9.04 fF (4.53 fF of pins, 4.51 fF of wire)
     - 46.08 fF (``max_capacitance`` of the output)
   * - Worst transition, at ``_53396_/A`` (AND2x2)
     - 149.1 ps
     - 320 ps (``max_transition`` of the input)

Frozen and mask
---------------

``[frozen]`` (run ``eco2-a-partial``) passes 7 of 7 items with ports, pins,
pin order, outline and base layers kept and M8 and M9 held: cells added,
removed, moved and resized are all 0, and nets rerouted 23. The mask report
(``make eco2-checks``) compares the two GDS files by XOR::

    layer                 L/D        XOR_um2  polygons
    M2 drawing           20/0       1.227150       157
    V1 drawing           21/0       0.060912       188
    V2 drawing           25/0       0.079056       244
    M3 drawing           30/0       2.436570       170
    V3 drawing           35/0       0.060912       141
    M4 drawing           40/0       3.976512        95
    V4 drawing           45/0       0.040896        71
    M5 drawing           50/0       2.829984        49
    V5 drawing           55/0       0.022272        29
    M6 drawing           60/0       1.477952        19
    V6 drawing           65/0       0.010240        10
    M7 drawing           70/0       1.483200         5

    MASK PASS: only metal and via layers differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

M1 does not change, because the new wires and the tie nets' shorter ones lie
on M2 and above. The report cannot see labels, and an identical cell moved
onto another identical cell's place would pass it; ``[frozen]`` base layers
covers both.

.. image:: eco2_spares.png

The picture shows the used spares (highlighted, clusters 10 at the top and 9
at the bottom) and the wires of the 23 nets, with every other net's wires
left out.

Checks
------

``make eco2-checks`` (run ``eco2-checks-a``) passes every check it runs:

- reset simulation on the RTL and the routed netlist with ``field_cut`` held
  at 1 through the vclk reset and the bus at the ``ID`` address, and its two
  bad RTL cases (force behind the reset gating, ``ID`` term from the address
  alone) fail it;
- scan simulation of all 16 chains, the 96 spare flops in them;
- clock report: vclk skew 19.1 ps against the derived 29.9 ps, SLVT 3.5%;
- drop cross-check, equivalence of the routed netlist to the RTL with both
  patches (1,266 of 1,266 compare points), hold census (272 hold cells);
- spare census of the spares left (``--left``: 10 gates in use), and the
  mask report with its 12 tests.

Stage margins are not run, because ECO 2 has no tree stage, and the
correlation belongs to the grade's flow, whose global route ECO 2 does not
repeat.

The sign-off command's mutants check drew no mutant in the new logic, so
13 were written into copies of the RTL (wrong select, each forced field dropped,
``since`` 6, force on other sources, the override removed and others). The
new tests catch all but one, the force placed behind the reset gating. That
one cannot be seen at the ports, because ``field_cut`` clears at the first
reset edge and the reset lasts at least 8 cycles. The reset simulation's
held ``field_cut`` case is the check for it.

What failed on the way
----------------------

- The first cones run stopped, because the grade's 96 spare flops are
  registers that the new netlist lacks. The proof now takes them as cells
  that no netlist holds (``--spares``).
- The spare map's own netlist writer gave the macros' bus pins bit by bit,
  which the netlist reader refused. Buses are now written back as
  concatenations.
- The first binding counted 53 endpoints from the pins it moves. The proof
  finds 61, since ``partner`` and ``mixed`` change with no pin moved, so the
  endpoints now come from the cones report.
- The binding stopped (ODB-0372) when a spare's input left its tie net, which
  the grade holds ``dont_touch``. The hold is lifted for the disconnect alone.
- The first reset simulation with ``field_cut`` held at 1 passed a design with
  the force behind the reset gating, because the force ended with the reset
  port while the synchronizer kept the reset for two more edges. It is now
  held four edges past the release, and the bad case fails.
- The first testbench patch gave the five tests runs of their own, 17 in
  all, and the design check allows 12. The tests now run after the film,
  sources, edges and resets tests in those runs, each after both resets.

