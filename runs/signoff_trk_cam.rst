First full sign-off of trk_cam
==============================

``trk_cam`` was taken through the clock tree, routing, fill and GDS by the
flow of commit ``96f8d43`` and judged by the whole sign-off command. The
first run (``trk_cam.a4-full``, on the working tree that became that commit)
passed every check but ``record``, which had no row in ``runs/signoff.csv``
yet. The run with ``--record`` on commit ``96f8d43`` (``trk_cam.record``,
22 minutes on six cores) wrote the row and ended in::

   SIGNOFF PASS trk_cam: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures below are from the first run; the recorded ones are the same
apart from the power window, which moved with a change of the bench's
bring-up (``power_from_ns`` 31,253 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS
     - +41.6 ps (sampler divider)
     - at least 0
   * - hold slack, func, FF
     - +6.8 ps
     - at least 0
   * - setup slack, shift, SS
     - +739 ps
     - at least 0
   * - clock latency and skew, core_clk, SS
     - 180 ps, 15 ps
     -
   * - port skew, core_clk, SS
     - 5.6 ps
     - at most 47 ps
   * - static IR drop, VDD and VSS
     - 0.176% (1.23 mV) and 0.141%
     - at most 0.5%
   * - power on the workload's window (TT)
     - 64.2 mW, of which the SRAMs 41.5 mW
     -
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0
   * - lines and branches covered
     - 100%, 99.2%
     - at least 90%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 and 14
   * - cells placed, die
     - 42,319, 178.4 x 182.5 um
     -

Lines from the report::

   slack pass  setup/func/SS: 0.041634 ns (at least 0), u_sampler.lanes[0].u_lane.u_divider.setup_divisor[0]
   ir pass     drop/VDD: 0.176 % (at most 0.5), 1.23 mV at clock_sram_32046 (64.422, 83.43)
   routing pass opens: 0 of 47658 signal nets open; rules: 0 violations
   mutants pass all: 86.667 % (at least 85), 26 of 30 caught
   power pass  annotated: 100 % (at least 95), of 173806 pins; total: 64.19 mW on the run test=workload

The power and IR figures rest on the SRAMs' stated 2.0 mW each and their
typical-only views, so they are estimates. The power window is the one the
workload run prints (``power_from_ns``, ``power_to_ns``), inside the first
iteration's sampling phase.
