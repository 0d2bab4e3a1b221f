Runs
====

One row per run that reached a stage worth recording. Setup figures are at the
slow corner (SS, 0.63 V, 100 C, 5% OCV), hold at the fast corner. Placement
figures use placement wire estimates and ideal clocks; final and sign-off
figures use extracted parasitics. Figures through the macros rest on their
typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - vclk WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances, cell area
   * - ``place-d5``
     - e011f6b
     - placement
     - +16.3
     - 0
     - ideal clocks
     - not run
     - not run
     - 39,756; 6,836.6 um2
   * - ``place-d7``
     - 2f0c4ec
     - placement
     - +56.9
     - 0
     - ideal clocks
     - not run
     - not run
     - 43,567; 7,377.1 um2
   * - ``route-d5``
     - 2f0c4ec, flow by hand
     - final, extracted
     - +54.7
     - 0
     - +9.0
     - 0
     - 3 router markers
     - 44,373 cells
   * - ``signoff-1``
     - a9c531d, flow in progress
     - GDS, whole sign-off
     - +45.7
     - 0
     - +5.8
     - 0
     - 0
     - FAIL: structure, crossings, record; bench not built
   * - ``signoff-2``
     - 83ac723, flow in progress
     - GDS, whole sign-off
     - +74.8
     - 0
     - +7.4
     - 0
     - 0
     - FAIL: record only
   * - ``signoff-3``
     - 8b36047
     - GDS, whole sign-off
     - +74.4
     - 0
     - +8.7
     - 0
     - 0
     - 48,265 instances; 7,738.1 um2; FAIL: record only
   * - ``signoff-4``
     - d82bbd2
     - whole sign-off with ``--record``
     - +74.4
     - 0
     - +8.7
     - 0
     - 0
     - SIGNOFF PASS; figures file written
   * - ``signoff-5``
     - f2fe3a4
     - ``make signoff``: GDS, whole sign-off, project checks
     - +76.4
     - 0
     - +8.6
     - 0
     - 0 (router markers 0)
     - 48,496 instances; 7,759.6 um2; SIGNOFF PASS; correlation check fails
   * - ``signoff-6``
     - 8165c05
     - whole sign-off with ``--record`` on the signoff-5 layout
     - +76.4
     - 0
     - +8.6
     - 0
     - 0
     - SIGNOFF PASS; figures file renewed from this layout
   * - ``signoff-7``
     - 45a1d2e
     - ``make signoff`` after the second review's RTL change and bench runs
     - +72.0
     - 0
     - +9.4
     - 0
     - 0 (router markers 0)
     - SIGNOFF PASS, but the core had moved to 175.122 um wide, because the
       floorplan sized it from the new netlist; correlation check fails
   * - ``signoff-8``
     - b4b8e47
     - ``make signoff`` with the frozen outline in the settings
     - +83.1
     - 0
     - +9.0
     - 0
     - 0 (router markers 0)
     - 48,343 instances; 7,860.7 um2; SIGNOFF PASS; correlation check fails
       (59.6%)
   * - ``signoff-9``
     - d1daae6
     - whole sign-off with ``--record`` on the signoff-8 layout
     - +83.1
     - 0
     - +9.0
     - 0
     - 0
     - SIGNOFF PASS; figures file renewed from this layout
   * - ``crowding``
     - 18fef85, ``ESTIMATE_MODEL=crowding``
     - final, extracted; ``make correlation``
     - +76.4 (flow report)
     - 0
     - +6.5 (flow report)
     - 0
     - 0 router markers
     - 48,318 instances; correlation 22.4%, the fifth attempt
   * - ``pre10``
     - b4fb765 and the gate testbench, working checkout
     - sign-off without the function checks
     - +83.5
     - 0
     - +10.4
     - 0
     - 0
     - all 23 checks run pass; goals had no bench figures in this run
   * - ``signoff-10``
     - 15ac680, clean checkout
     - ``make signoff``
     - +83.5
     - 0
     - +10.4
     - 0
     - 0 (router markers 0)
     - 49,793 instances; 7,939.8 um2; SIGNOFF PASS; correlation check fails
       (59.1%)
   * - ``signoff-11``
     - 0437c65 (release 1.0), clean checkout
     - ``make signoff``
     - +83.5
     - 0
     - +10.4
     - 0
     - 0 (router markers 0)
     - same layout as signoff-10; SIGNOFF PASS, 29 checks; correlation check
       fails (59.1%)
   * - ``release-1.0``
     - 0437c65, the signoff-11 layout
     - sign-off with ``--release``
     - +83.5
     - 0
     - +10.4
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; mutants 90% and 90% by the main testbench
   * - ``census-1.0``
     - 0437c65 layout, rebuilt; scripts of bee0e99
     - hold census and clock report
     - +83.5
     - 0
     - +10.4
     - 0
     - 0
     - 5,532 hold cells, 4,438 on scan-in paths; vclk skew 49.0 ps
   * - ``recovery-1``
     - 9d059b5 before its fix of a chain's last leaf, working checkout,
       4 threads
     - flow to final
     - +78.6 (flow report)
     - 0
     - +10.6 (flow report)
     - 0
     - 0 router markers
     - 45,548 instances; 7,698.8 um2; 1,265 hold cells
   * - ``recovery-2``
     - between 9d059b5 and ce8ff5f, working checkout, 4 threads
     - flow to final
     - +81.3 (flow report)
     - 0
     - +7.9 (flow report)
     - 0
     - 0 router markers
     - 45,583 instances; 7,699.3 um2; 1,300 hold cells
   * - ``recovery-3``
     - 1f4d626, working checkout, 4 threads
     - flow to final
     - (not read)
     - 0
     - +2.4 (flow report)
     - 0
     - 0 router markers
     - 44,894 instances; 7,663.2 um2; 611 hold cells
   * - ``recovery-4`` (``dev2``)
     - 9374d51, working checkout; census of bee0e99
     - ``make signoff``
     - +89.4
     - 0
     - +0.8
     - 0
     - 0
     - 44,885 instances; 560 hold cells; vclk skew 20.4 ps; SIGNOFF FAIL on
       record alone (cell area 2.6% under the recorded figure)
   * - ``recovery-5`` (``dev3``)
     - 726084d, working checkout (73b9e0f differs in a comment and the record)
     - sign-off with ``--record``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0
     - 44,893 instances; 568 hold cells; SIGNOFF PASS, 28 checks; wrote
       ``signoff.csv``
   * - ``signoff-12``
     - 73b9e0f, clean checkout
     - ``make signoff``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0 (router markers 0)
     - 44,893 instances; 7,658.9 um2; 568 hold cells; vclk skew 20.3 ps;
       SIGNOFF PASS, 29 checks; correlation check fails (58.4%)
   * - ``views-1.1``
     - 73b9e0f, working checkout, the signoff-12 layout
     - ``make views views-check test-views-check``
     - 
     - 
     - 
     - 
     - 
     - views checks pass (setup within 0.01 ps, clock-to-output within
       0.40 ps); 13 of 13 bad cases fail
   * - ``signoff-13``
     - 48c1722 (release 1.1), clean checkout
     - ``make signoff``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0 (router markers 0)
     - same layout as signoff-12; SIGNOFF PASS, 29 checks; correlation check
       fails (58.4%)
   * - ``release-1.1``
     - 48c1722, the signoff-13 layout
     - sign-off with ``--release``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; mutants 90% and 90% by the main testbench
   * - ``eco1-a``
     - 1627db5 with an early testbench patch, working checkout
     - ECO 1 to GDS; sign-off of ``dei_top_eco1``
     - +89.4
     - 0
     - +1.5
     - 0
     - 0
     - 44,933 instances; SIGNOFF FAIL on design (13 bench runs) and record;
       628 nets rerouted
   * - ``hold-1`` to ``hold-8``
     - working checkout between 5dd4196 and a5ac224
     - ECO 1 to GDS, the route holding wiring
     - 
     - 
     - 
     - 
     - closed in four; stopped or left violations in four
     - 607 to 585 nets differ from release 1.1 (``runs/eco1.rst``)
   * - ``eco1-b``
     - a5ac224, working checkout
     - ECO 1 to GDS, ``make eco1-checks``, sign-off with ``--record``
     - +89.4
     - 0
     - +1.6
     - 0
     - 0
     - 44,933 instances; 585 nets rerouted; SIGNOFF PASS, 29 checks; wrote the ``dei_top_eco1`` rows of ``signoff.csv``
   * - ``tb-b``
     - 34b29cc, working checkout
     - sign-off of ``dei_top_eco1``, design, bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - PASS; lines 100%, branches 99.2%, mutants 30 of 30 and 20 of 20
   * - ``r11-rebuild``
     - 48c1722 (release 1.1), clean checkout
     - ``make gds``
     - 
     - 
     - 
     - 
     - 
     - final DEF byte for byte that of ``signoff-14``'s block
   * - ``signoff-14``
     - 4a38247 (release 1.2), clean checkout
     - ``make signoff``
     - +89.4 (block), +89.4 (ECO)
     - 0
     - +1.4 (block), +1.6 (ECO)
     - 0
     - 0 (router markers 0)
     - block: same layout and figures as signoff-13, SIGNOFF PASS, 29
       checks, correlation check fails (58.4%); ECO: same layout and figures
       as eco1-b, SIGNOFF PASS, 30 checks (record compared); every project
       check of the ECO passes
   * - ``release-1.2``
     - 4a38247, the signoff-14 block layout
     - sign-off of ``dei_top`` with ``--release``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; mutants 90% and 90% by the main testbench
   * - ``release-1.2-eco1``
     - 4a38247, the signoff-14 ECO layout
     - sign-off of ``dei_top_eco1`` with ``--release``
     - +89.4
     - 0
     - +1.6
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; mutants 90% and 90% by the main testbench

   * - ``g13-a``
     - working checkout after 7c6b65d (the grade's first settings, 4 threads)
     - the grade's netlists for 769 ps and 909 ps, placed and routed
       globally, pins placed anew
     - +63.1 (769 ps), +64.0 (909 ps), global route
     - 0
     - +0.2, +0.5 (global route)
     - 3 tracks on 3 edges
     - not run
     - 45,311 and 45,604 cells; 7,744.9 and 7,748.0 um2; SLVT 4.9% and 5.6%
   * - ``g13-b``
     - working checkout after 7c6b65d, 8 threads
     - the grade to GDS, pins placed anew
     - +43.3 (final report, 769 ps)
     - 0
     - +3.2
     - 3 tracks on 3 edges
     - 0 (router markers 0)
     - 45,333 instances; 7,745.9 um2; recovery from 4.9% to 4.0% SLVT
   * - ``signoff-g13-a``
     - working checkout after 7c6b65d, the g13-b layout
     - sign-off of ``dei_top_g13``
     - +47.9
     - 0
     - +1.3
     - 0
     - 0
     - SIGNOFF FAIL: frozen (964 pins moved) and record (no row yet); every
       other check passed
   * - ``g13-c``
     - working checkout after b556a2d with the code of 28521bc, 8 threads
     - the grade to GDS with release 1.1's pins, its checks, pictures and
       placement checks
     - +34.4 (final report, 769 ps)
     - 0
     - +3.3
     - 3 tracks on 3 edges
     - 0 (router markers 0)
     - 45,430 instances; 7,760.4 um2; 272 hold cells; vclk skew 19.1 ps
       against 29.9 ps; SLVT 3.5%; every project check passes but the
       correlation (56.2%)
   * - ``signoff-g13-b``
     - working checkout after b556a2d with the code of 28521bc, the g13-c layout
     - sign-off of ``dei_top_g13`` with ``--record``
     - +40.1
     - 0
     - +2.3
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; 83.19 mW; drop 1.64%
   * - ``census-2.0``
     - working checkout after 28521bc, release 1.1's layout
     - hold census with the five classes
     - 
     - 
     - 
     - 
     - 
     - 568 hold cells: 163 macro input, 54 scan in, 349 input port, 0
       register to register, 2 other
   * - ``g13-views``
     - working checkout after 28521bc, the g13-c layout
     - ``make g13-views``
     - 
     - 
     - 
     - 
     - 
     - views written; LEF, Liberty and netlist checks pass
   * - ``ci-3``
     - clean clone of 28521bc, empty HOME, 4 threads
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 steps pass, 48 minutes

   * - ``signoff-15``
     - 0251a40, clean checkout
     - ``make signoff``: block, ECO 1 and the grade
     - +89.4 (block, ECO 1), +40.1 (grade)
     - 0
     - +1.4, +1.6, +2.3
     - 0
     - 0
     - block and ECO 1: the same layouts and figures as release 1.2,
       SIGNOFF PASS (29 and 30 checks); grade: the g13-c layout, SIGNOFF
       PASS, 30 checks (record compared); every project check passes but the
       correlation (58.4% block, 56.2% grade); 164 minutes
   * - ``release-2.0-g13``
     - 0251a40, the signoff-15 grade layout
     - sign-off of ``dei_top_g13`` with ``--release``
     - +40.1
     - 0
     - +2.3
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; mutants 90% and 90% by the main testbench
   * - ``release-2.0``
     - 0251a40, the signoff-15 block layout
     - sign-off of ``dei_top`` with ``--release``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; mutants 90% and 90% by the main testbench;
       figures equal release 1.2's
   * - ``release-2.0-eco1``
     - 0251a40, the signoff-15 ECO layout
     - sign-off of ``dei_top_eco1`` with ``--release``
     - +89.4
     - 0
     - +1.6
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; mutants 90% and 90% by the main testbench;
       figures equal release 1.2's
   * - ``eco2-a``
     - working checkout of 650dac2, with the endpoint record of 4678a26 run
       again on the same layout (final DEF unchanged), 8 threads
     - ECO 2 on the grade's final database to GDS: cones, spare map, binding,
       held-wiring route, check, final; ``make eco2-checks`` and
       ``make eco2-views`` (run eco2-checks-a)
     - +34.4 (final report, 769 ps)
     - 0
     - +3.3
     - 
     - 0 (router markers 0)
     - 10 spare gates connected, 0 cells changed; 23 nets rerouted, none let
       go; the 61 changed endpoints' worst setup 67.0 ps before and 67.1 ps
       after; every ECO 2 project check passes; mask report: only M2 to M7
       and V1 to V6 differ
   * - ``eco2-a-partial``
     - working checkout of 650dac2, the eco2-a layout
     - ``signoff run signoff/dei_top_g13_eco2.toml --only`` every layout,
       logic and timing check but rtl, gatesim, drc and lvs
     - +40.1
     - 0
     - +2.3
     - 0
     - 
     - 19 checks pass; goals fail only on the two bench figures, which this
       run did not measure; cells 0 added, removed, moved and resized; nets
       rerouted 23 against 43; 83.19 mW; drop 1.64%
   * - ``tb-eco2-b``, ``cov-eco2-b``
     - working checkout of a9dd498 with the final testbench patch
     - ``signoff run signoff/dei_top_g13_eco2.toml --only design,bench`` and
       ``--only coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - PASS: 12 runs, latency 18, line 994 cycles; lines 100%, branches
       99.2%, mutants 30 of 30 and 20 of 20 (90% and 90% by the main
       testbench alone)
   * - ``build-2.1``
     - clean clone of 6028612, empty build folder, 8 threads
     - ``make gds eco1 g13 eco2``
     - 
     - 
     - 
     - 
     - 
     - the four final DEFs byte for byte those of the working build: block
       69a56052…cd6b9, ECO 1 1dbce041…5cf9, grade 50024297…c921 (all three
       release 2.0's), ECO 2 51905f99…20bc; 32 minutes
   * - ``signoff-eco2-a``
     - working checkout of fe72d29, the eco2-a layout
     - sign-off of ``dei_top_g13_eco2`` with ``--record``
     - +40.1
     - 0
     - +2.3
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; 83.19 mW; drop 1.64%; nets rerouted 23,
       cells changed 0; wrote ECO 2's rows in ``signoff.csv``; 47 minutes
   * - ``checks-2.1``
     - 08651bf, the build-2.1 checkout
     - the project checks of ``make signoff`` on all four layouts
     - 
     - 
     - 
     - 
     - 
     - every check passes but the correlation (58.4% block, 56.2% grade)
   * - ``release-2.1-eco2``
     - 08651bf, the build-2.1 checkout
     - sign-off of ``dei_top_g13_eco2`` with ``--release``
     - +40.1
     - 0
     - +2.3
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; mutants 90% and 90% by the main testbench
   * - ``release-2.1-g13``
     - 08651bf, the build-2.1 checkout
     - sign-off of ``dei_top_g13`` with ``--release``
     - +40.1
     - 0
     - +2.3
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; figures equal release 2.0's
   * - ``release-2.1``
     - 08651bf, the build-2.1 checkout
     - sign-off of ``dei_top`` with ``--release``
     - +89.4
     - 0
     - +1.4
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; figures equal release 2.0's
   * - ``release-2.1-eco1``
     - 08651bf, the build-2.1 checkout
     - sign-off of ``dei_top_eco1`` with ``--release``
     - +89.4
     - 0
     - +1.6
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; figures equal release 2.0's
   * - ``m128-a``
     - working checkouts from c7a48fb to 8b1f675, 8 threads
     - the derivative to GDS, first floorplan; floorplan check on the routed
       layout
     - +6.1 (placement estimate); +84.8 (final report)
     - 0
     - +3.2
     - 20 edges over the adjusted capacity, then none short of tracks with
       stage two under its pins
     - 0 (router markers)
     - 25 of 294 west pin nets over a macro; line-store read +344.5 ps;
       sign-off stopped on the sdc check (derate of the 256x128 view)
   * - ``m128-b``
     - working checkout of e4f76f6, 8 threads
     - the derivative to GDS with M5 to M7 obstructed over the history macro
       and the west clock roots at their ports
     - +86.1 (final report)
     - 0
     - 
     - 
     - 0 (router markers)
     - all 294 west pin nets routed, none over a macro
   * - ``m128-c``
     - working checkout with the content of 0eab6f3, 8 threads
     - the derivative to GDS
     - +80.1 (final report)
     - 0
     - +3.1
     - 
     - 0 (router markers)
     - 46,584 cells and 5 macros, 60.4%; the same figures as m128-d; its
       sign-off was cut off by a restart of the machine and left no result
   * - ``layout-16``
     - clean clone of bb4dcc5, empty build folder, 8 threads
     - ``make m128 g13 eco1 eco2 gds`` (two jobs)
     - 
     - 
     - 
     - 
     - 
     - final DEFs of the block 69a56052…cd6b9, ECO 1 1dbce041…5cf9, grade
       50024297…c921 and ECO 2 51905f99…20bc, byte for byte release 2.1's;
       the derivative 3068aaa7…59b5 (m128-d); 10 minutes
   * - ``m128-d``
     - clean clone of bb4dcc5 (layout-16), 8 threads
     - the derivative to GDS
     - -7.0 (placement estimate); +84.8 (tree); +84.3 (global route);
       +80.1 (final report)
     - 0
     - +3.1 (FF), +18.3 (SS)
     - 2 tracks on 2 edges over the adjusted capacity, none short of tracks
     - 0 (router markers)
     - 46,584 cells and 5 macros, cell area 7,840.0 um2, 60.4% of the core
       and 55.3% of the placeable area; line-store read +352.0 ps; 477 hold
       cells; ``pt_out_data`` +256.9 ps extracted
   * - ``m128-checks-d``, ``m128-views-d``
     - bb4dcc5, the m128-d layout
     - ``make m128-checks`` and ``make m128-views``
     - 
     - 
     - 
     - 
     - 
     - every check passes but the correlation (58.9% of 4,644 nets, WNS
       within 3.7 ps): reset and scan (16 chains), clock report (skew 27.1 ps,
       SLVT 2.1%), drop 1.02% and 1.00%, equivalence 1,222 of 1,222, hold
       census 477, stage margins none of 26,503, spares farthest 22.6 um,
       utilization, store bench 4 seeds and its 6 cases; the views pass their
       three checks and the LEF is the block's byte for byte
   * - ``signoff-m128-d``
     - bb4dcc5, the m128-d layout
     - sign-off of ``dei_top_m128`` with ``--record``
     - +86.1
     - 0
     - +1.0 (FF), +19.3 (SS)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; 63.41 mW (macros 37.59 mW); drop 0.95%;
       ``[frozen]`` no change; wrote the derivative's rows in
       ``signoff.csv``; 28 minutes
   * - ``ci-7``
     - clean clone of bb4dcc5, empty HOME, 4 threads
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 18 of 18 steps pass, 23 minutes
   * - ``ci-8``
     - clean clone of f9b8051, empty HOME, 4 threads
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 18 of 18 steps pass, 22 minutes
   * - ``signoff-16``
     - clean clone of f9b8051 (release 3.0), empty build folder, 8 threads
     - ``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``, one
       command, 127 minutes
     - 
     - 
     - 
     - 
     - 
     - the five final DEFs as in layout-16; SIGNOFF PASS with the release
       bars and the record on all five (runs release-3.0, release-3.0-eco1,
       release-3.0-g13, release-3.0-eco2, release-3.0-m128); project checks
       pass but the listed correlation
   * - ``release-3.0-m128``
     - f9b8051, the signoff-16 checkout
     - sign-off of ``dei_top_m128`` with ``--release``
     - +86.1
     - 0
     - +1.0
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; mutants 90% and 90% by the main testbench;
       figures equal signoff-m128-d's
   * - ``release-3.0``, ``release-3.0-eco1``, ``release-3.0-g13``,
       ``release-3.0-eco2``
     - f9b8051, the signoff-16 checkout
     - sign-off of ``dei_top``, ``dei_top_eco1``, ``dei_top_g13`` and
       ``dei_top_g13_eco2`` with ``--release``
     - +89.4, +89.4, +40.1, +40.1
     - 0
     - +1.4, +1.6, +2.3, +2.3
     - 0
     - 0
     - SIGNOFF PASS, 29, 30, 30 and 30 checks; figures equal release 2.1's
   * - ``m128-drc-2`` to ``m128-drc-5``
     - f9b8051, the signoff-16 checkout
     - ``signoff run signoff/dei_top_m128.toml --only drc --seed N``, N 2 to 5
     - 
     - 
     - 
     - 
     - 0 in each
     - four more draws of the DRC's windows on the derivative
   * - ``hold-compare-30``
     - f9b8051 layouts (release 3.0's block)
     - the flow's fast-corner endpoints on the router's extraction and on
       sign-off's SPEF against signoff-16 (``scripts/hold_compare.py``)
     - 
     - 
     - +3.24 ps (flow's own extraction), +1.36 ps (sign-off's SPEF), +1.35 ps
       at sign-off
     - 
     - 
     - the cause of the flow's hold gap: clock and macro-input wires
   * - ``block-31-a``, ``eco1-31-a``, ``m128-31-a``
     - working checkouts of 3178223 and 517b02d
     - ``signoff run --only slack`` (ECO 1 also ``frozen,goals``) on the
       layouts with the 7 ps ECO margin
     - +89.4, +89.4, +86.1
     - 0
     - +7.02, +7.06, +7.06 (FF)
     - 
     - 
     - ECO 1: 588 nets rerouted, 135 cells added, none moved
   * - ``eco2-hold-3``
     - working checkout of 517b02d with ECO 2's hold stages
     - ``signoff run signoff/dei_top_g13_eco2.toml --only slack,electrical,frozen``
     - +40.065
     - 0
     - +6.52 (FF)
     - 
     - 
     - 42 spare BUFx4 and 22 INVx2 pairs at 64 endpoints
   * - ``block-drc-11`` to ``block-drc-20``
     - 3178223 layout (the block's release 3.1 layout)
     - ``signoff run signoff/dei_top.toml --only drc --seed N -j 1``, N 11 to
       20, side by side
     - 
     - 
     - 
     - 
     - 0 in each
     - 165 of 252 windows in their union (``make drc-windows``)
   * - ``layout-31``
     - clean clone of 517b02d, pulled to 92f16b4 for the grade and ECO 2
     - ``make gds eco1 m128``, then ``make g13 eco2``, 8 threads
     - 
     - 
     - 
     - 
     - 
     - final DEFs equal those of the working builds: 2d982950, 81539e57,
       ca5745d0, 50024297 (release 2.0's), fa5ecc72
   * - ``rec31-block``, ``rec31-eco1``, ``rec31-m128``, ``rec31-eco2``
     - the layout-31 checkout
     - ``signoff run signoff/CONFIG.toml --record``, one at a time
     - +89.4, +89.4, +86.1 (rec31-m128b: see below), +40.065
     - 0
     - +7.02, +7.06, +7.06, +6.52 (FF)
     - 
     - 0
     - SIGNOFF PASS on each; the rows of ``signoff.csv``
   * - ``ci-10``
     - clean clone of 0639a36, empty home folder
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 20 of 20 steps pass in 20.9 minutes, the report tests and the flat
       harness's bad cases among them
   * - ``ci-11``
     - clean clone of 6c10b88, empty home folder
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 20 of 20 steps pass in 23.6 minutes
   * - ``ci-12``
     - clean clone of f99d64b, empty home folder
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 20 of 20 steps pass in 20.5 minutes; on the same clone
       ``signoff run signoff/dei_top.toml --only crossings`` (run ``xc``)
       passes 8 of 8 items with the crossing reasons of f99d64b
   * - ``checks-31``
     - the release 3.1 working builds, whose final DEFs equal layout-31's
     - ``make project-checks`` (with ``-k`` after the correlation),
       ``eco1-checks``, ``m128-checks``, ``eco2-checks``, each against its
       record run
     - 
     - 
     - 
     - 
     - 
     - all pass but the correlation (block 58.4%, derivative 58.9%) and the
       derivative's clock report (vclk skew 30.3 ps against 29.5 ps)
   * - ``layout-31b``, ``rec31-m128b``, ``checks-31b``
     - the layout-31 checkout pulled to 2dec1f5 (the skew trim); the release
       3.1 working builds
     - ``make gds eco1 m128 g13 eco2``, 8 threads; ``signoff run
       signoff/dei_top_m128.toml --record``; ``make m128-checks``
     - +86.1
     - 0
     - +7.06 (FF)
     - 
     - 0
     - every layout byte for byte as in layout-31 but the derivative's
       (d4aa32e4); the derivative's clock report 27.3 ps
   * - ``harness-30``, ``harness-31``
     - release 3.0's layouts; the release 3.1 working builds, whose final
       DEFs equal layout-31's
     - ``scripts/flat_harness.sh`` on each final netlist and SPEF, FF and SS
     - 
     - 
     - internal loss at most 0.16 ps
     - 
     - 
     - every internal endpoint at or above 0 flat; release 3.0's derivative
       +0.99 ps

Records:

- ``directions.rst``: the choice of seven directions from the cell counts.
- ``place.rst``: placed timing of ``place-d7``, the worst paths by group and the
  one-cycle line-store read.
- ``signoff.rst``: the first whole sign-off runs, their failures and fixes.
- ``correlation.rst``: the global-route capacitance target, which is missed,
  and its five attempts.
- ``mutants.rst``: the five mutants that survived the main testbench, and the
  gate testbench that catches them.
- ``review2.rst``: the bench runs of the second review, before and after the
  RTL change, and the checks seen to fail.
- ``signoff-10.rst``: the closure run, with the line-store read from the
  extracted layout and the hold cells by endpoint class.
- ``release-1.0.rst``: the two sign-off runs of the release commit.
- ``hold-recovery.rst``: the hold cells of release 1.0 by class and cause, the
  fixes of release 1.1 and its runs.
- ``signoff_excerpt.txt``: the verdict lines of the release run
  (release-1.0).
- ``release-1.1.rst``: the two sign-off runs of the release 1.1 commit.
- ``signoff_excerpt_1.1.txt``: the verdict lines of the release run
  (release-1.1).
- ``eco1.rst``: ECO 1 (release 1.2): the change, the cones, the new cells, the
  nets rerouted, timing before and after, and its runs.
- ``eco1_area.png``: the ECO's new cells in the part of the core that holds
  them, drawn by ``flow/eco_picture.tcl`` (``make eco1-picture``).
- ``release-1.2.rst`` and ``signoff_excerpt_1.2.txt``: the sign-off runs of the
  release 1.2 commit and their verdict lines.
- ``final.png``: the final layout, drawn by ``flow/route_picture.tcl``
  (``make runs-picture``).
- ``g13.rst``: the 1.3 GHz grade (release 2.0): budget, netlist choice,
  stage-by-stage figures, flavour recovery, spare cells, hold and sign-off.
- ``g13_final.png`` and ``g13_spares.png``: the grade's routed layout
  (``make g13-pictures``, with ``flow/route_picture.tcl``) and its spare
  clusters (``flow/eco_picture.tcl``).
- ``release-2.0.rst`` and ``signoff_excerpt_2.0.txt``: the sign-off runs of
  the release 2.0 commit and the verdict lines of its three release runs.
- ``eco2.rst``: ECO 2 (release 2.1): the change, the cones, the gates per
  bit, the binding, the nets rerouted, timing on the changed endpoints, the
  frozen figures and the mask report.
- ``release-2.1.rst`` and ``signoff_excerpt_2.1.txt``: the builds and sign-off
  runs of release 2.1 and their verdict lines.
- ``m128.rst`` and ``signoff_excerpt_3.0.txt``: the derivative with 256x128
  line stores (release 3.0): the store and its unit bench, the floorplan as
  built, what placement showed, the closure by class, the figures, what
  failed on the way, and the verdict lines of its sign-off runs.
- ``release-3.0.rst``: the runs of release 3.0, ``make signoff`` as one command
  among them.
- ``hold-margin.rst`` and ``signoff_excerpt_3.1.txt``: release 3.1's hold
  margin: the cause of the flow's hold gap and its fix, the repair of each
  configuration, the grade's spare change, the flat harness, ten further DRC
  draws, and the verdict lines of the record runs.
- ``eco2_hold.png``: the spares of ECO 2's hold change and their wires
  (``make eco2-hold-picture``).
- ``m128_final.png``, ``m128_placement.png`` and ``m128_placement_small.png``:
  the derivative's routed layout and its final placement by unit
  (``make m128-pictures``).
- ``eco2_spares.png``: ECO 2's used spares and the wires of its 23 nets, drawn
  by ``flow/eco2_picture.tcl`` (``make eco2-picture``).
- ``placement.png`` and ``placement_small.png``: the final placement coloured
  by unit, with the macros labelled by store, drawn by ``flow/unit_picture.py``
  (``make unit-picture``).
