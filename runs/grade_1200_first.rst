Speed grade: first synthesis and placement at 0.833 ns
=====================================================

Release 1.1's RTL was synthesized and laid out unchanged at 833 ps, with the
speed grade's own constraints, scripts and settings (``grade_1200/``), to find
the paths that the faster clock breaks before any RTL is changed. The figures
come from commit ``16a785f``: synthesis by ``make grade-synth``, with the top
synthesized against release 1.0's partition view, and the layout by
``grade_1200/flow.mk`` with the partition's views taken from its clock-tree
stage (``GRADE_VIEW_FROM=4_cts``). Endpoints after the tree were listed by
``grade_1200/scripts/stage_endpoints.tcl``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2, SRAMs included)
     - Sign-off ``size`` (2 x planned)
     - Own check (1.5 x planned)
   * - ``trk_cam``
     - 40,355 (release 1.0: 38,911)
     - 16,728
     - pass, at most 78,000
     - pass, at most 58,500
   * - ``seoul_trk``
     - 42,905 (release 1.1: 41,732)
     - 83,078
     - pass, at most 82,000
     - pass, at most 61,500

Sign-off's ``size`` ran as ``signoff run signoff/LEVEL_1200.toml --only
size`` (2 of 2 items at each level); the own check is ``make
grade-check-targets`` (``scripts/check_targets.py``).

Synthesis against placement
---------------------------

Synthesis reads every path with ideal clocks and wires by fan-out, before any
repair. Its worst paths at 833 ps are the partition's divider step (-146.9 ps,
173 endpoints), projection into the issue window (-102.4 ps) and the gather
into the interpolator (-87.2 ps), and at the top the operand selection from the
update's schedule into the multiply-accumulate units (-364.5 ps, 282
endpoints), the inverter (-260.9 ps) and the units' products into the Jacobian
rows (-222.4 ps). Placement with repair on LVT and RVT, and SLVT only where
paths still fail, closes all of them:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis WNS / TNS (ps)
     - After repair_design (ps)
     - Placed WNS (ps)
     - SLVT placed
     - After the tree, repaired (ps)
     - SLVT after the tree
   * - ``trk_cam``
     - -146.9 / -16,750
     - -15.7
     - +4.3
     - 0.0%
     - +27.4 (hold +24.3 SS, +15.0 FF)
     - 0.0%
   * - ``seoul_trk``
     - -364.5 / -197,855
     - -835.0
     - +22.2
     - 12.9%
     - -67.9 (TNS -9,219; hold +22.0 SS, +5.0 FF)
     - 10.3%

At 940 ps the same scripts read -85.5 and -195.3 ps at synthesis and +19.3 and
+29.4 ps placed, so the synthesis figures are no guide to which paths need RTL
work. The partition meets the speed grade's freeze bar (non-negative setup at SS
after the tree with propagated clocks) with release 1.1's RTL and no SLVT.

The top after the tree
----------------------

The top's miss after the tree comes from the clock, not from logic depth.
Failing endpoints after the tree, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Worst (ps)
     - Endpoints
   * - ``cam1_*``, ``cam3_*`` pins -> ``u_cam1``, ``u_cam3``
     - -68.0
     - 148
   * - ``u_arith.u_units`` -> ``u_arith.u_units`` (products)
     - -58.3
     - 135
   * - ``u_arith.u_update`` -> ``u_arith.u_update``
     - -54.3
     - 26
   * - ``u_arith.u_inverter`` -> ``u_arith.u_inverter``
     - -34.4
     - 35
   * - ``u_downlink`` -> ``u_cam1``
     - -12.3
     - 1

The camera streams of ``cam1`` and ``cam3`` arrive 420 ps after the top's
register clock (596.5 ps on the worst path's reference), then take 162 ps
through the top and up their channel into a partition whose clock pin the
trunk reaches at 276.6 ps. The partitions are clocked ahead of the top's
registers, so these paths lose the difference. This is the wire that the edge
slices of the plan are for.

The products lose to skew between clock gates. On the worst path the operands'
gate ``u_operand_gate`` is clocked at 596.7 ps and the product's gate
``u_product_gate`` at 513.5 ps (1,346.5 less the period), 83 ps the wrong way,
on a tree of twelve stages from the west pin. The top's registers have a mean
arrival of 556.2 ps at SS (release 1.1: 462.5 ps), and the top's latency runs
from 271.9 ps at the partitions' pins to 667.7 ps at the record SRAMs (395.8 ps,
against 367 to 504 ps and 200.5 ps of setup skew at the top's registers in
release 1.2). The repair after the tree stopped because the worst miss is over 4% of
the period, which the camera streams alone cause.

A trial with the ``cam1`` and ``cam3`` inputs constrained as if registered at
the pin (input delay 100 ps, in a scratch copy of the constraints only) took
the top to +8.4 ps after the tree with hold at +26.0 and +14.5 ps, but the
repair then took SLVT to the flow's 30% hold. The speed grade's work is
therefore the edge slices, the structure of the top's products, update and
inverter so that they close with less SLVT, and the top's clock tree.

Power grid
----------

The speed grade draws about 940/833 times release 1.2's power. The flow's
placed drop estimate (every net at 20% activity, 1.25 times) of the top reads:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst cell
     - VSS worst cell
   * - release 1.0, M8 and M9 at 10 um (same script)
     - 1.41%
     - 1.24%
   * - speed grade, M8 and M9 at 10 um (partitions before the channel fix)
     - 1.50%
     - 1.81%
   * - speed grade, M8 and M9 at 6 um
     - 1.02%
     - 1.32%

A 5 um pitch left 0.5 um between the 2 um straps, under the 1 um that straps of
that length need (PDN-9521), so 6 um is the densest pitch at that width. The
estimate is not sign-off's power: release 1.2's sign-off read 1.746% of its
1.9% share. Sign-off ``ir`` of the speed grade's routed top is still to run.

Not run here: routing, sign-off beyond ``size``, and the bench on any netlist.
