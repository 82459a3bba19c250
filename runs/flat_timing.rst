Flat timing and clock insertion
===============================

Both routed levels were timed flat by
``make flat-timing``: the top's netlist and SPEF with the partition's netlist
and SPEF read into each of ``u_cam0`` to ``u_cam3``, the top's SDC of each
mode, one corner a session. ``make clock-report`` measured both clocks for
the partition alone, for the top on the partition's timing views and flat.
Every loaded net was annotated in every session. The first runs were on the
flow of commit ``fd60393`` (the same routed DEF as ``c42ff08``, which the
top's second sign-off ran on); the last on commit ``0a0b3a4``, whose routed
ECO stage trims a hold buffer in front of ``cam0_ready``.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst slack
     - Worst path through a partition pin
   * - func, SS (setup)
     - -2.52 ps, one endpoint (``cam0_ready``)
     - +102.4 ps, ``cam1_valid`` into ``u_cam1``
   * - func, FF (hold)
     - +11.58 ps (``pose_data``)
     - +28.2 ps, ``cam0_data[57]`` into ``u_cam0``
   * - shift, SS (setup)
     - +683.2 ps
     - +3,827 ps (``scan_in``)
   * - shift, FF (hold)
     - +11.58 ps
     - +28.2 ps

The camera stream ports hold on the real wire, which answers review finding
R11: ``cam_valid`` +102.4, ``cam_data`` +103.3, ``cam_ready`` +105.1 ps of
setup at SS, and at least +28.2 ps of hold at FF. The downlink has +143.2 ps.
Hold inside the partition is 12.0 ps flat and alone. In shift the two reset
synchronizers' first stages are unconstrained, since the shift SDC bounds the
resets by ``set_max_delay`` alone.

The one miss is the die output ``cam0_ready``, from the top's ``cam_open``
register through five hold buffers::

   1.08  606.64 ^ cam_open$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  39.51  994.88 v hold26235/Y (BUFx2_ASAP7_75t_R)
 -420.00  992.83   output external delay
           -2.52   slack (VIOLATED)

The top's own sign-off passes the same path by 77.9 ps. Port budgets count
from the mean clock arrival at the registers. At the top alone the mean
register shares 49.7 ps of clock path with ``cam_open``. Flat, the
partitions' 40,000 registers move the mean to 537 ps from 573 ps, and the
register at the mean sits in ``u_cam2``, 30.8 ps earlier and with no shared
clock path, so the path loses 80.5 ps.

The path ends in five hold buffers, while its routed hold slack at FF is
54.6 ps at the top alone and 68.6 ps flat: hold repair on estimated wires
inserted them. The routed ECO stage (``flow/route_eco.tcl``, stage
``5_3_eco``) removes hold buffers in front of each die output, last first,
while the output keeps the 15 ps hold margin and a 15 ps guard. It removed
one (``hold26235``, 15.9 ps at FF, 39.5 ps at SS).

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - Before the ECO (``fd60393``)
     - After (``0a0b3a4``)
   * - flat, func, SS setup
     - -2.52 (``cam0_ready``)
     - +25.71
   * - flat, func, FF hold
     - +11.58
     - +11.58
   * - flat, shift, SS setup and FF hold
     - +683.2 and +11.58
     - +683.2 and +11.58
   * - top alone after extraction, SS setup and FF hold
     - +51.2 and +12.6
     - +51.2 and +12.6

Clock insertion
---------------

In ``func``, derates and uncertainty off. Spread is the latest less the
earliest sink; skew is the largest between two registers that a path joins,
clock gates included.

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Insertion
     - Spread
     - Skew (setup)
   * - ``trk_cam`` alone, core_clk, SS
     - 167.0 to 200.1 ps
     - 33.1 ps
     - 125.0 ps
   * - ``trk_cam`` alone, core_clk, FF
     - 94.5 to 119.0 ps
     - 24.5 ps
     - 72.9 ps
   * - ``trk_cam`` alone, ring_clk, SS
     - 127.2 to 141.1 ps
     - 13.9 ps
     - 87.1 ps
   * - ``seoul_trk`` on views, core_clk, SS
     - 489.2 to 634.6 ps
     - 145.4 ps
     - 140.8 ps
   * - ``seoul_trk`` on views, core_clk, FF
     - 295.9 to 391.1 ps
     - 95.3 ps
     - 86.5 ps
   * - ``seoul_trk`` on views, ring_clk, SS
     - 508.0 to 546.0 ps
     - 38.1 ps
     - 125.8 ps
   * - flat, core_clk, SS
     - 489.2 to 634.6 ps
     - 145.4 ps
     - 140.8 ps
   * - flat, core_clk, FF
     - 296.2 to 391.1 ps
     - 95.0 ps
     - 86.5 ps
   * - flat, ring_clk, SS
     - 506.9 to 546.0 ps
     - 39.2 ps
     - 125.8 ps

The views give the partition's insertion within 0.1 ps of its netlist. The
latest core_clk sink at both levels is a record SRAM clock pin. The trunk's
taps bring the partitions' registers 36 ps ahead of the top's at SS and 17 ps
at FF: the routed trunk is 40 to 60 ps faster at SS than the placement
estimate that sized its delay stages.

Trunk trials
------------

Both trials ran the top again from the floorplan in a separate build and are
not in the project.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Flat func SS setup
     - Flat func FF hold
     - Top alone, SS setup and FF hold
   * - as committed (8 and 5 stages)
     - -2.52 ps
     - +11.58 ps
     - +51.2 and +12.6 ps at 6_final (+48.5 and +11.6 ps in sign-off)
   * - two more stages on each tap (aim 45 ps later at SS, 20 at FF)
     - +15.30 ps
     - -13.83 ps at 93 die outputs
     - +15.3 and +12.2 ps
   * - one more stage, hold margin 25 ps
     - -22.96 ps
     - -16.41 ps
     - -35.9 and -4.3 ps

With the partitions balanced to the top, the die outputs launched by the
top's registers lose their shared clock path at FF in the same way, and the
pad stages' SS to FF delay ratio (about 1.7) cannot meet the 46 ps and 17 ps
that the two corners ask for at once. The trunk was kept, and the ECO above
mends the one path.
