Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. Each finding below is a case
worked through the plan that fails, with its severity, the fix taken into the
specification and the test or run that covers it. Findings S1 to S5 come from
a second reading of the plan and the requirements, and E1 from the drift run
of the model after release 1.0, fixed by the ECO of release 1.1. Findings G1
to G5 come from a reading of the plan of release 1.2, the Vt recovery of
release 1.1's routed top with the arrays' glitch power. Bench runs are named
as in ``tb/README.rst``. The plan of the 1.2 GHz speed grade had a review of its
own, whose findings S1 to S5 stand in the table at the end under that
review's numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two lanes that retry a whole footprint, two footprints want
       different words of one bank in about 37% of cycles, so a lane
       completes about 0.77 samples a cycle.
     - high
     - Each lane has a two-entry issue window and issues the older waiting
       pixel whose banks are free. Two lanes are kept only if the workload
       shows a lane rate of at least 0.8.
     - ``workload`` prints ``FIGURE lane_rate``, held to 0.8 by sign-off;
       ``conflicts`` checks results under an adversarial pixel order.
   * - R2
     - At one lane an iteration took 512 + 13 + 5 + 128 = 658 cycles, over
       640, and the lane rate's divisor was open to a factor of four.
     - medium
     - The divisor is written out. The inverse Hessian is stored at the
       switch, the update runs on eight multiply-accumulate units, and the
       first camera's warp is sent first.
     - ``workload`` prints ``FIGURE iteration_cycles`` (at most 640, held by
       sign-off) and ``FIGURE update_cycles``.
   * - R3
     - After a keyframe switch nothing re-bases the rig pose, and a pose
       written over the ring can tear.
     - medium
     - The keyframe carries its initial rig pose in three header beats,
       applied at the end of the switch.
     - ``keyframes`` (two keyframes at different poses against the model).
   * - R4
     - A Jacobian unit at one record every four cycles needs at least 15
       multipliers that idle outside a switch.
     - medium
     - One arithmetic unit of eight multiply-accumulate units serves the
       switch (about nine cycles a record) and the update.
     - Cell count of the top at the first synthesis (``runs/``).
   * - R5
     - A pose read from the live rig pose changes under ``pose_valid`` when
       ``pose_ready`` stays low.
     - low
     - A pose output register. The next frame waits while it is full.
     - ``pose_stall``.
   * - R6
     - A per-write synchronizer from ring to core replays or loses a write
       after a reset of one domain, and a long extrinsic write tears during
       an iteration.
     - high
     - Registers in the ring domain, writable only while stopped. The core
       copies the whole set when it leaves the stopped state. Status returns
       as synchronized levels with held data.
     - ``reset_core``, ``reset_ring``, ``reset_both`` and ``registers``;
       crossings listed in the sign-off configuration.
   * - R7
     - The stream had no frame marker, so a core reset in mid-frame mixes
       tiles for good, and records after a mid-keyframe reset look like a
       keyframe.
     - high
     - ``camN_last`` on each stream, discard after reset, and a frame whose
       ``last`` is not beat 2,999 is dropped.
     - ``reset_core`` (mid-frame, mid-keyframe) and ``frames`` (short and
       long frame).
   * - R8
     - BIST started from a partition's node while a keyframe is active leaves
       a test pattern in its row banks, and BIST collides with tracking.
     - medium
     - BIST starts only from the top's control register while stopped. The
       top holds every ready low, starts the partitions over the downlink and
       clears the keyframe, frame and record store states at the end.
     - ``bist`` (all 34 SRAMs, refused while running, tracking after BIST).
   * - R9
     - The first ring packet after the ring reset is sampled while the parser
       is still held, so its header is lost.
     - medium
     - Two unreset delay stages ahead of the top's parser, equal to the
       synchronizer latency. Operation codes are non-zero.
     - ``reset_ring`` (a packet in the first cycle after the reset).
   * - R10
     - A keyframe of fewer than six independent rows gives a zero pivot, and
       every update divides by it.
     - medium
     - A damping register, a pivot floor that gives a zero inverse, and a
       ``degenerate`` status bit.
     - ``small_keyframes`` (1 and 5 records, one camera).
   * - R11
     - A 40% budget on the stream ports leaves ``cam_ready`` 116 ps inside the
       partition, against about 123 ps needed.
     - medium
     - Stream ports budgeted from the real wire: about 200 ps in the top,
       290 ps in the partition.
     - Flat timing across the hierarchy on the routed design
       (``make flat-timing``): in the release run the stream ports keep
       +43.4 ps of setup at SS and +37.0 ps of hold at FF
       (``runs/release_1_0.rst``; +102.4 and +28.2 ps before Vt recovery,
       ``runs/flat_timing.rst``).
   * - R12
     - Two partition rows and H need 332 um against a 331 um die, and the
       north row of bumps overhangs the die.
     - low
     - Die about 443 x 332 um. Pads are clipped at the die edge in the IR
       model.
     - Floorplan check in CI, and the top's ``ir`` check with the bumps as
       sources, 1.746% at peak in the release run
       (``runs/release_1_0.rst``).
   * - S1
     - Three cameras hold frame 7 when the fourth is reset at beat 2,000.
       Each discards to its next ``last``, so the top tracks frames 9, 9, 9
       and 8 from then on.
     - high
     - A frame number (``camN_frame``) with each ``last``. The top tracks
       only frames of equal number and releases older frames.
     - ``frames`` (camera 3 one frame behind) and ``reset_core``.
   * - S2
     - ``run`` low does not mean the core has stopped, so BIST or new
       settings written 60 ns after clearing ``run`` hit a frame in progress.
     - high
     - A synchronized ``stopped`` status. Configuration writes, BIST and
       setting ``run`` are accepted only while ``stopped`` is set.
     - ``registers`` and ``bist`` (writes refused until stopped).
   * - S3
     - A keyframe switch just before or after a frame starts decides which
       keyframe the pose refers to, and the pose port does not say.
     - medium
     - A keyframe tag in header beat 0, shown on ``pose_tag`` with each pose.
     - ``workload`` and ``keyframes`` check the tag of every pose.
   * - S4
     - The record store discarded through the first ``rec_last`` after
       reset, which drops the first good keyframe, and a keyframe cut by
       BIST was accepted without its header.
     - high
     - After reset or BIST the store discards only until a header beat, and
       a keyframe must begin with exactly three header beats.
     - ``reset_core`` and ``bist`` (first keyframe kept, cut keyframe
       rejected), ``keyframes`` (two header beats only).
   * - S5
     - The sustained workload averages lane activity over loads and updates,
       about 47% of the required peak even at 1.25 times.
     - high
     - A power window inside the sampling phase, in which every lane samples
       and a record is accepted each cycle, gives the activity for IR at both
       levels.
     - ``workload`` prints the window, which the sign-off configuration
       names as its power window.
   * - E1
     - After 300 frames against one keyframe at the testbench's motion, the
       first-order update with its floor leaves ``R`` stretched by 1.5%
       (``max |R^T R - I|`` 2.3e-2) and the tracking error at 0.45 degrees,
       from 0.02. A skew update never removes the stretch, so release 1.0
       needs a keyframe every 16 frames.
     - medium
     - Release 1.1 composes to second order and re-orthonormalizes in the
       same product, ``R (I + E - W + W^2 / 2)`` with
       ``E = (I - R^T R) / 2`` and ``t - R (v - w x v / 2)``, rounded to
       nearest, for 5 more update cycles.
     - ``runs/rotation_drift.rst`` (``python3 -m model.drift`` fails when
       ``max |R^T R - I|`` passes 1e-4 or the tracking error of the last 48
       of 300 frames passes twice that of the first 48), the testbench's long
       tracking case and its assertion on the orthogonality of every pose.
   * - G1
     - A new hold rule written into the flow's Vt stage or a level's settings
       reruns that stage for both levels of release 1.0, whose swaps and
       netlists then change: release 1.0's manifest fails, and since the
       partition's timing view feeds the ECO top's synthesis, so does
       release 1.1's.
     - high
     - Release 1.2's Vt ECO has its own script and settings
       (``flow/vt_eco/``). The flow's Vt stage, the levels' settings, the
       SDCs and the IR scripts stay byte for byte.
     - ``make check-base`` and ``make check-release-1-1`` in the release
       run (``runs/vt_release_1_2.rst``).
   * - G2
     - The flow's stage takes back the swapped cells on the shortest path's
       nets and both clock nets, and release 1.1's ``SI`` endpoint (13.4 to
       13.1 ps against a 15 ps guard) stayed down: the guard stops on an
       endpoint that signs off at +12.9 ps against a bar of 0.
     - high
     - Each endpoint at FF is held to min(15 ps, its starting slack) less
       0.5 ps, in func and shift. Where taking back does not restore it, the
       batch is undone, applied again halved until it passes, and the stage
       goes on.
     - The stage's report of endpoints under their floors (``make
       vt-floors``, none), sign-off's hold at FF, and a trial with tighter
       tolerances in ``runs/vt_release_1_2.rst``.
   * - G3
     - A floor of min(40 ps, worst slack) less 0.5 ps for the whole level
       lets a path that starts at 45 ps end near 16 ps, which flat timing,
       up to 23 ps worse than the top alone, could fail.
     - high
     - Each endpoint is held to min(40 ps, its own starting slack) less
       0.5 ps at SS.
     - ``make vt-floors`` and ``make vt-flat-timing`` in the release run;
       sign-off's setup.
   * - G4
     - The glitch harness lives in ``tb/glitch/`` and covers one array; every
       other array needs new wrappers there, and editing a locked file fails
       ``signoff lock``.
     - medium
     - The lock holds only the sign-off bench: ``tb/`` without ``glitch/``
       and its README, and the bench, unit and mutant patches in ``eco/``.
     - ``signoff lock`` at the head of the tree.
   * - G5
     - The one-array method synthesizes the array alone with unwired TT
       delays and drives every input 20 ps after the edge, so it leaves out
       the skewed arrivals that cause most glitches; the top's units may sit
       idle in the window; and the IR maps scale sign-off's drop without
       glitches. The top reads 1.75% of its 1.9% share, so glitches adding
       more than about 80% to the arrays' toggles would break it while
       sign-off still passes.
     - high
     - The routed netlists of one partition and of the top are simulated
       with delays from sign-off's typical parasitics over the workload
       window, the units also where they work, and the per-instance power
       with glitches goes into an IR solve judged against 0.5%, 1.9% and 3%
       stacked at 1.25 times that power.
     - ``runs/glitch_power.rst`` (``make glitch-power``, ``make glitch-ir``,
       ``make glitch-bad``): glitch shares 17 to 22%, the top's VSS at
       1.82% of its 1.9% share with glitches.

The reviewers confirmed the memory layout (1,500 tiles, 250 words a bank,
four distinct banks for every footprint on both maps), the partition area at
53%, the south-edge pin pitch, the track counts in H, C1 and C2, the
arbitration and SRAM address cycle, the SRAM read path and the 0.5% and 1.9%
IR split.

Speed grade
-----------

One reading of the requirements, the plan of the 1.2 GHz speed grade, the
released project and the sign-off tool's help. Its findings are numbered as
that review numbers them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's ceiling carried over from ``seoul_trk`` (28,000 planned,
       42,000 at 1.5 times) leaves 274 cells over release 1.2's 41,726,
       while slices on six interfaces add about 880 to 1,750 cells.
     - high
     - The speed grade's levels take twice the planned sizes corrected at
       release 1.0's RTL freeze (39,000 and 41,000); the project's own check
       keeps 1.5 times. The configuration copy may go to pay for slices.
     - Sign-off ``size`` and ``make grade-check-targets`` at the first
       synthesis (``runs/grade_1200_first.rst``: 40,355 and 42,905 cells)
       and after the changes (``runs/grade_1200_place.rst``: 40,678 and
       45,625, slices about 1,000); at the freeze 40,678 and 46,629 with
       four slices (``runs/grade_1200_signoff.rst``); the copy stays.
   * - S2
     - Edge slices change what the bench sees: a two-entry pose slice empties
       the pose register early, a camera slice reset with the top raises
       ``camN_ready`` in cycle 3 and takes a beat while its partition is in
       reset, and ``camN_frame`` and ``pose_tag`` were left out.
     - high
     - A slice is invisible at the ports but for latency: it carries every
       field, a camera slice leaves reset with the partitions' extra stage,
       a pose slice counts as part of the pose register. Slices stand only
       where a wire needs them.
     - Release 1.1's bench at 0.833 ns, every run (``reset_core``,
       ``reset_both``, ``pose_stall`` among them), and the slice's unit bench
       (``make grade-units``: back-pressure on either side, throughput,
       resets with 0, 1 and 2 beats held). All four camera streams have
       slices, ``cam0`` and ``cam2`` since their unsliced readies missed on
       the first routed top; the record and pose ports have none
       (``runs/grade_1200_signoff.rst``). A directed copy of the bench
       resets the core 0 to 5 cycles after a frame's last beat: the bench's
       rule on readies during reset entry fails the speed grade at 2 and 3
       cycles and release 1.1 at 0 and 1, while both keep the interface's
       reset rules (``make grade-probe-reset``,
       ``runs/grade_1200_reset_probe.rst``).
   * - S3
     - The four cameras' 30-cycle stagger is compute, not downlink, and the
       iteration has 6 cycles of room (634 of 640), so one product stage
       costs about 5.
     - medium
     - All cycles added inside the iteration are at most 6 together; the
       product path is closed by structure, operand selection ahead,
       placement, skew and SLVT first.
     - The workload run at 0.833 ns: ``iteration_cycles`` 634 (none added),
       ``update_cycles`` 53; placed and clock-tree timing of the products
       (``runs/grade_1200_place.rst``).
   * - S4
     - An RTL freeze at -42 ps placed cannot close, since placed slack
       predicts routed slack within a few picoseconds and the real trees and
       flat timing only take slack away.
     - medium
     - The trial's RTL work goes on to within about 5% placed; the freeze
       needs non-negative setup at SS after the clock tree with propagated
       clocks at both levels, and flat timing read at the first route.
     - Placed +7.0 and +10.8 ps, after the trees +27.3 and +14.1 ps
       (``runs/grade_1200_place.rst``); at the freeze after the trees +14.7
       and +14.1 ps, flat timing at the routed top +11.9 ps at SS and
       +0.58 ps hold at FF (``make grade-flat-timing``,
       ``runs/grade_1200_signoff.rst``).
   * - S5
     - Release 1.2's top drops 1.746% of 1.9% at sign-off's power and 1.82%
       with glitches, about 2.06% scaled to 833 ps.
     - low
     - The top's grid is sized to at most about 1.8% at sign-off's power, and
       the glitch power and IR runs are repeated on the speed grade.
     - M8 and M9 straps at 6 um instead of 10 um, on the flow's placed
       estimate (``runs/grade_1200_first.rst``); sign-off ``ir`` of
       ``seoul_trk_1200`` 1.16% (VDD) and 1.31% (VSS) at sign-off's power with the partitions, 1.678% and 1.892% stacked at 1.25 times and ``make grade-ir-stacked``
       (``runs/grade_1200_signoff.rst``). The glitch runs, on the same layout (``make grade-glitch-power grade-glitch-ir``): arrays' glitch share 16.8% in the partition, 13.7% and 11.9% in the top's pose update and keyframe rows; peak 73.60 and 311.70 mW; drop with glitches at 1.25 times 0.225%/0.253% (partition), 1.512%/1.706% (top), 1.737%/1.959% stacked (``runs/grade_1200_signoff.rst``).
