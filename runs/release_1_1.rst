Release 1.1
===========

Release 1.1 is commit ``011df38``: release 1.0 and the ECO of its top
(``runs/eco_release_1_1.rst``), whose figures the ECO's sign-off recorded in
``runs/signoff.csv`` in that commit. ``make signoff RELEASE=1`` ran once in a
fresh clone of it beside the lock, with an empty build folder, on
2026-12-24. It built release 1.0's partition and top and the ECO from RTL to
GDS, judged ``trk_cam``, ``seoul_trk`` and ``seoul_trk_eco`` with sign-off's
release bars, and ran the project's own checks on both releases and both
hand-offs, in 181 minutes at 8 threads:

.. code-block:: text

   SIGNOFF PASS trk_cam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seoul_trk: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seoul_trk_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff_steps: 24 passed, 0 failed, in 10449 s

Each level's ``lock`` compared its limits with the lock, each ``record``
matched every recorded figure (20, 20 and 21), and ``signoff/pending`` was
empty. The build matched release 1.0's manifest ``eco/base.sha256`` in all ten
files (``make check-base``, and ``check-base-bad`` failing as it must), and
built the ECO's synthesized netlist, DEF and GDS byte for byte as the recorded
ECO run had them. ``make handoff-eco`` wrote release 1.1's hand-off, whose 22
files match ``runs/handoff_release_1_1.sha256`` line for line and check clean
with ``sha256sum --strict -c``.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - sign-off ``trk_cam``, ``seoul_trk``, ``seoul_trk_eco``
     - 927, 4,217, 4,801
   * - release 1.0's own checks and hand-off (12 steps)
     - 221
   * - base manifest and its damaged copy
     - 7
   * - ECO proof, long run and its release 1.0 copy, gate-level starts
     - 98
   * - ECO own checks (floorplan, targets, scan shift, unknown outputs, flat
       timing, clocks, IR maps), picture and hand-off
     - 182

The figures are those of the README's tables for both releases. Release 1.0's
top was judged again in this run, from the same tree that builds release 1.1.
