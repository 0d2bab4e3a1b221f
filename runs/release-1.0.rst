Release 1.0
===========

Release 1.0 is commit 0437c65. Two runs were made from a clean checkout of it:
``make signoff`` (run ``signoff-11``), and then the sign-off command with the
release bars on the layout that it built (run ``release-1.0``,
``signoff run signoff/dei_top.toml --release``). Both give **SIGNOFF PASS**.
The layout is the one of ``signoff-10``: the final DEF is the same to the
byte, and every figure of the two runs equals that run's.

Verdicts
--------

::

  signoff-11   SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-1.0  SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  figures: bench_line_cycles=994 bench_latency_cycles=18 bench_cycles=21143 synth_cells=37304
  die_area_um2=24791 core_area_um2=23438 cell_area_um2=7843.6 wire_length_um=3.172e+05
  power_mw=74.611 period_ns=0.909 setup_slack_ns=0.083506 hold_slack_ns=0.010431
  timed_endpoints=52550 exceptions=10 excepted_endpoints=3220 max_delays_ns=0.909

At the release bars the mutants check counts the main testbench alone and
gives 27 of 30 and 18 of 20 (90% each, against 85% and 70%). The gate
testbench, which catches the rest, counts only outside a release
(``signoff-11``: 30 of 30 and 20 of 20). Coverage is 100% of lines and 99.2% of
branches by the main testbench alone in both runs.

Project checks
--------------

``make signoff`` runs them after the sign-off command, in ``signoff-11``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation, RTL and netlist
     - pass
   * - Scan simulation, 16 chains
     - pass
   * - Clock report
     - pass, SLVT 1.9% of instances
   * - Correlation
     - **fail**: 59.1% of 4,162 nets within 10%, target 90%; vclk WNS within
       5.6 ps, which passes
   * - Stage margins
     - pass, none of 26,259 endpoints
   * - Drop cross-check
     - pass, 1.26% VDD, 1.18% VSS

``make signoff`` therefore exits with an error, as it must while the
correlation check fails, and the block is not signed off on both measured
flow results. The miss stands in the pending list.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make test-views-check`` ran from a
clean checkout of commit 15ac680, on the same layout. All three view checks
pass (worst Liberty difference from the layout 0.43 ps, against 5 ps), and each
fails on its bad cases (13 of 13 as expected). They were not run again on the
release commit, whose flow inputs are the same.

Not checked
-----------

- Bit 21 of ``FIELD_CP`` is set by no test.
- The DMA's line addressing by parity must be met by the video DMA. The
  testbench models it, and no DMA was run against the block.
- The slow and the fast SPEF come from one set of extraction rules, and every
  figure through a macro rests on its typical-only view.
