Release 1.2: Vt recovery of release 1.1's top
=============================================

Release 1.1's top was laid out again, and the flow's Vt stage stopped at its
hold guard on it, so 12.4% of its cells were left SLVT. Release 1.2 recovers
the Vt assignment as a power ECO on release 1.1's routed top: only masters
change, each to a higher flavour of the same footprint, and every cell, wire,
via and fill cell stays where release 1.1 has it. The method is in the
specification's section on Vt recovery; the stage is ``flow/vt_eco/vt.tcl``
with its own settings (``flow/vt_eco/settings.tcl``), run by ``eco/vt.mk``.
The flow's Vt stage, the levels' settings, the SDCs and the IR scripts are
untouched, and both earlier builds still match their manifests (``make
check-base``, ``make check-release-1-1``).

The figures below come from the layout of commit ``73a5932``, which the tree
at ``18a9dcb`` builds unchanged: the stage's reports in
``build/vt/seoul_trk/reports``, ``make vt-floors``, ``make vt-unchanged``,
``make vt-leakage``, ``make vt-flat-timing`` and ``make vt-clock-report``,
and the recording run ``signoff run signoff/seoul_trk_vt.toml --record``
(``build/signoff/seoul_trk_vt``). Release 1.1's figures come from its
recorded sign-off run and ``runs/eco_release_1_1.rst``.

The stage
---------

The stage reads sign-off's parasitics of release 1.1's routed top (``signoff
run signoff/seoul_trk_eco.toml --only parasitics``, 20 minutes, most of it the
check's timing runs). Sign-off extracts once and uses the same wires at every
corner, and since the swaps change no wire, the same parasitics hold for
release 1.2. Each session loads one corner and one SDC: each endpoint's
starting slack (setup at SS in func, hold at FF in func and in shift), the
swaps at SS, hold at FF in func, hold at FF in shift, and the same three
readings of the final database. The whole stage takes under two minutes at
8 threads.

Of 56,320 logic cells, 14,368 are candidates: clock tree cells, clock gates,
taps, fill and the synchronizers' flops are not, nor are RVT cells. The first
pass of seven batches moves each candidate one step where every path through
it keeps 40 ps and the batch's spare. The second pass moves the LVT cells,
those from SLVT included, to RVT by the same rule, because the first build
with one step per cell met the stage's own leakage figure but not sign-off's
(below).

.. code-block:: text

   batch 1, first pass, spare 200 ps:   973 tried,    0 kept back, SS setup WNS 23.4 ps
   batch 6, first pass, spare  15 ps:   820 tried,  141 kept back, SS setup WNS 23.7 ps
   batch 7, first pass, spare   5 ps:   614 tried,  394 kept back, SS setup WNS 23.7 ps
   batch 12: u_arith.u_units.g_unit[5].u_mac.product[34]$_DFF_P_/D at 39.30 ps under its floor with no batch cell near it, batch undone
   batch 14, second pass, spare   5 ps:   599 tried,  468 kept back, SS setup WNS 23.9 ps
   setup: 11482 cells swapped (L to R 6006, SL to L 3374, SL to R 2102), 2084 kept for setup
   hold func: 0 cells taken back, batches undone (batch, cells): none
   hold shift: 0 cells taken back, batches undone (batch, cells): none

Batch 12 lost 0.2 ps at a multiply-accumulate product with none of its cells
on that endpoint's 20 worst paths, their nets or their clock nets, so the
whole batch of 726 cells went back. No endpoint lost hold at FF under its
floor in either mode, since a higher Vt slows data paths, and the stage took
nothing back.

The hold guard was run once more on the same swaps with tighter tolerances,
to see it work (``VT_HOLD_TOLERANCE``, build folder ``build/vt/trial``). With
no tolerance, 18 ``SI`` endpoints that had lost 0.07 to 0.25 ps each got back
one swapped cell and were restored. With a floor 0.05 ps above each
endpoint's starting slack, which no swap can meet, the stage undid batches 14
down to 1, tried half of each again at every halving, and stopped with an
error once no swap was left:

.. code-block:: text

   u_config.g_camera[0].words[45]$_DFF_P_/SI: hold 12.88 ps still under 12.93 ps, batch 2 undone, 0 of its 2991 cells applied again
   u_config.g_camera[0].words[45]$_DFF_P_/SI: hold 12.88 ps still under 12.93 ps, batch 1 undone, 0 of its 973 cells applied again
   Error: vt.tcl, 450 vt: u_config.g_camera[0].words[45]$_DFF_P_/SI at 12.88 ps is under its hold floor of 12.93 ps with every swap undone

Checks
------

``make vt-floors`` reads every endpoint again on the final database and
compares it with its floor. ``make vt-unchanged`` compares the DEF with
release 1.1's line by line, where only a component's master may differ, and
only to a higher flavour of the same cell. ``make vt-leakage`` sums the
standard cells' leakage from the timer's per-instance power at TT and SS,
taps and fill aside, for the three releases. Each failed on its bad inputs
(``make vt-floors-bad``: starting hold slacks read 5 ps higher gave 38
endpoints under their floors, a file cut short failed; ``make
vt-unchanged-bad``: one cell moved by a site, one wire moved by 36 nm;
``make vt-leakage-bad``: a row without its figure, a table without cells),
and ``tests/vt/run.sh`` runs all three on small inputs in CI.

.. code-block:: text

   setup at SS, seoul_trk_func.sdc: 2026 endpoints under 200 ps before, 3618 after; worst 23.42 ps before, 23.95 ps after
     closest to its floor: u_arith.u_update.u_delta_shift.q[10]$_DFF_P_/D at 39.50 ps, floor 39.50 ps (+0.00 ps)
   hold at FF, seoul_trk_func.sdc: ... worst 12.88 ps before, 12.88 ps after
   hold at FF, seoul_trk_shift.sdc: ... worst 12.88 ps before, 12.88 ps after
   PASS  every endpoint at or over its floor
   PASS  11482 masters changed to a higher flavour, every other line equal

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - cells in the final netlist
     - 54,460
     - 56,553
     - 56,553
   * - SLVT, LVT
     - 3.00%, 13.25%
     - 12.38%, 15.74%
     - 2.70%, 11.09%
   * - standard cells' leakage at TT, sign-off's table (workload activity)
     - 47.15 uW, 0.8657 nW a cell
     - 154.80 uW, 2.7372 nW a cell
     - 46.10 uW, 0.8152 nW a cell
   * - standard cells' leakage at TT, the timer's default activity
     - 33.63 uW, 0.6176 nW a cell
     - 95.67 uW, 1.6916 nW a cell
     - 31.82 uW, 0.5627 nW a cell
   * - standard cells' leakage at SS, the timer's default activity
     - 304.43 uW, 5.590 nW a cell
     - 691.42 uW, 12.226 nW a cell
     - 293.56 uW, 5.191 nW a cell
   * - setup at SS, hold at FF (sign-off)
     - +22.5 ps, +12.5 ps
     - +24.0 ps, +12.9 ps
     - +24.5 ps, +12.9 ps
   * - flat timing, setup at SS and hold at FF
     - +19.5 ps, +12.0 ps
     - +16.35 ps, +12.01 ps
     - +14.61 ps, +12.01 ps
   * - top core_clk at SS, insertion and skew
     - 371 to 510 ps, 137 ps
     - 367 to 504 ps, 200.5 ps
     - 367 to 504 ps, 200.5 ps
   * - power at TT, IR drop of the top at 1.25 times
     - 269.6 mW, 1.746%
     - 269.40 mW, 1.746%
     - 269.29 mW, 1.746%
   * - multiply-accumulate units (``make array-power``)
     - 0.125 mW, leakage 0.018 mW
     - 0.129 mW, leakage 0.049 mW
     - 0.097 mW, leakage 0.017 mW

Release 1.0's sign-off leakage is from its power table in the release run of
release 1.1 (``runs/release_1_1.rst``), the others from their recorded runs.
The timer's default activity reads leakage 30 to 40% lower than sign-off's
table, which weighs each cell's leakage states by the workload, and the two
rank the first build differently: one step per cell gave 0.5973 nW a cell
by the timer, under release 1.0, and 0.8777 nW by sign-off, over it. The
specification's target is sign-off's figure, which the configuration holds
as a goal (``cell_leakage_per_cell_nw``). The flat setup slack is that of
the router's own extraction, which reads the top 8 to 9 ps worse than
sign-off's parasitics, and fell by 1.7 ps where endpoints of the top gave up
their slack over 40 ps. The clock tree is unchanged.

.. image:: seoul_trk_vt.png
   :width: 400

The picture shows release 1.2's routed top with its 11,482 swapped cells in
red. They lie mostly in the top's logic south of the record SRAMs, with a few
in the channels between the partitions.

Sign-off
--------

``signoff run signoff/seoul_trk_vt.toml --record`` judged release 1.2's top
in 74 minutes at 8 threads, with the partition's released sign-off run, and
recorded 20 figures in ``runs/signoff.csv`` under ``seoul_trk_vt``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 44 s
   PASS  frozen       20 of 20 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  power        4 of 4 items passed, 1748 s
   PASS  ir           2 of 2 items passed, 2926 s
   PASS  slack        36 of 36 items passed, 3158 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS seoul_trk_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

``[frozen]`` starts from release 1.1's routed DEF and keeps ports, pins, pin
order, outline, placement, logic, the clock tree and M1 to M7 with V1 to V6:
11,482 cells resized, none added, removed or moved, and no net rerouted. The
goals hold release 1.1's update (53 of at most 59 cycles) and pose-port
departure (23,934 of at most 69,414 x 2^-28), and the standard cells'
leakage per cell at TT, computed from sign-off's leakage less the two record
SRAMs' 0.2578 mW over the placed cells, at 0.8152 nW against release 1.0's
0.8657.

The first build, with one step per cell, was judged the same way and failed
only that goal:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL seoul_trk_vt (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Its 11,560 swaps (5,538 SLVT to LVT, 6,022 LVT to RVT) left 1,464 SLVT and
8,419 LVT cells, whose 19.9 uW in the LVT cells put the standard cells at
49.63 uW, 0.8777 nW a cell. In the second build, the second pass took
2,102 of the cells that had come from SLVT on to RVT, with other LVT cells
where they had room, and the LVT cells' leakage fell to 15.0 uW. The SLVT
cells rose from 1,464 to 1,526, because the first pass now also gives back
the batch's cells on an endpoint's clock nets and other paths.

Not checked
-----------

- The stage holds setup only in func at SS and hold only at FF. Sign-off
  judged every mode at every corner.
- The trial of the hold guard undid batches but never found a part of a
  batch to apply again, since its floor could not be met by any swap.
