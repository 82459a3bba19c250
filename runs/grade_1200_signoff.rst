Speed grade: first full pass and sign-off of both levels at 0.833 ns
====================================================================

Both levels were laid out again from synthesis to GDS with the changes
below, signed off with every check, and read by the project's own checks.
The layout is that of commit ``d77dc2f`` (built with ``make
build/grade_1200/seoul_trk/6_final.gds grade-views``); the sign-off runs are
``signoff run signoff/trk_cam_1200.toml -j 4 --record`` (folder
``build/signoff/trk_cam_1200``) and ``signoff run
signoff/seoul_trk_1200.toml -j 8 --record`` (``build/signoff/seoul_trk_1200``),
both on that layout.

Changes since the first route
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause (report)
     - Effect
   * - slices on the ``cam0`` and ``cam2`` streams too (RTL, ``e7df680``)
     - ``cam0_ready`` -47.1 ps and ``cam2_ready`` -23.2 ps on the router's
       extraction (``runs/grade_1200_route.rst``)
     - every ready leaves a top register beside its pins; the readies keep
       74 to 130 ps in flat timing; iteration, lane rate and update
       unchanged
   * - a buffer between each scan chain's last flop and its ``scan_out`` port
     - sign-off ``electrical`` of ``trk_cam_1200``: ``scan_out[3]`` with no
       buffer
     - ``electrical`` passes at both levels
   * - the top's ECO trims hold buffers behind die inputs, and on paths
       under a 5 ps setup target, while hold at FF keeps 45 ps through each
     - repair at the tree left up to eight hold buffers (226 ps at SS) on the
       new slices' stream inputs, which then missed setup by up to 22 ps
       (sign-off ``slack``: -13.2 ps at ``cam2_data[58]`` on the layout before)
     - 116 buffers trimmed; sign-off setup passes. The 45 ps floor keeps flat
       hold at FF positive (+4.0 ps at ``cam3_valid``), since flat timing
       reads these inputs about 38 ps nearer a hold miss
   * - the Vt stage holds each endpoint to its own floor, setup at SS then hold
       at FF in func and shift, one corner and one mode a session
     - the stage held one floor for the whole level
     - partition 8,960 swaps, top 9,017; no endpoint under its floor
       (``make grade-vt-floors``)

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage (router's estimate)
     - ``trk_cam``
     - ``seoul_trk``
   * - placed, ideal clocks
     - +9.4 ps
     - +24.3 ps
   * - after the trees, propagated clocks, repaired
     - +14.7 ps (hold FF +15.0)
     - +14.1 ps (hold FF +14.9)
   * - global route, repaired
     - +17.3 ps, no overflow
     - -7.6 ps, no overflow
   * - routed and extracted (two corners in one session)
     - +19.5 ps, hold FF +2.6 ps
     - -0.3 ps, hold FF +13.7 ps
   * - cells, router DRC
     - 45,242, 0
     - 63,519, 0
   * - SLVT, LVT, RVT by count after Vt
     - 0%, 13.4%, 86.6%
     - 0.9%, 11.1%, 88.0%

The top's two-corner session reads about 3 ps worse than one corner a
session, as sign-off reads it. Routed pictures: ``runs/grade_1200_trk_cam_route.png``
and ``runs/grade_1200_seoul_trk_route.png``.

Sign-off
--------

``trk_cam_1200`` signs off (1,996 s at four cores):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 333 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1901 s
   SIGNOFF PASS trk_cam_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +17.8 ps at SS (``u_row_bank1.u_ram/rd_out[84]`` into the warp), hold
+6.0 ps at FF, power 70.74 mW at TT, IR 0.180% (VDD) and 0.202% (VSS) against
0.5%, coverage 100% of lines and 99.6% of branches, mutants 28 of 30 and 18 of
20, 40,670 synthesized cells.

``seoul_trk_1200`` was run twice on the same layout. The first run
(``build/signoff/seoul_trk_1200``, 6,591 s at eight cores) passed 29 checks
and failed only ``levels``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail trk_cam: no run of its own has judged this GDS; see 'signoff help levels'

Sign-off looked for the partition's run under the macro's name, that is
release 1.2's ``build/signoff/trk_cam``, so it also counted none of the
partitions' power (17.3 mW, IR 0.23%). The configuration's macro now names
the speed grade's partition report (``4a327cd``), and ``--only levels``
passes. The second run (``build/signoff/seoul_trk_1200.run2``, 6,936 s at
ten cores) counts each partition with the 70.74 mW of its own run:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 3362 s
   PASS  power        4 of 4 items passed, 3574 s
           note: each trk_cam counts with the 70.74 mW of its own run
   PASS  ir           2 of 2 items passed, 6006 s
   PASS  routing      5 of 5 items passed, 6936 s
   SIGNOFF PASS seoul_trk_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +3.0 ps at SS (``cam2_data[0]`` into ``cam2``'s slice), hold +13.3 ps
at FF, output paths +141 ps (``rec_ready``) and +52 ps hold (``pose_data``),
power 300.25 mW at TT with the partitions, IR 1.16% (VDD) and 1.31% (VSS) against 1.9%
(S5's aim about 1.8%), coverage 99.3% of lines and 98.6% of branches,
mutants 28 of 30 and 18 of 20, frozen ports, pins, order and outline of
release 1.2 unchanged, and the goals (lane rate 0.9552, iteration 634
cycles, departure 23,934, die area) within their bounds. 46,623 synthesized
cells are counted by sign-off.

Own checks
----------

Each ran on the same layout (``make grade-checks``, and ``make
grade-vt-floors grade-leakage``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of the routed top
     - 20 of 20; C1 9.312 um, H 11.832 um, C2 clear; cam3's slice (152
       registers) in C2; three scan chains of 6,029, 6,030 and 1,419 flops
   * - targets
     - cells 40,678 and 46,629 (at most 58,500 and 61,500); SLVT 0.0% and
       0.9%; partition utilization 56.3%; channels at most 12 um
   * - scan shift
     - 19 chains, 40,334 flops, flushed with 1,024 random bits, 0 mismatches
   * - unknown outputs from reset
     - none, 2,075 core and 188 ring samples
   * - flat timing, func
     - setup at SS +11.9 ps, hold at FF +0.58 ps, 85,959 endpoints, none
       unconstrained
   * - flat timing, shift
     - setup at SS +541.3 ps, hold at FF +0.58 ps
   * - named paths, setup SS / hold FF (func)
     - streams: cam0 +32.0 / +6.1, cam1 +42.2 / +8.6, cam2 +32.6 / +8.1,
       cam3 +47.1 / +4.0 ps; readies +82.5 to +129.8 / +37.1 to +59.1 ps;
       partition pins in +40.1 to +74.6, out +22.8 to +170.3 ps at SS
   * - Vt floors
     - no endpoint under its floor at either level (setup SS, hold FF in
       func and shift)
   * - leakage at TT (standard cells)
     - partition 9.78 uW, 0.2161 nW a cell (release 1.2: 8.15 uW, 0.1927);
       top 24.54 uW, 0.3859 nW a cell (release 1.2: 31.82 uW, 0.5627)
   * - stacked IR at 1.25 times peak
     - top 1.453% (VDD) and 1.639% (VSS) against 2.375% at 1.25 times; stacked over ``u_cam1`` 1.678% and 1.892% against 3% (``make grade-ir-stacked`` on the second run)

Clock insertion and skew, in ps (``make grade-clock-report``, derates off):

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - insertion at SS
     - skew at SS (setup)
     - insertion at FF
   * - partition alone
     - 156.4 to 200.9, mean 170.3
     - 115.7
     - 89.1 to 124.7
   * - top on the partition's views
     - 429.2 to 552.2, mean 499.3
     - 142.8
     - 263.7 to 350.4
   * - flat
     - 429.4 to 552.2, mean 475.5
     - 142.8
     - 264.0 to 350.4

The mean arrival that the port budgets count from is 499.3 ps at the top on
the views and 475.5 ps flat, because the partitions' registers are clocked
ahead of the top's clock-gated registers. That is why sign-off (on the
views) and flat timing read the stream inputs about 24 ps apart at SS and
more at FF with derates, and why the ECO keeps its high hold floor.

Glitch power and IR with glitches (S5)
--------------------------------------

``make grade-glitch-power grade-glitch-ir
GRADE_GLITCH_SIGNOFF_seoul_trk=build/signoff/seoul_trk_1200.run2`` ran on
the layout above with the partition's run ``build/signoff/trk_cam_1200`` and
the top's recorded run, which counts the partitions' power. The method is
release 1.2's (``runs/glitch_power.rst``): a run of each routed netlist with
typical delays against a zero-delay run of the same stimulus, at TT, one
seed, with the arrays' power of each window from the timer
(``tools/glitch_grade_1200.mk``), and sign-off's voltage files scaled per pin
by the project's solve with and without the glitches
(``tools/glitch_ir_grade_1200.tcl``). Power in mW at TT.

.. list-table::
   :header-rows: 1

   * - Level and window
     - Arrays without / with glitches
     - Glitch share
     - Over 20%
     - Level's standard cells without / with
     - Release 1.2's share
   * - ``trk_cam``, workload
     - 8.407 / 10.103
     - 16.8%
     - interpolator tree 21.7%
     - 26.322 / 29.036
     - 18.7%
   * - ``seoul_trk``, workload
     - 0.078 / 0.078 (units idle)
     - 0.0%
     - none
     - 7.785 / 7.802
     - 0.0%
   * - ``seoul_trk``, pose update
     - 5.595 / 6.485
     - 13.7% (units 10.4 to 15.9%)
     - none
     - 15.901 / 17.168
     - 18.6%
   * - ``seoul_trk``, keyframe rows
     - 9.226 / 10.472
     - 11.9% (units 7.0 to 13.2%)
     - none
     - 24.191 / 26.424
     - 17.7%

The top's units glitch less than release 1.2's and draw more without
glitches. Their arithmetic was restructured for the speed grade (operands
selected ahead of each multiplier, ``doc/spec.rst``, Speed grade) and the
clock is 11% faster; these runs do not tell the two causes apart. Each instance keeps its
sign-off power and adds its glitch increase in sign-off's window: the
partition rises from 70.739 to a peak of 73.596 mW (+4.04%), the top from
300.251 to 311.699 mW (+3.81%; 4 x 2.857 mW of the partitions and 0.017 mW of
its own cells).

.. list-table::
   :header-rows: 1

   * - Drop at 1.25 times, % of 0.7 V (VDD / VSS)
     - Without glitches
     - With glitches
     - Limit
   * - ``trk_cam``
     - 0.225 / 0.253
     - 0.225 / 0.253
     - 0.625
   * - ``seoul_trk``
     - 1.453 / 1.639
     - 1.512 / 1.706
     - 2.375
   * - stacked, under ``u_cam1``
     - 1.678 / 1.892
     - 1.737 / 1.959
     - 3

The partition's worst pins are clock buffers away from the arrays, so its
drop does not move. The project's own solver reads the top at about a third
of sign-off's, as for release 1.2 (0.553% and 0.607% with glitches), so the
judged figures are sign-off's voltage files scaled per pin. The figures
without glitches are ``make grade-ir-stacked``'s.

Clean build and ``make signoff``
--------------------------------

``make -j2 signoff`` ran in a fresh clone of commit ``e825980`` with an empty
build folder on 2026-12-25, from 04:02 to 08:04 UTC (14,503 s). It built
releases 1.0, 1.1 and 1.2 and both levels of the speed grade from RTL to GDS
in 33 minutes, then ran ``scripts/signoff_steps``, one sign-off at a time at
eight cores (exit status 0):

.. code-block:: text

   SIGNOFF PASS trk_cam_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       21 of 21 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seoul_trk_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS trk_cam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seoul_trk_vt: 31 passed; not applicable: antenna, rebuilt, faults
   signoff_steps: 48 passed, 0 failed, in 12563 s

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - sign-off ``trk_cam_1200``
     - 1,105
     - PASS; setup +17.8 ps at SS, hold +6.0 ps at FF, 70.74 mW, IR 0.180% and
       0.202%, coverage 100% and 99.58%, mutants 28 of 30 and 18 of 20; each
       recorded figure matched (21 of 21)
   * - sign-off ``seoul_trk_1200``
     - 5,628
     - PASS; setup +3.0 ps at SS (``cam2_data[0]``), hold +13.3 ps at FF,
       300.3 mW, IR 1.162% and 1.311% at ``u_cam1``, coverage 99.33% and
       98.59%, mutants 28 of 30 and 18 of 20, frozen ports and outline kept,
       goals and levels passed; each recorded figure matched (21 of 21)
   * - sign-off ``trk_cam`` and ``seoul_trk_vt`` (release 1.2)
     - 1,016 and 4,190
     - PASS at both; each recorded figure matched (20 and 22)
   * - releases 1.0, 1.1 and 1.2 against their manifests, and the damaged
       copies
     - 28
     - 10, 5 and 5 files OK; each check failed on its damaged manifest
   * - the speed grade's build against ``grade_1200/build.sha256``
     - 9 and 9
     - all 10 files OK (GDS, DEF, netlist and SPEF of both levels, both
       synthesized netlists); the check failed on the damaged copy
   * - release 1.1's function, release 1.2's own checks and hand-off
     - 267
     - passed
   * - the speed grade's own checks and their damaged copies (Vt floors,
       leakage, floorplan, targets, scan shift, unknown outputs, flat timing,
       clocks, stacked IR)
     - 266
     - passed, with the figures of the own-checks table above (flat timing
       func +11.94 ps at SS and +0.58 ps hold at FF over 85,959 endpoints)
   * - the reset probe (``make grade-probe-reset`` and its damaged copy)
     - 27
     - the table equals ``grade_1200/tb/reset_after_last.expected``
   * - the speed grade's hand-off (``make grade-handoff``)
     - 18
     - written, with checksums

``signoff/pending`` was empty. The clean build reproduced the recorded
layout byte for byte, so every sign-off figure above equals the recording
runs'. The glitch runs (``make grade-glitch-power grade-glitch-ir``) are not
part of ``make signoff``; they ran on this build afterwards (1,258 s) and
gave the figures of the glitch section above: arrays' glitch share 16.8%,
13.7% and 11.9%, peak 73.596 and 311.699 mW, drop with glitches at 1.25
times 0.225%/0.253%, 1.512%/1.706% and 1.737%/1.959% stacked.

Not run or open
---------------

- The top's tree keeps 123 ps of spread between ungated and clock-gated
  registers; balancing them would narrow the stream inputs' window between
  sign-off's setup and flat hold, which is 4 to 8 ps of hold at FF now.
- The partition's hold at FF keeps 6.0 ps at sign-off and 1.7 ps on the
  router's extraction (``cam_data`` inputs, as in release 1.2).
