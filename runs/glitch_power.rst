Multiply arrays: glitch power on the routed netlists, and IR with it
====================================================================

The multiply arrays of ``trk_cam`` (the warp, projection and accumulator
multipliers and the interpolator tree of ``runs/array_power.rst``) and the
eight ``trk_mac`` units of the top are simulated on the routed netlists with
delays from sign-off's typical parasitics, so that the skewed arrivals at
their inputs are in. Each array's power is given with the activity of that
run (with glitches) and of a zero-delay run of the same netlist and stimulus
(without), and the per-instance power with glitches goes into a static IR
solve of both levels at 1.25 times that power.

The figures come from ``make glitch-power glitch-ir`` at commit ``101c31b``
with the routed netlists ``build/trk_cam/6_final.v`` (release 1.0's
partition) and ``build/vt/seoul_trk/6_final.v`` (release 1.2's top), and
with the sign-off folders ``build/signoff/trk_cam`` and
``build/signoff/seoul_trk_vt`` of the recorded runs. The same runs on
release 1.1's top (``GLITCH_TOP_BUILD=build/eco/seoul_trk``,
``GLITCH_SIGNOFF_seoul_trk=build/signoff/seoul_trk_eco``), the first made,
gave the same partition figures and the top's within 0.6 points of share.

Method
------

The timer writes an SDF of each level at TT (``tools/glitch_sdf.tcl``) from
the routed netlist without its fill and tap cells, the TT Liberty of the LVT,
RVT and SLVT cells and of the SRAMs (and the partition's typical view for the
top), the functional constraints with their variation derates taken off, and
sign-off's ``TT.spef``. The simulator takes the maximum values, and every cell
of both netlists is annotated:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells annotated
     - IOPATH rows
     - INTERCONNECT rows applied
   * - ``trk_cam``
     - 42,324 of 42,324, and the 8 SRAMs at their pins
     - 603,955
     - 126,378 of 126,457
   * - ``seoul_trk``
     - 56,543 of 56,543, and the 2 SRAMs at their pins
     - 741,247
     - 155,173 of 156,326 (920 end at the pins of the RTL partitions)

The kit's cell models are RVT only and have a precision of 10 ps. Copies with
a precision of 1 ps serve all three flavours, so that no delay is rounded.

The partition is run in the whole workload bench (``+test=workload``, seed 1)
with release 1.0's RTL and bench, as sign-off runs ``trk_cam``. A
configuration (``tb/glitch/glitch_cam_config.sv``) puts the routed netlist in
place of ``u_cam0`` alone, and the top and the other three partitions stay
RTL. The RTL top changes the partition's inputs at the clock edge, while the
partition's registers see that edge 76 to 100 ps later through its clock
tree, so ``tb/glitch/glitch_cam.sv`` delays every input by 120 ps, as from a
register of the top.

The top is run as its routed netlist with the four partitions in RTL
(``tb/glitch/glitch_top_config.sv``), with release 1.1's RTL, bench and
cases (``build/eco/seoul_trk_eco.json``). Each partition's outputs are
delayed by 230 ps (``tb/glitch/glitch_partition.sv``), the typical
clock-to-output time of the partition's view (168 to 280 ps in the top's
SDF), because the RTL partition changes them at the edge of its clock pin.

The zero-delay run of each level takes an SDF in which every delay is 0 but
the clock-to-output arcs of the registers and SRAMs, which get 1 ps
(``scripts/glitch_sdf.py --zero``). With the specify blocks off instead, the
clock tree becomes a chain of zero-delay steps, and a register on a deeper
leaf takes the new value of a register on a shallower one, because the kit's
flip-flops are primitives. With the 1 ps arcs every register changes in one
time step after every clock edge has arrived, and the logic settles within
that step, so a net changes at most once a cycle. The partition's zero-delay
run gives 22.866 mW of standard cells against sign-off's 22.557 mW from its
own zero-delay activity (sequential 11.2 against 10.9 mW, combinational 8.09
against 8.10 mW, clock 3.58 against 3.55 mW).

Both runs of the partition are whole bench runs from time zero. The top's
bench reacts to the ring port, whose crossings into ``core_clk`` land in
other cycles once delays are in. That moved the bench's random record gaps
from 31161 ns on, one cycle apart between the runs, so the top's run with
delays replays instead the inputs that the zero-delay bench run gave the
netlist, every change with its time, from time zero
(``tb/glitch/glitch_capture.sv``, ``tb/glitch/glitch_replay.sv``).

``scripts/glitch_activity.py`` reads both dumps of a window. A net counts at
most one transition per 1 ps step, and only between 0 and 1. The runs must
agree on every net just before each rising edge of ``core_clk``, or the run
with delays has a timing fault. A net that changed in the zero-delay run less
than half a period before the edge is left out of that edge, because it
belongs to ``ring_clk``, whose edge came just before (310 net samples in the
partition's window, 1,333 in the top's). Every compared edge agreed in all
four windows. The activity of each net (transitions per cycle and duty) is
set on all its pins, and the timer reports the power of each instance at TT
with the same SPEF (``tools/glitch_power.tcl``). ``scripts/glitch_power.py``
gives the cells to the arrays with the code of ``scripts/array_power.py``.

``make -j2 glitch-power`` takes about 25 minutes, most of it in the runs:
3 minutes for each of the partition's, 8 minutes for the top's bench run and
9 for its replay, at two threads a run. ``make glitch-ir`` takes under two
minutes.

Windows
-------

The power window is sign-off's, 31252.65 to 31581.65 ns (350 cycles), and
the bench prints the same in both levels' runs. The units are idle in it, as
in release 1.0: none of them sees a new input. The capture of their inputs
in the RTL run of release 1.1 (``tb/glitch/tb_array_capture.sv``,
``build/glitch/units.txt``) shows where they work, and two more windows are
dumped in the same runs of the top.

.. list-table::
   :header-rows: 1

   * - Window
     - ns
     - Cycles
     - Cycles with new unit inputs, of them issuing (per unit)
   * - workload (sign-off's)
     - 31252.65 to 31581.65
     - 350
     - 0, 0
   * - pose update after it
     - 31722.65 to 31816.65
     - 100
     - 55 to 65, 41 to 55
   * - next keyframe's Jacobian rows
     - 34072.65 to 34401.65
     - 350
     - 350, 272 to 350

In the keyframe window the partitions are mostly idle (the first warp
multiplier's inputs change in 39 of the 350 cycles), so it is not the
block's peak.

Partition arrays
----------------

``make glitch-power``, ``build/glitch/power_trk_cam.txt``. Power in mW at TT
over the power window. The transitions on the nets that the arrays' own cells
drive, register outputs included, are 23.7% glitches over the whole
netlist (5,051,695 against 3,852,726).

.. list-table::
   :header-rows: 1

   * - Array
     - Inst
     - Cells
     - Without glitches
     - With glitches
     - Glitch share
     - Share of transitions
   * - Warp multipliers
     - 11
     - 8707
     - 3.915
     - 4.727
     - 17.2%
     - 30.1%
   * - Projection multipliers
     - 2
     - 1691
     - 0.933
     - 1.148
     - 18.7%
     - 28.5%
   * - Accumulator multipliers
     - 7
     - 4155
     - 1.758
     - 2.237
     - 21.4%
     - 36.8%
   * - Interpolator tree
     - 1
     - 676
     - 0.422
     - 0.537
     - 21.3%
     - 28.5%
   * - **Multiply arrays** (3 shared cells included)
     - 21
     - 15232
     - 7.055
     - 8.675
     - 18.7%
     -
   * - Adders after the arrays (not counted)
     -
     - 2320
     - 0.416
     - 0.710
     - 41.4%
     -
   * - All standard cells
     -
     - 42319
     - 22.866
     - 25.587
     - 10.6%
     -

The arrays without glitches match ``runs/array_power.rst`` (7.067 mW before
Vt recovery, 6.983 mW after). With skewed arrivals and wires their glitch
share of power is 17 to 21%. Of their transitions 28 to 37% are glitches.
The warp multipliers, of the kind that release 1.0 ran alone without wires
and with all inputs at one time, show 30.1% against its 35.1%, because the
routed wires slow the edges and the cell models swallow pulses shorter than
their delay. The registers (1,308 in the arrays, 2.41 mW) do not
glitch, so the arrays' logic alone has a glitch share of 26%. The
carry-propagate adders behind the sum and carry registers glitch most (41%).

Top units
---------

``build/glitch/power_seoul_trk.txt``, ``units_update.txt`` and
``units_keyframe.txt``. Power of the eight units in mW at TT.

.. list-table::
   :header-rows: 1

   * - Window
     - Without glitches
     - With glitches
     - Glitch share
     - Units over 20%
     - Top's standard cells without / with
   * - workload
     - 0.099
     - 0.099
     - 0.0%
     - none (idle)
     - 4.262 / 4.279
   * - pose update
     - 3.777
     - 4.642
     - 18.6%
     - ``g_unit[2]`` 21.2%, ``g_unit[5]`` 22.4%
     - 10.667 / 12.012
   * - keyframe
     - 6.361
     - 7.732
     - 17.7%
     - ``g_unit[6]`` 20.1%, ``g_unit[7]`` 21.1%
     - 15.624 / 17.501

The single units range from 16.2 to 22.4% in the update and from 10.6 to
21.1% in the keyframe window, and 23 to 34% of their transitions are
glitches. The top's own cells draw about four times as much in the keyframe
window as in sign-off's window. On release 1.1's top, with its SLVT cells,
the units' shares were 18.5% and 17.1%.

Peak power with glitches
------------------------

Each instance keeps its sign-off power (the SRAMs with their stated 2.0 and
1.4 mW), and its glitch increase (with delays less without, where positive)
is added. Each partition of the top draws the partition's estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off power (mW)
     - Glitch increase (mW)
     - Peak estimate (mW)
     - At 1.25 times (mW)
   * - ``trk_cam``
     - 64.048
     - 2.790
     - 66.837 (+4.36%)
     - 83.547
   * - ``seoul_trk``
     - 269.288
     - 11.176 (4 x 2.790 and 0.017 of its own cells)
     - 280.464 (+4.15%)
     - 350.580

IR at 1.25 times the peak
-------------------------

``make glitch-ir`` solves both rails of both levels with that power of each
instance (``tools/glitch_ir.tcl``). It takes the steps of ``flow/ir.tcl``:
the kit's layer resistances with the M8 and M9 figures of ``flow/kit.tcl``, the bumps of
``signoff/seoul_trk_bumps.toml`` as the top's only sources and the straps of
the partition's own grid (its M6 supply pins) in the partition. The drop is
linear in current, so the solve is at the peak and ``scripts/ir_maps.py``
scales it by 1.25 and judges it against the levels' shares at that scale
(0.5% and 1.9% of 0.7 V, so 0.625% and 2.375%) and against 3% stacked.

At sign-off's power this method reads the partition's drop close to sign-off
but the top's at a third of sign-off's (4.24 against 13.73 mV on VDD at 1.25
times), with the same total power, sources and a similar mean drop (0.69
against 0.60 mV). The difference is largest at the partition pins, where the
partitions' current enters the top's grid, and its cause was not found. So
sign-off's own voltage files are also taken
with the drop of each pin scaled by the method's increase at that pin
(``scripts/glitch_ir_scale.py``), which keeps sign-off's solver and adds the
glitches. That anchored estimate is the one to judge by.

.. list-table::
   :header-rows: 1

   * - Figure, mV at 1.25 times (% of 0.7 V)
     - Limit
     - Sign-off's solve, sign-off power
     - Method, sign-off power
     - Method, with glitches
     - Anchored, with glitches
   * - ``trk_cam`` VDD
     - 0.625%
     - 1.537 (0.220%)
     - 1.807 (0.258%)
     - 1.810 (0.259%)
     - 1.540 (0.220%)
   * - ``trk_cam`` VSS
     - 0.625%
     - 1.236 (0.177%)
     - 1.579 (0.226%)
     - 1.589 (0.227%)
     - 1.281 (0.183%)
   * - ``seoul_trk`` VDD
     - 2.375%
     - 13.731 (1.962%)
     - 4.236 (0.605%)
     - 4.421 (0.632%)
     - 14.331 (2.047%)
   * - ``seoul_trk`` VSS
     - 2.375%
     - 15.279 (2.183%)
     - 5.655 (0.808%)
     - 5.901 (0.843%)
     - 15.946 (2.278%)
   * - Stacked VDD
     - 3%
     - 15.269 (2.181%)
     - 6.044 (0.863%)
     - 6.231 (0.890%)
     - 15.871 (2.267%)
   * - Stacked VSS
     - 3%
     - 16.515 (2.359%)
     - 7.234 (1.033%)
     - 7.490 (1.070%)
     - 17.227 (2.461%)

Every figure passes. The sign-off column is ``build/ir_maps_vt`` of release
1.2's recorded run (``make vt-ir-maps``). The partition's worst pins sit at an SRAM clock buffer and
a rebuffer, away from the arrays, so its worst drop hardly moves; the largest
increase of a single pin is 0.31 mV (VDD) and 0.38 mV (VSS) at 1.0 times.
The top's worst pin is the partition pin, whose drop grows with the
partitions' 4.4% more current. At peak power the top's VSS drop is then
12.76 mV, 1.82% of its 1.9% share (sign-off 1.75%), so 0.08 points of the
share are left. The worst stacked path, under ``u_cam1`` on VSS, keeps 0.54
points below 3%.

Balancing and registering
-------------------------

The interpolator tree (21.3%), the accumulator multipliers (21.4%) and, in
their working windows, units 2, 5 and 7 of the top (20.3 to 21.9%) are over
a fifth. *Leakage and Dynamic Glitch Power Minimization Using Integer Linear
Programming for Vth Assignment and Path Balancing* (Lu and Agrawal), section
3.2, balances path delays with delay elements on the faster inputs of each
gate, so that its inertial delay covers the spread of its input arrivals and
no glitch passes. That saves at most the measured increase, less the power of
the delay elements, which is not estimated here (the reference uses
transmission gates, which this kit lacks, so they would be buffers).

A register stage at mid-depth is estimated from two assumptions: glitch
transitions grow with logic depth, so such a stage removes at most half of
the increase, and it is about as wide as the array's present output
registers, each drawing the measured mean register power.

.. list-table::
   :header-rows: 1

   * - Array (per partition or unit)
     - Increase (mW)
     - Balancing saves at most (mW)
     - Registering saves (mW)
     - Registering costs (mW)
   * - Interpolator tree
     - 0.115
     - 0.115
     - 0.057
     - 0.077 (30 registers at 2.6 uW)
   * - Accumulator multipliers (7)
     - 0.479
     - 0.479
     - 0.239
     - 0.717 (400 registers at 1.8 uW)
   * - All partition arrays
     - 1.620
     - 1.620
     - 0.810
     - 2.415 (1,308 registers)
   * - ``g_unit[7]``, keyframe window
     - 0.238
     - 0.238
     - 0.119
     - 0.296 (145 registers at 2.0 uW)

Registering costs more than it saves in every case, and adds a cycle of
latency. Balancing every partition array would give back at most
4 x 1.620 = 6.5 mW of the block's 280.5 mW (2.3%), and about 0.35 mV of the
top's anchored drop, scaled from the 0.60 mV that the 11.2 mW of glitches
added. The partition is not changed in this release.

Checks
------

``make glitch-bad`` doctors a copy of each input and passes only when each
check fails for its own reason:

.. code-block:: text

   vcd-unparsed: FAIL  build/glitch/bad/unparsed.vcd:2000: unparsed line: broken line
   vcd-cut: FAIL  build/glitch/bad/cut.vcd ends at 31414565 ps, before the last window ends at 31581650 ps
   vcd-missing: FAIL  [Errno 2] No such file or directory: 'build/glitch/bad/none.vcd'
   vcd-late: FAIL  1 nets differ between the runs before a clock edge (0 of the differences unknown)
   power-empty: FAIL  build/glitch/bad/empty.tsv holds no instance
   power-unparsed: FAIL  build/glitch/bad/unparsed.tsv:500: unparsed line: broken	line
   sdf-cut: FAIL  build/glitch/bad/cut.sdf: the CELL at line 959147 is not closed
   units-idle: FAIL  some units never issue in the windows idle
   timer-other-netlist: Error: glitch_power.tcl, 44 glitch power: 14541 of 58734 nets of the activity are not in the netlist
   ir-cut: FAIL  build/glitch/bad/ir_cut/ir/VDD.voltage.csv:24718: the last row is cut short
   glitch checks: every doctored copy failed for its own reason

The first run of ``make glitch-bad`` passed the unparsed copy, because the
VCD reader skipped unknown lines in its header. It now refuses them.

The top's first pair of runs, both from the bench, disagreed on 1,527 nets
at the clock edges of the power window, all on the record path
(``rec_data``, ``rec_cam`` and the logic behind them), while the keyframe
window agreed.
A trace of the handshakes showed the first difference at 31161 ns on
``rec_valid``, which the bench drives, so the stimulus had moved, not the
netlist. The replay took its place.

Not measured
------------

- Delays are TT with typical parasitics only. The cell models drop pulses
  shorter than a cell's delay, so partial swings are not counted.
- One seed and one workload. The partition runs inside release 1.0's bench,
  and the top inside release 1.1's, which is release 1.2's.
- The partition's inputs arrive 120 ps after every edge, and the RTL
  partitions' outputs 230 ps after their clock pin, in both runs of a level.
  Logic of the top that joins partition outputs and top registers so
  switches twice a cycle in the zero-delay run too, which that run counts as
  function.
- The 920 wire delays into the RTL partitions' pins are not applied.
- The IR method reads the top's drop at a third of sign-off's, so the judged
  figures rest on sign-off's voltage files scaled by the method's increase at
  each pin. That increase is linear in the current, but the two solvers'
  maps differ in shape.
- The top's own cells draw 17.5 mW with glitches in the keyframe window,
  against 4.3 mW in sign-off's window, while the partitions are mostly idle.
  A solve with both peaks together, which the workload never has, was not
  run.
- The delay elements of balancing are not costed, and the registering
  estimate rests on the two assumptions above.

``tools/README.rst`` names the tools that write the SDF, run the simulations
and solve the IR for these targets.
