Planned size
============

The tables give the frozen netlists (RTL of ``e534961``, synthesis inputs
unchanged since ``9a4d422``) by module, from the synthesized netlists of
``make synth`` and the areas of synthesis's cell report at SS. They were
made by ``scripts/module_sizes.py``:

.. code-block:: text

   python3 scripts/module_sizes.py --netlist build/trk_cam/synth/netlist.v \
       --usage build/trk_cam/synth/cells.txt --macro fakeram_256x128 \
       --expand "u_sampler.lanes[0].u_lane" --expand u_sampler.u_accumulator
   python3 scripts/module_sizes.py --netlist build/seoul_trk/synth/netlist.v \
       --usage build/seoul_trk/synth/cells.txt --macro fakeram7_2048x39 \
       --macro trk_cam --expand u_arith

Synthesis flattens each level. Registers and SRAMs keep their module path in
their names, and every other cell is counted with the nearest register or
SRAM that it drives (a walk backwards from all of them at once), so the
split of shared logic between neighbouring modules is approximate. Cells that
drive only ports are counted as ``(ports)``. The area column holds the SRAMs
(1,376 um2 each in ``trk_cam``, about 3,390 um2 each in the top's
``u_record_store``) and, in the top's ``(top)`` row, the four partitions as
their timing view gives them.

.. list-table:: ``trk_cam``
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_sampler.lanes[0].u_lane.u_warp``
     - 11,545
     - 1,530
     - 1,668.6
   * - ``u_sampler.lanes[0].u_lane.u_divider``
     - 9,525
     - 2,106
     - 1,396.8
   * - ``u_sampler.u_accumulator.lanes[0]``
     - 3,998
     - 400
     - 577.5
   * - ``u_sampler.lanes[0].u_lane.u_gather``
     - 2,386
     - 276
     - 335.1
   * - ``u_sampler.lanes[0].u_lane.u_project``
     - 2,361
     - 358
     - 338.8
   * - ``u_sampler.u_accumulator``
     - 2,285
     - 312
     - 312.5
   * - ``u_sampler.lanes[0].u_lane.u_interpolator``
     - 1,274
     - 244
     - 184.9
   * - ``u_bist``
     - 1,040
     - 24
     - 107.0
   * - ``u_sampler.lanes[0].u_lane.u_window``
     - 840
     - 196
     - 117.3
   * - ``u_counters``
     - 709
     - 190
     - 102.6
   * - ``(ports)``
     - 620
     - 0
     - 46.3
   * - ``u_downlink``
     - 588
     - 467
     - 142.4
   * - ``u_registers``
     - 421
     - 149
     - 69.8
   * - ``u_stream_writer``
     - 409
     - 166
     - 69.0
   * - ``u_uplink``
     - 331
     - 75
     - 49.5
   * - ``u_stream_input``
     - 234
     - 150
     - 48.0
   * - ``u_sampler``
     - 115
     - 24
     - 14.9
   * - ``u_frame_control``
     - 108
     - 32
     - 16.3
   * - ``u_sampler.lanes[0].u_lane``
     - 55
     - 11
     - 7.8
   * - ``u_feature_bank2``
     - 12
     - 0
     - 1,376.9
   * - ``u_row_bank0``
     - 9
     - 0
     - 1,376.7
   * - ``u_row_bank1``
     - 7
     - 0
     - 1,376.5
   * - ``u_feature_bank4``
     - 7
     - 0
     - 1,376.6
   * - ``u_feature_bank5``
     - 6
     - 0
     - 1,376.4
   * - ``u_feature_bank3``
     - 6
     - 0
     - 1,376.4
   * - ``u_feature_bank0``
     - 6
     - 0
     - 1,376.4
   * - ``u_feature_bank1``
     - 5
     - 0
     - 1,376.3
   * - ``(top)``
     - 5
     - 4
     - 1.3
   * - ``u_sampler.u_accumulator.u_gate``
     - 4
     - 0
     - 0.5
   * - total
     - {int(r[1]):,}
     - {int(r[2]):,}
     - 16,619.0

.. list-table:: ``seoul_trk``, own cells
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_arith.u_units``
     - 12,800
     - 1,092
     - 1,698.8
   * - ``u_arith.u_inverter``
     - 4,120
     - 320
     - 498.2
   * - ``u_arith.u_warp``
     - 3,290
     - 958
     - 510.9
   * - ``u_arith.u_store``
     - 3,273
     - 1,404
     - 531.9
   * - ``u_arith.u_update``
     - 2,851
     - 421
     - 402.1
   * - ``u_config``
     - 2,559
     - 1,257
     - 427.2
   * - ``u_registers``
     - 2,459
     - 1,313
     - 528.9
   * - ``u_arith.u_jacobian``
     - 1,473
     - 695
     - 282.8
   * - ``u_frame``
     - 1,093
     - 203
     - 155.5
   * - ``u_record_store``
     - 1,013
     - 344
     - 6,875.7
   * - ``g_uplink[3]``
     - 651
     - 374
     - 121.8
   * - ``g_uplink[1]``
     - 651
     - 374
     - 121.8
   * - ``g_uplink[2]``
     - 651
     - 374
     - 121.8
   * - ``g_uplink[0]``
     - 642
     - 374
     - 121.4
   * - ``u_downlink``
     - 631
     - 151
     - 95.9
   * - ``(ports)``
     - 532
     - 0
     - 27.8
   * - ``u_switch``
     - 424
     - 183
     - 73.5
   * - ``u_pose_port``
     - 408
     - 201
     - 68.0
   * - ``u_arith.u_precompute``
     - 273
     - 222
     - 71.3
   * - ``u_record_port``
     - 262
     - 168
     - 53.7
   * - ``u_bist``
     - 255
     - 37
     - 31.9
   * - ``u_status_sync``
     - 207
     - 104
     - 36.1
   * - ``u_arith``
     - 24
     - 8
     - 3.5
   * - ``(top)``
     - 18
     - 2
     - 69,896.6
   * - ``u_core_reset``
     - 3
     - 2
     - 0.6
   * - ``u_ring_reset``
     - 3
     - 2
     - 0.6
   * - total
     - {int(r[1]):,}
     - {int(r[2]):,}
     - 82,758.4

The estimates of 28,000 and 14,000 cells are corrected to planned sizes of
39,000 a partition and 41,000 of the top's own, 197,000 synthesized in all
(4 x 38,911 + 40,566 = 196,210 at freeze). The reasons by unit are in the
specification's section on the planned size. ``make check-targets`` holds
each level to 1.5 times its planned size; on the routed netlists of the
current layout it gives 38,911 against 58,500 and 40,566 against 61,500.
