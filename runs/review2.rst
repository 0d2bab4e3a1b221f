Second review of the plan
=========================

A second review of the plan raised five cases (DR-15 to DR-19 in the design
review). One bench run or more was added for each and run on the RTL as it
stood (commit ecd482a) and on the changed RTL (commit cfd64ef), and
the whole sign-off then ran on the result (``signoff-7``).

Bench results
-------------

All runs in Verilator, seeds as in ``design.json``:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - RTL of ecd482a
     - RTL of cfd64ef
   * - DR-15, DMA line index by parity
     - ``alignment``
     - pass
     - pass
   * - DR-16, cfg_clk reset after 1 to 4 commits, vclk reset after 1 to 4
       status transfers
     - ``crossings``
     - pass
     - pass
   * - DR-17, commit during and just before a vclk reset
     - ``crossings``
     - FAIL
     - pass
   * - DR-18, DMA pauses of 40 to 300 cycles
     - ``pauses``
     - pass
     - pass
   * - DR-19, gaps at every beat phase, history fed from the line above
     - ``gaps``
     - pass
     - pass

On the old RTL the commit written while vclk was in reset read as done at
once, and the next field ran on the old set:

::

  ERROR at 29461.129 ns: COMMIT[0] reads 0 while vclk cannot have answered
  ERROR at 29791.566 ns: src0 field 30 output line 0 pair 0
    got      data 60480a06afdb883e2e8cad2 ...
    expected data 88680a06afdb883e2e8cad2 ...

With that part skipped in a scratch copy, a vclk reset in the cycle after the
commit's acknowledge also lost the commit. The ``resets`` run failed on the
changed RTL until the bench stopped expecting the reset set after a vclk reset
alone. All twelve runs pass on cfd64ef, together in 4.4 s in the sign-off
command's Verilator build, and the four new runs also pass in the four-state
simulator.

Checks seen to fail
-------------------

- ``alignment`` with ``+dma_same_index`` (top fields fetched with the same
  line index in all four fields) fails at the first top field, while the
  comparison with the model alone raises nothing:

  ::

    ERROR at 106.353 ns: src0 field 2 frame lines 0 and 1 pair 0
      got     000 6728aa122e 14a74d8475
      picture 000 7deced4c91 14a74d8475

- The history write-queue assertion fires in ``gaps`` when the queue's write
  is disabled in a scratch copy of the RTL:
  ``Assertion failed in dei_tb.dut.u_hist: history write queue overflow``.
  With the queue writing only when it holds two words, nothing overflows and
  every pair still matches, because a word is still written long before the
  next line reads it.
- A model that ignores the history of the line above makes ``gaps`` fail; the
  run also fails unless at least 1,000 still samples take their prior history
  from the line above (3,613 do).

Sign-off
--------

``signoff-7`` (``make signoff`` on 45a1d2e) passed, but the floorplan stage
still sized the core from each netlist, and the slightly larger netlist moved
it by two sites to 175.122 um. The frozen outline now stands in the flow's
settings, and ``signoff-8`` (``make signoff`` on b4b8e47) gave SIGNOFF PASS on
it:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (before)
     - signoff-8 (after)
   * - vclk setup, SS
     - +76.4 ps
     - +83.1 ps
   * - Hold, FF and SS
     - +8.6 ps, +26.3 ps
     - +9.0 ps, +24.3 ps
   * - Synthesized cells
     - 37,146
     - 37,304
   * - Instances, cell area
     - 48,496; 7,759.6 um2
     - 48,343; 7,860.7 um2
   * - Static drop, VDD
     - 1.30%
     - 1.42%
   * - Power, workload
     - 74.6 mW
     - 74.7 mW
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 90%
   * - Global-route capacitance within 10%
     - 57.3%
     - 59.6%

What the bench cannot see
-------------------------

The bench sees only the ports, so it cannot tell whether the root clock gate
closed during a pause. A probe in a scratch copy of the clock gate's model,
not kept, counted 62 closings of the root gate in ``pauses`` against one in
``workload``, so the pauses do reach the case. The history-store assertion has
not been seen to fire on the real RTL, and no run was shown to fill both queue
entries. Resets that overlap for less than the 4 cfg_clk cycles that the
specification asks for are not tested.

Both resets together
--------------------

A later addition to ``crossings`` (commit 2607679) asserts cfg_rst_n while
vclk_rst_n holds a commit pending, and vclk_rst_n while cfg_rst_n is low after
a commit in use, releasing in either order. In every case the commit is
dropped, vclk takes the reset set and a later commit is used. Two scratch
faults, phases or the commit answer not cleared by both resets, pass the
earlier bench and fail this one.
