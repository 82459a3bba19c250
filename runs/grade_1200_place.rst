Speed grade: placement and clock trees at 0.833 ns
=================================================

The speed grade's RTL at commit ``e1acc22`` (release 1.1's with the ``cam1``
and ``cam3`` stream slices, the restructured top arithmetic and the
partition's 80-cycle quiet hold) was synthesized and laid out through the clock
tree of both levels, and the top through global routing, by ``make
grade-place``, the clock-tree and global-route stages, and ``make
grade-check-floorplan grade-check-floorplan-bad grade-check-targets
grade-pictures grade-ir``, with the floorplan of the commit that adds this
paragraph (``cam3``'s slice kept in C2). Scan
flops, clock gates, OCV and uncertainty are in. The top is placed against the
partition's views from its clock-tree stage. Endpoints after the trees were
listed by ``grade_1200/scripts/stage_endpoints.tcl``.

.. image:: grade_1200_seoul_trk_place.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Die (um)
     - Placed WNS, ideal clocks (ps)
     - SLVT placed
     - After the tree, repaired: setup SS / hold SS / hold FF (ps)
     - SLVT after the tree
   * - ``trk_cam``
     - 40,678
     - 179.712 x 182.520
     - +7.0
     - 0.0%
     - +27.3 / +33.2 / +15.0
     - 0.0%
   * - ``seoul_trk``
     - 45,625
     - 509.760 x 382.320
     - +10.8
     - 0.0%
     - +14.1 / +31.5 / +15.0
     - 0.0%

Both levels are non-negative at SS after their trees with propagated clocks,
which is the bar that the speed grade's RTL freeze asks of this stage. Both
pass the floorplan check (17 and 20 items, and fail it as they must on
damaged copies with 5 and 8 faults) and the target check (cells at most 1.5
times the planned sizes, SLVT at most 32%). The top's global route has no
overflow (10.25% of tracks used) and reads +14.1 ps at SS and +14.1 ps of hold
at FF after its repair, at 10.4% SLVT; before the repair it read -55.8 ps.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Worst path
     - Slack (ps)
     - Cause
   * - ``trk_cam`` placed
     - ``u_gather.texel[5]`` to ``u_interpolator.u_tree.sum[5]``
     - +7.0
     - 21 levels of the bilinear tree from the gathered texel
   * - ``trk_cam`` after the tree
     - ``u_warp.normal_y[8]`` to ``u_warp.rotate[1].u_second.u_tree.sum[11]``
     - +27.3
     - the warp's second rotation product, registered on both sides
   * - ``seoul_trk`` placed
     - ``g_unit[1].u_mac.held_two[16]`` to ``g_unit[1].u_mac.product_sum[24]``
     - +10.8
     - a unit's product in carry-save form, 14 levels from the digit register
   * - ``seoul_trk`` after the tree
     - ``g_unit[5].u_mac.held_a[11]`` to ``g_unit[5].u_mac.product_sum[12]``
     - +14.1
     - the same product, with the skew between the operand and product clock
       gates
   * - ``seoul_trk`` after the tree
     - ``u_update.addend_at[29]`` to ``u_store.g_ring[5].entries[231]``
     - +15.4
     - the update's addend into the matrix store's ring
   * - ``seoul_trk`` after the tree
     - ``u_frame.chunk[1]`` to ``u_frame.cost_sum[34]``
     - +18.6
     - the frame control's cost sum

84 of the top's endpoints lie under 30 ps after its tree.

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Top placed (ps, SLVT)
     - Top right after the tree (ps)
     - Top after the tree, repaired (ps, SLVT)
   * - release 1.1's RTL (``runs/grade_1200_first.rst``)
     - +22.2, 12.9%
     - -104.2
     - -67.9, 10.3%
   * - with the stream slices
     - +3.5, 0.0%
     - -76.9
     - +1.4, 11.0%
   * - with the slices, C2 opened at the ``cam3`` pins
     - +0.9, 0.0%
     - -104.5
     - +4.4, 11.7%
   * - with the slices and the restructured arithmetic
     - +19.1, 0.0%
     - -49.1
     - +14.6, 16.5%; global route overflowed at the mouth of C2
   * - the same with ``cam3``'s slice kept in C2 (this run)
     - +10.8, 0.0%
     - -49.9
     - +14.1, 0.0%; global route clean, +14.1 after its repair

The slices take the ``cam1`` and ``cam3`` streams off the top's worst paths,
since a flop beside the pins now starts the climb up the channel. The
arithmetic's operand selection a cycle ahead, its carry-save products and its
one-hot controls halve the miss right after the tree, which matters because
the repair after the tree does not use the clock tree while the miss is over
4% of the period.

Function checks
---------------

``signoff run signoff/LEVEL_1200.toml --only design,bench,coverage,mutants``
in a clean clone, at ``0b3b78a`` for ``trk_cam_1200`` and at ``e1acc22``
for ``seoul_trk_1200``, passed every item: release 1.1's bench at 0.833 ns
(15 of 15 items, ``iteration_cycles`` 634, ``lane_rate`` 0.9552,
``update_cycles`` 53, ``rotation_departure`` 23,934), coverage, and mutants
at 28 of 30 and 18 of 20 at each level. The power window moves from 28,376 to
28,837 ns, since the inversion of the keyframe switch is 553 cycles longer.
The survivors:

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Mutant
   * - ``trk_cam_1200``, all
     - ``trk_sram_256x128``: ``ram_ce`` of feature bank 0 stuck at 1
   * - ``trk_cam_1200``, all
     - ``trk_sync``: the ring node's ``rst_n`` stuck at 1 in the status
       synchronizer
   * - ``trk_cam_1200``, control
     - ``trk_gather``: ``sampler_rst_q`` stuck at 1 in the clear of
       ``read_valid``
   * - ``trk_cam_1200``, control
     - ``trk_cam_counters``: bit 1 of the quiet hold counter inverted, which
       only shifts the commit of the totals within the hold
   * - ``seoul_trk_1200``, all
     - ``trk_mac``: bit 1 of one shift position's field stuck at 0 in unit
       0's lower half, new with the speed grade's arithmetic and not yet
       analysed
   * - ``seoul_trk_1200``, all
     - ``trk_uplink_receive``: ``beat_valid`` stuck at 1 in the held-frame
       condition of uplink 2
   * - ``seoul_trk_1200``, control
     - ``trk_cam_frame_control``: ``bist_done`` stuck at 1 in ``u_cam2``'s
       BIST finish
   * - ``seoul_trk_1200``, control
     - ``trk_cam_bank_mux``: ``write_bank[4]`` stuck at 1 in ``u_cam1``'s
       feature bank enable

The bench is locked as release 1.1's, so a better test for these survivors
would be a bench of the speed grade's own; none is written yet.

Trials that were not taken
--------------------------

* Partition lanes (divider step in SRT form, gather and interpolator registers
  moved, an accumulator stage, two more cycles in the iteration): synthesis
  went from -150.8 to -30.5 ps, but the layout placed at +8.7 ps and read +16.2
  ps after the tree, against +7.0 and +27.3 ps with release 1.1's lanes, with
  3.8% more area and a die 6.6 um wider. The partition keeps release 1.1's
  lanes and the iteration stays at 634 cycles.
* Both slices fenced into a band at the foot of C1 and C2, from the die edge
  up (30 and 90 um tall): the top placed at +31.5 and +5.1 ps but global
  routing overflowed at the channels' mouths (223 and 566 edges).
* The slices left free, and the lowest 30 um of C1 and C2 opened to any cell:
  ``cam3``'s slice spread through the south strip under the south-east
  partition, where ``cam2``'s stream drops to its partition, and global
  routing overflowed there (23 edges, x = 362 to 368 um). Left free without
  that opening, it overflowed by one edge after the repair.

The floorplan therefore keeps only ``cam3``'s slice in C2, in a 40 um band
right above the south strip (an exclusive region), and leaves ``cam1``'s
slice free, which the placer puts in the strip under the west partition
beside its pins.

Clock trees
-----------

The partition's tree reaches its registers at 192.0 to 205.9 ps (13.8 ps of
skew) and its SRAMs at up to 242.9 ps. The top's registers have a mean
arrival of 487.0 ps at SS and 302.6 ps at FF (release 1.1: 462.5 and 291.3
ps), and the trunk delays the C1 and C2 taps so that each partition's
registers sit near the top's mean. The top's latency runs from 238.9 ps at
the partitions' pins to 609.6 ps at the record SRAMs (370.7 ps of setup skew
in the report, against 200.5 ps in release 1.2).

Power grid
----------

With M8 and M9 straps at 6 um, the flow's placed estimate (20% activity, 1.25
times) reads 0.40% (VDD) and 0.49% (VSS) at the partition and 0.95% and 1.20%
at the top, whose worst cells lie in the top's logic at (427.4, 51.6) and
(429.4, 51.3) um. These are not sign-off figures.

Not yet run
-----------

Detailed routing, sign-off beyond ``size``, flat timing, the Vt stage and the
glitch runs belong to the first full pass.
