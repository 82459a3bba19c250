Release 1.2
===========

Release 1.2 is commit ``101c31b``: release 1.1 with the Vt ECO of its routed
top (``runs/vt_release_1_2.rst``), whose figures the recording run wrote to
``runs/signoff.csv`` in that commit. ``make signoff RELEASE=1`` ran once in a
fresh clone of it beside the lock, with an empty build folder, on
2026-12-24. It built release 1.0's partition and top, release 1.1's top and
release 1.2's top from RTL to GDS, judged ``trk_cam`` and release 1.2's top
(``seoul_trk_vt``) with sign-off's release bars, and ran the project's own
checks on release 1.2's top and its hand-off, in 131 minutes at 8 threads:

.. code-block:: text

   SIGNOFF PASS trk_cam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       20 of 20 items passed, 344 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS seoul_trk_vt: 31 passed; not applicable: antenna, rebuilt, faults
   signoff_steps: 21 passed, 0 failed, in 6365 s

Each configuration's ``lock`` compared its limits with the lock, each
``record`` matched every recorded figure (20 for ``trk_cam``, 22 for
``seoul_trk_vt``), and ``signoff/pending`` was empty. The tops of releases
1.0 and 1.1 were not judged in this run, to keep it short
(``SIGNOFF_TOPS=all`` judges them): the build matched release 1.0's manifest
``eco/base.sha256`` in all ten files and release 1.1's
``eco/release_1_1.sha256`` in all five, both manifests of builds that passed
sign-off's release bars (``runs/release_1_1.rst``), and each check failed on
a manifest with one sum changed. Release 1.2's DEF is byte for byte that of
the recording run, and ``make handoff-vt`` wrote a hand-off whose 22 files
match ``runs/handoff_release_1_2.sha256`` line for line and check clean with
``sha256sum --strict -c``.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - build of releases 1.0, 1.1 and 1.2, with sign-off's parasitics of
       release 1.1's top
     - about 1,510
   * - sign-off ``trk_cam``, ``seoul_trk_vt``
     - 973, 4,956
   * - release 1.0 and 1.1 manifests and their damaged copies
     - 18
   * - proof of the patched top, long run and its release 1.0 copy
     - 79
   * - gate-level starts, Vt floors, DEF comparison, leakage, each with its
       damaged copy
     - 118
   * - own checks on release 1.2's top (floorplan, targets, scan shift,
       unknown outputs, flat timing, clocks, IR maps), array power, picture
       and hand-off
     - 221

The own checks gave the figures of ``runs/vt_release_1_2.rst``: flat timing
+14.61 ps at SS and +12.01 ps at FF, SLVT 1,526 of 56,553 cells (2.7%),
every endpoint at or over its floor, stacked IR at 1.25 times peak 2.181%
(VDD) and 2.359% (VSS), and the standard cells' leakage per cell under
release 1.0's. The glitch runs (``runs/glitch_power.rst``) are not part of
the release run; they took 25 minutes on the same build in the working tree.
