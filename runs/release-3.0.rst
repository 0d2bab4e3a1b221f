Release 3.0
===========

Release 3.0 adds the derivative ``dei_top_m128`` with its line stores on
256x128 macros (``runs/m128.rst``). The block, ECO 1, the grade and ECO 2 are
unchanged, and their final DEFs are release 2.1's byte for byte.

Runs before the release commit
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Checkout
     - What
     - Result
   * - ``layout-16``
     - clean clone of bb4dcc5, empty build folder, 8 threads
     - ``make m128 g13 eco1 eco2 gds`` with two jobs, 10 minutes
     - final DEFs: block 69a56052…cd6b9, ECO 1 1dbce041…5cf9, grade
       50024297…c921, ECO 2 51905f99…20bc, each release 2.1's; the derivative
       3068aaa7…59b5 (m128-d), with the same figures as m128-c
   * - ``m128-checks-d``, ``m128-views-d``
     - bb4dcc5, the m128-d layout
     - ``make m128-checks``, ``make m128-views``
     - every check passes but the correlation (58.9%); the views pass their
       three checks
   * - ``signoff-m128-d``
     - bb4dcc5, the m128-d layout
     - ``signoff run signoff/dei_top_m128.toml --record``, 28 minutes
     - SIGNOFF PASS, 29 checks (``signoff_excerpt_3.0.txt``); wrote the
       derivative's rows in ``runs/signoff.csv``
   * - ``ci-7``, ``ci-8``
     - clean clones of bb4dcc5 and f9b8051, empty HOME, 4 threads
     - ``.ci/run``
     - 18 of 18 steps pass, 23 and 22 minutes

On the release commit
---------------------

Release 3.0 is commit f9b8051. Run ``signoff-16`` is ``make -j2 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` as one command on a clean clone of
it with an empty build folder, started at 14:58 UTC and ended at 17:06 UTC:
**127 minutes** of wall time. It was not the session's first run: the
derivative's record run (signoff-m128-d) and CI ran before it, and CI
(ci-8) ran beside its first two sign-offs. The two jobs let the layouts run
side by side (8 threads each); the sign-offs ran one at a time, each with
the release bars, so that no layout is signed off twice.

It rebuilt the five layouts with the final DEF sums of layout-16, and the
sign-off command gave:

.. list-table::
   :header-rows: 1

   * - Configuration (run)
     - Verdict
     - Figures
   * - ``dei_top`` (``release-3.0``)
     - **SIGNOFF PASS**, 29 checks, record compared
     - setup +89.4 ps, hold +1.35 ps, 74.40 mW, 37,304 synthesized cells,
       each release 2.1's; macros 49.67 mW of the power
   * - ``dei_top_eco1`` (``release-3.0-eco1``)
     - **SIGNOFF PASS**, 30 checks, record compared
     - setup +89.4 ps, hold +1.64 ps, 74.40 mW, 37,232 synthesized cells,
       each release 2.1's
   * - ``dei_top_g13`` (``release-3.0-g13``)
     - **SIGNOFF PASS**, 30 checks, record compared
     - setup +40.1 ps, hold +2.26 ps, 83.19 mW, 37,177 synthesized cells,
       each release 2.1's
   * - ``dei_top_g13_eco2`` (``release-3.0-eco2``)
     - **SIGNOFF PASS**, 30 checks, record compared
     - setup +40.1 ps, hold +2.26 ps, 83.19 mW, 37,711 synthesized cells,
       each release 2.1's
   * - ``dei_top_m128`` (``release-3.0-m128``)
     - **SIGNOFF PASS**, 30 checks, record compared
     - setup +86.1 ps, hold +0.99 ps, 63.41 mW, 37,504 synthesized cells,
       drop 0.95%, each signoff-m128-d's

The project checks of each configuration pass in the same run but the
listed correlation: 58.4% on the block, 56.2% on the grade and 58.9% on the
derivative, so ``make signoff`` ends with status 2 for those three rows
alone. At the release bars the mutants check counts the main testbench
alone: 90% and 90% on every configuration, with the five survivors of
``runs/mutants.rst``; on the derivative they are the same five, and its two
store mutants that the main testbench does not catch are set aside by the
sign-off command as changes of a RAM's pins while idle or of reads that no
output uses. Coverage is 100% of lines and 99.2% of branches on each.

The sign-off command's DRC checks a fifth of the die's 10 um windows (51 of
252), drawn by its seed. On the derivative's layout four more draws ran
with ``--only drc`` (runs ``m128-drc-2`` to ``m128-drc-5``, seeds 2 to 5,
about 13 minutes each): each passes with no violation. Read from the extents
of their window clips, the five draws together cover about 128 of the 252
windows; the rest of the die is not checked by any draw. Read with the
window union of release 3.1 (``make drc-windows``, ``runs/hold-margin.rst``),
the five draws checked 134 windows.
