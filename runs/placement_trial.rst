Placement of the trial netlists
===============================

``place_1`` placed the first netlists of both levels on the planned
floorplan without repair. ``trk_cam`` missed by 46 ps in the sampler's
divider, and the top by 133 ps on the path from a record SRAM's read data to
the BIST compare, which crossed the column through eleven long-wire
buffers.

For ``place_2`` the flow gained port buffering, routability-driven global
placement, design-rule repair, and setup repair on LVT and RVT with SLVT
held back unless paths still fail. The top keeps its logic in the south half
of the column with soft blockages over the channels and no rows under the
partitions. The partition's stream pins were spread so that the top's die
pins reach them, and the partition's SRAM row was moved back 24 nm into the
core, which the macro gate found.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Die (um)
     - SLVT
   * - ``trk_cam``
     - ``place_1``
     - -46
     - -330
     - 55.2%
     - 178.4 x 183.6
     - not measured
   * - ``trk_cam``
     - ``place_2``
     - +19.3
     - 0
     - 55.2%
     - 178.4 x 182.5
     - 0%
   * - ``seoul_trk``
     - ``place_1``
     - -133
     - -508
     - 73.8%
     - 512.7 x 384.5
     - not measured
   * - ``seoul_trk``
     - ``place_2``
     - +29.4
     - 0
     - 74.3%
     - 509.8 x 382.3
     - 0%

Lines from ``build/<level>/reports/3_place_summary.txt`` of ``place_2``::

   trk_cam   placed: WNS 19.3 ps, TNS 0.0 ps, 0 endpoints failing
   trk_cam   global route: usage 13.57%, overflow 0; tightest area 116% of what detailed routing can fill
   seoul_trk placed: WNS 29.4 ps, TNS 0.0 ps, 0 endpoints failing
   seoul_trk global route: usage 7.03%, overflow 0; tightest area 105%

The worst paths left are the sampler's Booth multipliers and divider stages
(13 to 28 logic levels) and, at the top, the multiply-accumulate units and
the float unit (up to 26 levels), all with little wire. Their margin is
taken with ideal clocks, so skew from the clock tree will eat into it.

The die is 509.8 x 382.3 um instead of the planned 443 x 332 um, because the
partition is 182.5 um tall at 53% starting utilization with 38,900 cells
and the top's column is wider for its 45,600 cells.

Not run: hold, clock trees, routing. The IR figures of ``make ir`` at this
stage (0.46% in ``trk_cam``, 1.56% at the top, at 1.25 times an activity of
0.2 on every net) are estimates and no sign-off.
