Crete-DEI integration notes
===========================

Crete-DEI is delivered as a hard block for the main picture path: GDS, LEF
abstract, Liberty views at the slow, typical and fast corners, the final
netlist, SPEF per corner and the constraints of each mode. ``make views``
writes them to ``build/flow/views/`` from the final layout. The block is flat
and has no hierarchy below it, so its whole static drop budget is its own.

Outline and pins
----------------

The outline is fixed at RTL freeze from the synthesized area at 53% starting
utilization and an aspect ratio of 1.3 to 1, and stands in the flow's settings:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 175.014
     - 133.920
     - 23,437.9
   * - Die
     - 179.334
     - 138.240
     - 24,791.1

Pins sit on M4 and M5 by interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour
   * - ``dma_*``, ``reg_*``, ``scan_*``, ``vclk``, ``cfg_clk``, resets
     - west
     - video DMA, register bus, test controller
   * - ``scl_*``
     - east
     - scaler, which abuts the block
   * - ``pt_in_data``, ``fclk``
     - south, within the span of the macro rows
     - display engine memory return, entering
   * - ``pt_out_data``
     - north, within the span of the macro rows
     - display engine memory return, leaving

The pass-through crosses the block on M5 and M7 above the macro rows, so the
top level routes nothing over the block on those layers. Signals use M1 to M7;
M8 and M9 carry the block's power mesh only.

Clocks and timing
-----------------

``vclk`` (909 ps), ``fclk`` (1,000 ps) and ``cfg_clk`` (5,000 ps) are
mutually asynchronous and enter on their own ports. Port budgets count from
the mean clock arrival at the block's registers, which the final layout of
signoff-12 puts at about 239 ps for vclk, 139 ps for fclk and 165 ps for
cfg_clk at the slow corner. The top-level tree must deliver each clock to the port with the latency
that its neighbours' budgets assume. Every port is registered inside the block
except ``scl_ready``, which also steers the output register in the same cycle.

The Liberty views are written one corner per session from constraints without
a driving cell, so the fast view carries the fast clock-to-output.

Resets
------

``vclk_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, each
synchronized inside the block. Each must be held low for at least 8 cycles of
its clock (``vclk``) or 4 (``cfg_clk``) with the clock running. At power-up
both must be low together for at least 4 ``cfg_clk`` cycles, since only then
do the configuration sets and the crossing phases take their reset values.
Either can be asserted alone later. The outcomes that the Crete-DEI interface
description gives for resets and for a stopped or reset clock hold under these
rules:

- Each clock keeps running for at least 3 of its cycles after its reset is
  released.
- Resets that are low at the same time are low together for at least 4
  ``cfg_clk`` cycles with both clocks running, as at power-up. Otherwise
  ``vclk_rst_n`` is asserted no earlier than 4 cycles of each clock after
  ``cfg_rst_n`` rises.
- While ``vclk`` is stopped, ``cfg_rst_n`` is asserted only if ``COMMIT`` [0]
  read 0 when ``vclk`` stopped.

Outside them a field may run with the reset configuration set, which no
commit asked for, until software commits again. Resets that are low together
for fewer than 4 ``cfg_clk`` cycles have no stated outcome.

DMA addressing
--------------

The video DMA reads pair p of one line of each of the four fields into one
transfer. Its line index in each field follows the parity of F(n), as the
specification's field and line framing gives it:

.. list-table::
   :header-rows: 1

   * - F(n)
     - DMA lines j
     - F(n) and F(n-2) line
     - F(n+1) and F(n-1) line
   * - bottom
     - 0 to H - 1
     - j
     - j
   * - top
     - 0 to H
     - min(j, H - 1)
     - max(j - 1, 0)

A DMA that sends the same line index in all four fields is right for bottom
fields only. For a top field the block would then interpolate, match and weave
every missing line one field line out, and nothing at the ports would show it.
The block cannot hold the extra line itself within its nine macros.

Source switches
---------------

A multiview source that is switched or loses its timing in the middle of a
field reaches the block with lines cut short or padded. From version 3 the
block clears that source's cadence state at the field's walk (``since`` 7,
both locks 0, mode video), so the next fields of the source are interpolated
as video until it locks again, at the earliest after ``lock_threshold``
regular fields.

A clean switch at a field boundary between two formats of the same width
leaves every line regular, so the block cannot see it. A source locked in
film would then weave up to three fields with partners from the old cadence.
Software drives the switcher, so it must take the source out of film itself:

- Set the source's ``film_disable`` bit (``CTRL`` [4 + s]) in a commit that
  takes effect at the start of the source's last field of the old format.
  The DMA reads F(n+1) one field ahead, so that field is the first that
  reads the new format, and it would be woven with it.
- Clear the bit after five plus ``lock_threshold`` of that source's fields.
  By then ``since`` has passed 4 without a repeat and ``lock22`` has cleared,
  so the source can only lock again on the new material.

Power
-----

The block is fed from bumps on M9. Each rail's bumps stand on a 50 um grid,
the VSS grid half a pitch off in both directions, with 16 um pads, and the
block's M9 straps run under them. The sign-off configuration lists the
footprint of every pad on the straps as the feed points, and
``make ir`` rewrites that list from the layout. Each macro is taken at
2.5 mW. The static drop limit is 2.5% per rail, all of it this block's.

Test
----

The block has 16 scan chains with ``scan_en`` common to all: chains 0 to 13 on
vclk (801 or 802 flip-flops), chain 14 on fclk (576) and chain 15 on cfg_clk
(879). ASAP7's scan flip-flop has only an inverting output, so a chain of odd
length inverts its pattern. Shift runs at 200 MHz on all three clocks.

Hand-off views
--------------

Every view is written from the final layout of one run and carries that
run's figures. ``make views`` builds them all into ``build/flow/views/``, and
each file can be made alone by its path.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Command
     - Run
   * - GDS
     - ``dei_top.gds``
     - ``make build/flow/views/dei_top.gds``, a copy of the merged GDS
     - views-1.1
   * - LEF abstract
     - ``dei_top.lef``
     - ``make build/flow/views/dei_top.lef``
     - views-1.1
   * - Liberty at the slow, typical and fast corners
     - ``dei_top_slow.lib``, ``dei_top_typical.lib``, ``dei_top_fast.lib``
     - ``make build/flow/views/dei_top_slow.lib``, and so on
     - views-1.1
   * - Final netlist
     - ``dei_top.v``
     - ``make build/flow/views/dei_top.v``, with the abstract
     - views-1.1
   * - SPEF per corner
     - ``dei_top_slow.spef``, ``dei_top_typical.spef``, ``dei_top_fast.spef``
     - written with the Liberty view of the same corner
     - views-1.1
   * - Constraints of the functional and shift modes
     - ``dei_top_func.sdc``, ``dei_top_shift.sdc``
     - ``make build/flow/views/dei_top_func.sdc``, and the same for shift
     - views-1.1

The views of run views-1.1 were written from the signoff-12 layout (commit
73b9e0f), and ``make views-check`` passes on them. The slow view's setup
figures agree with the layout within 0.01 ps and its clock-to-output within
0.40 ps, and ``make test-views-check`` fails each of its 13 bad cases.

The abstract blocks every layer that the block uses over the whole outline,
M1 to M7 and the M8 and M9 mesh, so the top routes nothing across the block.
The pins stand on the edges of the pin table above, on M4 at the west and east
edges and on M5 at the south and north edges. The supply pins are the M9
straps.

Each Liberty view holds the one cell ``dei_top`` and is written in a session
of its own corner, from the functional constraints without their driving
cells, so that the top's own drivers set the input slews. Its setup and hold
figures include the 5% OCV derate of the constraints, and its clock-to-output
delays do not, so the top must derate the cell as the block's constraints do.
An output's pin capacitance is the wire inside the block, and its load tables
start at that value. Some ports have fewer arcs by design:

- ``scan_en`` has none, since the functional mode holds it at 0.
- ``scan_in`` has hold arcs only. ``scan_out`` keeps its clock-to-output arcs,
  but the functional mode holds it to no setup budget.
- ``vclk_rst_n`` and ``cfg_rst_n`` have setup arcs and no hold arcs. Their
  bound is the 909 ps maximum delay without clock latency, which the model
  cannot express, so the top must keep that constraint.

The registers that inputs reach were repaired with 8 ps of hold beyond the
constraints' 8 ps uncertainty, which the top's tree may use at the block's
input ports. Since release 3.1 every other hold endpoint, functional and
shift, keeps at least 6 ps at FF and SS at sign-off (the block +7.02 ps, ECO 1
+7.06 ps, the derivative +7.06 ps and ECO 2 +6.52 ps at FF). The 1.3 GHz
grade is release 2.0's base as its masks stand and keeps +2.26 ps.

The three SPEF files are alike, because the kit has one set of extraction
rules, and since release 3.1 each is the final layout's extraction as sign-off
extracts (OpenRCX with the platform's cut resistances); release 3.0's views
carried the router's own extraction, which read hold at FF up to 1.9 ps better. The constraints of each mode are those that the layout was signed off
with, driving cells and loads included. Each port budget names the register
nearest the mean clock arrival of the routed tree as its reference pin, so the
files stand alone, without the sign-off command's procedures. The shift
constraints run all three clocks at 200 MHz with ``scan_en`` held at 1.

``make views-check`` checks the views, and ``make test-views-check``
runs the same checks on bad copies of the views and expects each to fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What must hold
   * - ``views-check-lef``
     - Every port of the netlist is on the edge that the pin table gives, on
       that edge's layer. Ports that the table names only in words (the
       resets) take their edge from the flow's pin constraints, which must
       agree with the table wherever both name a port. M1 to M7 are
       obstructed over the whole outline.
   * - ``views-check-liberty``
     - Every view has the arcs above. The slow view's setup and
       clock-to-output figures agree within 5 ps with a report of the final
       layout at the slow corner, with the extracted slow SPEF and the
       functional constraints without driving cells. Every clock-to-output is
       longest in the slow view and shortest in the fast one.
   * - ``views-check-netlist``
     - The netlist defines ``dei_top`` alone and links in OpenROAD with the
       kit's LEF and typical Liberty and the macro's views, and every cell has
       a Liberty view.

The Liberty figures are taken at zero input slew and the constraints' 4 fF
load, and the clock-to-output with the 5% late derate, as a top with the same
constraints would take them. Setup then agrees to within rounding. The
clock-to-output differs by the model's linear interpolation between its load
points, which the change of slope across the tables puts at about 1 ps. The
faults that the check is for, a view of another corner or another layout or a
derate left out or counted twice, move a figure by at least 5% of the shortest
clock-to-output, about 14 ps. The tolerance of 5 ps lies between the two.

Flat timing at a top
--------------------

A top that times the block flat, from its netlist and SPEF, reads hold inside
the block as the block's own sign-off does, within the loss below, provided
that its tree meets these conditions at each clock port (measured at the
input of the block's root clock buffer, the port's only load, so the block's
own port wire is included):

.. list-table::
   :header-rows: 1

   * - Condition
     - FF
     - SS
   * - Insertion from the top's clock root to the port
     - 150 to 210 ps
     - 230 to 310 ps
   * - Port slew
     - 12 to 60 ps, and no less than the block's constraints give alone
     - 25 to 80 ps, and no less than the block's constraints give alone
   * - Neighbours' registers
     - clocked from the same tree at the block's mean register arrival
     - the same

The project's flat harness (``make flat-harness``) builds such a top for each
clock: a root buffer, three repeaters over four 150 um M6 segments, a
``BUFx4`` port driver on 15 um of M5, and a branch of buffers to one kit
register per ``dma_``, ``scl_``, ``pt_in_``, ``pt_out_`` and ``reg_`` bit,
balanced to the block's mean arrival within 1 ps. It times the functional mode
with the block's uncertainties and 5% OCV, one corner a session, and fails on
any internal endpoint below 0 flat. On every release 3.1 layout the internal
endpoints lose at most 0.16 ps flat against the block alone (25,496 to 25,740
endpoints, the same count flat and alone), because the timer's common-path
credit takes out the whole shared top tree, and only the slew at the root
buffer's input differs. The 6 ps margin therefore covers clock crosstalk on
the top's feed, distance-based derates and top jitter, which the harness does
not model, up to 6 ps. Shift hold is judged by sign-off alone, since with
``scan_en`` at 1 no clock edge passes the clock gates in plain timing.

Hold into the neighbours' registers is the top's. The block's outputs carry a
minimum output delay of 0 at the mean arrival, which a receiving register
with a hold time of its own does not meet: in the harness, kit registers
(12.9 ps hold at FF) behind ``scl_data`` read down to -1.07 ps on ECO 1 and
-2.92 ps on ECO 2, and to -0.00 ps on the block, so the top must repair hold
at those inputs or clock them early. The top ports ``scan_in``,
``vclk_rst_n`` and ``cfg_rst_n`` are timed from a neighbour's clock pin
without common-path credit in the harness, which costs 15 to 20 ps there and
is reported, not judged.

The 1.3 GHz grade
-----------------

The grade ``dei_top_g13`` takes the same slot: its outline, ports, pin
shapes, pin order and supply straps are release 1.1's, so its LEF abstract
differs from the block's only in the netlist it stands for. Its views are
built with ``make g13-views`` into ``build/g13/flow/views/`` and checked by the
same three checks (run g13-views, on the g13-c layout). The slow view's setup
figures agree with the layout within 0.01 ps and its clock-to-output within
0.34 ps. What differs for the integrator:

.. list-table::
   :header-rows: 1

   * - Item
     - Block and ECO 1
     - 1.3 GHz grade
   * - vclk period
     - 909 ps
     - 769 ps
   * - DMA and scaler port budgets
     - 410 ps and 365 ps
     - 347 ps and 309 ps (the same share of the period)
   * - Reset and crossing bounds (``set_max_delay``)
     - 909 ps
     - 769 ps
   * - vclk scan chains
     - 801 to 808 flip-flops (ECO 1)
     - 808 and 809 flip-flops, 96 spare flops among them
   * - Spare cells
     - none
     - 1,008 in 24 clusters, gates and ties ``dont_touch``

The spare gates have tied inputs and open outputs, and the spare flops take
``scan_en``, shift in their chains and load a tied 0 in functional mode. A top
must keep them. The ports keep release 1.1's places, so a top's routing to the
block needs no change, but its timing must use the grade's views and budgets.

ECO 2 on the grade
------------------

ECO 2 (release 2.1, version 3) is the grade with ten spare gates connected in
metal. Its views are built with ``make eco2-views`` into
``build/eco2/flow/views/`` and pass the same three checks (run eco2-a). Against
the grade's views:

- The LEF abstract is the same file, byte for byte, so a top that placed the
  grade needs no change.
- The Liberty views hold the same pins and arcs. Their values agree within
  0.75 ps at SS and 0.52 ps at TT. At FF they agree within 0.4 ps but for one
  clock-to-output table of ``reg_rdata[16]``, whose largest entries lie up to
  5.6 ps apart.
- The mode SDC files keep every budget, but the port delays of vclk and
  cfg_clk count from another register at the tree's mean arrival, which moved
  by 0.1 ps.
- The netlist holds the same cells, ten spare gates among them now connected.

A top must take ECO 2's netlist, Liberty and SPEF views with its GDS. ``ID``
reads 0xDE100307, and the software procedure for clean source switches
(Source switches, above) applies to it.


The derivative with 256x128 line stores
---------------------------------------

The derivative ``dei_top_m128`` (release 3.0, version 3, ``ID`` 0xDE100307)
has ECO 2's function and register map and takes release 1.1's slot. Its
views are built with ``make m128-views`` into ``build/m128/flow/views/`` and
pass the same three checks (run m128-views-d, on the m128-d layout): the slow
view's setup figures agree with the layout within 0.01 ps and its
clock-to-output within 0.61 ps. Against the block's views (release 1.1,
``make views`` on the same build):

- The LEF abstract is the same file, byte for byte: outline, pin shapes, pin
  order, layers and supply straps are release 1.1's, so a top that placed
  the block needs no change to its floorplan or routing.
- The Liberty views hold the same 970 pins and 1,926 timing groups at each
  corner; their values are the derivative's own layout's.
- The mode SDC files keep every budget and bound. The port delays count from
  other registers at the tree's mean arrival, and the derate of the
  typical-only macro views names the 256x128 master as well.
- The netlist holds five macros instead of nine, and 1,008 spare cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Block (release 1.1)
     - Derivative
   * - Macros
     - nine ``fakeram_256x64``: F(n) four on the north edge, F(n-2) four on
       the south edge, the history beside F(n)
     - four ``fakeram_256x128`` (two for F(n), two for F(n-2)) and one
       ``fakeram_256x64`` (history), in one row on the north edge from the
       west
   * - Macro power in the static drop
     - 2.5 mW each, 22.5 mW
     - 5.0 mW for each 256x128 and 2.5 mW for the history, 22.5 mW, all of
       it in the north row
   * - Static drop per rail
     - 1.47% (10.32 mV)
     - 0.95% (6.66 mV, run signoff-m128-d)
   * - vclk scan chains
     - 801 or 802 flip-flops
     - 814 or 815 flip-flops, 96 spare flops among them
   * - Spare cells
     - none
     - 1,008 in 24 clusters, gates and ties ``dont_touch``
   * - Pins, ports, pin order, outline, M8 and M9
     - release 1.1's
     - unchanged, held by ``[frozen]`` against release 1.1's final layout

The power map moves with the macros: the block spread its macro power over
two rows at the north and south edges, and the derivative puts all of it in
the north row over about 126 by 84 um. The feed points are the same bump
footprints on the same M9 straps, and the grid below M8 is the derivative's
own, with M5 straps across the macro row. A top sees the same supply pins.
The spare gates have tied inputs and open outputs, and the spare flops take
``scan_en``, shift in their chains and load a tied 0 in functional mode. A
top must take the derivative's netlist, Liberty and SPEF views with its GDS,
and the software procedure for clean source switches (Source switches,
above) applies to it.
