Release 3.1: a 6 ps hold margin
===============================

A chip top times each block flat with its own clock tree, and the sign-off
command's notes on closing report hold inside a block 4 to 6 ps worse there
than alone. Release 3.0's layouts had +1.35 ps (the block), +1.64 ps (ECO 1),
+2.26 ps (the grade and ECO 2) and +0.99 ps (the derivative) at FF. Release
3.1 gives every hold endpoint, functional and shift, at FF and SS, 6 ps at
sign-off over the constraints' 8 ps uncertainty on the block, ECO 1, the
derivative and ECO 2. The grade is release 2.0's base, whose masks the premium
SoC holds, and is signed off as released with its +2.26 ps. The procedure is in
the flow release (``doc/flow.rst``, Hold margins).

Why the flow read hold better than sign-off
-------------------------------------------

The flow's final report read FF hold 0.5 to 2.1 ps above sign-off on every
release 3.0 layout, although it already read one SPEF a corner. The fast
corner's endpoints were timed on release 3.0's block three ways and compared
one by one with sign-off's figures of run signoff-16 (the lower of its
functional and shift runs), with ``scripts/hold_compare.py``:

- the flow's own session (merged mode ``constraints/flow.sdc``, both scenes
  loaded) on the router's own extraction, as the final report read it;
- the same session on sign-off's SPEF of that layout;
- OpenSTA alone with ``constraints/func.sdc`` on each SPEF.

The worst 200 endpoints of sign-off, by class, the flow minus sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Router's extraction: mean, range
     - Sign-off's SPEF: mean, range
   * - Scan in
     - 157
     - +0.59, -0.93 to +2.10
     - +0.00, -0.08 to +0.09
   * - Macro input
     - 26
     - +1.77, -5.25 to +3.73
     - -0.76, -6.62 to +0.06
   * - Register to register
     - 12
     - +0.27, -0.19 to +0.63
     - -0.05, -0.06 to -0.05
   * - Port register
     - 5
     - +1.24, +0.03 to +2.15
     - +0.27, -0.27 to +0.46

Worst: sign-off +1.35 ps, the flow +3.24 ps on its own extraction and +1.36 ps
on sign-off's. OpenSTA alone gave +1.35 ps on sign-off's SPEF and +3.17 ps on
the router's, so the timers agree and the parasitics differ. The macros'
typical-only views carry the constraints' own 10% derate in both, and the
mode is not the cause either (below). No clock-gate
enable or output port is among the worst 200, and the flow times every
endpoint that sign-off does (26,279 in both).

The router's extraction gives the clock nets less delay. On the worst path
(``u_in.live_data[42]`` to ``wd_in[2]`` of an F(n) macro) the capture clock
reached the macro 2.3 ps later on sign-off's SPEF, spread over the tree's
wires and the buffers they load, up to 0.8 ps a segment, while the data
arrived 0.5 ps earlier. Macro
inputs hang at the end of the longest branches, so they lost most. Sign-off
extracts with OpenRCX and the kit's rules after giving each via layer the
platform's cut resistance. The flow's extraction as sign-off extracts
(``scripts/extract.tcl``) writes the same SPEF byte for byte but for its date.

The negative outliers on sign-off's SPEF are the merged mode: with ``scan_en``
free the flow also times paths that neither sign-off mode has, such as the
history macro's address from ``read_word`` (+1.59 ps in the flow, +7.99 ps at
sign-off from ``queue_word``). They make the flow stricter, never kinder.

Fix. The ECO stage judges the routed design on ``detail_route_rcx.spef`` and
the final report reads ``final_rcx.spef``, both written by
``scripts/extract.tcl`` from the stage's DEF. The grade keeps its released
ECO stage on the router's extraction (``eco_parasitics router``), so its DEF
stays release 2.0's byte for byte, and ECO 2's binding keeps the grade's
``final_slow.spef`` and ``final_fast.spef``, which ``flow/final.tcl`` still
writes. ``make hold-agreement`` holds the final FF and SS figures to sign-off's
within 0.5 ps; it fails on release 3.0's block (+3.2 against +1.35 ps).

The repair
----------

The ECO stage times the routed database on ``detail_route_rcx.spef`` and
puts an HB1xp67 delay cell in front of every hold endpoint below 7 ps at FF
or SS, placed at that pin (``flow/hold_margin.tcl``), then legalizes with
every other cell locked and routes only the new cells' nets. The registers
that inputs reach keep 8 ps in all, which their earlier repairs gave them
already. The repair ran from release 3.0's routed database on the block and
the derivative, and in ECO 1's own ECO stage after ECO 1 was made again on the
block's new final database. ECO 2 took spare cells (below). No endpoint that
took a cell had under 40 ps of setup at SS, so every cell is RVT, and
``final_hold_cells.txt`` lists each with its endpoint's hold and setup on the
extracted layout.

.. list-table:: Hold cells by endpoint class
   :header-rows: 1

   * - Configuration
     - Cells
     - Scan in
     - Macro input
     - Register D
     - Least setup at SS of those endpoints
   * - ``dei_top``
     - 81
     - 49
     - 31
     - 1
     - 204.7 ps
   * - ``dei_top_eco1``
     - 85 (4 its own)
     - 52
     - 31
     - 2
     - 204.7 ps
   * - ``dei_top_m128``
     - 130
     - 85
     - 45
     - 0
     - 221.0 ps
   * - ``dei_top_g13_eco2``
     - 64 endpoints, spares
     - see below
     -
     -
     - 343 ps

Against release 3.0's layouts (``scripts/layout_changes.py`` and
``scripts/eco_nets.py`` on the two final DEFs; sign-off figures of release
3.0 from signoff-16, of release 3.1 from runs block-31-a, eco1-31-a,
rec31-m128b and eco2-hold-3, ``--only slack`` but rec31-m128b):

.. list-table::
   :header-rows: 1

   * - Configuration
     - FF hold
     - SS hold
     - Setup at SS
     - Cells
     - Nets
     - Cell area
   * - ``dei_top``
     - +1.35 to +7.02 ps
     - +21.66 to +19.65 ps
     - +89.4 ps, unchanged
     - 81 added; release 3.0's 16 ECO hold cells gone and its 27 resized
       input buffers back at their routed size; none moved
     - 81 new, 16 removed, 69 reconnected, 36 rerouted
     - 7,658.9 to 7,663.1 um2
   * - ``dei_top_eco1``
     - +1.64 to +7.06 ps
     - +21.66 to +21.28 ps
     - +89.4 ps, unchanged
     - against the block's new layout 135 added (the patch's 131 and 4 hold
       cells) and 91 removed; against release 3.0's ECO 1, 85 added, 16
       removed, 30 resized, none moved
     - against the block's new layout 588; against release 3.0's ECO 1, 490
       (316 rerouted, 279 of them neighbours of the changed nets)
     - 7,665.8 to 7,670.3 um2
   * - ``dei_top_m128``
     - +0.99 to +7.06 ps
     - +19.31 ps, unchanged
     - +86.13 ps, unchanged
     - 130 added; release 3.0's 21 ECO hold cells gone, 5 input buffers
       back at their routed size, 4 leaf clock buffers one flavour slower
       (the skew trim); none moved
     - 130 new, 21 removed, 118 reconnected, 5 rerouted
     - 7,840.0 to 7,846.5 um2
   * - ``dei_top_g13_eco2``
     - +2.26 to +6.52 ps
     - +16.03 to +16.02 ps
     - +40.069 to +40.065 ps
     - none added, removed, moved or resized; 86 spares connected
     - 86 new, 83 reconnected
     - 7,760.4 um2, unchanged
   * - ``dei_top_g13``
     - +2.26 ps, as released
     - +16.03 ps
     - +40.07 ps
     - none
     - none
     - 7,760.4 um2

Workload power of the record runs against signoff-16: the block 74.40 to
74.41 mW, ECO 1 74.40 to 74.41 mW, the derivative 63.407 to 63.408 mW,
ECO 2 83.189 to 83.211 mW.

The block's and the derivative's SS hold moved because release 3.0's ECO,
which repaired to 3 ps on the router's extraction, had resized input buffers
that this ECO leaves at their routed size. The derivative's routed FF figure
came out 0.4 ps under the 7 ps on the flow's report (+6.6 ps) and 0.06 ps
over it at sign-off, the merged mode's stricter paths again.

The grade's metal change
------------------------

ECO 2's gates are checked on their extraction, and two passes then bind
spares at the capture pins of the endpoints below 6.5 ps
(``flow/eco2_hold.tcl``): a spare BUFx4 or a pair of spare INVx2, the nearest
by added wire, taken only if it adds at most 60 um, keeps every endpoint's
setup at SS above 20 ps on estimates and breaks no slew or capacitance
limit. Each pass is routed with every other net's wiring held
(``flow/eco2_hold_route.tcl``), and the second takes the endpoints that the
first pass's new wires moved below the margin (``addr_in[5]`` of a store
macro from 7.0 to 4.8 ps, ``wd_in[14]`` from 6.6 to 6.5 ps). ECO 2's check
then holds 6.0 ps on the routed change's extraction.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 2
   * - Endpoints below 6.5 ps on extraction
     - 60 (56 at sign-off), and 2 that a binding moved below
   * - Spares bound
     - 42 BUFx4 and 22 INVx2 pairs at 64 endpoints (62 and 2 in the two
       passes); none unreachable
   * - Added wire per spare
     - median 15.6 um, largest 46 um
   * - Nets
     - 169 of the hold change (86 spare outputs, 62 endpoint nets, 21
       cluster tie nets); none let go by the router, both routes closed in
       their first round
   * - Setup of the endpoints that took a spare
     - least 343 ps; the most lost on one, 91 ps (``u_window.win_fw[101]/SI``,
       602.5 to 511.7 ps)
   * - Proof against ECO 2's gates
     - 39,534 compare points equal (``make eco2-hold-equal``); fails on a
       netlist with one inverter pair bypassed
   * - Mask report against release 2.0's GDS
     - MASK PASS, M2 to M7 and V1 to V6 alone; no M1 wire or patch in the
       final DEF
   * - Spares left
     - 54 BUFx4 and 144 INVx2 (none in clusters 0, 1, 4 and 15 for buffers,
       0 and 5 for inverters), and every flop, NAND2, NOR2, AOI22 and OAI22

.. image:: eco2_hold.png
   :width: 600

The picture shows the spares that the change bound and their new wires over
the grade's core (``make eco2-hold-picture``).

The flat harness
----------------

``make flat-harness`` times a configuration's final netlist and its
``final_rcx.spef`` (read with ``-path u_dei``) under a top tree for each clock,
with one kit register per neighbour port bit clocked from the same tree at the
block's mean arrival, in OpenSTA, functional mode, 5% OCV, the block's
uncertainties, one corner a session, flat and alone side by side. The stated
top clock conditions and the tree are in ``doc/integration.rst`` (Flat timing
at a top).

.. list-table:: Internal hold endpoints, flat against alone
   :header-rows: 1

   * - Layout, corner
     - Endpoints flat, alone
     - Loss, p99.9 and worst
     - Worst flat
     - Verdict
   * - Release 3.0 derivative, FF
     - 25,740, 25,740
     - 0.01, 0.01 ps
     - +0.99 ps
     - pass
   * - Release 3.0 derivative, SS
     - 25,740, 25,740
     - 0.01, 0.03 ps
     - +19.31 ps
     - pass
   * - Release 3.0 block, FF and SS
     - 25,496, 25,496
     - 0.05 and 0.15, 0.06 and 0.16 ps
     - +1.35, +21.66 ps
     - pass
   * - Release 3.1 block, FF
     - 25,496, 25,496
     - 0.05, 0.06 ps
     - +7.02 ps
     - pass
   * - Release 3.1 ECO 1, FF
     - 25,520, 25,520
     - 0.05, 0.05 ps
     - +7.06 ps
     - pass
   * - Release 3.1 derivative, FF
     - 25,740, 25,740
     - 0.01, 0.01 ps
     - +7.06 ps
     - pass
   * - Release 3.1 ECO 2, FF
     - 25,616, 25,616
     - 0.07, 0.07 ps
     - +6.52 ps
     - pass

The timer's common-path credit takes out the whole shared top tree, and the
top changes only the slew at the block's root buffer, so no internal endpoint
lost more than 0.16 ps at either corner. The 4 to 6 ps of the sign-off
command's notes was not reproduced, and release 3.0's derivative, which the
plan expected to fail flat, passes at +0.99 ps. The margin stays at 6 ps: it
covers what the harness does not model (crosstalk on the top's feed,
distance-based derates, top jitter). The harness is kinder than a real top in
those respects, and in its three identical trees and the neighbour branch
trimmed per corner. Its alone figures equal sign-off's per endpoint within
0.0005 ps on register-to-register paths. Flat and alone together take one to
one and a half minutes a corner.

Port paths are reported, not judged. Into the neighbours' kit registers
(12.9 ps hold at FF) the block's outputs read down to -0.00 ps on the block,
-1.07 ps on ECO 1 (27 endpoints) and -2.92 ps on ECO 2 (19, ``scl_data``),
since the block's minimum output delay of 0 covers no receiver's hold time;
the integration notes give that to the top. The harness's six bad cases fail
(``make test-flat-harness``, in CI): a missing SPEF, a session time-out, top
clocks left ideal, a bare tree without repeaters or wire (42.7 ps of
insertion against 150 to 210 ps), and four hold cells of the block bypassed
(4 endpoints below 0, worst -15.38 ps at ``u_hist.u_sram.u_macro/wd_in[14]``).

DRC windows
-----------

The sign-off command's DRC checks 51 of the die's 252 windows (18 x 14
squares of 9.96 x 9.87 um) a run, drawn by its seed. On the block's release
3.1 layout ten further draws ran side by side with seeds 11 to 20, fixed
before the first started (runs block-drc-11 to block-drc-20,
``signoff run signoff/dei_top.toml --only drc --seed N -j 1``, about an hour
each on one core): every draw passed with no marker. ``make drc-windows``
reads each clip's window from its shapes. The ten draws together checked
165 of the 252 windows; 87 were checked by none. Draws are not even: windows
over the line-store macros (the F(n) store along the north edge and the
F(n-2) store along the south edge at the west), and the die's west and east
columns, were rarely drawn, while the logic in the middle of the die was
drawn again and again. The map below shows the checked windows (``#``) from the north
edge down; ``build/checks/drc_windows.txt`` lists the unchecked ones.

::

    .###...#...#......
    ......##...#.#....
    ..#........#######
    ..##..#..#.#######
    #.###.##.#########
    ##################
    ##################
    .#################
    #################.
    .#####.#########..
    ..#.....#########.
    .......#.########.
    .#....##..######..
    ..###.##.##..###..

With the draw of the block's record run (rec31-block, its default seed) the
union is 168 windows, and 84 unchecked.

Read the same way, release 3.0's five draws on the derivative (m128-drc-2 to
-5 and signoff-16) covered 134 windows, where release 3.0's record estimated
about 128 from the clips' extents.

Hand-off views
--------------

The views of the block, ECO 1, the derivative and ECO 2 were written again
from their release 3.1 layouts (``make views``, ``make eco1-views``,
``make m128-views``, ``make eco2-views``), each Liberty view in a session of
its own corner, and their SPEF files are now the final layout's
``final_rcx.spef``, byte for byte. The LEF, Liberty and netlist checks passed
on all four.

What failed on the way
----------------------

- The ten DRC draws with one core each took about an hour side by side; the
  first window reader placed a window by the median of its layers and put
  two clips beside a macro into one window, and the next by its shapes'
  centres could not decide windows whose cells stand at an edge. Each was
  caught by the reader's own check and the reader changed.
- ECO 2's first binding held port registers to 14 ps and took spares 130 to
  190 um away, which broke the 320 ps slew limit at SS once routed: the
  binding now reaches 60 um at most, and port registers keep 8 ps in all, as
  in the block's ECO. A retry bug left released spares out of later choices.
- The block's first ECO at the new margin held port registers to 15 ps and
  added 274 cells, 163 of them on pass-through registers that already had 8
  ps; the repair now gives them only what the margin exceeds their 8 ps by.
- Two project-check runs started side by side on one build folder raced on its
  content stamps and stopped; they were run again one after the other.
- The derivative's clock report (``make m128-checks``, run checks-31) failed
  at 30.3 ps of vclk skew against the 29.5 ps of its census target and the
  specification's 30 ps, where it read 27.1 ps in release 3.0 on the same
  tree: the checks' extraction now carries the cut resistances (sign-off's
  own skew figure is 24.8 ps). The earliest sinks were 29 history and input
  registers on four leaves of one gate's branch, 2.5 to 3 ps ahead of the
  rest. The ECO stage now trims the skew before the hold repair: those four
  leaf buffers went from LVT to RVT, in place, and the clock report reads
  27.3 ps (run checks-31b). The derivative was rebuilt with it (its final DEF
  d4aa32e4...367df0), and its record run repeated (rec31-m128b); the other
  layouts came out byte for byte as before.
- Not run: the release's ``make signoff SIGNOFF_FLAGS=--release`` as the
  first run of a session, which the next session starts with.

