Release 1.1
===========

Release 1.1 is commit 48c1722. Two runs were made from a clean checkout of it:
``make signoff`` (run ``signoff-13``), and then the sign-off command with the
release bars on the layout that it built (run ``release-1.1``,
``signoff run signoff/dei_top.toml --release``). Both give **SIGNOFF PASS**.
The layout is the one of ``signoff-12`` (commit 73b9e0f): the final DEF is the
same to the byte, and every figure of the runs equals that run's. The commits
between change only documents, records and pictures.

Verdicts
--------

::

  signoff-13   SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-1.1  SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  figures: bench_line_cycles=994 bench_latency_cycles=18 bench_cycles=21143 synth_cells=37304
  die_area_um2=24791 core_area_um2=23438 cell_area_um2=7562.8 wire_length_um=3.1529e+05
  power_mw=74.401 period_ns=0.909 setup_slack_ns=0.0894 hold_slack_ns=0.00135
  timed_endpoints=52550 exceptions=10 excepted_endpoints=3220 max_delays_ns=0.909

At the release bars the mutants check counts the main testbench alone and
gives 27 of 30 and 18 of 20 (90% each, against 85% and 70%). The gate
testbench, which catches the rest, counts only outside a release
(``signoff-13``: 30 of 30 and 20 of 20). Coverage is 100% of lines and 99.2% of
branches by the main testbench alone in both runs.

Project checks
--------------

``make signoff`` runs them after the sign-off command, in ``signoff-13``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation, RTL and netlist
     - pass
   * - Scan simulation, 16 chains
     - pass
   * - Clock report
     - pass, vclk skew 20.3 ps, SLVT 2.8% of instances
   * - Correlation
     - **fail**: 58.4% of 4,239 nets within 10%, target 90%; vclk WNS within
       9.1 ps, which passes
   * - Stage margins
     - pass, none of 26,259 endpoints
   * - Drop cross-check
     - pass, 1.34% VDD, 1.29% VSS
   * - Equivalence of the routed netlist
     - EQUIVALENT, 1,266 of 1,266 compare points, registers free
   * - Hold census
     - 568 hold cells: 163 on macro inputs, 54 on scan-in pins, 349 on input
       port paths, 2 on other logic

``make signoff`` therefore exits with an error, as it must while the
correlation check fails, and the block is not signed off on both measured
flow results. The miss stands in the pending list.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make test-views-check`` ran in the
working checkout at commit 73b9e0f on the same layout (run ``views-1.1``).
All three checks pass, and each fails on its 13 bad cases as expected. They
were not run again from the clean checkout of the release commit.

CI
--

``.ci/run`` passed on a clean clone of the release commit with an empty HOME,
in 5 minutes at 4 threads. Its floorplan and scan check now reads the chains
as ordered after the tree, and its new bad case, a flop moved out of its
leaf's run, fails as it should. The verdict lines of ``release-1.1`` are in
``signoff_excerpt_1.1.txt``.

Not checked
-----------

- Bit 21 of ``FIELD_CP`` is set by no test.
- The DMA's line addressing by parity must be met by the video DMA. The
  testbench models it, and no DMA was run against the block.
- The slow and the fast SPEF come from one set of extraction rules, and every
  figure through a macro rests on its typical-only view.
- The 64 register points that the rtl check leaves to random cycles are
  proven by the equivalence job only through the outputs and macro pins that
  they drive.
- FF hold is +1.4 ps at sign-off, on a macro input path, against +3.2 ps in
  the flow's final report.
