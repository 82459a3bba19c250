Release 1.0
===========

``make signoff RELEASE=1`` ran once in a fresh clone of commit ``a2141d5``
with an empty build folder, placed where sign-off finds the locked limits.
It built both levels from RTL to GDS, Vt recovery included, judged each with
``signoff run signoff/LEVEL.toml -j 8 --release``, then ran the project's own
checks on the routed design and ``make handoff``. It took 105.8 minutes.

The figures it was compared with (``runs/signoff.csv``) were recorded on a
clean build of ``1bff1d8``: the partition in a full sign-off run with
``--record``, the top by the checks that give its recorded figures, with
``--record``. ``a2141d5`` differs from ``1bff1d8`` only in that file, and the
release build's netlists, DEF and SPEF were the same byte for byte as the
recording build's. Sign-off refuses ``--record`` together with
``--release``, which is why the two runs are apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off of ``trk_cam``, release bars
     - SIGNOFF PASS, 29 passed (``lock``, ``goals`` and ``record`` 20 of 20
       among them), not applicable: frozen, antenna, rebuilt, levels, faults
     - 933
   * - sign-off of ``seoul_trk``, release bars
     - SIGNOFF PASS, 30 passed (``lock``, ``goals`` 3 of 3, ``record`` 20
       of 20), not applicable: frozen, antenna, rebuilt, faults
     - 4,977
   * - random starts differ, and the check on a repeated start
     - passed, passed
     - 2
   * - floorplan, targets, scan shift, unknown outputs
     - passed
     - 42
   * - flat timing, clock report, IR maps
     - passed
     - 66
   * - multiply arrays' power and registering
     - passed
     - 62
   * - hand-off with checksums
     - passed, 23 files in ``build/handoff/SHA256SUMS``
     - 29

Lines from the reports::

   trk_cam    figures: synth_cells=38903 cell_area_um2=6466.3 power_mw=64.048 setup_slack_ns=0.023845 hold_slack_ns=0.00687
   seoul_trk  figures: synth_cells=40332 cell_area_um2=8317.9 power_mw=269.55 setup_slack_ns=0.022489 hold_slack_ns=0.012522
   SIGNOFF PASS trk_cam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seoul_trk: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   func SS setup: WNS 19.46 ps ... boundary WNS 43.10 ps (dl_data input ...)
   func FF hold: WNS 12.00 ps ... boundary WNS 36.99 ps (cam_valid input ...)
   stacked    VDD   15.269 mV   2.181 %  limit 3.000 %  pass  under u_cam1
   stacked    VSS   16.518 mV   2.360 %  limit 3.000 %  pass  under u_cam1
   PASS  slvt seoul_trk: 1633 of 54460 cells, 3.0% (at most 32%) in build/seoul_trk/6_final.v
   PASS channels: C1 12.000 and 12.000 um, H 11.832 and 11.832 um (at most 12)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_cam``
     - ``seoul_trk``
   * - setup at SS, hold at FF
     - +23.8 ps, +6.9 ps
     - +22.5 ps, +12.5 ps
   * - flat across the hierarchy, setup at SS and hold at FF
     - 
     - +19.5 ps, +12.0 ps; camera stream ports +43.4 ps and +37.0 ps
   * - power at TT on the workload's window
     - 64.05 mW (41.49 mW SRAMs)
     - 269.55 mW with the partitions
   * - IR drop at peak (sign-off), stacked at 1.25 x peak
     - 0.176%
     - 1.746%; stacked 2.18% VDD and 2.36% VSS under ``u_cam1``
   * - core_clk insertion at SS, skew
     - 167 to 200 ps, 125 ps
     - 371 to 510 ps (flat), 137 ps
   * - coverage, lines and branches
     - 99.37%, 99.58%
     - 98.98%, 98.21%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - SLVT share
     - 0%
     - 3.0%
   * - cells synthesized, routed
     - 38,911, 42,319
     - 40,338, 54,460

Figures that moved since ``runs/signoff_lock.rst`` moved by design: Vt
recovery spends setup slack down to each level's margin, and the partition's
new timing view re-synthesized the top (``runs/vt_recovery.rst``).

Not run or not judged here: the DRC deck on every window (sign-off samples
69 of 342 windows in ``trk_cam`` and a fifth in the top), glitch power (the
activity has no delays), SRAM timing and power beyond their typical views,
and antenna rules, which the kit does not have.
