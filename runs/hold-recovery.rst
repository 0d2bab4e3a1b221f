Hold recovery for release 1.1
=============================

Release 1.0 signed off with 5,532 hold cells, 11% of its 49,793 instances. We
read where they sit on the release layout, fixed each class at its cause, and
rebuilt the block with the RTL unchanged. The hold cells fell to 568, the
instances to 44,893 and the vclk skew to 20.3 ps, and every target of the
specification stays met (runs ``signoff-12`` and ``release-1.1``).

Where the hold cells were
-------------------------

``make hold-census`` follows each hold cell through the hold cells after it
to the pin that it delays, takes the worst fast-corner hold path to that pin on
the extracted layout, and sorts by where its launch and capture registers hang
on the tree. "Same gate" means two leaves under the same nearest clock gate.
On the release 1.0 layout (rebuilt from 0437c65, byte for byte that of
signoff-11):

.. code-block:: text

   class              cells  same leaf  same gate diff branch  port
   scan-in             4438          2         30        4406     -
   functional data      322          0          1         321     -
   macro input          271          0        107         164     -
   other logic           75          0          6          69     -
   port                 426          -          -           -   426
   total               5532          2        144        4960   426

A cell counts once, by the class of the end pin whose hold path is worst. The
port row holds the paths that start at an input port, 412 of them into the
data pins of the pass-through's first stage. By the pin type alone the split is
4,456 scan-in, 734 functional data, 271 macro input and 71 other.

The cells came in three steps: 2,346 after the tree, 4,074 after global route
and 5,532 after the ECO. Before any repair only 697 endpoints violated hold at
FF, 62 of them scan-in pins. The other 1,693 scan-in endpoints met hold and
were padded up to the 10 ps and 8 ps margins.

The 20 worst hold paths before repair (release 1.0, ``cts.odb``, placement
estimates, FF) are all one bus into the history store. Its clock arrived 50 ps
after the registers that feed it:

.. code-block:: text

   rank  startpoint                          endpoint                         slack_ps  launch_ps  capture_ps  relation
   1     u_hist.queue_data[7]$_DFFE_PP_/QN   u_hist.u_sram.u_macro/wd_in[7]      -43.5      123.1       173.8  same gate
   2     u_hist.queue_data[6]$_DFFE_PP_/QN   u_hist.u_sram.u_macro/wd_in[6]      -43.1      123.0       173.8  same gate
   3     u_hist.queue_data[44]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[44]     -41.6      124.4       173.8  same gate
   4     u_hist.queue_data[43]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[43]     -41.2      124.4       173.8  same gate
   5     u_hist.queue_data[15]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[15]     -41.0      124.7       173.8  same gate
   6     u_hist.queue_data[31]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[31]     -40.9      124.0       173.8  same gate
   7     u_hist.queue_data[27]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[27]     -40.9      124.6       173.8  same gate
   8     u_hist.queue_data[21]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[21]     -40.7      124.6       173.8  same gate
   9     u_hist.queue_data[41]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[41]     -40.6      124.3       173.8  same gate
   10    u_hist.queue_data[3]$_DFFE_PP_/QN   u_hist.u_sram.u_macro/wd_in[3]      -40.6      123.0       173.8  same gate
   11    u_hist.queue_data[45]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[45]     -40.4      124.3       173.8  same gate
   12    u_hist.queue_data[42]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[42]     -40.4      124.3       173.8  same gate
   13    u_hist.queue_data[5]$_DFFE_PP_/QN   u_hist.u_sram.u_macro/wd_in[5]      -40.4      123.0       173.8  same gate
   14    u_hist.queue_data[36]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[36]     -40.3      124.2       173.8  same gate
   15    u_hist.queue_data[29]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[29]     -40.2      124.0       173.8  same gate
   16    u_hist.queue_data[30]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[30]     -40.1      124.4       173.8  same gate
   17    u_hist.queue_data[0]$_DFFE_PP_/QN   u_hist.u_sram.u_macro/wd_in[0]      -40.0      123.1       173.8  same gate
   18    u_hist.queue_data[18]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[18]     -40.0      124.7       173.8  same gate
   19    u_hist.queue_data[39]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[39]     -40.0      124.3       173.8  same gate
   20    u_hist.queue_data[40]$_DFFE_PP_/QN  u_hist.u_sram.u_macro/wd_in[40]     -39.9      124.3       173.8  same gate

Launch is the early arrival at the launch register's clock pin and capture the
late arrival at the macro's clock pin, derates in and reconvergence credit not
taken off.

Causes and fixes
----------------

- **Scan chains.** They were stitched along 5 um bands at global placement, so
  44.6% of the scan links joined two branches of the tree, and 99.3% of the
  scan-in hold cells sat on such links. The new ``scan_order`` stage orders
  each clock's chains by leaf once the tree is built. 94.4% of scan-in pins
  are now fed from their own leaf, and the 16 chains keep their clocks, ports
  and balance (801 or 802 flops on vclk). The floorplan and scan check reads
  the ordered chains and fails a chain that enters a leaf twice, which its new
  bad case shows.
- **Margins.** Every path was repaired to 10 ps on estimates and 8 ps on
  extracted parasitics, above the constraints' 8 ps uncertainty. The 8 ps
  rested on a flat-timing observation made outside this block, and no run of
  ours shows it. Every path now carries the constraints' uncertainty alone,
  with 3 ps in the ECO for the gap between the flow's extraction and
  sign-off's, and the registers that inputs reach keep 8 ps more, because a
  top's tree sets their neighbours' clocks.
- **Padding.** The hold repair also padded ends that met the margin narrowly:
  at global route it put in 594 buffers for 4 failing ends. An option of the
  repair in the tools folder now leaves met ends alone.
- **Tree skew.** The 49 ps on vclk came from two hand edits after the tree.
  The macros were moved onto the register tree with a leaf buffer each, and
  arrived 25 to 50 ps late (273 to 287 ps against 238 to 260 ps for most
  registers at SS, extracted). Five small clock gates of the cadence unit got
  a leaf buffer after the tree, which made their 215 registers 15 to 30 ps
  late. The builder now balances the macros itself, and those gates get their
  leaf buffer before the tree. Skew is 20.4 ps, against a target of 30 ps
  that the specification's clocking section now derives from the hold budget.
  Other splits (gate depth, distance from the root, leaf cell) showed nothing.
- **Functional paths.** The 322 functional cells of release 1.0 sat between
  branches (99.7%), so skew made them rather than bare paths. None is left.
- **Macro inputs.** The macro's 50 ps hold stays, and 163 cells serve it. A
  later macro clock would make that hold worse. An earlier one would meet it
  with the write side's spare setup (238.2 ps at SS into the macro inputs),
  and the read path would gain, but it would take the macros out of the 30 ps
  skew that the clock report measures over registers and macros. It is left
  for a release whose skew target names the registers alone.

Runs
----

Each run rebuilt the layout from the floorplan with the change named. Hold
cells and the hold figure come from the flow's final report, skew from
``make clock-report``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells (macro, register, port)
     - Instances
     - Cell area
     - vclk hold FF
   * - release 1.0
     - none
     - 5,532 (271, 5,255, 6)
     - 49,793
     - 7,939.8 um2
     - +10.9 ps
   * - ``recovery-1``
     - scan order
     - 1,265 (256, 1,004, 5)
     - 45,548
     - 7,698.8 um2
     - +10.6 ps
   * - ``recovery-2``
     - margins 0, 0 and 2 ps, 8 ps more at the ports
     - 1,300 (233, 1,049, 18)
     - 45,583
     - 7,699.3 um2
     - +7.9 ps
   * - ``recovery-3``
     - met ends left alone
     - 611 (227, 367, 17)
     - 44,894
     - 7,663.2 um2
     - +2.4 ps
   * - ``recovery-4``
     - tree: macros and small gates
     - 560 (161, 379, 20)
     - 44,885
     - 7,658.8 um2
     - +2.1 ps
   * - ``recovery-5``
     - ECO keeps 3 ps
     - 568 (163, 385, 20)
     - 44,893
     - 7,658.9 um2
     - +3.2 ps

``recovery-1`` to ``recovery-3`` ran at 4 threads in the working checkout.
``recovery-1`` ordered the chains before the fix that keeps a chain's last
leaf in one run. ``recovery-4`` is the whole sign-off ``dev2`` at commit
9374d51. It gave SIGNOFF FAIL on the record check alone (cell area 2.6% under
the recorded figure), and FF hold of +0.8 ps on a bare scan link between two
gated branches, 1.3 ps under the flow's figure, which is why the ECO keeps
3 ps since. ``recovery-5`` is the sign-off ``dev3`` that wrote
``runs/signoff.csv`` again.

Sign-off figures
----------------

The class table of the release 1.1 layout (``make hold-census`` in
signoff-12):

.. code-block:: text

   class              cells  same leaf  same gate diff branch  port
   scan-in               54          1          0          53     -
   functional data        0          0          0           0     -
   macro input          163          0         52         111     -
   other logic            2          0          0           2     -
   port                 349          -          -           -   349
   total                568          1         52         166   349

Before any repair, once the chains are ordered, 606 endpoints violate hold at
FF: 23 scan-in pins (worst -7.2 ps), 155 macro inputs (-16.1 ps) and 428 paths
from input ports (-16.9 ps). The worst 20 are all the pass-through's first
stage, whose data comes straight from ``pt_in_data`` at the constraints' zero
minimum delay (``pt_in_data[137]``, -16.9 ps, capture clock at 90.4 ps). The
bare shift paths on one leaf, 11,950 of them, keep 22.1 ps of hold at FF in the
10th percentile beyond the uncertainty, and 24.7 ps in the median.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-11)
     - Release 1.1 (signoff-12)
     - Target
   * - Hold cells (final report)
     - 5,532
     - 568, 54 on scan-in pins
     - at most 2,000, at most 500 on scan-in pins
   * - Cell area (final report)
     - 7,939.8 um2
     - 7,658.9 um2
     - lower
   * - Workload power
     - 74.61 mW
     - 74.40 mW
     - lower
   * - Clock network power
     - 6.32 mW
     - 6.23 mW
     -
   * - Leakage
     - 1.186 mW
     - 1.189 mW
     -
   * - Instances
     - 49,793 plus nine macros
     - 44,893 plus nine macros
     - lower
   * - vclk skew (clock report)
     - 49.0 ps (census-1.0)
     - 20.3 ps
     - at most 30 ps
   * - vclk setup at SS
     - +83.5 ps
     - +89.4 ps
     - at least 0
   * - Hold at FF and SS
     - +10.4 ps, +25.2 ps
     - +1.4 ps, +21.7 ps
     - at least 0
   * - Line-store read at SS (final report)
     - +314.5 ps
     - +335.9 ps
     - at least 0

The release 1.0 power shares come from run pre10 on the same layout. Power
falls by less than the cells do, because 49.67 mW of the 74.40 mW is the nine
macros' given power. Leakage stayed at 1.19 mW, because the SLVT share of the
cells went from 1.9% to 2.8% (clock report) and offsets the buffers removed.
Which repair step made those swaps was not traced.
Every other target of the specification stays met: SIGNOFF PASS with 29 checks
and every project check passing but the listed correlation miss, the outline
and the locked limits unchanged, stage margins (none of 26,259), the scan
simulation of all 16 chains, and the equivalence of the routed netlist.

Not done or not met
-------------------

- The port row holds 349 cells. They carry the 8 ps port margin, which a
  top can use up, and were not reduced.
- The macro clock was not moved (see above).
- The skew target of 30 ps is the specification's own derivation. It binds
  the clock report, not the sign-off command, whose clock check has no skew
  limit.
