Release 1.2
===========

Release 1.2 is commit 4a38247: release 1.1 with ECO 1 (``runs/eco1.rst``).
From a clean checkout of it, with an empty build folder, ``make signoff`` (run
``signoff-14``) built release 1.1's layout, ECO 1 on it, and ran the sign-off
command and the project checks on both configurations. The sign-off command
with the release bars then judged both layouts (runs ``release-1.2`` for
``dei_top`` and ``release-1.2-eco1`` for ``dei_top_eco1``).

Release 1.1's layout
--------------------

The block's final DEF of ``signoff-14`` has the SHA-256 sum
``69a56052fe2d640993fb75ce8e538961d258ed70e72203e7eff606e5503cd6b9``. A clean
checkout of release 1.1's commit 48c1722, built to its GDS with ``make gds``
in the same session (run ``r11-rebuild``), gives the same sum, and every
sign-off figure of the block in ``signoff-14`` equals ``signoff-13``'s (the
``dei_top`` rows of ``signoff.csv``, which the record check compares): the
release's RTL, testbench and flow build release 1.1's database byte for byte.
The ECO layout's final DEF has the sum
``1dbce0413e47657099c570df6f3e43eda40f711c2de3f2b0e77f748ac37a5cf9`` in
``signoff-14``, the same as in ``eco1-b``.

Verdicts
--------

::

  signoff-14        SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff-14        SIGNOFF PASS dei_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-1.2       SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-1.2-eco1  SIGNOFF PASS dei_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  dei_top:      bench_line_cycles=994 bench_latency_cycles=18 bench_cycles=21143 synth_cells=37304
                cell_area_um2=7562.8 wire_length_um=3.1529e+05 power_mw=74.401 setup_slack_ns=0.0894
                hold_slack_ns=0.00135
  dei_top_eco1: bench_line_cycles=994 bench_latency_cycles=18 bench_cycles=21143 synth_cells=37232
                cell_area_um2=7569.7 wire_length_um=3.1685e+05 power_mw=74.403 setup_slack_ns=0.0894
                hold_slack_ns=0.001638

Both configurations' figures equal their rows in ``signoff.csv``, which the
record check compares: the block's are release 1.1's (``signoff-13``), and the
ECO's are those of ``eco1-b``. The ECO's goals pass: 0 cells moved, 91 removed
(at most 91), 131 added (at most 262), 585 nets rerouted (at most 585).
At the release bars the mutants check counts the main testbench alone and
gives 27 of 30 and 18 of 20 (90% each, against 85% and 70%) in both release
runs; outside a release the gate testbench catches the rest (30 of 30 and 20
of 20 in ``signoff-14``). Coverage by the main testbench alone is 100% of lines
and 99.2% of branches in both. ``signoff_excerpt_1.2.txt`` holds the verdict
lines of the release runs.

Project checks
--------------

``make signoff`` runs them after each configuration's sign-off, in
``signoff-14``:

.. list-table::
   :header-rows: 1

   * - Check
     - Block (release 1.1's layout)
     - ECO 1
   * - Reset simulation, RTL and netlist
     - pass
     - pass
   * - Scan simulation, 16 chains
     - pass; vclk chains of 801 and 802 flops
     - pass, the 12 new flops in three chains; vclk chains of 801 to 808
       flops, the cfg_clk chain 883
   * - Clock report
     - pass, vclk skew 20.3 ps, SLVT 2.8%
     - pass, vclk skew 19.9 ps, SLVT 2.8%
   * - Correlation
     - **fail**: 58.4% of 4,239 nets within 10%, target 90%; vclk WNS within
       9.1 ps
     - not run: it belongs to the block's flow
   * - Stage margins
     - pass, none of 26,259 endpoints
     - not applicable: the ECO builds no clock tree stage
   * - Drop cross-check
     - pass, 1.34% VDD, 1.29% VSS
     - pass, 1.34% VDD, 1.29% VSS
   * - Equivalence of the routed netlist
     - EQUIVALENT, 1,266 of 1,266 compare points
     - EQUIVALENT to the patched RTL, 1,266 of 1,266 compare points
   * - Hold census
     - 568 hold cells
     - 568 hold cells
   * - Nets against release 1.1
     - 
     - 585: 131 new, 91 removed, 329 reconnected, 34 rerouted

``make signoff`` therefore exits with an error, as it must while the block's
correlation check fails; the miss stands in the pending list.

The vclk chains were 801 and 802 flops long in release 1.1. The 8 new vclk
flops joined the chains of their neighbours, 7 of them chain 7 and one chain
6, so the longest vclk chain is 808 flops, 0.9% longer, and both chains now end
with their data not inverted. The 4 new cfg_clk flops joined the cfg_clk chain
(879 to 883). The scan simulation shifts each chain through its new length.

CI
--

``.ci/run`` passed on a clean clone of the release commit with an empty HOME,
8 steps of 8, in 17 minutes at 4 threads (run ``ci-1.2``).
