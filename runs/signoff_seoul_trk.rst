First full sign-off of seoul_trk
================================

``seoul_trk`` was taken through its clock trunk and trees, routing, fill and
the GDS merge with the four partitions' GDS, and judged by the whole
sign-off command (run ``seoul_trk.a4-full``, on the flow that became commit
``96f8d43``, with the partition's views from its routed database). The run
took about 90 minutes on eight cores, the DRC deck most of it.

It failed on five checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as read
   * - ``ir``
     - VDD 3.108% (21.8 mV at ``u_cam0``), VSS 2.534% (17.7 mV at
       ``u_cam1``), limit 1.9%
     - the partitions draw about 64 mW each through their M6 pins, and the
       top's M7 straps and the via stacks onto those pins are too sparse
       over the partitions; the worst instance sits inside ``u_cam0``
   * - ``electrical``
     - 113 pins over the 320 ps slew limit at SS, worst 363 ps
     - long repair buffer chains (``rebuffer*``) in the channels
   * - ``mutants``
     - 23 of 30 caught, against 26
     - survivors that the model's cases cannot show at the ports
       (``signoff/pending``)
   * - ``crossings``
     - the ``[[crossing]]`` entry of scheme ``reset`` for ``core_rst_n`` and
       ``ring_rst_n`` in mode ``shift`` matched no crossing
     - that entry was removed from ``signoff/seoul_trk.toml`` (commit
       ``be491ae``), since the check does not search mode ``shift``; a
       sign-off run of the crossings check alone then passed
   * - ``levels``, ``record``
     - the partition's run was then FAIL for want of its record row; the
       top has no record row
     - the partition's recorded run now says PASS

Passed, with their figures: setup +21.0 ps at SS (a multiply-accumulate
unit's product), hold +8.6 ps at FF, DRC with no marker beyond a stock
block's, LVS, routing with no violation, bench, coverage (99.2% lines,
98.2% branches), gatesim, equivalence with the synthesized netlist and the
RTL, crossings of the synchronizers and qualified buses, clocks, and the
constraints' own checks. Power on the workload's window is 270 mW at TT.

Lines from the report::

   ir fail           drop/VDD: 3.108 % (at most 1.9), 21.8 mV at u_cam0 (89.208, 96.604)
   electrical fail   slew/func/SS: 113 pins over; worst rebuffer1019/A 0.3627 ns (at most 0.32)
   mutants fail      all: 76.667 % (at least 85), 23 of 30 caught
   slack pass        setup/func/SS: 0.020987 ns, u_arith.u_units.g_unit[3].u_mac.held_a[1] to product[34]
   drc pass, lvs pass, routing pass (0 violations)

The IR and power figures rest on the SRAMs' stated power and typical-only
views and are estimates.

Next run
--------

Commit ``c42ff08`` densifies the top's upper grid (M7 straps
every 2.7 um instead of 10.8, M8 and M9 2 um wide), pads each partition's
trunk tap against both corners, and repairs twice on the global routes
against the slew misses. The partition's sign-off passes again on that flow
(second ``trk_cam.a4-full``). The top's second whole run on it
(``seoul_trk.a4-full``, 79 minutes, 21 GB) passes every layout, timing and
deck check: setup +48.5 ps at SS, hold +11.6 ps at FF, static IR drop 1.75%
(limit 1.9%), no slew miss (the repair now frees ``scan_en``'s net, which its
case analysis had hidden), port skew 8.7 ps, top clock latency about 590 ps.
It stays open on mutants (23 of 30) and on the record row, which needs a
passing run.
