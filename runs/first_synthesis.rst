First synthesis
===============

Both levels were synthesized at full size from the RTL of commit
``e534961`` at SS on LVT and RVT cells with registers kept (``make synth``),
the top with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Estimate
     - LVT / RVT
     - WNS, ideal clocks (ps)
   * - ``trk_cam``, one lane
     - 38,904
     - 6,713
     - 28,000
     - 16.2% / 83.7%
     - -221
   * - ``trk_cam``, two lanes
     - 75,935
     - 12,622
     - 28,000
     - not recorded
     - -3 (layout estimate)
   * - ``seoul_trk`` (own cells)
     - 39,470
     - 10,583
     - 14,000
     - 18.2% / 81.8%
     - -326

``LANES`` is 1. It is the count nearer 28,000 cells, and two lanes also miss
the lane-rate bound on the partition bench's row order (0.743 against 0.8;
0.823 on the workload scene in the sampler's own bench), so they would not
be kept either way (design review R1).

Both levels are above their estimates. In ``trk_cam`` the sampling engine
takes about 34,000 of the 38,900 cells: one pixel a cycle needs twenty
multipliers (warp, projection, interpolation, gradient and cost), a
pipelined divider for two quotients, and about 2,000 flip-flops that carry
each pixel's row down the pipeline. The top's arithmetic unit takes about
25,700 cells (eight 18 x 18 multiply-accumulate units about 10,800, their
operand selection about 4,800, the matrix store about 3,000 and the float
unit with the inversion sequencer about 3,700), and its control, ports,
registers and configuration copy about 13,500 (design review R4). Neither
level was padded or cut. The outlines grow with them (see
``placement_trial.rst``) and are fixed at RTL freeze.

Not yet run: hold, and the counts after the clock tree and routing.
