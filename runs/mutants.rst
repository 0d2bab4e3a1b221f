Mutant survivors
================

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, and runs every bench run on each. In ``signoff-8`` five
of them survived the twelve runs of the main testbench, which sees only the
ports. Three of them change only when the root clock gate of vclk is open, one
changes only bits [21:20] of ``FIELD_CP``, and one adds items that produce no
output. A second testbench, ``dei_gate_tb``, was added, registered as an extra
bench in the sign-off configuration. It watches the root gate and runs a field
of more than 2^20 comb samples, and with it every drawn mutant is caught.

Gate testbench
--------------

The testbench drives the DMA and scaler ports as the main one does, checks
every output pair and the status registers against the reference model, and
watches the enable and the gated clock of the root gate. Its rules come from
the specification, sections "Reset and clock gating" and "Pipeline".

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked as
   * - Open in the vclk reset
     - enable is 1 from the third edge of the reset until it ends
   * - Open while ``scl_valid`` is 1
     - in every cycle
   * - Open while a pair is in the back end
     - from the cycle after the pair reaches the window center, or after its
       line's ``dma_eol`` is taken, until the scaler takes the pair
   * - Closed in the idle gap after a field
     - open for at most 40 cycles after the field's last output pair, then
       closed until the next transfer
   * - History read at a line start
     - a line after a drained line, paused after pair 1, gives exactly three
       gated edges: the beat, the read and the read data register
   * - Nothing in flight after a vclk reset
     - the first line, paused after 1 to C - 1 transfers of a bottom field or
       1 to C + 2 of a top field's priming line, gives one to three gated
       edges

A pair reaches the window center with the beat of the transfer C - 1 places
behind it (C = 6) and enters the back end in the next cycle. Pairs still in
the window do not hold the gate open, because the specification lets it close
in a pause at a line start. The 40-cycle bound covers the walk, which starts
before the last pair reaches the output register and takes 16 cycles plus the
state update and the status handover. On the RTL the gate stayed open for at
most 16 cycles after a field's last pair.

The ``comb`` run sends one bottom field of 560 lines of 1,920 pixels, in which
F(n) is white and F(n-1) black, so that all 1,075,200 samples comb against the
previous field. ``CP`` is then 0x106800 and bit 20 of ``FIELD_CP`` reads 1.

The mutants check runs the benches on a flattened netlist, where
``dut.u_root_gate`` does not exist. Our first version, which named the gate's
pins directly, passed the coverage check (the bench check runs only the main
testbench) but did not build for the mutants::

  %Error: tb/dei_gate_tb.sv:128:26: Can't find definition of 'u_root_gate' in dotted scope/variable: 'dut.u_root_gate'

The testbench now binds a probe into every instance of the clock gate cell
(``ICGx2_ASAP7_75t_R``) and takes the one whose instance path contains
``u_root_gate``. It fails unless exactly one is found. The RTL builds of the
bench and coverage checks and the netlist build of the mutants check all
accept this. Gate simulation (``signoff-10``, 24 of 24 items) runs only the
main testbench.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the main testbench passes
     - Caught by
   * - ``dei_regs.sv:452``, address bit 9 inverted in the decode of
       ``FIELD_CP``
     - Synthesis splits the read multiplexer by bit slices, and this
       comparator selects only bits [21:20] of ``CP``. No field of the main
       testbench reaches 2^20 comb samples.
     - ``comb``: ``status register 022 reads 00006800, expected 00106800``
   * - ``dei_in.sv:354``, next value of ``live_item`` stuck at 1
     - Every beat, priming and flush beats included, then enters the back end
       as an item. Items without a pair produce no output.
     - ``gate``: 12 gated edges instead of 3 in a pause after pair 1
   * - ``dei_in.sv:365``, ``phase == FLUSH`` stuck at 1 in the input unit's
       busy term
     - The root gate never closes. Only power changes.
     - ``gate``: ``root gate open 41 cycles after the field's last output
       pair``
   * - ``dei_histstore.sv:139``, ``reading || read_done`` stuck at 0 in the
       history store's busy term
     - The gate closes during a history read at a line start. The read
       stands still until the next transfer reopens the gate, so the data
       read are the same.
     - ``gate``: 1 gated edge instead of 3 in a pause after pair 1
   * - ``dei_histstore.sv:139``, ``queue_valid != 2'b00`` inverted
     - The history store is busy whenever its queue is empty, so the gate
       never closes in an idle gap.
     - ``gate``: ``root gate open 41 cycles after the field's last output
       pair``

The earlier record took the ``live_item`` mutant for a reset value of 1. The
mutated netlist instead ORs the mutant's select into the flip-flop's input, so
the item flag is 1 at every beat. The reset value alone was also tried in a
scratch copy of the RTL. It emits one flush item after each vclk reset, which
sits in the item hold when the first field starts, as a flush item does at
every field start. No port or register sequence was found that shows it, and
the ``resets``, ``pauses``, ``gaps`` and ``crossings`` runs, which offer a
field in the first cycle after a vclk reset, pass on it. The gate testbench
catches it: after a vclk reset and 5 transfers the gated clock ticks 7 times
instead of at most 3.

Results
-------

``signoff-10`` is the whole sign-off from a clean checkout of commit 15ac680:

::

  PASS  mutants      2 of 2 items passed, 1187 s
  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8``
     - ``signoff-10``
   * - Mutants caught, all
     - 27 of 30 (90%)
     - 30 of 30 (100%)
   * - Mutants caught, control
     - 18 of 20 (90%)
     - 20 of 20 (100%)
   * - The same, main testbench alone (``release-1.0``)
     - 90%, 90%
     - 90%, 90%
   * - Lines, branches
     - 100%, 99.2%
     - 100%, 99.2%

Run times in Verilator, as the sign-off command builds the benches, over two
runs on a shared machine: the twelve runs of the main testbench take 6.1 to
7.3 s together, ``gate`` 0.14 to 0.16 s and ``comb`` 8.3 to 10.1 s (about
540,000 vclk cycles). The reference model alone took 3.7 s of the ``comb``
run in a scratch build.

Checks seen to fail
-------------------

Each rule was seen to fail on a scratch copy of the RTL, none of which was
kept:

.. list-table::
   :header-rows: 1

   * - Change to the scratch copy
     - First error
   * - Root gate enable without the pipeline term
     - ``root gate closed with 1 pairs in the back end``
   * - Root gate enable without the output term
     - ``root gate closed while scl_valid is 1``
   * - Root gate enable without the reset term
     - ``root gate closed in the vclk reset``
   * - ``phase == FLUSH`` or ``queue_valid`` mutant, by hand
     - ``root gate open 41 cycles after the field's last output pair``
   * - ``reading || read_done`` mutant, by hand
     - ``1 gated edges in the pause, expected 3 to 3``
   * - ``live_item`` reset to 1
     - ``pause after 5 transfers: 7 gated edges in the pause, expected 1 to 3``
   * - Bits [21:20] of ``FIELD_CP`` decoded at 0x222
     - ``status register 022 reads 00006800, expected 00106800``

Not covered
-----------

- At a release only the main testbench counts, so the release figures stay at
  90% and 90%.
- Bit 21 of ``FIELD_CP`` is never 1. It needs more than 2^21 samples, at
  least 1,093 lines of 1,920 pixels, about twice the ``comb`` run.
- The walk and the history write queue are not checked cycle by cycle, only
  through the idle-gap bound.
- The probe binds only the cell type that the RTL instantiates. The final
  netlist resizes the root gate to ``ICGx8DC_ASAP7_75t_SL``, so a gate-level
  run of this testbench would fail to find it.
