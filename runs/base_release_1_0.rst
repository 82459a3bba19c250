Release 1.0 as the base of release 1.1
======================================

Release 1.1 starts from release 1.0's routed top and its partition as make
builds them from this tree, whose RTL and layout scripts stay as release 1.0
left them. ``eco/base.sha256`` is the manifest of that base: both levels'
synthesized and routed netlists, DEF, SPEF and GDS. ``make check-base``
compares a build with it, and ``make check-base-bad`` shows it failing on a
manifest whose GDS sum differs in one digit.

Two clean rebuilds
------------------

Both ran on 2026-12-23 from commit ``ac6ab50`` with an empty build folder and
agree with the manifest in all ten files (``sha256sum --strict -c
eco/base.sha256``: ten lines OK in each). The manifest's sums are also those of
a clean ``make signoff RELEASE=1`` of ``ac6ab50`` on another machine. A third
clean build, the start of ``make signoff RELEASE=1`` of ``011df38``, matched
all ten as well, and built the ECO's synthesized netlist, DEF and GDS byte
for byte as the recorded ECO run had them.

.. list-table::
   :header-rows: 1

   * - Build
     - Command
     - Time
     - Manifest
   * - 1
     - ``make flow`` in the working clone
     - 4 min 7 s
     - 10 of 10 match
   * - 2
     - ``make signoff RELEASE=1`` in a fresh clone beside the lock
     - 110 min, with the sign-off runs and own checks
     - 10 of 10 match

Sign-off of the base
--------------------

Build 2 judged both levels with sign-off's release bars. Each run compared
its figures with the rows of ``runs/signoff.csv`` that release 1.0 recorded,
and all twenty figures of each level matched:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trk_cam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seoul_trk: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff_steps: 14 passed, 0 failed, in 6331 s

The top's figures from that run: setup 22.489 ps at SS, hold 12.522 ps at FF,
40,332 synthesized cells, 269.55 mW and 45,200 timed endpoints, and the
partition's 23.845 ps, 6.870 ps, 38,903 cells and 64.05 mW, as recorded.

Hand-off manifest
-----------------

Release 1.0's ``make handoff`` wrote ``SHA256SUMS`` into the folder that it
listed, so the manifest held its own name with the hash of the empty file and
``sha256sum -c SHA256SUMS`` failed on that line (one mismatch in the hand-off
of build 2). ``make handoff`` now writes the list outside the folder, moves it
in and checks it with ``scripts/check_manifest.sh``, which also fails when a
file is not listed. On build 2's results the new hand-off lists 22 files and
checks clean, and ``make check-manifest-bad`` sees the check fail on a changed
netlist and on an unlisted file:

.. code-block:: text

   manifest: build/checks/handoff_changed does not match its SHA256SUMS
   manifest: build/checks/handoff_extra holds 23 files and SHA256SUMS lists 22
