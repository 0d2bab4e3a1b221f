Release 2.0
===========

Release 2.0 is commit 0251a40: release 1.2 (release 1.1 with ECO 1) and the
1.3 GHz grade ``dei_top_g13`` (``runs/g13.rst``). From a clean checkout of it,
with an empty build folder, ``make signoff`` (run ``signoff-15``) built
release 1.1's layout, ECO 1 on it and the grade, and ran the sign-off command
and the project checks on all three configurations. The sign-off command with
the release bars then judged each of the three layouts on the same checkout,
one run at a time (runs ``release-2.0-g13``, ``release-2.0`` and
``release-2.0-eco1``): SIGNOFF PASS on all three.

Layouts
-------

The final DEFs of ``signoff-15`` have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Same as
   * - ``dei_top`` (release 1.1)
     - ``69a56052fe2d640993fb75ce8e538961d258ed70e72203e7eff606e5503cd6b9``
     - signoff-13 and signoff-14
   * - ``dei_top_eco1`` (ECO 1)
     - ``1dbce0413e47657099c570df6f3e43eda40f711c2de3f2b0e77f748ac37a5cf9``
     - eco1-b and signoff-14
   * - ``dei_top_g13`` (the grade)
     - ``500242979f469e5be799eb816b8b8bdbcdcaef14671f861216654b2ab914c921``
     - g13-c, which signoff-g13-b recorded

The constraints now take the vclk period from a variable that each mode sets
with its clock, and the flow gained the grade's stages and settings. Neither
changed the block's or ECO 1's layout.

Verdicts
--------

::

  signoff-15        SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff-15        SIGNOFF PASS dei_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff-15        SIGNOFF PASS dei_top_g13: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-2.0-g13   SIGNOFF PASS dei_top_g13: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-2.0       SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-2.0-eco1  SIGNOFF PASS dei_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  dei_top:      synth_cells=37304 cell_area_um2=7562.8 power_mw=74.401 period_ns=0.909
                setup_slack_ns=0.0894 hold_slack_ns=0.00135
  dei_top_eco1: synth_cells=37232 cell_area_um2=7569.7 power_mw=74.403 period_ns=0.909
                setup_slack_ns=0.0894 hold_slack_ns=0.001638
  dei_top_g13:  synth_cells=37177 cell_area_um2=7664.2 power_mw=83.189 period_ns=0.769
                setup_slack_ns=0.040068 hold_slack_ns=0.002259 max_delays_ns=0.769

Every configuration's figures equal its rows in ``signoff.csv``, which the
record check compares: the block's are release 1.1's, ECO 1's are release
1.2's, and the grade's are those of ``signoff-g13-b``. The grade's
``[frozen]`` table finds no change of ports, pins, pin order, outline, M8 or
M9 against release 1.1's final layout, and its goals pass (83.19 mW against
95 mW; 37,177 synthesized cells recorded). In the grade's release run the
figures are the same. At the release bars the mutants check counts the main testbench alone
and gives 27 of 30 and 18 of 20 (90% each, against 85% and 70%), as for the
block; coverage by it is 100% of lines and 99.2% of branches.

The release runs of ``dei_top`` (``release-2.0``, 30 minutes) and
``dei_top_eco1`` (``release-2.0-eco1``, 40 minutes) followed on the same
checkout and layouts, each with its own output folder. Each gave SIGNOFF PASS
with every figure equal to its ``signoff-15`` figure and to release 1.2's
(+89.4 ps setup; hold +1.35 ps and +1.64 ps; 74.401 and 74.403 mW), and the
record check compared all 18 recorded figures of each. ECO 1's goals pass as
in release 1.2 (0 cells moved, 91 removed, 131 added, 585 nets rerouted). At
the release bars both give 27 of 30 and 18 of 20 mutants by the main
testbench (90% each), with the same five survivors as release 1.2
(``mutants.rst``), and coverage of 100% of lines and 99.2% of branches.
``signoff_excerpt_2.0.txt`` holds the verdict lines of all three release
runs.

Project checks
--------------

``make signoff`` runs them after each configuration's sign-off, in
``signoff-15``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``dei_top``
     - ``dei_top_eco1``
     - ``dei_top_g13``
   * - Reset simulation, RTL and netlist
     - pass
     - pass
     - pass
   * - Scan simulation, 16 chains
     - pass
     - pass
     - pass, with the 96 spare flops
   * - Clock report: vclk skew, SLVT
     - 20.3 ps of 30 ps, 2.8%
     - 19.9 ps of 30 ps, 2.8%
     - 19.1 ps of 29.9 ps (derived), 3.5%
   * - Drop cross-check, VDD and VSS
     - 1.34%, 1.29%
     - 1.34%, 1.29%
     - 1.48%, 1.45%
   * - Equivalence of the routed netlist
     - 1,266 of 1,266
     - 1,266 of 1,266
     - 1,266 of 1,266
   * - Hold census (macro input, scan in, input port, register to
       register, other)
     - 163, 54, 349, 0, 2
     - 163, 54, 349, 0, 2
     - 99, 24, 147, 0, 2
   * - Stage margins
     - none of 26,259 fails
     - not run (no tree stage)
     - none of 26,379 fails
   * - Correlation (pending row)
     - **58.4%**, WNS 9.1 ps apart
     - not run (the block's flow)
     - **56.2%**, WNS 17.5 ps apart
   * - Spare census and its tests
     - 
     - 
     - 24 clusters, farthest point 22.7 um; 6 of 6 cases

``make signoff`` exits 1 because the correlation check fails on the block and
on the grade, as the pending row lists. Every other project check passes.
The hold census now splits every configuration's hold cells into the same
five classes; ECO 1's split equals the block's.
