Crete-DEI
=========

Crete-DEI is the motion-adaptive deinterlacer with film cadence detection on
the TV SoC's main picture path. It takes one line of four consecutive fields
per transfer from the video DMA, builds the missing line with seven-direction
motion detection, edge-based interpolation and recursive motion history,
recognizes 3:2, 2:2 and mixed film per source, and sends two frame lines per
pair to the scaler. It is implemented flat on ASAP7 at 1.1 GHz with nine
256x64 macros (eight for the line stores, one for the motion history), as
the first block taken through the production flow. Release 2.0 adds a
1.3 GHz grade of the same function in the same slot, with spare cells for
metal-only ECOs, and release 2.1 changes the grade's function in metal alone
with ten of them. Release 3.0 is a derivative with release 2.1's function at
1.1 GHz in the same slot, whose line stores take four 256x128 macros, so
that it holds five macros instead of nine. Release 3.1 gives every layout but
the grade's base a 6 ps hold margin for a chip top's flat timing.

![Placement by unit](runs/placement_small.png)

The picture shows the final placement coloured by unit. The F(n) store lines
the north edge and the F(n-2) store the south edge at the west, and the
history store stands beside F(n) ([larger](runs/placement.png),
[routed layout](runs/final.png)).

Targets and results
-------------------

Every figure comes from run `signoff-12` (`make signoff` from a clean checkout
of commit 73b9e0f) unless its row names another.

| Target | Specification | Result | Run |
|---|---|---|---|
| vclk setup, SS, 5% OCV, extracted | 909 ps, slack >= 0 | +89.4 ps | signoff-12 |
| fclk and cfg_clk setup | slack >= 0 | +214.4 ps, +663.5 ps | signoff-12, final report |
| Hold, FF and SS | slack >= 0; at least +6 ps from release 3.1 | +1.4 ps (FF), +21.7 ps (SS); release 3.1: +7.02 ps, +19.65 ps | signoff-12; rec31-block |
| Scan shift at 200 MHz, 16 chains | slack >= 0, chains shift | +525.4 ps; 16 chains pass | signoff-12; `make scan-sim` |
| vclk skew | at most 30 ps | 20.3 ps | `make clock-report`, signoff-12 |
| Instances | about 50,000 plus nine macros | 44,893 plus nine macros | signoff-12, final report |
| Outline | 1.3:1 at 53% starting utilization | core 175.01 x 133.92 um; 53.0% at floorplan, 59.6% final | signoff-12 |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7 | signoff-12 |
| SLVT share | at most 35% of instances | 2.8% | `make clock-report`, signoff-12 |
| Port registers (ASAP7) | within 30 ps of the mean | 9.3 ps | signoff-12 |
| Static drop per rail, 2.5 mW a macro | at most 2.5% | 1.47% (10.32 mV) | signoff-12 |
| Line-store read to window head | one cycle | +335.9 ps at SS, extracted | signoff-12, final report |
| Latency, input to output register | 18 cycles | 18; pairs 0 and 1 of each later line first wait for the flush beats (interface, Transfers) | bench, signoff-12 |
| Largest line, 1,920 pixels | at most 1,024 cycles | 994 | bench, signoff-12 |
| Global-route capacitance | within 10% for 90% of nets over 20 um | **58.4%** | `make correlation`, signoff-12 |
| vclk WNS, global route against extracted | within 25 ps | 9.1 ps | `make correlation`, signoff-12 |
| Stage margins | none met after CTS and failing after extraction | none of 26,259 | `make stage-margins`, signoff-12 |
| DRC and LVS | clean | 0 violations, LVS pass | signoff-12 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | signoff-12 |

Figures through the macros rest on their typical-only timing view and are
estimates. The workload power is 74.40 mW, of which 6.23 mW is the clock
network and 1.19 mW leakage (signoff-12).

Release 3.1
-----------

Release 3.1 gives the block, ECO 1, the derivative and ECO 2 a hold margin
for a chip top's flat timing: every hold endpoint, functional and shift, at
FF and SS, keeps at least 6 ps at sign-off over the 8 ps uncertainty, held by
a `hold_slack_ns` goal of 0.006 in each configuration. The grade
`dei_top_g13` is release 2.0's base, whose masks the premium SoC holds, and is
built and signed off as released with +2.26 ps. No RTL changed.

- The flow's final report read FF hold up to 1.9 ps better than sign-off on
  every release 3.0 layout, because the router's own extraction gave clock
  wires and macro inputs less delay. The routed and final layouts are now
  extracted as sign-off extracts (OpenRCX with the platform's cut
  resistances, `scripts/extract.tcl`), and `make hold-agreement` holds the
  flow's FF and SS figures to sign-off's within 0.5 ps.
- The ECO stage puts delay cells at the capture pins of the endpoints below
  7 ps, on release 3.0's routed databases; ECO 1 is made again on the block's
  new layout with its own ECO stage at the same margin.
- ECO 2 takes the margin in metal alone: 42 spare buffers and 22 spare
  inverter pairs at the capture pins of 64 endpoints, against release 2.0's
  GDS.
- The flat harness (`make flat-harness`) times each final netlist and its
  SPEF flat under a top clock tree with the neighbours' registers, and fails
  on an internal endpoint below 0 flat.

[runs/hold-margin.rst](runs/hold-margin.rst) records the cause, the repair of
each configuration, the grade's spare change, the harness and ten further DRC
draws; [doc/flow.rst](doc/flow.rst) derives the margin and
[doc/integration.rst](doc/integration.rst) (Flat timing at a top) states the
top clock conditions under which it holds.

| Target | Specification | `dei_top` | `dei_top_eco1` | `dei_top_m128` | `dei_top_g13_eco2` |
|---|---|---|---|---|---|
| Hold at FF, both modes | at least +6.0 ps | +7.02 ps | +7.06 ps | +7.06 ps | +6.52 ps |
| Hold at SS, both modes | at least +6.0 ps | +19.65 ps | +21.28 ps | +19.31 ps | +16.02 ps |
| Setup at SS | slack >= 0, loss stated | +89.4 ps, none lost | +89.4 ps, none lost | +86.1 ps, none lost | +40.065 ps, 0.004 ps lost |
| Flow's final figure against sign-off, FF and SS | within 0.5 ps | -0.02 ps, -0.25 ps | +0.04 ps, +0.22 ps | -0.46 ps, +0.09 ps | +0.08 ps, +0.08 ps |
| Flat harness, internal endpoints | none below 0 flat | loss at most 0.16 ps, worst +7.02 ps flat | 0.05 ps, +7.06 ps | 0.01 ps, +7.06 ps | 0.07 ps, +6.52 ps |
| Cells added against release 3.0 | hold cells at capture pins only | 81 | 85 | 130, and 4 leaf clock buffers one flavour slower | none (86 spares bound) |
| Cell area | under 1% more | 7,658.9 to 7,663.1 um2 | 7,665.8 to 7,670.3 um2 | 7,840.0 to 7,846.5 um2 | 7,760.4 um2 |
| Workload power | under 0.5 mW more | 74.40 to 74.41 mW | 74.40 to 74.41 mW | 63.41 mW, unchanged to 0.01 mW | 83.19 to 83.21 mW |
| ECO bounds | derived before the route | | 617 nets (588 used) | | 383 nets (191 used) |
| Sign-off verdict, record compared | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Hold and setup figures come from the record runs `rec31-block`, `rec31-eco1`
and `rec31-eco2` (the sign-off command with `--record` on a clean clone of
92f16b4, layouts built there with 8 threads) and `rec31-m128b` (the same clone
pulled to 2dec1f5 and rebuilt, every other final DEF byte for byte as before),
which wrote these configurations' rows of `runs/signoff.csv`; the flat harness figures
come from `make flat-harness` on the same layouts. On the grade the flow's
figures read -0.06 ps (FF) and +0.07 ps (SS) against its sign-off. The
project checks of each (runs checks-31 and checks-31b: `make project-checks`,
`eco1-checks`, `m128-checks` and `eco2-checks` on the same layouts, each against its record
run) pass but the listed correlation (block 58.4%, derivative 58.9%). The
derivative's clock report read 30.3 ps of vclk skew once the checks'
extraction carried the cut resistances, over its 29.5 ps census target and
the specification's 30 ps; the ECO stage's skew trim then slowed four leaf
buffers by one flavour and it reads 27.3 ps (checks-31b; sign-off's skew
figure 23.2 ps, 24.8 ps before the trim). The final DEF sums:

| Configuration | Release 3.0 | Release 3.1 |
|---|---|---|
| `dei_top` | 69a56052…cd6b9 | 2d982950…90dbb4 |
| `dei_top_eco1` | 1dbce041…7a5cf9 | 81539e57…2746a7 |
| `dei_top_g13` | 50024297…14c921 | 50024297…14c921 (release 2.0's) |
| `dei_top_g13_eco2` | 51905f99…d820bc | fa5ecc72…2c360e |
| `dei_top_m128` | 3068aaa7…f859b5 | d4aa32e4…367df0 |

`make` builds release 3.1's layouts; release 3.0's are built from its commit
f9b8051, and earlier releases from theirs. Release 3.1's own
`make signoff SIGNOFF_FLAGS=--release` has not run yet: it must start as one
command from a clean checkout of the release commit as the first run of a
session, and this session had run layouts and sign-offs before.

Release 3.0
-----------

Release 3.0 adds the derivative `dei_top_m128`: ECO 2's function (version 3,
`ID` 0xDE100307) laid out anew at 1.1 GHz in release 1.1's slot, with the
F(n) and F(n-2) line stores each in two `fakeram_256x128` macros and the
history in one `fakeram_256x64`, five macros instead of nine. Its RTL patch
(`grades/m128/rtl.patch`) comes after ECO 1's and ECO 2's; the bench and
model are ECO 2's, unchanged. It runs the block's stages in `build/m128`
(`make m128`) with the block's constraints, its own settings, floorplan and
global placement scripts (`grades/m128`), and its sign-off configuration
`signoff/dei_top_m128.toml`. [runs/m128.rst](runs/m128.rst) records the store
and its unit bench, the floorplan as built, what placement showed, the
closure by class and what failed on the way; [doc/flow.rst](doc/flow.rst)
gives the configuration and [doc/integration.rst](doc/integration.rst) what
differs for a top.

![The derivative's placement by unit](runs/m128_placement_small.png)

The macros stand in one row on the north edge from the west: the history
macro, then the F(n) pair and the F(n-2) pair, each pair facing across a
14 um pin channel ([larger](runs/m128_placement.png),
[routed layout](runs/m128_final.png)).

Release 3.0 is commit f9b8051. From a clean clone of it with an empty build
folder, `make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` ran as one
command (run `signoff-16`) in **127 minutes**: it rebuilt release 1.1's
layout, ECO 1's, the grade's and ECO 2's byte for byte, built the derivative
(the same layout as `m128-d`), and the sign-off command with the release
bars gave SIGNOFF PASS on all five configurations, with the record compared:
`dei_top` 29 checks, `dei_top_eco1`, `dei_top_g13`, `dei_top_g13_eco2` and
`dei_top_m128` 30 each. Every project check passed but the listed
correlation (block, grade, derivative), so the command ends with status 2 for
those rows alone. The release bars are applied in `make signoff` itself, so
that no layout is signed off twice. The run was not the session's first: the
derivative's record run and CI ran before it.
[runs/release-3.0.rst](runs/release-3.0.rst) records the runs.

Figures from run `signoff-m128-d` (the sign-off command on the layout of run
`m128-d`, a clean clone of bb4dcc5 built with 8 threads) and from
`m128-checks-d` (`make m128-checks` on it) unless a row names another.

| Target | Specification | Derivative | Run |
|---|---|---|---|
| vclk setup, SS, 5% OCV, extracted | 909 ps, slack >= 0 | +86.1 ps | signoff-m128-d |
| fclk and cfg_clk setup | slack >= 0 | +197.3 ps, +701.0 ps | m128-d, final report |
| Hold, FF and SS | slack >= 0; FF at least 3 ps in the flow's report | +0.99 ps (FF), +19.3 ps (SS); +3.1 ps at FF in the flow's report | signoff-m128-d; m128-d |
| Scan shift at 200 MHz, 16 chains | slack >= 0, chains shift | +569.8 ps setup at SS, hold as in function; 16 chains pass with the 96 spare flops | signoff-m128-d; m128-checks-d |
| Port budgets, port registers, `set_max_delay` | as locked; within 30 ps of the mean; at most one vclk period | as locked (sdc check at 3 corners); 9.8 ps; 909 ps | signoff-m128-d |
| vclk skew | at most 30 ps | 24.8 ps (sign-off), 27.1 ps (clock report) | signoff-m128-d; m128-checks-d |
| Line-store read to window head | one cycle | +352.0 ps at SS, extracted | m128-d, final report |
| Latency; 1,920-pixel line | 18 cycles; at most 1,024 cycles | 18; 994 | bench, signoff-m128-d |
| Instances | about 46,300 plus five macros | 46,584 plus five macros (1,008 spares among them) | m128-d, final report |
| Utilization, final | about 60.5% of the core, 55% of the placeable area | 60.4% of the core; 55.3% of 14,176.5 um2 outside the pin channels | `make m128-checks` |
| Routing and layers | no overflow; M1 to M7 signals, M8 and M9 power | no edge short of tracks; signals on M2 to M7 | m128-d; signoff-m128-d |
| SLVT share | at most 35% | 2.1% (clock report) | `make m128-checks` |
| Static drop per rail, 5.0 mW a 256x128 macro, 2.5 mW the history | at most 2.5% | 0.86% VDD, 0.95% VSS (6.66 mV) | signoff-m128-d |
| Workload power | stated beside the block's 74.40 mW | 63.41 mW, of it 37.59 mW in the five macros (block: 49.67 mW in nine), 7.18 mW clock, 0.67 mW leakage (block 1.19 mW) | signoff-m128-d; block: signoff-16 |
| `[frozen]` against release 1.1 | ports, pins, pin order, outline, M8 and M9 unchanged | no change; the LEF abstract is the block's byte for byte | signoff-m128-d; `make m128-views` |
| Store unit bench | equal read data with the released store at every head beat | 4 seeds, about 36,000 reads each; its 5 bad cases fail | `make m128-store-sim`, `make test-m128-store-sim` |
| Function | bench, coverage, mutants on the derivative's RTL | 12 runs pass; lines 100%, branches 99.2%; mutants 30 of 30 and 20 of 20 | signoff-m128-d |
| Equivalence, routed netlist to the derivative's RTL | equivalent | 1,222 of 1,222 compare points | `make m128-checks` |
| Spare clusters | within 25 um of every placeable point, channels included | 24 clusters, farthest point 22.6 um away | `make m128-checks` |
| Stage margins | none met after the tree and failing after extraction | none of 26,503 | `make m128-checks` |
| Global-route capacitance | within 10% for 90% of nets over 20 um | **58.9%** of 4,644; vclk WNS within 3.7 ps | `make m128-checks` |
| DRC and LVS | clean | 0 violations, LVS pass | signoff-m128-d |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-m128-d |

The kit's views give the 256x128 and the 256x64 macro the same energy per
access and the same leakage, so the macro part of the power is an estimate
that the wider word does not raise. The block's final DEF, ECO 1's, the
grade's and ECO 2's rebuilt byte for byte from a clean clone (run
`layout-16`).

Release 2.1
-----------

Release 2.1 adds ECO 2 on the 1.3 GHz grade: a field whose lines were cut or
padded clears its source's film state at its walk (`since` 7, both locks 0,
mode video), and `ID` reads version 3 (0xDE100307). The grade's base layers
are held, so the change is made in metal and via layers alone with the
grade's spare cells. The RTL, model and testbench patches are in `eco/eco2`,
applied after ECO 1's; the stages run on the grade's routed database in
`build/eco2` (`make eco2`), and the sign-off configuration is
`signoff/dei_top_g13_eco2.toml`. The spare map, a recipe in spare types, is
proven equal to the patched RTL's netlist at all 13,882 compare points before
any pin moves, and needs ten spare gates. [runs/eco2.rst](runs/eco2.rst)
records the change, the gates per bit, the binding, the nets and the mask
report; [doc/flow.rst](doc/flow.rst) (Metal-only ECO) gives the procedure.

![ECO 2's spares and new wires](runs/eco2_spares.png)

Release 2.1 is commit 08651bf. A clean build (run `build-2.1`) rebuilt
release 1.1's layout, ECO 1's, the grade's and ECO 2's. Every final DEF is
byte for byte the working layout's, and the first three are also release
2.0's. Checked out at the release commit, make found nothing to redo. On that
checkout the sign-off command with the release bars gives SIGNOFF PASS on
`dei_top_g13_eco2`, 30 checks, with the record compared (run
`release-2.1-eco2`), and on the grade, 30 checks, with every figure equal to
release 2.0's (run `release-2.1-g13`), and on the block, 29 checks, with
release 2.0's figures (run `release-2.1`), and on ECO 1, 30 checks, with
release 2.0's figures (run `release-2.1-eco1`). The project checks of `make signoff` pass on all four
layouts, but the listed correlation miss (run `checks-2.1`). The first
sign-off of ECO 2 (`signoff-eco2-a`, working checkout of fe72d29) gave
SIGNOFF PASS with 29 checks and wrote its record.
[runs/release-2.1.rst](runs/release-2.1.rst) records the runs.

Figures from run `signoff-eco2-a` (the sign-off command) and `eco2-a` (layout,
project checks, views) unless a row names another.

| Target | Specification | ECO 2 | Run |
|---|---|---|---|
| vclk setup, SS, 5% OCV, extracted | 769 ps, slack >= 0 | +40.1 ps | signoff-eco2-a |
| fclk and cfg_clk setup | slack >= 0 | +170.1 ps, +530.1 ps | eco2-a, final report |
| Shift setup and hold | slack >= 0 | +251.7 ps setup at SS; hold as in function | signoff-eco2-a |
| Hold, FF and SS | slack >= 0; FF at least 3 ps in the flow's report | +2.3 ps (FF), +16.0 ps (SS); 3.3 ps at FF in the flow's report | signoff-eco2-a; eco2-a |
| Changed endpoints (61) | setup not below zero | worst 67.0 ps before, 67.1 ps after | eco2-a |
| vclk skew | the grade's derived target | 19.1 ps against 29.9 ps | `make eco2-checks` |
| Port budgets, port-register spread, longest `set_max_delay` | as locked, at most 769 ps | as locked; 769 ps | signoff-eco2-a |
| Line-store read to window head | one cycle | +183.1 ps at SS, extracted | eco2-a, final report |
| Latency; 1,920-pixel line | 18 cycles; at most 1,024 cycles | 18; 994 | bench, signoff-eco2-a |
| `[frozen]` with base layers | cells added, removed, moved, resized 0; nets rerouted within 43 (23 with changed pins and 20 allowed, stated before the route) | 0, 0, 0, 0; 23, none let go | signoff-eco2-a |
| Mask report | only metal and via layers change | M2 to M7 and V1 to V6 | `make eco2-checks` |
| SLVT share | at most 35% | 3.5% | `make eco2-checks` |
| Static drop per rail | at most 2.5% | 1.64% (11.5 mV) | signoff-eco2-a |
| Workload power | at most 95 mW | 83.19 mW | signoff-eco2-a |
| Function | bench, coverage, mutants on the RTL with both patches | 12 runs pass; lines 100%, branches 99.2%; mutants 30 of 30 and 20 of 20 | signoff-eco2-a |
| Equivalence, routed netlist to the RTL with both patches | equivalent | 1,266 of 1,266 compare points | `make eco2-checks` |
| `dei_top`, `dei_top_eco1`, `dei_top_g13` | release 2.0's figures exactly, final DEFs byte for byte | final DEFs byte for byte (69a56052…cd6b9, 1dbce041…5cf9, 50024297…c921); the release runs of the grade, the block and ECO 1 give SIGNOFF PASS with release 2.0's figures (+40.1 ps, +2.26 ps, 83.19 mW; +89.4 ps, +1.35 ps, 74.40 mW; +89.4 ps, +1.64 ps, 74.40 mW) | build-2.1, release-2.1-g13, release-2.1, release-2.1-eco1 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars | release-2.1-eco2 |

Release 2.0
-----------

Release 2.0 is commit 0251a40. It adds the 1.3 GHz grade `dei_top_g13`:
release 1.2's function laid out anew at 769 ps in release 1.1's slot (the
same outline, ports, pin shapes, pin order and M8 and M9 straps), with spare
cells for metal-only ECOs. The RTL, testbench and model are ECO 1's patched
copies, so the grade comes from the layout alone. It closes by threshold
voltage before size: every setup repair from placement on swaps flavours
first, and after routing the cells with slack go back to slower flavours.
Its constraints (`constraints/g13`), settings (`grades/g13/settings.tcl`) and
sign-off configuration (`signoff/dei_top_g13.toml`) are its own, and it runs
the block's stages in `build/g13`. [runs/g13.rst](runs/g13.rst) records the
budget, each stage, the recovery, the spares and the hold census;
[doc/flow.rst](doc/flow.rst) (Grades) gives the method.

![The grade's spare clusters](runs/g13_spares.png)

From a clean checkout of the release commit, `make signoff` (`signoff-15`)
built release 1.1's layout and ECO 1's byte for byte, built the grade (the
same layout as run g13-c), and gave SIGNOFF PASS on all three
configurations, with every project check passing but the listed correlation
miss. The sign-off command with the release bars then gave SIGNOFF PASS on
all three on the same checkout: the grade (`release-2.0-g13`), the block
(`release-2.0`) and ECO 1 (`release-2.0-eco1`), the last two with every
figure equal to release 1.2's. [runs/release-2.0.rst](runs/release-2.0.rst)
records the runs.

Figures from run `signoff-15` (the same as `signoff-g13-b`) unless a row names
another.

| Target | Specification | Grade | Run |
|---|---|---|---|
| vclk setup, SS, 5% OCV, extracted | 769 ps, slack >= 0 | +40.1 ps | signoff-15 |
| fclk and cfg_clk setup | slack >= 0 | +170.1 ps, +530.1 ps | g13-c, final report |
| Hold, FF and SS | slack >= 0 | +2.3 ps (FF), +16.0 ps (SS) | signoff-15 |
| Scan shift at 200 MHz, 16 chains | slack >= 0, chains shift | +251.7 ps; 16 chains pass with the 96 spare flops | signoff-15; `make g13-checks` |
| vclk skew | derived target, at most 30 ps | 19.1 ps against 29.9 ps | `make g13-checks` (clock report, hold census) |
| Port budgets and port-register spread | as locked | as locked (sign-off's sdc check at 3 corners); vclk port registers within 10.0 ps of their mean, 38.5 ps allowed | signoff-15 |
| Longest `set_max_delay` | at most 769 ps | 769 ps | signoff-15 |
| Line-store read to window head | one cycle | +183.1 ps at SS, extracted | g13-c, final report |
| Utilization, final | about 65% at most | 60.1% (53.1% at the floorplan) | g13-c, `make g13-place-check` |
| Latency, input to output register | 18 cycles | 18 | bench, signoff-15 |
| Largest line, 1,920 pixels | at most 1,024 cycles | 994 | bench, signoff-15 |
| SLVT share | at most 35% of instances | 3.5% (clock report) | `make g13-checks` |
| Static drop per rail | at most 2.5% | 1.64% (11.5 mV) | signoff-15 |
| Workload power | at most 95 mW | 83.19 mW | signoff-15 |
| Outline, pins and pin order | release 1.1's | unchanged, with the M8 and M9 straps | signoff-15 (`[frozen]`) |
| Spare clusters | every core point within about 25 um | 24 clusters, farthest point 22.7 um away | `make g13-checks` (spare census) |
| Equivalence, routed netlist to patched RTL | equivalent | 1,266 of 1,266 compare points | `make g13-checks` |
| `dei_top` and `dei_top_eco1` | release 1.2's figures exactly | same final DEFs byte for byte, and every sign-off figure equal to release 1.2's (+89.4 ps, +1.4 and +1.6 ps hold, 74.40 mW), SIGNOFF PASS on both | signoff-15, release-2.0, release-2.0-eco1 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff-15 |

Release 1.2
-----------

Release 1.2 is commit 4a38247. It is release 1.1 with ECO 1: `CTRL` [7:4]
`film_disable` turns film detection off per source, and `ID` reads version 2
(0xDE100207). The change is made as a functional ECO on release 1.1's routed
database: the RTL, testbench and flow of release 1.1 stay as they are, the
ECO's RTL, model and testbench changes are patches in `eco/eco1`, and its
stages and sign-off configuration (`signoff/dei_top_eco1.toml`) are its own.
[runs/eco1.rst](runs/eco1.rst) records the change, the cones, the new cells,
the nets rerouted, and the timing before and after; the procedure is in
[doc/flow.rst](doc/flow.rst) (Functional ECO). From a clean checkout of the
release commit, `make signoff` (`signoff-14`) built release 1.1's layout byte
for byte, ECO 1 on it (byte for byte that of `eco1-b`), and gave SIGNOFF PASS
on both configurations, with every project check passing but the block's
listed correlation miss. The sign-off command with the release bars then gave
SIGNOFF PASS on both layouts (runs `release-1.2` and `release-1.2-eco1`), as
[runs/release-1.2.rst](runs/release-1.2.rst) records.

Figures from run `eco1-b` (layout of commit a5ac224, working checkout) unless a row names
another run.

| Target | Specification | ECO 1 | Run |
|---|---|---|---|
| vclk setup, SS, 5% OCV, extracted | 909 ps, slack >= 0 | +89.4 ps | eco1-b |
| Hold, FF and SS | slack >= 0 | +1.6 ps (FF), +21.7 ps (SS) | eco1-b |
| Scan shift at 200 MHz, 16 chains | slack >= 0, chains shift | +525.6 ps; 16 chains pass with the 12 new flops | eco1-b; `make eco1-checks` |
| vclk skew | at most 30 ps | 19.9 ps (clock report), 22.6 ps (sign-off) | `make eco1-checks`, eco1-b |
| Line-store read to window head | one cycle | +336.1 ps at SS, extracted | eco1-b, final report |
| Latency, input to output register | 18 cycles | 18 | bench, eco1-b |
| Largest line, 1,920 pixels | at most 1,024 cycles | 994 | bench, eco1-b |
| Outline and locked limits | unchanged | outline, ports, pins, pin order, placement, M8 and M9 unchanged; limits equal to the block's | eco1-b (`[frozen]`, lock) |
| Cells moved, removed, added; nets rerouted | goals 0, 91, 262, 585 | 0, 91, 131 (3 resized), 585 | eco1-b |
| Instances | | 44,933 plus nine macros | eco1-b, final report |
| Static drop per rail | at most 2.5% | 1.47% (10.32 mV) | eco1-b |
| DRC and LVS | clean | 0 violations, LVS pass | eco1-b |
| Equivalence, ECO netlist to patched RTL | equivalent | 1,266 of 1,266 compare points | `make eco1-checks` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | eco1-b; release runs in [runs/release-1.2.rst](runs/release-1.2.rst) |

The workload power is 74.40 mW, as in release 1.1 (clock 6.23 mW, leakage
1.19 mW, eco1-b). Coverage by the patched testbench is 100% of lines and 99.2%
of branches, and the mutants check catches 30 of 30 and 20 of 20 with the gate
testbench (90% and 90% by the main testbench alone, as in release 1.1).

How each release is built:

| Release | Commit | Build |
|---|---|---|
| 3.0 | f9b8051 | `make signoff SIGNOFF_FLAGS=--release`: release 1.1's layout, ECO 1 on it, the grade, ECO 2 on the grade and the derivative (`make m128`); the sign-off command with the release bars on all five configurations and the project checks of each. `make m128-signoff` builds and judges the derivative alone |
| 2.1 | 08651bf | `make signoff`: release 1.1's layout, ECO 1 on it, the grade, ECO 2 on the grade (`make eco2`); the sign-off command on all four configurations and the project checks of each. `make eco2-signoff` builds and judges ECO 2 alone |
| 2.0 | 0251a40 | `make signoff`: release 1.1's layout, ECO 1 on it, then the grade (`make g13`); the sign-off command on all three configurations and the project checks of each. `make g13-signoff` builds and judges the grade alone |
| 1.2 | 4a38247 | `make signoff`: release 1.1's layout, then ECO 1 on it (`make eco1`), then both sign-off configurations and the project checks |
| 1.1 | 48c1722 | `make signoff` on a checkout of 48c1722 |
| 1.0 | 0437c65 | `make signoff` on a checkout of 0437c65 |

Release 1.1
-----------

Release 1.1 is commit 48c1722. It recovers the area and power that release
1.0 spent on hold cells, with the RTL unchanged. Its figures come from commit
73b9e0f (run `signoff-12`); the commits between change only documents,
records and pictures. From a clean checkout of the release commit,
`make signoff` (`signoff-13`) rebuilt the same layout, byte for byte, and the
sign-off command with the release bars (`release-1.1`) gave SIGNOFF PASS on
it, as [runs/release-1.1.rst](runs/release-1.1.rst) records.
[runs/hold-recovery.rst](runs/hold-recovery.rst) keeps the causes, the fixes
and the runs.

| Figure | Release 1.0 (signoff-11) | Release 1.1 (signoff-12) |
|---|---|---|
| Hold cells (final report) | 5,532 | 568, of them 54 on scan-in pins |
| Cell area (final report) | 7,939.8 um2 | 7,658.9 um2 |
| Workload power | 74.61 mW (clock 6.32, leakage 1.19) | 74.40 mW (clock 6.23, leakage 1.19) |
| Instances | 49,793 plus nine macros | 44,893 plus nine macros |
| vclk skew (clock report) | 49.0 ps | 20.3 ps |

The release 1.0 column comes from signoff-11, its clock and leakage shares
from run pre10 on the same layout and its skew from the clock report of a
rebuild of the release commit (census-1.0). The scan chains are ordered by
clock leaf once the tree is built, hold is
repaired against the constraints' uncertainty with 8 ps more only at the
registers that inputs reach, and the tree builder balances the macros and the
small gated branches itself. The hold cells left are 163 on macro inputs,
which the macro's 50 ps hold asks for, and 349 on input port paths, which
carry the port margin.

Release 1.0
-----------

Release 1.0 is commit 0437c65 and stays buildable from it. Its figures come
from commit 15ac680 (run `signoff-10`), and from a clean checkout of the
release commit `make signoff` (`signoff-11`) rebuilt the same layout, byte for
byte, and the sign-off command with the release bars (`release-1.0`) gave
SIGNOFF PASS on it, as [runs/release-1.0.rst](runs/release-1.0.rst) records.

Status
------

**The block is not signed off on both measured flow results.** The sign-off
command gives SIGNOFF PASS, and the vclk WNS at global route agrees with
extraction within 9.1 ps, but the global-route capacitance lies within 10% of
extraction for 58.4% of the nets over 20 um, against 90%. Five attempts are
recorded in [runs/correlation.rst](runs/correlation.rst). The cause is each
net's coupling, which the detailed router's choice of tracks sets and no
estimate at global route foretells.

Closed: specification and interface; RTL of every unit, frozen at commit
2f0c4ec with one reviewed change (cfd64ef); reference model and two
testbenches (12 runs of the main one, 100% of lines, 99.2% of branches; the
gate testbench catches every mutant drawn, 100% and 100%); constraints by
mode; synthesis, floorplan, grid, scan with its order by clock leaf, clock
trees, routing, ECO stage, GDS; hand-off views with their checks
([doc/integration.rst](doc/integration.rst)); the flow release note
([doc/flow.rst](doc/flow.rst)); the hold recovery of release 1.1; ECO 1
(release 1.2) with its patches, stages, sign-off configuration and checks; the
1.3 GHz grade (release 2.0) with its constraints, settings, spare cells,
sign-off configuration, checks and views; ECO 2 (release 2.1) with its
patches, spare map, stages, sign-off configuration, checks, mask report and
views; the derivative with 256x128 line stores (release 3.0) with its RTL
patch, macro model, store unit bench, settings, floorplan and global
placement scripts, sign-off configuration, checks and views; the project's
checks; CI.

Open, each with its row in [signoff/pending](signoff/pending):

| Item | Figure | Run |
|---|---|---|
| Global-route capacitance correlation | 58.4% of 4,239 nets within 10%, target 90%; on the grade 56.2% of 4,048; on the derivative 58.9% of 4,644 | `make correlation`, signoff-12; `make g13-checks`, g13-c; `make m128-checks`, m128-checks-d |

Also open for release 3.1: its `make signoff SIGNOFF_FLAGS=--release` as the
first run of a session has not run; the design review's rows DR-38 to DR-43
were worked through by the project and have had no independent review of the
closure; the grade stays at +2.26 ps of FF hold; the flow's final FF figure
on the derivative reads 0.46 ps under sign-off's, near the 0.5 ps bound,
because the flow's merged mode times paths that neither sign-off mode has.

Also open for the derivative (release 3.0): the design review's rows DR-35
to DR-37 were worked through by the project and have had no independent
review of the closure; 39
of release 1.1's west pins lie beside the history macro and are reached only
along the die edge, under M5 to M7 obstructions over that macro; the router
counts 25 contacts of the M5 supply straps with those obstructions,
which are not drawn in the GDS, whose DRC is clean; the macros' part of the
power rests on the kit's views, which give both widths the same energy per
access; the port report (`make m128-port-report`) is a report, not a check
with a bound of its own, and the port budgets are judged by the sign-off
command.

Also open for the 1.3 GHz grade: the design review's rows DR-23 to DR-29
were worked through by the project and have had no independent review of the
closure; FF hold at sign-off keeps +2.26 ps, on a shift link into a spare
flop, below release 3.1's 6 ps margin, since its base masks stand; the flavour recovery stops at the correlation's bound, so it moved
1,602 cells and cut standard-cell leakage at SS from 0.278 to 0.260 mW only;
the spare census measures the free core, without the macros and their
halos.

Also open for ECO 2: the design review's rows DR-30 to DR-34 were worked
through with the change and have had no independent review of the closure;
the spare map is a recipe
written by hand and proven, not found by a tool, so the next partition writes
its own; the pin-access check before binding is a geometric test of M2
tracks over each pin, not the router's own access analysis (it skipped 27
spares, and the route then closed in its first round); the mask report
compares polygons, not labels or cell names, so an identical cell moved onto
another's place would pass it, which `[frozen]` base layers covers; the
relock after a break takes `lock_threshold` regular fields only in 2:2,
while 3:2 takes longer (doc/spec.rst, Cadence); the clean-switch procedure
rests on software, as the integration notes state; `make signoff` was not
run as one command on the release commit, since it takes about four hours,
but its four sign-offs (with the release bars) and its project checks ran on
one clean checkout of it ([runs/release-2.1.rst](runs/release-2.1.rst)).

Also open for ECO 1: the design review's rows DR-20 to DR-22 were worked
through with the change and have had no independent review; the router
rerouted neighbours of the changed nets (30 in release 1.2, each listed in
[runs/eco1.rst](runs/eco1.rst), 29 when ECO 1 was made again on release 3.1's
block, listed by `make eco1-nets`); the new vclk flops
joined their neighbours' chains, so the longest vclk chain grew from 802 to 808
flops (0.9%) and two chains changed their inversion; the block carries no
spare cells, so a metal-only ECO is not possible on it.

Also open, outside the pending list: the DMA's line addressing by parity is
part of the interface and must be met by the video DMA; bit 21 of `FIELD_CP`
is never set by a test; at a release only the main testbench counts for the
mutants check (90% and 90%).

Unchecked items:

- Equivalence of the routed netlist (`make equiv-final`, part of
  `make signoff`) proves all 1,266 compare points, the 420 outputs, the 675
  macro pins and 171 register inputs, with the registers left free. It does
  not pair registers one to one, so the 64 register points
  (`u_filmblend.blend16[12]` and others) that the sign-off command's rtl check
  leaves to 20,000 random cycles are proven only through the outputs and macro
  pins that they drive, not one by one.
- The sign-off command's DRC checks a fifth of the die's 10 um windows (51
  of 252), drawn by its seed, and unevenly. Each layout had that one draw at
  its sign-off. The block's release 3.1 layout had ten more (seeds 11 to 20,
  runs `block-drc-11` to `block-drc-20`), all clean, which together checked
  165 windows; 87, mostly over the line-store macros and along the west and
  east edges, were checked by none ([runs/hold-margin.rst](runs/hold-margin.rst),
  DRC windows). The derivative's five draws of release 3.0 checked 134.
- `scan_out` is compared by neither equivalence job, since the RTL ties it low;
  the scan simulation shifts every chain instead.
- Hold at the block's ports rests on the constraints' zero minimum delays at
  the neighbours and on the 8 ps port margin. In the flat harness the
  block's outputs into kit registers at the mean arrival (12.9 ps of hold)
  read down to -0.00 ps (block), -1.07 ps (ECO 1, 27 endpoints) and -2.92 ps
  (ECO 2, 19, `scl_data`); that hold is the top's to repair, as the
  integration notes say. Port paths are reported there, not judged.
- Flat timing: the project's harness measured at most 0.16 ps of internal hold
  lost flat against the block alone on every release 3.0 and 3.1 layout, not
  the 4 to 6 ps that the sign-off command's notes report elsewhere, because
  the timer's common-path credit removes the shared top tree. The harness
  does not model crosstalk on the top's feed, distance-based derates or top
  jitter, which the 6 ps margin is left to cover, and its tree is kinder than
  a real top's in those respects. Shift hold is left to sign-off. The grade
  keeps +2.26 ps at FF, below the margin, because its base masks stand.

Building and testing
--------------------

The test command is `tests/ci.sh` (CI runs it through `.ci/run`, which first
installs what it needs). It runs the sign-off command on lock, design, bench,
coverage and mutants, the flow through global placement and scan stitch with
its constraint checks, the flow on through the clock tree and the scan order
with the floorplan and scan check, equivalence of the stitched netlist to the
RTL, and the early sign-off run on the placed layout, and the tests of the
hold agreement, the hold comparison, the layout changes and the DRC window
union on small cases of their own; then it builds ECO 1's
patched sources, runs the sign-off command on their design, bench, coverage
and mutants through the ECO's configuration, and the ECO cones step's tests;
then it builds the grade through the clock tree with its placement, floorplan
and spare census checks and their tests, and runs the tests of the flavour
gain measurement, and the flat harness's bad cases on the block's final
layout, which the grade's pins need built; then it builds ECO 2's patched sources, runs the sign-off
command on their design through ECO 2's configuration, and runs the mask
report's tests; then it builds the derivative's patched sources, runs the unit
bench of its line store and the bench's bad stores, runs the sign-off command
on its design and bench, builds it through the clock tree with its placement,
floorplan and spare census checks and their tests, and runs the early
sign-off on its placed layout.

CI ran its 20 steps in 21 minutes on 0639a36 (run ci-10, an empty home
folder and a clean clone), in 24 minutes on 6c10b88 (ci-11) and in 21 minutes
on f99d64b (ci-12). To keep CI within 48 minutes, these run only in
`make signoff`: the grade's
function at 769 ps (in its sign-off), ECO 2's bench, coverage and mutants (in
its sign-off) and the tests of its reset cases (`make eco2-checks`), and the
derivative's coverage, mutants and layout (in its sign-off) and its project
checks (`make m128-checks`), and on each configuration with the hold margin
the hold agreement against its sign-off and the flat harness (in the project
checks of each).

| Target | What it does |
|---|---|
| `make place` | set-up, synthesis, floorplan, grid, placement, scan stitch |
| `make route`, `make final`, `make gds` | clock tree, routing, ECO, final layout and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-check`, `make test-views-check` | the views as an integrator reads them, and the same checks on bad copies |
| `make signoff` | everything from a clean checkout to GDS, ECO 1 on it, the grade, ECO 2 on the grade and the derivative, then the sign-off command on all five configurations, one at a time, and the project checks of each; `SIGNOFF_FLAGS=--release` judges each with the release bars, so that a release signs off each layout once, and `SIGNOFF_JOBS` sets the sign-off command's parallelism apart from the layouts' `THREADS` |
| `make eco1-src` | ECO 1's patches applied to a copy of `rtl/` and `tb/` in `build/eco1/src` |
| `make eco1` | ECO 1 on the block's final database, to its GDS, in `build/eco1/flow` |
| `make eco1-checks` | the project checks on the ECO layout, and `make eco1-nets`, the nets that differ from the block's layout |
| `make eco1-picture` | `runs/eco1_area.png`, the ECO's new cells |
| `make test-eco-cones` | the ECO cones step on small cases, bad ones among them |
| `make g13` | the 1.3 GHz grade from ECO 1's patched sources to its GDS, in `build/g13/flow` (release 1.1's layout first, for the pins) |
| `make g13-signoff` | the grade alone: its layout, the sign-off command on `signoff/dei_top_g13.toml` and `make g13-checks` |
| `make g13-checks` | the project checks on the grade, the spare census among them, and the census's tests |
| `make g13-place-check`, `make g13-views`, `make g13-pictures` | the grade's placement and floorplan checks and their tests, its hand-off views with their checks, and its pictures under `runs/` |
| `make eco2-src`, `make eco2` | ECO 2's patches applied after ECO 1's in `build/eco2/src`, and ECO 2 on the grade's final database, to its GDS, in `build/eco2/flow` |
| `make eco2-signoff`, `make eco2-checks` | ECO 2 alone: its layout, the sign-off command on `signoff/dei_top_g13_eco2.toml` and its project checks (reset with `field_cut` held, scan, clock report, drop, equivalence, hold census, spares left, mask report) with the tests of its reset cases and of the mask report |
| `make eco2-nets`, `make eco2-views`, `make eco2-picture` | the nets that differ from the grade's layout, ECO 2's hand-off views with their checks, and `runs/eco2_spares.png` |
| `make m128-src`, `make m128` | the derivative's patches (ECO 1's, ECO 2's and its own) applied in `build/m128/src`, and the derivative from them to its GDS, in `build/m128/flow` (release 1.1's layout first, for the pins) |
| `make m128-signoff`, `make m128-checks` | the derivative alone: its layout, the sign-off command on `signoff/dei_top_m128.toml` and its project checks (hold census, clock report, reset and scan simulation, drop, equivalence, correlation, stage margins, spare census, utilization) with the tests of the spare census, the utilization report and the store bench |
| `make m128-store-sim`, `make test-m128-store-sim` | the unit bench of the derivative's line store against the released store, and the same bench on bad stores |
| `make m128-place-check`, `make m128-views`, `make m128-pictures` | the derivative's placement and floorplan checks and their tests, its hand-off views with their checks, and its pictures under `runs/` |
| `make port-report`, `make m128-port-report` | each port bus's worst setup slack at the slow corner, at a placed stage (`PORT_STAGE`, default `place`) or on the final extracted layout (`PORT_STAGE=final`) |
| `make utilization`, `make eco2-keep-report` | utilization of the core and of the placeable area outside the pin channels; the load and transition of ECO 2's `eco2_keep` net on its sign-off run |
| `make mask-report`, `make test-mask-report` | the XOR of two GDS files by layer (`MASK_START`, `MASK_GDS`), and its tests |
| `make project-checks` | reset and scan simulations, clock report, correlation, stage margins, drop cross-check, equivalence of the routed netlist, hold census |
| `make runs-picture`, `make unit-picture` | the pictures under `runs/` |
| `make hold-agreement` | the flow's final FF and SS hold figures against a sign-off run's (`HOLD_AGREEMENT_RUN`), within 0.5 ps |
| `make hold-compare` | every FF hold endpoint as the flow times it, on its own or the router's extraction (`HOLD_PARASITICS`), against a sign-off run's, by class |
| `make flat-harness`, `make eco1-flat-harness`, `make m128-flat-harness`, `make eco2-flat-harness`, `make test-flat-harness` | the final netlist timed flat under a top clock tree against the block alone, at FF and SS, and its bad cases |
| `make drc-windows`, `make test-drc-windows` | the windows that the sign-off DRC runs in `DRC_RUNS` checked, their union and those none checked, and its tests |
| `make test-hold-reports` | the tests of the hold agreement, the hold comparison and the layout changes (`scripts/layout_changes.py`) |
| `make eco1-views`, `make eco2-hold-equal`, `make eco2-hold-picture` | ECO 1's hand-off views with their checks; ECO 2's hold change proven equal to its gates; `runs/eco2_hold.png` |

Each stage saves a database and a DEF under `build/flow/` and is redone only
when the content of its inputs changes. `ESTIMATE_MODEL=crowding` builds with
the place-and-route tool's crowding forecast instead of the fitted wire values
(use its own `FLOW_DIR`).

Tools
-----

The project needs the installed sign-off command `signoff` (its verdict is the
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator and Yosys's ABC (`yosys-abc`, for the ECO cones step), and the ASAP7
kit with its OpenROAD platform (`FLOW_HOME`).

Documents
---------

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views
- [doc/flow.rst](doc/flow.rst): the flow release for the partitions that follow
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and run records
