Vt recovery
===========

Stage ``5_4_vt`` (``flow/vt_recover.tcl``) moves cells with setup slack to
spare to a higher Vt on the routed database of each level, one corner a
session: the hold slacks at FF before any swap, the swaps at SS, then hold at
FF again. The method and the margins (``trk_cam`` 20 ps, ``seoul_trk``
40 ps at SS) are in the specification's section on Vt recovery.

The stage runs in ``make flow`` and so in ``make signoff``. The figures below
come from the layout flow's reports of the stage
(``build/LEVEL/reports/5_4_vt_*.txt``) on commit ``eb0fac0`` and from
sign-off runs: before, the clean ``make signoff`` of ``c4d06d4``
(``runs/signoff_lock.rst``) for ``trk_cam``, and slack and power runs of the
top's database just ahead of the stage (``5_3_eco``, output folders
``seoul_trk.vt-before-slack`` and ``seoul_trk.vt-before``); after, the
recording runs on a clean build of ``1bff1d8``, which the release run of
``a2141d5`` matched (``runs/release_1_0.rst``).

Swaps
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Candidates
     - Swapped
     - Kept for setup
     - Taken back for hold
   * - ``trk_cam``
     - 9,149 LVT cells
     - 5,890 LVT to RVT
     - 653
     - 4
   * - ``seoul_trk``
     - 14,109 SLVT and LVT cells
     - 9,303 (2,790 SLVT to LVT, 6,513 LVT to RVT)
     - 53
     - 7

Clock tree cells and clock gates are not candidates. A cell is kept when a
batch took one of its paths under the floor at SS (the margin, or the level's
worst slack where that is lower, less 0.5 ps), so its paths have no room
for the slower flavour. The top's worst path, a multiply-accumulate product
at 20.2 ps, starts under the top's margin, so none of its cells moves. The cells taken back
for hold sit on the scan paths of four ``trk_cam`` and four top registers
whose hold at FF fell by 0.2 to 0.5 ps to 14.1 to 14.7 ps, under the 15 ps
margin. Their shortest paths held no swapped cell: the loss came from swapped
loads on the launching nets, whose lower input capacitance made the drivers
faster. Taking back the cells on those nets restored every endpoint.

Vt mix
------

Counts and areas of logic cells (taps and fill left out), from the stage's
reports.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT
     - LVT
     - RVT
   * - ``trk_cam`` before
     - 0
     - 9,499 (22.4%), 1,264.6 um2
     - 32,816 (77.6%), 5,201.5 um2
   * - ``trk_cam`` after
     - 0
     - 3,613 (8.5%), 592.5 um2
     - 38,702 (91.5%), 5,873.6 um2
   * - ``seoul_trk`` before
     - 4,423 (8.1%), 456.9 um2
     - 10,910 (20.0%), 1,469.7 um2
     - 39,107 (71.8%), 6,390.5 um2
   * - ``seoul_trk`` after
     - 1,633 (3.0%), 157.0 um2
     - 7,194 (13.2%), 1,014.6 um2
     - 45,613 (83.8%), 7,145.4 um2

The SLVT share stays under 32% at both levels.

Timing and power
----------------

Sign-off figures. Power is at TT over the workload's window; the top's
power here is its own, without the partitions. Standard-cell leakage is the
sum over the standard cells of sign-off's power table, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_cam`` before
     - ``trk_cam`` after
     - ``seoul_trk`` before
     - ``seoul_trk`` after
   * - setup at SS
     - +41.6 ps
     - +23.8 ps
     - +26.2 ps
     - +22.5 ps
   * - hold at FF
     - +6.8 ps
     - +6.9 ps
     - +12.5 ps
     - +12.5 ps
   * - standard-cell leakage
     - 14.4 uW
     - 9.7 uW
     - 112.1 uW
     - 47.1 uW
   * - leakage with the SRAMs
     - 1.046 mW
     - 1.041 mW
     - 0.370 mW
     - 0.305 mW
   * - standard-cell power
     - 22.694 mW
     - 22.557 mW
     - 4.525 mW
     - 4.456 mW
   * - total power
     - 64.185 mW
     - 64.048 mW
     - 13.429 mW
     - 13.360 mW

Leakage of the standard cells fell by a third in ``trk_cam`` and by 58% in
the top, where SLVT cells went to LVT. Total power moved by 0.2% and 0.5%,
since the SRAMs draw most of it and the standard cells' leakage is a small
part of theirs at TT. Setup at SS went down towards the margins, as the stage
intends: ``trk_cam`` to 23.8 ps (the flow read 19.5 ps, against its floor of
19.5), the top by 3.7 ps, since its worst path lay under its margin already.
Hold did not move. Flat timing across the hierarchy on the same layout gives
+19.5 ps at SS and +12.0 ps at FF (``make flat-timing``).

Not measured
------------

- Leakage is given at TT, sign-off's power corner, where the SRAMs' stated
  leakage (1.03 mW in each partition) is about a hundred times that of the
  standard cells. At SS leakage is several times higher, and no power run was
  made there.
- The top's "before" layout is the one the flow built after the partition's
  own Vt recovery: the partition's new timing view re-synthesized the top
  (40,566 to 40,338 cells), so the top's figures before the stage differ
  from those of the clean run of ``c4d06d4``.
