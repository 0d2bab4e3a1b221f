Correlation of global-route capacitance
=======================================

The specification asks that global-route wire capacitance lie within 10% of
OpenRCX extraction for 90% of the nets over 20 um, and that vclk WNS from the
two agree within 25 ps. ``make correlation`` measures both on
``global_route.odb`` against the extracted final layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets over 20 um
     - Within 10%
     - Median ratio
     - 5% to 95% of ratios
     - vclk WNS, global route against extracted
   * - Per-layer RC fitted by the set-up script on a test wire set
     - 4,200
     - 57.0%
     - 1.001
     - 0.80 to 1.23
     - 66.3 against 76.9 ps (passes)
   * - The router's rules-based estimate in place of the fitted RC
     - 4,200
     - 45% to 68%
     - 1.09
     - 
     - 

   * - Least-squares fit of per-layer, via and pin capacitance against the
       extraction, over this layout's own routed lengths (a ceiling for any
       per-layer fit, not a usable calibration)
     - 4,253
     - 49%
     - 
     - 
     - 
   * - The estimate scaled by the global router's own congestion: each net's
       mean guide occupancy (nets per gcell over tracks per gcell, per layer),
       fitted on half of the nets of the signoff-8 layout and judged on the
       other half
     - 4,182
     - 60.0% (per layer: 58.9%)
     - 
     - 
     - 
   * - The place-and-route tool's rules forecast, with the fitted
       per-layer values marked as fitted and each layer's lone and crowded
       factors from OpenRCX test structures, used by every stage of a
       complete layout (``ESTIMATE_MODEL=crowding``)
     - 4,190
     - 22.4%
     - 1.213
     - 0.95 to 1.49
     - 69.7 against 88.0 ps (passes)
   * - The fitted per-layer values on the layout of the same commit, with the
       global-route margin derived from its measured error (``ESTIMATE_MODEL=fitted``)
     - 4,176
     - 58.7%
     - 1.003
     - 0.80 to 1.21
     - 80.5 against 86.0 ps (passes)

The check compares like with like: both sides are wire capacitance alone
(``PIN_CAP NONE``), both include coupling, and every net is matched. The
spread is the same at every net length, so the error is per unit length and
not a fixed pin or via term.

Its cause was looked for net by net on the ``flow_fix`` layout (57.3% of 4,253
nets). Against the ratio of estimate to extraction:

.. list-table::
   :header-rows: 1

   * - Net property
     - Correlation with the ratio
   * - share of the net's capacitance that is coupling
     - -0.54
   * - routed length on a layer other than the guides'
     - -0.12
   * - vias per um
     - 0.10
   * - pins per um
     - 0.11

The ratio runs from a median of 1.11 on lightly coupled nets to 0.70 on
heavily coupled ones. Nets routed at least 70% on one layer still spread
widely: on M5 from 0.102 to 0.214 fF/um (5% to 95%), on M7 from 0.118 to
0.235, and within one layer that spread follows the coupling share
(correlation 0.67 to 0.92). Layer changes, vias and pins are second order.

So the miss comes from how crowded each net's neighbourhood is, which no
per-layer and via constant can express: even a fit to this layout's own
routes (the third attempt above, which would be circular as a calibration)
reaches only 49%. Three well-founded attempts have missed the target. It
stays in the pending list with its best figure (57.3% to 59.6%) and this
cause. Meeting it would need an estimate that knows each net's neighbours,
which neither the set-up script's per-layer values nor, as the last check
below shows, the global router's congestion can give.
The vclk WNS from the two agrees within 6.5 to 10.6 ps, inside 25 ps.

On the layout of ``signoff-8`` (commit b4b8e47), after the second review's RTL
change, the same check gives 59.6% of 4,182 nets (ratios 0.79 to 1.22 from 5%
to 95%, median 1.000), and the vclk WNS from the two agrees within 3.4 ps.

A last check asked whether the global router's congestion could stand in for
the neighbours: the mean guide occupancy along a net correlates with the
extracted capacitance per um only at 0.61, and with the estimate's error at
-0.21, so scaling by it moves the figure from 59.6% to 60.0%. The coupling
that decides the error is set by the detailed router's choice of tracks,
which the global route does not hold.

Fifth attempt: an estimate that knows each net's crowding
---------------------------------------------------------

The place-and-route tool can forecast extraction from the kit's rules, and
then scales each layer's fitted capacitance between a factor for a lone wire
and one for a crowded wire, by how crowded it judges each net's route. The
set-up script now extracts, beside the half-full test set that gives the
fitted values, a lone wire and five wires on adjacent tracks on every layer,
and writes their capacitance over the fitted value as the layer's factors:

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Lone
     - 0.960
     - 0.922
     - 0.947
     - 0.907
     - 0.983
     - 0.895
     - 0.992
   * - Crowded
     - 1.914
     - 1.545
     - 1.725
     - 1.611
     - 1.777
     - 1.774
     - 1.741

A complete layout with this model in placement, the tree and global routing
(``make final FLOW_DIR=build/flow_crowding ESTIMATE_MODEL=crowding``, then
``make correlation`` on it) gives 22.4% of 4,190 nets. The estimate is 21%
high on the median, and its spread (0.95 to 1.49) is no narrower than the
fitted values' (0.80 to 1.21). The vclk WNS at global route is 18.4 ps below
the extracted one, against 5.6 ps with the fitted values.

The cause was looked for on the global routes of the fitted layout, by
estimating with one layer's factors changed at a time:

- The tool's crowding weight of a net lies between 0.25 and 0.41 (median
  0.32) on every layer, and correlates at 0.19 with the ratio of extraction
  to the plain estimate. It follows the global router's demand, not the
  tracks that the detailed router later gives the neighbours.
- With the factors fitted per layer by least squares on half of the nets
  (seed 1), the other half reaches 62.6%, against 61.0% with the fitted
  values alone on the same half. The linear map that fits best over all the
  nets reaches 61.6%.
- The rules forecast alone, without the fitted values, gives 47.9% (median
  1.082), and 55.2% with the tool's older extraction engines.
- The structures' own factors are sensitive to where a wire lies against the
  crossing layers' tracks. Shifting the horizontal layers' test sets by 7 um
  moves M2's lone factor from 0.92 to 0.77 and its half-full value by 14%.
  The set-up keeps the earlier positions, so the fitted values are unchanged.

So the fifth attempt confirms the cause found before: the coupling that
decides a net's capacitance is set by the detailed router's choice of tracks,
and the global route's crowding does not foretell it. The flow keeps the
fitted values (``ESTIMATE_MODEL=fitted``). The setup margin of global routing
is now derived from the measured error instead of the target: 90% of the long
nets lie within 21% of extraction, which at a wire share of 30% of the 909 ps
period gives 57 ps. ``make stage-margins`` on the new layout finds none of
26,259 endpoints that meet the tree stage's margin and fail after extraction.

The closure run ``signoff-10`` (commit 15ac680, with the 8 ps hold floor of
the ECO stage) gives 59.1% of 4,162 nets (14 nets changed after global
routing), median 1.001, 0.80 to 1.21, and the vclk WNS within 5.6 ps.
