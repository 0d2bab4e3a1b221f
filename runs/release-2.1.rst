Release 2.1
===========

Release 2.1 adds ECO 2 on the 1.3 GHz grade (``dei_top_g13_eco2``), a
metal-only change made with the grade's spare cells (``runs/eco2.rst``). The
block, ECO 1 and the grade are unchanged, and their final DEFs are release
2.0's byte for byte.

Builds and runs before the release commit
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Checkout
     - What
     - Result
   * - ``build-2.1``
     - clean clone of 6028612, empty build folder, 8 threads
     - ``make gds eco1 g13 eco2``, 32 minutes
     - final DEFs: block 69a56052…cd6b9, ECO 1 1dbce041…5cf9, grade
       50024297…c921, each release 2.0's; ECO 2 51905f99…20bc, the same as
       the working build's
   * - ``eco2-checks-a``
     - working checkout of 650dac2, the eco2-a layout
     - ``make eco2-checks``
     - every check passes: reset simulation with ``field_cut`` held at 1 on
       the RTL and the routed netlist, and its bad cases fail; 16 chains
       shift; vclk skew 19.1 ps against 29.9 ps; SLVT 3.5%; drop
       cross-check; equivalence 1,266 of 1,266; hold census 272 cells;
       spares left pass the census; mask report only metal and vias; the
       mask report's 12 tests
   * - ``signoff-eco2-a``
     - working checkout of fe72d29, the eco2-a layout
     - ``signoff run signoff/dei_top_g13_eco2.toml --record``, 47 minutes
     - SIGNOFF PASS, 29 checks (``signoff_excerpt_2.1.txt``)

On the release commit
---------------------

The clean clone of ``build-2.1`` was checked out at the release commit
08651bf, and ``make gds eco1 g13 eco2`` found nothing to redo: the final DEFs
keep the sums above. The runs below used that checkout. The sign-off command
ran one configuration at a time with the release bars, while the project
checks ran beside it at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``checks-2.1``
     - the project checks of ``make signoff`` on the four layouts:
       ``make project-checks``, ``make eco1-checks``, ``make g13-checks`` and
       ``make eco2-checks``
     - every check passes but the listed correlation (58.4% on the block,
       56.2% on the grade); the ECO 2 checks as in ``eco2-checks-a``, the
       mask report only on M2 to M7 and V1 to V6
   * - ``release-2.1-eco2``
     - ``signoff run signoff/dei_top_g13_eco2.toml --release``, 38 minutes
     - **SIGNOFF PASS**, 30 checks, record compared; mutants 90% and 90% by
       the main testbench, with the five survivors of ``runs/mutants.rst``
   * - ``release-2.1-g13``
     - ``signoff run signoff/dei_top_g13.toml --release``, 44 minutes
     - **SIGNOFF PASS**, 30 checks, record compared; every figure equals
       release 2.0's (setup +40.1 ps, hold +2.26 ps, 83.189 mW, 37,177
       synthesized cells); mutants 90% and 90% by the main testbench
   * - ``release-2.1``
     - ``signoff run signoff/dei_top.toml --release``, 32 minutes
     - **SIGNOFF PASS**, 29 checks, record compared; every figure equals
       release 2.0's (setup +89.4 ps, hold +1.35 ps, 74.401 mW, 37,304
       synthesized cells); mutants 90% and 90% by the main testbench
   * - ``release-2.1-eco1``
     - ``signoff run signoff/dei_top_eco1.toml --release``, 46 minutes
     - **SIGNOFF PASS**, 30 checks, goals and record passed; every figure
       equals release 2.0's (setup +89.4 ps, hold +1.64 ps, 74.403 mW, 37,232
       synthesized cells); mutants 90% and 90% by the main testbench

In all four release runs the mutants check passes at the release bars, by
the main testbench alone, at 90% and 90% with the five survivors that
``runs/mutants.rst`` lists, and the coverage is 100% of lines and 99.2% of
branches. ``make signoff`` itself was not run as one command: its four
sign-offs and its project checks, which make up the command, ran as the runs
above on the same checkout, each with the release bars.

