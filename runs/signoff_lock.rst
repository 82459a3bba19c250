Sign-off with the lock compared and the outline goals
=====================================================

``make signoff`` ran once in a fresh clone of commit ``c4d06d4`` with an
empty build folder, placed where sign-off finds the locked limits, so that
its ``lock`` check compared the project's limits with the locked copy rather
than leaving it out. The commit holds the locked limits with the frozen
outlines as goals on ``die_area_um2`` (``trk_cam`` at most 32,565 um2,
``seoul_trk`` at most 194,892 um2), the cell targets corrected to the planned
sizes, and an empty ``signoff/pending``. The run built both levels from RTL
to GDS and took 93.5 minutes at eight cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off of ``trk_cam``
     - SIGNOFF PASS, 29 passed (``lock`` 2 of 2, ``goals`` 1 of 1, ``record``
       20 of 20)
     - 1,058
   * - sign-off of ``seoul_trk``
     - SIGNOFF PASS, 30 passed (``lock`` 2 of 2, ``goals`` 3 of 3,
       ``record`` 20 of 20)
     - 4,244
   * - floorplan, targets, scan shift, unknown outputs, flat timing, clock
       report, IR maps, hand-off
     - all passed (10 of 10 steps with the two sign-off runs)
     - 97

Lines from the reports::

   trk_cam    figures: synth_cells=38903 die_area_um2=32564 power_mw=64.185 setup_slack_ns=0.041634 hold_slack_ns=0.006841
   seoul_trk  figures: synth_cells=40560 die_area_um2=1.9489e+05 power_mw=270.11 setup_slack_ns=0.04853 hold_slack_ns=0.011646
   PASS  cells seoul_trk: 40566 synthesized, at most 61500 (1.5 x the planned 41000; estimate 14000)
   stacked    VSS   16.550 mV   2.364 %  limit 3.000 %  pass  under u_cam1

Every recorded figure was within 2% of ``runs/signoff.csv``: the layout is
the one of ``f8e8519``, since no flow input changed between the two commits.
The die areas stand at 32,564.5 and 194,891.4 um2, under the goals by less
than 1 um2, since the goals are the frozen outlines.

Not run here: the Vt recovery stage, which came later
(``runs/vt_recovery.rst``), and the separate ``--release`` bars.
