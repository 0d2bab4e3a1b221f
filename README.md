Crete-DEI
=========

Crete-DEI is the motion-adaptive deinterlacer with film cadence detection on
the TV SoC's main picture path. It takes one line of four consecutive fields
per transfer from the video DMA, builds the missing line with seven-direction
motion detection, edge-based interpolation and recursive motion history,
recognizes 3:2, 2:2 and mixed film per source, and sends two frame lines per
pair to the scaler. It is implemented flat on ASAP7 at 1.1 GHz with nine
256x64 macros (eight for the line stores, one for the motion history), as
the first block taken through the production flow.

![Final layout](runs/final.png)

Status
------

The RTL was frozen at commit 2f0c4ec (`DIRECTIONS` = 7). A second review of
the plan then led to one reviewed change (commit cfd64ef: a commit written
during a vclk reset is now loaded when the reset ends), four new bench runs
and a fixed outline in the flow's settings. The whole sign-off command gives
**SIGNOFF PASS** on the routed layout (run `signoff-8`, `make signoff` on
commit b4b8e47, 29 checks passed), and every figure below comes from that run
unless its row names another. Later commits change only the bench and the
documents; on commit 2607679 the sign-off command's function checks and gate
simulation pass on the same layout. Run records are in [runs/](runs/).

One measured flow result of the specification is missed and stands in
[signoff/pending](signoff/pending): only 59.6% of the nets over 20 um have a
global-route capacitance within 10% of extraction, against 90%. Three fits
missed it, for the cause given in [runs/correlation.rst](runs/correlation.rst),
so the flow release does not yet hold both of its measured results.

Closed: specification and interface, RTL of every unit, reference model and
bench (12 runs, 100% of lines, 99.2% of branches, 90% of mutants), the five
cases of the second review (DMA line index by parity, crossing resets, root
gate, history store; [runs/review2.rst](runs/review2.rst)), constraints by
mode, synthesis, floorplan, grid, scan, clock trees, routing, ECO stage, GDS,
hand-off views, the project's checks, CI.
Open: the correlation target. The DMA's line addressing by parity is part of
the interface (see the integration notes) and must be met by the video DMA.

Targets and results
-------------------

| Target | Specification | Result | Run |
|---|---|---|---|
| vclk setup, SS, 5% OCV, extracted | 909 ps, slack >= 0 | +83.1 ps | signoff-8 |
| fclk and cfg_clk setup | slack >= 0 | +208.3 ps, +666.1 ps | signoff-8, final report |
| Hold, FF and SS | slack >= 0 | +9.0 ps (FF), +24.3 ps (SS) | signoff-8 |
| Scan shift at 200 MHz, 16 chains | slack >= 0, chains shift | +534.3 ps; 16 chains pass | signoff-8; `make scan-sim` |
| Instances | about 50,000 plus nine macros | 48,343 plus nine macros | signoff-8, final report |
| Outline | 1.3:1 at 53% starting utilization | core 175.01 x 133.92 um; 53.0% at floorplan, 60.5% final | signoff-8 |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7 | signoff-8 |
| SLVT share | at most 35% of instances | 2.6% | `make clock-report`, signoff-8 layout |
| Port registers (ASAP7) | within 30 ps of the mean | 8.5 ps | signoff-8 |
| Static drop per rail, 2.5 mW a macro | at most 2.5% | 1.42% (9.93 mV) | signoff-8 |
| Line-store read to window head | one cycle | +348.5 ps at placement | place-d7 |
| Latency, input to output register | 18 cycles | 18 | bench, signoff-8 |
| Largest line, 1,920 pixels | at most 1,024 cycles | 994 | bench, signoff-8 |
| Global-route capacitance | within 10% for 90% of nets over 20 um | **59.6%** | `make correlation`, signoff-8 layout |
| vclk WNS, global route against extracted | within 25 ps | 3.4 ps | `make correlation`, signoff-8 layout |
| Stage margins | none met after CTS and failing after extraction | none of 26,259 | `make stage-margins`, signoff-8 layout |
| DRC and LVS | clean | 0 violations, LVS pass | signoff-8 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | signoff-8 |

Figures through the macros rest on their typical-only timing view and are
estimates.

Building and testing
--------------------

The test command is `tests/ci.sh` (CI runs it through `.ci/run`, which first
installs what it needs). It runs the sign-off command on lock, design, bench,
coverage and mutants, the flow through global placement and scan stitch with
its constraint and floorplan checks, equivalence of that netlist to the RTL,
and the early sign-off run on the placed layout.

| Target | What it does |
|---|---|
| `make place` | set-up, synthesis, floorplan, grid, placement, scan stitch |
| `make route`, `make final`, `make gds` | clock tree, routing, ECO, final layout and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project checks |
| `make project-checks` | reset and scan simulations, clock report, correlation, stage margins, drop cross-check |

Each stage saves a database and a DEF under `build/flow/` and is redone only
when the content of its inputs changes.

Tools
-----

The project needs the installed sign-off command `signoff` (its verdict is the
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout and
Verilator, and the ASAP7 kit with its OpenROAD platform (`FLOW_HOME`).

Documents
---------

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and run records
