Multiply arrays: share of peak power and glitches
==================================================

The specification follows *Leakage and Dynamic Glitch Power Minimization Using
Integer Linear Programming for Vth Assignment and Path Balancing* (Lu and
Agrawal), section 3.2, in balancing and registering the multiply arrays against
glitches. This record measures what the arrays draw at the peak workload and how
much of their activity the sign-off power figure leaves out as glitches. The
figures come from the sign-off folders of commit f8e8519 at both levels.

Arrays counted
--------------

In ``trk_cam`` the arrays are the 20 instances of ``trk_booth_multiplier`` of
one lane (11 in ``u_warp``, 2 in ``u_project``, 7 in ``u_accumulator``) and the
carry-save tree of ``u_interpolator``. That tree sums 25 rows of texels gated by
the weight bits, which is the bilinear product of 8-bit texels and 4-bit weights,
so it is counted as a multiplier. Each multiplier ends in its own sum and carry
registers. The carry-propagate adders that join the two rows lie in the parent
module and are not counted. In ``seoul_trk`` the arrays are the eight
``trk_mac`` units, each with its operand, product and accumulator registers,
the 18 by 18 (or 19) multiplier, the accumulate adder and the result saturation.

Attribution
-----------

Registers and clock gates keep their module path in the flat layout, so they are
given to an array by name. Every other cell, synthesized or added in layout
(``rebuffer``, ``hold``, clock buffers and the like), is given to an array when
every register, macro and port pin that it reaches forward belongs to that
array. The operand selects in front of a unit's operand registers feed only the
unit but are part of ``trk_mac_array``, so the data pins of those registers
count as outside the unit. Cells that reach an array and other logic are left
unattributed and listed, together with their array portion split by the share of
driven pins that lead into the arrays (an estimate). This is mostly clock-tree
leaf buffers that drive array and other registers alike.

``scripts/array_power.py`` reads the layout netlist, ``power/instances.tsv``
and ``report.json`` of one sign-off folder, and the TT cell libraries of the
kit. It fails on a missing file, an unparsed line, a cell without a power
figure, an array with no register, or standard cells that do not add up to
``power_mw - macro_power_mw``. ``make array-power`` runs it on the sign-off
folders named in ``SIGNOFF_DIRS`` (by default ``build/signoff/trk_cam`` and
``build/signoff/seoul_trk``) and writes ``build/arrays/power_LEVEL.txt``.

Checked once on bad inputs, each of which ended with exit status 1:

.. code-block:: text

   --level seoul_trk on the trk_cam folder:
   FAIL  no register matches the multiply-accumulate units (^(u_arith\.u_units\.g_unit\[\d+\]\.u_mac)\.)
   a folder without report.json:
   FAIL  [Errno 2] No such file or directory: '/tmp/nowhere/report.json'
   a power table with one extra line:
   FAIL  .../power/instances.tsv:396690: unparsed line: broken line

Power at the peak workload
--------------------------

Power is in mW at TT over the workload window (31252.65 ns to 31581.65 ns,
350 cycles) with the activity of the sign-off activity run. "Cells" is the
share of the level's standard cells (22.694 mW in ``trk_cam``, 4.480 mW in the
top), "with SRAMs" the share of ``power_mw`` (64.185 mW and 270.111 mW).
"Added" counts the cells placed by the layout flow.

.. table:: ``trk_cam``, one partition

   =============================  ====  ======  =====  ========  =========  =======  ======  ======  ==========
   Array                          Inst  Cells   Added  Internal  Switching  Leakage  Total   Cells   With SRAMs
   =============================  ====  ======  =====  ========  =========  =======  ======  ======  ==========
   Warp multipliers               11    8707    490    2.2039    1.7195     0.0033   3.9267  17.30%  6.12%
   Projection multipliers         2     1691    73     0.5115    0.4240     0.0005   0.9360  4.12%   1.46%
   Accumulator multipliers        7     4155    205    1.0238    0.7244     0.0010   1.7493  7.71%   2.73%
   Interpolator tree              1     676     23     0.1879    0.2398     0.0003   0.4280  1.89%   0.67%
   Shared between arrays                3       3      0.0087    0.0181     0.0000   0.0269  0.12%   0.04%
   **Multiply arrays**            21    15232   794    3.9359    3.1259     0.0051   7.0668  31.14%  11.01%
   Shared with other logic              391     376    0.5312    0.9653     0.0004   1.4969  6.60%   2.33%
   Array portion of those (est.)                       0.2640    0.5078     0.0002   0.7721  3.40%   1.20%
   Adders after the arrays              2320    26     0.1793    0.2410     0.0006   0.4209  1.85%   0.66%
   =============================  ====  ======  =====  ========  =========  =======  ======  ======  ==========

.. table:: ``seoul_trk``, the top's own cells

   =============================  ====  ======  =====  ========  =========  =======  ======  ======  ==========
   Array                          Inst  Cells   Added  Internal  Switching  Leakage  Total   Cells   With SRAMs
   =============================  ====  ======  =====  ========  =========  =======  ======  ======  ==========
   ``g_unit[0].u_mac``            1     1499    247    0.0050    0.0000     0.0034   0.0084  0.19%   0.00%
   ``g_unit[1].u_mac``            1     1538    287    0.0050    0.0000     0.0039   0.0088  0.20%   0.00%
   ``g_unit[2].u_mac``            1     1569    327    0.0050    0.0000     0.0054   0.0103  0.23%   0.00%
   ``g_unit[3].u_mac``            1     1246    292    0.0049    0.0000     0.0040   0.0090  0.20%   0.00%
   ``g_unit[4].u_mac``            1     1290    328    0.0050    0.0000     0.0050   0.0099  0.22%   0.00%
   ``g_unit[5].u_mac``            1     1311    358    0.0049    0.0000     0.0049   0.0099  0.22%   0.00%
   ``g_unit[6].u_mac``            1     1538    279    0.0058    0.0003     0.0076   0.0136  0.30%   0.01%
   ``g_unit[7].u_mac``            1     1649    278    0.0055    0.0001     0.0046   0.0102  0.23%   0.00%
   Shared between units                 52      52     0.0101    0.0165     0.0002   0.0269  0.60%   0.01%
   **Multiply-accumulate units**  8     11692   2448   0.0511    0.0169     0.0390   0.1070  2.39%   0.04%
   Shared with other logic              1577    329    0.1913    0.2621     0.0017   0.4552  10.16%  0.17%
   Array portion of those (est.)                       0.0498    0.0680     0.0006   0.1184  2.64%   0.04%
   =============================  ====  ======  =====  ========  =========  =======  ======  ======  ==========

Across the block, the four partitions' arrays and the top's units draw
4 x 7.067 + 0.107 = 28.4 mW of 270.1 mW (10.5%), or 31.6 mW (11.7%) with the
estimated portion of the shared cells. The multiply-accumulate units are idle in
the window. The capture of their inputs from the RTL testbench in ``make
array-glitch`` shows no change of any input in its 350 cycles, and
``issuing`` stays low, so they draw only leakage and the internal power of
their clock pins.

After Vt recovery
-----------------

The same script on the sign-off folders of the release build (commit
``1bff1d8``, built again unchanged for ``a2141d5``; the partition's full
recording run and the top's power run) gives the figures below, which the
specification quotes. The arrays lost a little internal power with their
cells' higher Vt, and their leakage halved.

.. table:: Multiply arrays after Vt recovery, mW at TT over the same window

   =============================  ====  ======  ========  =========  =======  ======  ======  ==========
   Array                          Inst  Cells   Internal  Switching  Leakage  Total   Cells%  With SRAMs
   =============================  ====  ======  ========  =========  =======  ======  ======  ==========
   ``trk_cam`` arrays             21    15232   3.8803    3.1000     0.0024   6.9827  30.96%  10.90%
   ``seoul_trk`` units            8     11310   0.0700    0.0366     0.0183   0.1248  2.80%   0.05%
   =============================  ====  ======  ========  =========  =======  ======  ======  ==========

Across the block the arrays draw 4 x 6.983 + 0.125 = 28.1 mW of 269.6 mW
(10.4%). The level totals are 22.557 mW of standard cells (64.048 mW with
SRAMs) in ``trk_cam`` and 4.456 mW (269.551 mW with the partitions) in the
top.

Glitches
--------

The sign-off activity comes from a zero-delay run, so it holds no glitches. One
of the largest arrays, ``u_warp.rotate[0].u_first`` (18 by 18 with a 35-bit
addend), is synthesized alone in the wrapper ``tb/glitch/first_array.sv`` with
the partition's synthesis settings (SS libraries, LVT and RVT, the same
excluded cells, registers kept, same polarity) at 940 ps
(``constraints/array_first.sdc``). This gives 868 cells with 74 registers. The
timer writes its SDF from the TT libraries without wires. The array's inputs
are captured from the RTL testbench (``+test=workload``, seed 1) at every
falling clock edge by ``tb/glitch/tb_array_capture.sv``, and the run prints the
power window as 31252.65 ns to 31581.65 ns like the sign-off run. The simulator
runs the netlist over the 351 captured cycles of the window twice
(``tb/glitch/tb_array_glitch.sv``), with the SDF max values at 1 ps and with
the specify blocks off. Inputs are applied 20 ps after each rising edge, as
from a register. ``scripts/count_toggles.py`` counts toggles on the netlist's
own nets, one per net and time step, from the fourth rising edge of the bench
clock (3290 ps) on. ``make array-glitch`` runs all of these steps and writes
``build/arrays/glitch.txt``.

.. table:: Toggles of ``u_first`` over the power window

   ==============================  ===========  ==========  =======  ==============
   Nets                            With delays  Zero delay  Glitch   Glitch share
   ==============================  ===========  ==========  =======  ==============
   Internal nets                   166498       108050      58448    35.1%
   Ports (inputs, sum and carry)   10661        10661       0        0%
   Clock                           699          699         0        0%
   ==============================  ===========  ==========  =======  ==============

The first measurement took its SDF from the open static timer, with the same
netlist, inputs and simulator runs. Its cell delays differ from those of the
layout timer by a few percent, and it gave 166768 toggles with delays (35.2%).
The zero-delay count is the same in both.

A third of the array's internal toggles are glitches, so its switching and
internal power are about 1.5 times (166498 / 108050 = 1.54) what the sign-off
figure gives. The registered outputs carry none, so the glitches stay inside
the tree and do not spread into the adders behind it. If the internal and
switching power of every partition array grew by the same factor, their 7.06 mW
would become about 10.9 mW. This is an upper estimate, because the clock power of
the registers does not grow with glitches, and it rests on one array run without
wire capacitance, with TT delays and with every input arriving at the same time.

The multiply-accumulate units were not run with delays because they do not
switch in the window. Their logic depth (below) is larger than the booth
multipliers', so their glitch share is expected to be higher when they work.

Registering
-----------

``scripts/array_registering.py`` traces each array's logic in a final netlist
back through buffers and inverters to the first other cell. Levels count cells
in series inside the array, buffers included. ``make array-registering`` runs
it on ``build/LEVEL/6_final.v`` and writes
``build/arrays/registering_LEVEL.txt``. The table comes from the netlists of
the recorded sign-off runs, with ``REGISTERING_BUILD`` set to their build
folder. The script gives each unit a row of its own, and the table adds them
up.

.. table:: Inputs and outputs of the arrays in the final netlists

   ============================  ====  ===========  ==========  ==============  ============  ===============  ======
   Array                         Inst  Input nets   From flops  Through logic   Port or tie   Comb. outputs    Levels
   ============================  ====  ===========  ==========  ==============  ============  ===============  ======
   Warp ``u_normal_x``, ``_y``   2     81           81          0               0             0                15
   Warp ``depth[*].u_product``   3     302          147         155             0             0                14
   Warp ``rotate[*]``            6     724          292         430             2             0                14
   Projection multipliers        2     119          117         0               2             0                16
   Accumulator multipliers       7     378          374         0               4             0                16
   Interpolator tree             1     50           50          0               0             0                18
   MAC units 0 to 2, 6 and 7     5     182          178         0               4             0                26
   MAC units 3 and 4             2     206          120         86              0             602              26
   MAC unit 5                    1     91           47          43              1             279              25
   ============================  ====  ===========  ==========  ==============  ============  ===============  ======

On the final netlists of the release build (``make array-registering``,
after Vt recovery and the top's new synthesis) the partition's table is the
same, and the top's units keep the same pattern: units 0 to 2, 6 and 7 take
their inputs from registers and drive none out unregistered, while units 3
to 5 take 43 inputs each through logic and drive 273 to 337 output cells.

Every ``trk_booth_multiplier`` and the interpolator tree end in registers, so
all their outputs are registered. The warp's depth and rotation products take
``translation`` and ``rotation`` through logic in front of them (about half of
their input nets), while their other operands come straight from registers. The
other partition multipliers take all inputs from registers. The few port or tie
inputs are constant bits. Every unit registers its operands (45 to 50 input
registers each) and its product, so its multiplier is registered on both sides.
Units 3 to 5 also add the ring heads through logic, and their accumulate adders
drive ``sums[5:3]`` out of the unit without a register (the combinational
output cells above). The result saturation of every unit follows the
accumulator register.

Not measured
------------

- The unattributed cells are split between arrays and other logic only by the
  pins that they drive, which is an estimate.
- Only one booth multiplier was run with delays, without wires and at TT. The
  other arrays' glitch shares are not measured.
- The multiply-accumulate units were not run with delays, because they are
  idle in the power window.
- The adders after the partition multipliers are listed but not counted.
- The top's final netlist of a later layout run gives other input counts for
  the units (114 input nets and 337 combinational output cells in unit 3, for
  example) with the same pattern of registering. Only the recorded netlists
  were compared with the table.
- Power comes from the TT activity run of sign-off, with SRAM power from the
  fakeram models, so the shares with SRAMs are estimates.

``tools/README.rst`` names the tools that run synthesis, the timer and the
simulator for these targets.
