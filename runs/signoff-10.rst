Closure run signoff-10
======================

``signoff-10`` is ``make signoff`` from a clean checkout of commit 15ac680. It
rebuilt the layout from the committed files, gave **SIGNOFF PASS** (28 checks
passed, six not applicable) and ran the project's checks. Correlation fails
as before. Every other project check passes. The layout is the same, to the
byte of its DEF, as the one that the working checkout built from the same
inputs.

Changes since signoff-8
-----------------------

- The set-up extracts a lone wire and five wires on adjacent tracks beside the
  half-full test set and writes each layer's crowding factors. Every stage
  sources the estimate hook, which keeps the fitted values (the fifth
  correlation attempt, in ``correlation.rst``, gave 22.4% with the crowding
  model).
- The setup margin of global routing rests on the measured estimate error
  (57 ps, was 27 ps on the 10% target) and the tree stage takes the placement
  estimate's 25% (68 ps, was 55 ps).
- The ECO stage also runs where hold is under 8 ps at either corner (was
  3 ps, and only on a miss), because hold inside a block reads 4 to 6 ps
  worse in flat timing at the top.
- The final stage reports the line-store read as a path group and counts the
  hold cells by what they delay.
- A second testbench watches the root clock gate and runs a field of more
  than 2^20 comb samples (``mutants.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-10
   * - vclk setup, SS, extracted
     - +83.1 ps
     - +83.5 ps
   * - Hold, FF and SS
     - +9.0 ps, +24.3 ps
     - +10.4 ps, +25.2 ps
   * - Scan shift setup, SS
     - +534.3 ps
     - +536.6 ps
   * - Instances (final report)
     - 48,343
     - 49,793
   * - Hold cells
     - 4,094
     - 5,532
   * - Utilization, final
     - 60.5%
     - 60.8%
   * - Port register spread, vclk, SS
     - 8.5 ps
     - 9.5 ps
   * - Clock slew, TT
     - 41.0 ps
     - 40.2 ps
   * - Static drop, VDD
     - 1.42%
     - 1.40%
   * - Power, TT, workload
     - 74.66 mW
     - 74.61 mW
   * - Mutants, all and control
     - 90%, 90%
     - 100%, 100%
   * - Correlation, nets within 10%
     - 59.6%
     - 59.1%

The 1,450 extra cells are the price of the 8 ps hold floor. On the layout of
commit f1d0841, before the ECO stage took the new margin, the flow's report
gave +6.9 ps at the fast corner.

Line-store read
---------------

The read of the F(n) and F(n-2) stores into the window registers is the path
group ``line_store_read`` of ``final_timing.txt``, at the slow corner on the
extracted wires, with the macro's 10% derate::

    Startpoint: u_store_cur.gen_bank[1].u_sram.u_macro
    Endpoint: u_window.win_a[357]$_DFFE_PP_
    Path Group: line_store_read
                            1082.4   data required time
                            -767.9   data arrival time
                             314.5   slack (MET)

At placement (``place-d7``) the same read had +348.5 ps on estimates with
ideal clocks.

Hold cells by endpoint
----------------------

The final report follows each hold cell through the hold cells after it to
the pins that it delays.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold cells
     - Requirement that drives it
   * - Macro inputs
     - 271
     - the macro's 50 ps hold, which its typical-only view gives for every
       corner
   * - Register to register
     - 5,255
     - the 8 ps hold uncertainty plus the flop's own hold, and the 8 ps ECO
       margin at both corners
   * - Port paths
     - 6
     - the ports' minimum delays of 0 outside the block

Project checks
--------------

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
     - **fail**: 59.1% of 4,162 nets (14 more changed after global routing),
       vclk WNS within 5.6 ps
   * - Stage margins
     - pass, none of 26,259 endpoints
   * - Drop cross-check
     - pass, 1.26% VDD, 1.18% VSS

Not checked in this run: the lock check had nothing to compare in the clean
checkout's location. It passed on the same files in the working checkout, in
the partial run ``pre10``, which also gave the same timing figures on the same
layout.
