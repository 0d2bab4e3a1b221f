Mutant survivors
================

The sign-off command's mutants check passes in ``signoff-8`` with 27 of 30
mutants caught over all modules and 18 of 20 in control logic (90% each,
against 85% and 70%). Five mutants survive every bench run. The reasons below
come from reading the mutated netlist that the check writes and the RTL; only
the first was also tried against the bench, in a scratch copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run fails
   * - ``dei_regs.sv:452``, address bit 9 inverted in the decode of
       ``FIELD_CP``
     - Synthesis splits the register read multiplexer by bit slices, and
       this comparator selects only bits [21:20] of ``CP``. Every bench field
       keeps ``CP`` below 2^20, so those bits read 0 either way. The same
       inversion on the whole decode, tried by hand, fails ten of the
       twelve runs. Setting bit 20 needs a field of more than 2^20 comb
       samples, about a whole 1080-line field, which no short run reaches.
   * - ``dei_in.sv:354``, ``live_item`` reset to 1
     - The extra item leaves stage 1 at the first beat after the reset. Its
       sideband was written during the reset, when the input unit emits
       nothing, so it travels as a flush item and produces no output.
   * - ``dei_in.sv:365``, ``phase == FLUSH`` stuck at 1 in the input unit's
       busy term
     - The root clock gate then stays open after the flush beats. Only power
       changes.
   * - ``dei_histstore.sv:139``, ``reading || read_done`` stuck at 0 in the
       history store's busy term
     - History reads happen only in output lines, where the item hold
       contains a pair and keeps the root gate open anyway.
   * - ``dei_histstore.sv:139``, ``queue_valid != 2'b00`` inverted
     - The gate may close with a word queued. The word is written once the
       gate reopens, long before the next line reads it, so only the write's
       timing changes.

The last three keep clock-gate enables that the bench, which sees only the
ports, cannot tell apart; the probe described in the second review's record
shows that the root gate does close in the ``pauses`` run.
