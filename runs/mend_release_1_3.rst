Releases 1.3 and 2.1: three faults mended
=========================================

Three faults were found with legal input at the ports of release 1.2 and of
the speed grade (release 2.0), whose RTL behaves the same. Releases 1.3
(940 ps) and 2.1 (the speed grade) mend them in ``rtl/`` and in
``grade_1200/rtl/`` (commit ``557b890``) and are laid out again from that RTL
by the flow that built their predecessors. Releases 1.0, 1.1, 1.2 and 2.0
carry all three faults.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - The pose update undid the row unit of the current run's ``JAC_SHIFT``.
       With ``JAC_SHIFT`` changed from 0 to 3 between frames against one
       keyframe, every update step was 2^3 times too large and the poses
       were off by 1.9 to 2.5 degrees.
     - ``trk_arith`` fed its copy of the configuration's ``JAC_SHIFT``,
       which follows every run rise, to the quantizers of the switch and to
       ``trk_update``.
     - ``keyframe_shift`` is loaded from the row shift at ``load_pose``, the
       end of the switch, and feeds ``trk_update``. The model takes the
       switch's shift in the update (``doc/spec.rst``, Update).
   * - A ``STATUS`` read could show ``bist_done = 1`` with ``bist_fail = 0``
       after a failing BIST, for one ``ring_clk`` cycle, and ``bist_busy``
       and ``bist_done`` both 0.
     - ``trk_bist_control`` set done and fail and cleared busy at one edge,
       and ``trk_status_sync`` passed them through independent two-flop
       synchronizers.
     - The ring side takes ``bist_fail`` from the core as its synchronized
       done rises and shows done a cycle later with it. The core holds busy
       40 ``core_clk`` cycles after done, and takes the request only 40
       cycles after it clears done, more than a ``ring_clk`` period and the
       crossing's delay each time.
   * - A core reset cleared each partition's ``BIST_FAIL``, and a read in the
       cycles after it could return a mix of old and new counter bits.
     - The core reset cleared the BIST result and the committed counters at
       the edge at which it cleared ``bist_done`` and ``quiet``, while the
       ring side still captured them behind its synchronizer.
     - The BIST result is loaded only as BIST ends, and the committed
       counters only at the commit after the quiet hold, 64 ``core_clk``
       cycles after the reset (80 in the speed grade). Neither has a reset.

The top's own ``BIST_FAIL`` register and the held data were already cleared
after the settle time. ``degenerate`` is set one ``core_clk`` cycle before
``keyframe_active`` and was left as it is.

Tests
-----

Each test was run on the RTL of ``82597cc`` (before the mend) and of
``557b890`` (after), at 940 ps and in the speed grade.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - bench run ``restarts``: BIST with ``u_cam2.u_feature_bank3`` failing,
       an 8-cycle core reset, every partition's ``BIST_FAIL`` read again;
       then ``JAC_SHIFT`` 0 to 3 between frames against one keyframe, every
       pose against the model (``make sim``, release 1.1's bench,
       ``make grade-sim``)
     - fails, 9 errors: ``u_cam2`` ``BIST_FAIL`` reads 0x00, poses 5 to 10
       differ from the model
     - passes, in the simulator and in Verilator
   * - ``tb/unit/crossing``: ``trk_bist_control`` and ``trk_status_sync``
       with each crossing bit delayed by its own amount under a
       ``core_clk`` period, the ring phase swept over 35 BISTs, and core
       resets after failing BISTs
     - fails: ``bist_done`` shown with ``bist_fail`` 0, and neither busy nor
       done shown after the request was taken
     - passes, both simulators
   * - ``tb/unit/cam_reset``: ``trk_cam`` with ``u_row_bank1`` failing, BIST,
       an 8-cycle core reset, and an assertion that no captured value
       changed in the ``ring_clk`` period before a capture
     - fails: ``BIST_FAIL`` reads 0x00, both values captured 8.25 ns after
       they changed
     - passes, both simulators

``make -f tb/unit/crossing/Makefile unit-bad`` and the same for
``cam_reset`` run the benches on the RTL of ``82597cc`` and pass only where
they fail there. The model's test ``test_update_keeps_the_switch_shift``
fails with the live shift put back. The bench list holds 12 runs, the most
that sign-off takes, so the two top-level tests share the run ``restarts``.

Layout
------

Every level was laid out again from the mended RTL with the flow of its
predecessor, from an empty build folder (33 minutes with ``make -j2``). The
figures are the router's extraction (two corners in one session).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cells
     - Before (release 1.2, 2.0)
   * - ``trk_cam``, 940 ps
     - +19.5 ps
     - +2.3 ps
     - 42,776
     - sign-off +23.8 and +6.9 ps
   * - ``seoul_trk`` relayout, before Vt recovery
     - +24.6 ps
     - +12.5 ps
     - 56,596
     - sign-off +24.0 and +12.9 ps
   * - ``seoul_trk`` after Vt recovery (release 1.3)
     - +19.8 ps
     - +12.5 ps
     - 56,596; 9,412 swapped, SLVT 2.51%
     - sign-off +24.5 and +12.9 ps; 11,482 swapped
   * - ``trk_cam``, 833 ps
     - +19.5 ps
     - +7.4 ps
     - 45,139
     - sign-off +17.8 and +6.0 ps
   * - ``seoul_trk``, 833 ps, after the port ECO
     - +1.0 ps (-4.3 ps before it)
     - +11.9 ps
     - 66,028
     - sign-off +3.0 and +13.3 ps

The speed grade's top tree came out 65 ps later than before: mean arrival
564 ps at SS against 499 ps (``make grade-clock-report``), with the
partitions' pins about where they were. Two checks then missed. Flat timing
read ``rec_ready`` at -13.32 ps, because it takes as its reference a
register that the trunk reaches earlier than the top's own mean. Sign-off's
top alone (``signoff run signoff/seoul_trk_1200.toml --only slack``) read
-1.7 ps from ``cam2_valid`` to the slice's ``write_side``, through six hold
buffers that repair at the tree left::

    fail setup/func/SS: -0.001695 ns (at least 0), cam2_valid to g_stream[2].g_slice.u_slice.write_side$_DFF_P_/D; 2 of 28146 endpoints miss

A scripted stage after the Vt stage, ``5_5_eco`` (``grade_1200/flow/port_eco.tcl``),
mends both on the routed database without moving a cell or a wire. The cells
on the worst path of each die output under 90 ps at SS, and of each input
path under 10 ps, go one Vt lower in the same footprint, the slowest first,
while the endpoint's hold at FF stays at the margin (outputs, 15 ps) or at the
floor that flat timing's earlier reference asks (inputs, 45 ps). It swapped
16 cells (``build/grade_1200/seoul_trk/reports/5_5_eco.txt``); one input path,
to ``entry[145]``, stayed at +1.1 ps because no swap kept its hold floor.
Flat timing then read +18.34 ps setup and +11.88 ps hold (``make
grade-flat-timing``).

Sign-off
--------

Each level was judged by ``signoff run signoff/LEVEL.toml --record`` on this
layout (``5fb8531``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR (worst rail)
     - Coverage, lines and branches
     - Mutants
     - Time
   * - ``trk_cam_1200``
     - SIGNOFF PASS, 27 checks
     - +20.5 ps
     - +7.3 ps
     - 70.66 mW
     - 0.211%
     - 100%, 99.57%
     - 28 of 30, 18 of 20
     - 24 min
   * - ``seoul_trk_1200``
     - SIGNOFF PASS, 30 checks
     - +2.6 ps (``u_cam1``'s ``dl_data[106]``)
     - +11.8 ps
     - 300.44 mW
     - 1.318%
     - 99.25%, 98.50%
     - 26 of 30, 18 of 20
     - 100 min
   * - ``trk_cam``
     - SIGNOFF PASS, 28 checks
     - +23.6 ps
     - +2.2 ps (``cam_data[27]``)
     - 64.15 mW
     - 0.190%
     - 99.36%, 99.57%
     - 26 of 30, 18 of 20
     - 23 min
   * - ``seoul_trk_vt``
     - SIGNOFF PASS, 30 checks
     - +34.0 ps
     - +12.2 ps
     - 269.43 mW
     - 1.749%
     - 98.93%, 98.41%
     - 26 of 30, 18 of 20
     - 78 min

``seoul_trk_vt`` met its goals (leakage per cell at TT 0.7984 nW against
0.8657 nW, update 53 cycles, departure 23,934) and its frozen check against
the relayout before Vt recovery (20 of 20 items, no change but masters).
``seoul_trk_1200`` kept release 1.3's ports, pins, pin order and outline.
Each run wrote its figures to ``runs/signoff.csv``. The partition runs went
beside the speed grade's top, the tops one after the other.

The project's own checks were run one by one on the same build, each with its
damaged case: Vt floors, DEF comparison and leakage of release 1.3's top
(0.5531 nW a cell at TT by the timer, SLVT 2.50%), the speed grade's Vt
floors and leakage, floorplan, targets, scan shift, unknown outputs, flat
timing, clocks and stacked IR of both releases (release 1.3 2.170% and
2.424%, release 2.1 1.627% and 1.911%, over ``u_cam1``), the random starts
of the gate-level runs, release 1.1's long tracking run and its equivalence,
the reset probe (its table unchanged), both hand-offs, ``make units``, the
model's self-test and both manifests. ``make signoff`` as one command was not
run, and neither was CI's ``.ci/run``. The glitch runs of ``runs/glitch_power.rst``
and ``runs/grade_1200_signoff.rst`` were not repeated on the new layout.
