Sign-off of both levels from a clean checkout
=============================================

``make signoff RECORD=1`` ran in a fresh clone with an empty build folder.
It synthesized and laid out both levels (the top with its routed ECO stage),
ran the sign-off command on ``trk_cam`` and then on ``seoul_trk``, each on
eight cores with ``--record``, and then the project's own checks on the
routed design and ``make handoff``. The clone was at commit ``fab37f4``
for the layout and ``trk_cam``'s run, and was brought to ``53da931`` before
the top's run started. That commit only drops the top's two rows from
``signoff/pending`` (mutants, now caught, and the record row), so both runs
judged the same layout and bench. The figures went to ``runs/signoff.csv``.

Both levels signed off::

   SIGNOFF PASS trk_cam: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS seoul_trk: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone that stands alone, and ``record`` is
not compared in a run that writes it.

A second ``make signoff``, without ``RECORD``, ran in another fresh clone of
commit ``f8e8519``, which holds the recorded figures. It built both levels
from the empty folder again, to the same layout, and compared every main
figure with ``runs/signoff.csv``::

   SIGNOFF PASS trk_cam: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS seoul_trk: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its ``record`` check passed 20 of 20 items at each level, and its own checks
ended as in the first run (9 passed, the listed miss ``seoul_trk-cells``).
The whole run took 94 minutes. The whole ``make signoff`` took 110
minutes: 18 for ``trk_cam``, 90 for the top and under 2 for the own
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_cam``
     - ``seoul_trk``
     - Limit
   * - setup slack, func, SS
     - +41.6 ps (sampler divider)
     - +48.5 ps (``cam1_valid`` into ``u_cam1``)
     - at least 0
   * - hold slack, func, FF
     - +6.8 ps (``cam_data[7]``)
     - +11.6 ps (scan path in the configuration copy)
     - at least 0
   * - setup slack, shift, SS
     - +739 ps
     - +686 ps
     - at least 0
   * - port skew, core_clk, SS
     - 5.6 ps
     - 4.2 ps
     - at most 47 ps
   * - static IR drop at peak, VDD and VSS
     - 0.176% and 0.141%
     - 1.573% and 1.750%
     - 0.5% and 1.9%
   * - power on the workload's window (TT)
     - 64.2 mW
     - 270.1 mW with the four partitions
     -
   * - lines and branches covered
     - 100% and 99.58%
     - 99.39% and 98.45%
     - at least 90%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 26 and 14
   * - gate-level runs (synthesized and final netlist)
     - 22 of 22
     - 22 of 22
     - all
   * - router violations, opens, shorts; DRC markers beyond a stock block's
     - 0
     - 0
     - 0
   * - cells (sign-off's count, buffers and ties aside)
     - 38,866
     - 40,556 of its own
     - 84,000 and 42,000 in the limits

The own checks of ``scripts/signoff_steps``::

   signoff_steps: floorplan passed in 4 s
   signoff_steps: targets FAILED in 4 s
   signoff_steps: scan_shift passed in 24 s
   signoff_steps: xcheck passed in 2 s
   signoff_steps: flat_timing passed in 18 s
   signoff_steps: clock_report passed in 25 s
   signoff_steps: ir_maps passed in 10 s
   signoff_steps: handoff passed in 13 s
   signoff_steps: listed misses (signoff/pending): targets (seoul_trk-cells)
   signoff_steps: 9 passed, 1 failed

The one failure is the listed miss ``seoul_trk-cells``: the top synthesizes
to 40,566 cells of its own against the project's bound of 21,000 (1.5 times
the estimate of 14,000). Flat timing gives +25.7 ps of setup at SS and
+11.6 ps of hold at FF (``flat_timing.rst``). The scan check shifted all 19
chains of the routed netlists with no mismatch. The SLVT share is 0% in
``trk_cam`` and 11.3% in the top.

IR maps
-------

The drops at 1.25 times peak power, from the sign-off runs' voltage results
(``make ir-maps``):

.. list-table::
   :header-rows: 1

   * - Rail
     - ``trk_cam``
     - ``seoul_trk``
     - Stacked, under ``u_cam1``
     - Limit stacked
   * - VDD
     - 1.54 mV (0.220%)
     - 13.76 mV (1.966%)
     - 15.30 mV (2.186%)
     - 3%
   * - VSS
     - 1.24 mV (0.177%)
     - 15.31 mV (2.188%)
     - 16.55 mV (2.364%)
     - 3%

The stacked figure adds the top's drop at each partition's supply pins to
the partition's own worst drop. The supply pins of the west partitions
``u_cam0`` and ``u_cam1`` are the hottest points of the top
(``ir_seoul_trk_VDD.png``, ``ir_seoul_trk_VSS.png``). In ``trk_cam`` the
worst points lie just below the SRAM row (``ir_trk_cam_VDD.png``,
``ir_trk_cam_VSS.png``).

Not checked here
----------------

Power and IR rest on the SRAMs' stated power (2.0 and 1.4 mW), since their
views have no power tables. The DRC deck ran on a sample of windows (69 of
342 in ``trk_cam``, 398 of 1,989 in the top), as the sign-off command draws
them. Hold at FF keeps 6.8 ps in ``trk_cam``, which is thin.
