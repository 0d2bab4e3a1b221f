The derivative with 256x128 line stores
=======================================

The derivative ``dei_top_m128`` is ECO 2's function (version 3, ``ID``
0xDE100307) laid out anew at 909 ps in release 1.1's slot, with the F(n) and
F(n-2) line stores each in two ``fakeram_256x128`` macros and the history in
one ``fakeram_256x64``: five macros instead of nine, and the same 81,920 bits
of line store. Its sources are ``rtl/`` with ECO 1's, ECO 2's and then its own
patch (``grades/m128/rtl.patch``), applied to a copy in ``build/m128/src``. It
runs the block's stages in ``build/m128`` with the block's constraints, its
own settings (``grades/m128/settings.tcl``), floorplan and global placement
scripts, and its sign-off configuration (``signoff/dei_top_m128.toml``).
The specification (``doc/spec.rst``, Line stores and the one-cycle read)
gives the store and the flow release (``doc/flow.rst``, The derivative with
256x128 line stores) the configuration; this note keeps the runs and the
figures.

The line store
--------------

Pair x of a line sits in macro (x div 2) mod 2 of its store, at word x div 4,
in the low or high 40 bits. An even beat reads the word of pairs x and x+1 and
the macro keeps ``ce_in`` and its address at the odd beat, so the read data
stays defined for pair x+1. At the even beat the incoming pairs x-2 and x-1
are written as one word into the other macro, pair x-2 waiting one beat in a
40-bit staging register. A 4:1 select (two macros, two halves) feeds the window
head in the next cycle. The last word is written on the flush beats, and the
48 unused bits of each word are written as 0. The model
``models/fakeram_256x128.sv`` has the kit's pins and the released model's rule:
read data is unknown in any cycle after a cycle without ``ce_in``.

The unit bench (``tests/store_tb.sv``, ``make m128-store-sim``) drives the
released store and the derivative's side by side from the same random beats
and compares both with a reference of the line, at every beat that the window
head takes. It draws line lengths of 32, 33, 34, 959, 960, 1,023 and 1,024
pairs and random ones, back-to-back lines and fields, stalls between the two
beats of a word and inside the flush, padded lines, and vclk resets in
mid-line. On the layout of run m128-d each of the four seeds compares about
36,000 reads (36,846, 34,610, 35,651 and 35,901) over 648 to 742 lines, with
15 to 27 resets. ``make test-m128-store-sim`` runs it on bad stores, each of
which must fail with its own message: the repeat read dropped (read data
unknown at pair 1 of a 32-pair line), the even beat's write into the macro it
reads (the stores differ at pair 0), the last word of an odd line never
written (the stores differ at pair 32 of 33), a store that does not compile,
and a missing store. All six cases behave as expected (run m128-checks-d).

The main bench with ECO 1's and ECO 2's patches runs unchanged on the
derivative's RTL. In the sign-off run signoff-m128-d all twelve runs pass,
with latency 18 cycles and 994 cycles for the largest line; coverage is 100%
of lines and 99.2% of branches, and the mutants check catches 30 of 30 and 20
of 20 with the gate testbench (90% and 90% by the main testbench alone, as
in release 1.1). No mutant of the new store survived, so the bench needed no
patch of the derivative's.

Floorplan as built
------------------

Release 1.1's outline (core 175.01 x 133.92 um), ports, pin shapes, pin
order and M8 and M9 straps are copied from its final layout and held by
``[frozen]``. The five macros stand upright in one row flush with the north
edge, from the west (core coordinates, the macros' feet at y 49.92 um):

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - x (um)
     - Pins face
   * - ``u_hist``
     - ``fakeram_256x64`` (16.72 x 42 um), foot at y 91.92 um
     - 0 to 16.72
     - east
   * - ``u_store_cur`` macro 0
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 30.73 to 47.45
     - east
   * - ``u_store_cur`` macro 1
     - ``fakeram_256x128``
     - 61.45 to 78.17
     - west
   * - ``u_store_prev`` macro 0
     - ``fakeram_256x128``
     - 78.25 to 94.97
     - east
   * - ``u_store_prev`` macro 1
     - ``fakeram_256x128``
     - 108.97 to 125.69
     - west

The row is 125.7 um long with three 14.0 um pin channels: after the history
macro, between the F(n) pair and between the F(n-2) pair, whose outer sides
stand back to back. The west edge is clear of macros from the core's foot to
91.92 um, where release 1.1's ``dma_``, ``reg_`` and ``scan_`` pins lie. Of
release 1.1's west pins, 39 lie above that, beside the history macro. M5 to
M7 are obstructed over the history macro, short of its pin edge by 1.2 um, so
the router reaches those pins along the die edge. The obstructions are made
after the grid, which would otherwise drop its straps and vias over the
macro. The router counts 25 contacts of the M5 supply straps with those
obstructions, which are not drawn in the GDS; the sign-off
DRC of the GDS is clean.

The grid below M8 is the block's with M5 straps across the row, so that each
macro's M4 supply pins are crossed. The band under the 84 um macros is 49.92
um deep and the east end, x 125.7 to 175.0 um, is at full height. No region
or fence guides a unit: the global placement script places only pass-through
stage two, and the placer arranges the rest by its nets. In the layout that
is signed off (``runs/m128_placement.png``) the register file ``u_regs``
fills the band's west end under the history macro, beside the ``reg_`` pins
of the west edge; the cadence unit ``u_cadence`` spreads along the south of
the band and into its south-west corner; the motion detector, the
interpolators, the film blend and the output register ``u_out`` stand in the
east end, ``u_out`` at the east edge by the ``scl_`` pins. The input register
``u_in`` stands in the pin channels beside the F(n) macros and under them,
and each window head at the foot of its pair's channel. Release 3.0's record put the
cadence unit and the register file in the east end as well, which no
script asked for and the layout does not show. They were not guided there
because nothing called for it: timing closed with the placer's own
arrangement (vclk +86.1 ps at SS), and the register file beside its own
pins keeps the ``cfg_clk`` register bus short. Pass-through stage two (288 registers
and their inverters) stands FIRM in the top twelve rows of the band, under
its pins' x, with its output buffers beside the registers, and its wires
cross the 84 um macros on M5 and M7.

The floorplan check (``make m128-place-check``) holds the order, masters,
orientations, channels, back gap and channel mouths of the row, the west
span clear of macros, west pins beside a macro only where it is obstructed,
and no wire of a west pin over a macro; its six bad floorplans each fail it.

What placement showed
---------------------

Run ``m128-a`` (working checkouts from c7a48fb to 8b1f675) placed the first
floorplan. Placement estimated vclk at +6.1 ps with the placer's own
position for pass-through stage two, which it put up the pin channels; the
wires from there to the ``pt_out_`` pins then crowded the strip above the
macros, and global routing ended with 20 gcell edges over the adjusted
capacity there. With stage two FIRM in the band's north side (8b1f675) the
global route ended with no edge short of tracks. The routed layout of
m128-a still had 25 of the 294 nets of release 1.1's west pins running over a
macro (24 beside the history macro, and vclk's port net over the F(n) pair,
where the tree builder had put its root buffer). Run ``m128-b`` (working
checkout of e4f76f6) obstructed M5 to M7 over the history macro and stood
the west clock ports' root buffers beside their pins: all 294 routed, none
over a macro. Its sign-off stopped at the sdc check, which wanted the 10%
derate of the typical-only macro views on the 256x128 master too
(0eab6f3). Runs ``m128-c`` (working checkout with the content of 0eab6f3) and
``m128-d`` (clean clone of bb4dcc5, 8 threads, the layout that is signed off)
gave the same figures.

On m128-d, stage by stage at the slow corner (the block's margins at 909 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - vclk WNS
     - Below margin
     - LVT, RVT, SLVT
     - Cell area
     - Utilization
   * - Placement, estimates
     - 68 ps
     - -7.0 ps
     - 30
     - 14.5%, 81.9%, 3.6%
     - 7,568.2 um2
     - 59.3%
   * - After the tree, before repair
     - 68 ps
     - -43.6 ps
     - 95
     - 16.3%, 80.1%, 3.5%
     - 7,823.5 um2
     - 60.3%
   * - After the tree's repair
     - 68 ps
     - +84.8 ps
     - 0
     - 17.7%, 80.5%, 1.9%
     - 7,831.4 um2
     - 60.4%
   * - Global route, after repair
     - 57 ps
     - +84.3 ps
     - 0
     - 17.6%, 80.5%, 1.9%
     - 7,838.9 um2
     - 60.4%
   * - Final (after the ECO stage), extracted
     - 14 ps
     - +80.1 ps
     - 0
     - 17.6%, 80.5%, 1.9%
     - 7,840.0 um2
     - 60.4%

At placement the worst vclk path is in the cadence unit in the east end
(``u_cadence.run_fd[10]``), not in the store or the band, and release 1.1's
placement read -9.7 ps at the same stage. The line-store read and the
``pt_out_`` exit kept wide margins from placement on. ``make
m128-port-report`` gives each port bus's worst setup slack at the slow
corner: ``pt_out_data`` +295.4 ps at placement and +256.9 ps on the final
extracted layout, within its 450 ps exit budget with 57% of it to spare;
``dma_data`` +225.2 and +127.0 ps; ``scl_ready`` +147.9 and +164.3 ps. Global
routing's first routes overflowed 2,239 gcell edges, and its rip-up ended
with 2 tracks over the adjusted capacity on 2 edges and no edge short of
tracks, as in the block; the final congestion report shows no overflow on
any layer (usage 13% on M2, 23% on M3, 26% on M4, 18% on M5, 26% on M6 and
16% on M7). The band's tightest area lies at the foot of the east F(n-2)
macro's corner, (124.3, 54.7) to (126.5, 57.0) um in die coordinates, at 82%
of what detailed routing can fill, and no part of the die is above 100%.

Closure by class
----------------

Setup. The tree's repair took vclk from -43.6 to +84.8 ps while SLVT fell
from 3.6% to 1.9% of the instances; no later stage lost more than 4.7 ps. The stage
margins check finds none of 26,503 endpoints that met the margin after the
tree and failed after extraction (largest loss 140.3 ps, at a write-data pin
of an F(n-2) macro, which keeps its slack).

Hold. The flow's report gives vclk +3.1 ps at FF and +18.3 ps at SS. The ECO
stage found -0.7 ps at FF after detailed routing and added 21 hold buffers
to its 3 ps margin. The hold census counts 477 hold cells (568 in release
1.1): 201 on macro inputs, 50 on scan-in pins, 218 on input-port paths and 8
others.

Ports and clocks. Each clock's port registers lie within 12.6 ps (vclk),
6.3 ps (fclk) and 5.3 ps (cfg_clk) of each other at SS. The clock report
gives vclk skew 27.1 ps against 30 ps, at 249.0 to 276.2 ps of insertion, and
SLVT on 881 of 42,821 cells (2.1%).

Drop. The project's cross-check gives 1.02% on VDD and 1.00% on VSS with
5.0 mW for each 256x128 macro and 2.5 mW for the history macro.

Spares. 24 clusters of 42 cells (1,008 cells, 119.7 um2, 96 flops), the
farthest point of the placeable core 22.6 um from a cluster, at the core's
south-west corner. The vclk chains hold 814 and 815 flops, fclk's 576 and
cfg_clk's 883; the scan simulation shifts all 16 chains.

Sign-off
--------

The sign-off command on ``signoff/dei_top_m128.toml`` (run
``signoff-m128-d``, clean clone of bb4dcc5, the m128-d layout, ``--record``,
28 minutes) gave SIGNOFF PASS with 29 checks, and wrote the derivative's rows
in ``runs/signoff.csv``. The release run ``release-3.0-m128``, part of
``make signoff`` on the release commit (run signoff-16), rebuilt the same
layout and gave SIGNOFF PASS with the release bars, 30 checks with the
record compared, every figure equal. ``signoff_excerpt_3.0.txt`` holds the
verdict lines of both.

- Setup at SS: vclk +86.1 ps (``u_window.win_bw[280]`` to
  ``u_motion.bw_flat6[11]``), shift mode +569.8 ps.
- Hold: +0.99 ps at FF, on a write-data pin of an F(n-2) macro
  (``u_in.live_data[151]`` to ``wd_in[71]``), 2.1 ps below the flow's +3.1
  ps, as on the grade; +19.3 ps at SS.
- Clocks: vclk port registers within 9.8 ps of their mean, skew 24.8 ps,
  clock slew 24.1 ps at most.
- Static drop 0.86% (6.02 mV) on VDD and 0.95% (6.66 mV) on VSS.
- Workload power 63.41 mW at TT: macros 37.59 mW, clock network 7.18 mW,
  leakage 0.67 mW. The block's release sign-off in run signoff-16 gives
  74.40 mW, of it 49.67 mW in its nine macros, 6.23 mW clock and 1.19 mW
  leakage. The kit's views give the 256x128 and the 256x64 macro the same
  energy per access and the same leakage (128.9 uW), so the macros' part is
  an estimate that the wider word does not raise: the leakage falls by the
  four macros left out (0.52 mW), and the macro part by 12.08 mW.
- ``[frozen]``: no change of ports, pins, pin order, outline, M8 or M9
  against release 1.1's final layout.
- Routing: no open, short or router violation, no signal above M7 (wire on
  M2 to M7, 334,960 um); DRC 0 violations of the deck's 258 rules; LVS pass,
  with the macros as black boxes taken at their LEF pins.
- Equivalence, reset, scan and the project checks: see run m128-checks-d
  above (``make m128-checks``).

What failed on the way
----------------------

- Pass-through stage two left to the placer: 20 gcell edges over the
  adjusted capacity in the strip above the macros (m128-a). Fixed at the
  cause by placing it under its pins.
- 25 of 294 west pin nets over a macro (m128-a), caught by the floorplan
  check on the routed layout. Fixed by the obstructions over the history
  macro and the clock root buffers beside their ports (m128-b).
- The sign-off sdc check on the 256x128 master's typical-only view, whose
  derate named only the 256x64 master (m128-b's sign-off). Fixed in the
  constraints for every fakeram master.
- The correlation: 58.9% of 4,644 nets over 20 um have global-route
  capacitance within 10% of extraction, against 90% (block 58.4%); the vclk
  WNS from the two agrees within 3.7 ps. It stays a listed miss, with the
  block's cause.

Pictures
--------

``m128_placement.png`` (and ``m128_placement_small.png``) show the final
placement coloured by unit with the macros labelled by store, and
``m128_final.png`` the routed layout, both drawn from m128-d
(``make m128-pictures``).
