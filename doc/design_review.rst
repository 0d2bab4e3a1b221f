Design review
=============

The plan and the requirements were reviewed before design work by three
independent reviews, each working concrete cases through the plan: ordinary
operation, limits and mode changes, and budgets. The table keeps each finding,
its fix in the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``). Rows DR-23 to DR-29
are the findings of the review of the 1.3 GHz grade's plan and limits, each
closed by a run of the grade named in the row. Rows DR-30 to DR-34 are the
findings of the review of ECO 2's plan (the metal-only change on the grade),
each closed by the test or run named in the row. Rows DR-35 to DR-37 are the
findings of the review of the derivative's plan (the line stores on 256x128
macros), each closed by the check or run named in the row. Rows DR-38 to DR-43
are the findings of the review of release 3.1's plan (a 6 ps hold margin for
a top's flat timing), each closed by the run or check named in the row. Rows DR-20 to DR-22
cover ECO 1 (``film_disable``, version 2). They were worked through with the
change and have had no independent review. Their multiview test is part of
ECO 1's testbench patch and runs after the film test, with both resets
between, in the run ``test=film``, since the bench allows twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With ``scl_ready`` seen only through a flop, a refused pair is either
       overwritten or ``scl_valid`` drops every other cycle, so a
       1,920-pixel line takes about 1,920 cycles.
     - serious
     - ``scl_ready`` steers the output register's load and the skid read in
       the same cycle (514 ps for about 100 loads); its registered copy
       drives ``advance``.
     - ``test=ready``; the ``scl_ready`` path in placed timing
   * - DR-02
     - Front and back end stop at different times, so a pair is lost at an
       input gap (head reloads undefined read data) or at a scaler stall.
     - serious
     - One registered ``advance`` stops both ends; the head loads only on
       beats; the macro keeps ``ce_in`` and its address; skid depth derived
       from the reaction (two pairs).
     - ``test=stalls``
   * - DR-03
     - The transfer accepted after ``dma_eol`` or ``dma_eof`` leaks into the
       old line or field, and the next source's statistics update the wrong
       state machine.
     - serious
     - One-beat holding register in ``dei_in``; field start actions when the
       beat leaves it.
     - ``test=sources``
   * - DR-04
     - A field-start snapshot over cfg_clk either changes values inside a
       field or hangs when cfg_clk stops or is reset.
     - serious
     - Set plus ``COMMIT``; vclk loads a pending copy by handshake and makes it
       active at the field start; no field waits for cfg_clk.
     - ``test=commit``
   * - DR-05
     - A synchronous reset does not reach flip-flops behind closed clock
       gates, so valid bits stay unknown after power-up.
     - serious
     - The synchronized vclk reset forces every vclk clock gate open; minimum
       reset width 8 vclk cycles.
     - ``test=resets``; the four-state reset simulation
   * - DR-06
     - The root gate closes with pairs still in the back end during a long
       scaler stall across ``dma_eof``.
     - serious
     - The root gate closes only when the walk is done, all valid bits and
       the skid are empty and ``scl_valid`` is 0.
     - ``test=stalls``
   * - DR-07
     - A reset of one domain alone puts the toggle handshakes out of step and
       creates or loses a transfer.
     - serious
     - Two-bit Gray phases; during its own reset a side copies the other's
       synchronized phase, and the answering side only steps forward.
     - ``test=resets``, ``test=commit``
   * - DR-08
     - The north macro row (four facing macros and the history macro) does
       not fit in 95 um.
     - serious
     - The north row runs about 112 um with the history macro at its east
       end, pins facing east; window heads at the middle of their macros.
     - floorplan check; the read path in placed timing
   * - DR-09
     - The static-drop budget used the block average, while the macro rows
       run at about 2.7 W/mm2.
     - serious
     - Mesh and feed pitch sized for the rows; feeds given to sign-off as pad
       footprints on the M9 straps.
     - sign-off power and drop checks at the first full pass
   * - DR-10
     - The interpolator blended ELA with F(n-1) instead of the reference's
       backward field F(n+1).
     - lesser
     - Blend with F(n+1).
     - ``test=film`` (motion where F(n+1) and F(n-1) differ)
   * - DR-11
     - At line start the window held the previous line's pixels.
     - lesser
     - Clamp to the edge pixel by beat count.
     - ``test=edges``
   * - DR-12
     - Very short lines read the history of two lines up.
     - lesser
     - Minimum line length of 64 pixels; shorter lines are padded.
     - ``test=edges``
   * - DR-13
     - A mean line count hides the field's last line, which carries the
       drain and the walk.
     - lesser
     - ``line_cycles`` is the largest line.
     - ``test=workload``
   * - DR-14
     - Port registers on branches of different gate depth break the 30 ps
       port-register spread.
     - lesser
     - Port registers on the ungated vclk.
     - sign-off clocks check at the first full pass

Second review
-------------

A second review worked cases through the plan and the requirements after the
first full pass. Every case below held for the plan as written. Where the
design had already departed from the plan, the bench run shows it, and the
design was left alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A DMA that sends the same line index of all four fields puts a top
       field's own line above the missing line, not below it, so every top
       field is interpolated, matched and woven one field line out. A bench
       that computes frame lines directly supplies the offset and passes.
     - serious
     - The specification gives the line index of each field by parity,
       including the extra line of a top field, and the integration notes
       make it part of the DMA's addressing. The block cannot hold the
       extra line in its nine macros (148 against 144 bits a pair). The
       bench generates its traffic from that addressing.
     - ``test=alignment`` (static picture, output against the picture itself);
       it fails with ``+dma_same_index``
   * - DR-16
     - With plain toggles, a reset of cfg_clk alone after an odd number of
       commits sends a false request, and vclk loads the reset set.
     - serious
     - Already built otherwise: during a reset of one domain alone its phases
       are copied from the other side and never cleared, so no such reset
       steps a request.
     - ``test=crossings`` (cfg_clk reset after 1 to 4 commits, vclk reset
       after 1 to 4 status transfers)
   * - DR-17
     - A commit written while vclk is in reset is answered by vclk adopting
       the request, so it reads as done but is never loaded, and a vclk reset
       just after a commit loses it the same way.
     - serious
     - vclk keeps its answer phase and its configuration sets through a reset
       of its own, so the commit stays pending and is loaded when the reset
       ends. Set writes meanwhile are refused without waiting.
     - ``test=crossings`` (commit during the reset, and vclk reset at offsets
       after the commit)
   * - DR-18
     - If the root gate reopens only for ``dma_sof``, a DMA pause within a
       field longer than the back end's drain closes it for good.
     - serious
     - Already built otherwise: the input register is always on and keeps
       the gate open for every accepted transfer; the item hold keeps it
       open within an output line.
     - ``test=pauses`` (40 to 300 cycle pauses in lines, priming lines,
       between lines and after ``dma_sof``)
   * - DR-19
     - Writes tied to beats can meet a history read after a DMA gap, and a
       single write buffer can be overwritten in a long gap.
     - serious
     - Already built otherwise: read data are registered, finished words go
       to a two-entry queue that writes in any cycle without a read, and an
       RTL assertion fails on a push into a full queue.
     - ``test=gaps`` (gaps of 1 to 8 and 20 to 60 cycles at every beat phase)
   * - DR-20
     - A ``CTRL`` write while a commit is pending changes ``film_disable``
       in the register file while vclk may be copying the set, so a field
       could start with a set that is neither the old nor the new one.
     - serious
     - Already built otherwise: the bits are part of the configuration set,
       so the write is refused (``write_refused``) and nothing is stored.
     - ``test=film``, its multiview part (``CTRL`` write during a pending commit)
   * - DR-21
     - A bit that changes between two fields of one source, if read from the
       register file or indexed by the pair's own source, could turn weave
       off part-way through a field.
     - serious
     - The bits reach the cadence unit only through the active set, which is
       loaded at a field start, and are indexed by the source latched at the
       same field start.
     - ``test=film``, its multiview part (bit set and cleared across commits, checked from
       field starts)
   * - DR-22
     - A reset of one domain alone with a bit set. After a cfg_clk reset
       ``CTRL`` reads 0x00000001 while vclk's active set still disables film
       for the source, and after a vclk reset alone the bit stays in effect.
     - minor
     - None: this is the rule of every set register (a reset of one domain
       alone leaves vclk's sets as they were). Software commits again after a
       cfg_clk reset.
     - ``test=film``, its multiview part (each domain reset alone with a bit set)
   * - DR-23
     - The grade's budget counted only the sign-off gap, while the flow
       repairs every stage to its own margin. At placement the film blend's
       cone arrived at 779 ps, -83 ps at 769 ps before the margins of 68 and
       57 ps that a fixed 909 ps gave.
     - serious
     - The set-up derives the stage margins from the configured period (58,
       58, 48 and 12 ps at 769 ps). Setup repair swaps flavours before it
       sizes, from placement on, and the budget is kept stage by stage.
     - The grade's per-stage table in runs/g13.rst (run g13-c); ``make
       stage-margins`` on the grade (none of 26,379 endpoints fails)
   * - DR-24
     - The fixed slot had no area budget. The floorplan check held the
       netlist to 53.0% +/- 0.5% of the core, and sizing, hold cells and
       spares must all fit.
     - serious
     - Flavour swaps (same footprints) before size; the synthesis target
       chosen by area and SLVT at global route; a stated ceiling of 65% of
       the core, which the floorplan check holds in the fixed slot.
     - ``make g13-place-check`` (53.1% at the floorplan, 60.1% placed, run
       g13-c); utilization and overflow at each stage in runs/g13.rst
   * - DR-25
     - The FF hold margin shrinks as faster cells come in. Sign-off has read
       up to 1.85 ps below the flow's hold report, and faster scan flops cut
       the same-leaf shift hold behind the 30 ps skew target.
     - serious
     - Hold at FF is repaired to 3 ps on extracted parasitics, and the gap
       to sign-off is measured on the first routed pass. The skew target is
       derived from the grade's own same-leaf shift links
       (``scripts/skew_target.py``).
     - The grade's hold census; the
       clock report against the derived target (29.9 ps from a 10th
       percentile of 22.0 ps; vclk skew 19.1 ps, run g13-c); sign-off's hold
       at FF +2.3 ps, 1.0 ps under the flow's report (signoff-g13-b)
   * - DR-26
     - The constraints wrote the cfg_clk and reset bounds as 909 ps, and no
       limit held the longest ``set_max_delay``.
     - serious
     - The bounds and the DMA and scaler budgets follow ``vclk_period``,
       which each mode's constraints set with the clock; the grade's locked
       limits hold ``max_delay_ns`` to 0.769.
     - Sign-off's sdc check on the grade (signoff-g13-b)
   * - DR-27
     - The one-cycle read keeps about 196 ps at 769 ps, not 240, once the
       window flop's setup is counted.
     - minor
     - None needed: the read stays one cycle.
     - The line-store read in the grade's final report (+183.1 ps at SS,
       run g13-c)
   * - DR-28
     - Shift mode shares the port constraints, and the block's shift-mode
       port entries ask for 410 and 365 ps, which a grade's constraints at
       347 and 309 ps fail.
     - minor
     - The shift-mode DMA and scaler entries stand in each configuration's
       modes: the block's and ECO 1's in ``signoff/dei_top_modes.toml``, the
       grade's in its own configuration.
     - Sign-off's sdc check in shift on the grade (signoff-g13-b)
   * - DR-29
     - Flavour recovery after routing moves the final WNS away from the
       global-route WNS that the correlation compares within 25 ps.
     - minor
     - The recovery keeps vclk at the global-route slack less 20 ps, and
       never under the routed stage's 12 ps.
     - ``make correlation`` on the grade (vclk WNS 61.4 ps at global route,
       44.0 ps extracted, 17.5 ps apart, run g13-c)
   * - DR-30
     - A clean switch at a field boundary between formats of one width
       leaves every line regular, so it never sets ``cut`` or ``padded``, and
       a source locked as film weaves its next fields with partners from the
       old cadence.
     - serious
     - The clear is claimed only for a field whose timing breaks within it.
       For a clean switch, software sets the source's ``film_disable`` from
       its last field of the old format and clears it after five plus
       ``lock_threshold`` of its fields (integration notes, Source switches).
     - ``test=film``, its switch part, without and with the procedure
   * - DR-31
     - The change was sized as a dozen gates, and an override on each of the
       15 bits takes 16 to 31 spare gates over two or three clusters.
     - serious
     - The RTL patch is a final override, so the old next state proves equal.
       The spare map moves each cleared bit's reset-gating input to one
       shared net and gives each set bit two gates, and the instances are
       chosen against the endpoints' present slack and timed before routing.
     - The spare map's report (10 gates, proven at 13,882 compare points) and
       the 61 endpoints' setup at SS, 67.0 ps on the grade and 67.1 ps after
       ECO 2 (run eco2-a)
   * - DR-32
     - Held wiring and a rerouted-nets bound fixed in advance conflicted in
       ECO 1, whose goal was set after its route.
     - serious
     - ECO 1's rule for letting nets go, a ``nets_rerouted`` goal of the nets
       whose pins change plus an allowance stated before the route, and pin
       access checked before binding.
     - ``nets_rerouted`` 23 against the goal of 43, no net let go
       (run eco2-a), listed in ``runs/eco2.rst``
   * - DR-33
     - The cadence unit's ``status_cut`` and ``status_padded`` load one step
       after the update, so tapping them clears the next walk's source.
     - minor
     - The select is the input unit's ``field_cut`` and ``field_padded``.
     - ``test=sources``, its handover part (a cut field followed at once by
       another source's regular field)
   * - DR-34
     - A force behind the reset gating gives every source ``since`` 7 at a
       reset edge with ``field_cut`` at 1, and an ``ID`` term decoded from the
       address alone drives ``reg_rdata`` in the cfg_clk reset.
     - minor
     - The forces come ahead of the reset gating, and the ``ID`` term uses
       the qualified select of ``ID``'s other set bits.
     - The reset simulation with ``field_cut`` held at 1, on the RTL and the
       routed netlist, which fails both bad cases (``make eco2-checks``), and
       ``test=resets``, its mid-traffic reset part with a read in the first
       cycle after each reset
   * - DR-35
     - A line-store macro flush with the west edge from 49.92 to 133.92 um
       hides about 245 of release 1.1's ``dma_``, ``reg_`` and ``scan_``
       pins, which lie in the clear span between its two macro rows, so each
       needs a via at the edge and up to 42 um of wire over the macro.
     - serious
     - The 42 um history macro opens the row at the west edge, pins east, so
       the west edge stays clear from the core's foot to 91.92 um. The input
       register sits under it.
     - The floorplan check on the derivative (clear west span, every west
       pin in it, orientations and channels, no wire of a west pin over a
       macro), which fails each of its bad floorplans
       (``make m128-place-check``); on the routed layout of run m128-d no
       west pin net crosses a macro (run m128-a had 25 of 294, which the
       check caught, and the obstructions over the history macro closed)
   * - DR-36
     - The area budget was compared against a 60 um band that release 1.1
       never had. Its band was 49.92 um deep, as the derivative's, and the
       loss is band length.
     - minor
     - Budget restated: placeable area outside the pin channels falls from
       about 14,765 to 14,180 um2.
     - ``make utilization`` on run m128-d: 14,176.5 um2 placeable outside
       the channels, 55.3% of it and 60.4% of the core used; the band's
       global route has no edge short of tracks
   * - DR-37
     - The cell count and utilization left out about 1,000 spare cells, and
       a cluster within 25 um of every point cannot hold at the top of the
       84 um pin channels unless clusters also go in them.
     - minor
     - Counts with spares (about 46,300 instances, 60.5% final utilization),
       and clusters in the channels too.
     - The spare census over the placeable core with the channels
       (``make m128-checks``, run m128-checks-d on m128-d): 24 clusters,
       farthest point 22.6 um
   * - DR-38
     - A grade endpoint at +34.4 ps of setup at SS that needs 3.5 ps more FF
       hold: an RVT HB1 cell at 10 ps slew adds 17.9 ps at FF and 35.6 ps at
       SS and leaves -3.0 ps with the 5% derate, SLVT adds 13.3 and 23.3 ps.
       A launch-side cell slows every path from that register, and the ECO
       stage ran the flavour recovery ahead of the hold repair.
     - serious
     - Delay cells only at the capture pin, placed at it, in SLVT where the
       endpoint has under 40 ps of setup at SS; a cell that takes setup below
       0 goes back out; the hold repair runs ahead of the flavour recovery.
     - ``flow/hold_margin.tcl`` and ``final_hold_cells.txt`` on each layout:
       no endpoint that took a cell had under 40 ps of setup (the least
       204.7 ps on the block, 221.0 ps on the derivative, 343 ps on ECO 2's
       spares), so none took SLVT; setup at SS at sign-off is unchanged on
       every configuration (block +89.4, ECO 1 +89.4, derivative +86.1, ECO 2
       +40.065 ps against +40.069 ps)
   * - DR-39
     - The premium SoC holds release 2.0's base masks, so hold cells in the
       grade's base would make a new base that no mask report can judge
       against the masks that exist.
     - serious
     - ``dei_top_g13`` stays as released; the margin on ECO 2 is a metal-only
       change with spare buffers and inverter pairs at the capture pins,
       judged against release 2.0's GDS.
     - ECO 2's layout (``make eco2``): 42 spare BUFx4 and 22 INVx2 pairs at
       64 endpoints, none unreachable; ``[frozen]`` with base layers kept
       against the grade, the mask report (M2 to M7 and V1 to V6 only) and
       the proof against ECO 2's gates (``make eco2-hold-equal``), run
       eco2-hold-3; the grade's final DEF is release 2.0's byte for byte
   * - DR-40
     - ``dei_top_eco1`` allowed 585 rerouted nets and release 1.2 used all of
       them, so one more hold buffer fails the goals; nothing held the margin.
     - serious
     - Each ECO configuration's bounds derived again and stated before its
       route; a ``hold_slack_ns`` goal of 0.006 in each configuration that
       takes the margin.
     - ECO 1: 617 nets (588 used in eco1-31-a); ECO 2: 383 nets (191 with
       changed pins); goals on the block, ECO 1, the derivative and ECO 2,
       judged in their record runs
   * - DR-41
     - The sign-off DRC draws 51 of 252 windows a run, unevenly; drawing until
       every window is covered has no bound.
     - minor
     - Ten further draws on the block's release 3.1 layout with seeds fixed
       in advance (11 to 20), side by side; the union and the unchecked
       windows stated.
     - Runs block-drc-11 to block-drc-20, all clean, and their union by
       ``make drc-windows`` (``runs/hold-margin.rst``, DRC)
   * - DR-42
     - The ECO stage and ECO 2's check print the margin with an integer
       format, so a margin of 6.5 ps stops them.
     - minor
     - A decimal format in both.
     - The ECO stage at 7.0 ps on the block, ECO 1 and the derivative, and
       ECO 2's check at 6.0 ps (``hold margin 7.0 ps`` and ``hold margin 6.0 ps`` in
       their logs)
   * - DR-43
     - With ``scan_en`` at 1, plain timing passes no clock edge through the
       clock gates, so a shift-mode harness would leave every gated register
       untimed.
     - minor
     - The harness times the functional mode; shift hold stays with sign-off.
     - The harness's internal endpoint count flat against the block alone:
       25,496 and 25,496 on the block, 25,740 and 25,740 on the derivative
       (``make flat-harness``); it fails where the flat count is lower
