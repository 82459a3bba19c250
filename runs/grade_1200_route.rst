Speed grade: first route of both levels at 0.833 ns
===================================================

The layout of ``runs/grade_1200_place.rst`` was taken on through routing, Vt
recovery, fill and GDS with the flow's own stages (``make
GRADE_VIEW_FROM=6_final build/grade_1200/trk_cam/6_final.gds grade-views``,
then the top's GDS), the top synthesized again against the routed
partition's views. This is the first pass of both levels, not the speed
grade's freeze. The partition was then judged by ``signoff run
signoff/trk_cam_1200.toml`` and the top's timing by ``signoff run
signoff/seoul_trk_1200.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Router's extraction: setup SS / hold FF (ps)
     - DRC of the router
   * - ``trk_cam``
     - 45,328
     - +19.5 / +4.1
     - 0
   * - ``seoul_trk``
     - 66,128 (45,572 synthesized against the routed partition's views)
     - -47.1 (TNS -87.1) / +12.5
     - 0

The top's stages read +3.1 ps placed, +5.5 ps after the tree (3.6% SLVT),
-20.4 ps after the global-route repair (11.6% SLVT) and -47.1 ps on the
router's extraction. The failing paths are ``cam0_ready`` (-47.1 ps) and
``cam2_ready`` (-23.2 ps), and one operand path into unit 6
(``u_jacobian.held[0]`` to ``g_unit[6].u_mac.held_a[17]``, -4.0 ps). The ready
of an unsliced camera leaves a register inside its partition: the
partition's view gives 390.9 ps from its clock pin to ``cam_ready``, its clock
pin is reached at 325.4 ps, and the top adds 163.8 ps of gates and wire to
the die pin, against an output budget of 420 ps from the top's mean clock.
With the views of the partition's clock-tree stage the same path passed.

Sign-off reads the top differently. ``--only slack,electrical`` (1,324 s at
six cores, ``build/signoff/seoul_trk_1200.slack``) passed both checks, 36 of
36 slack items and 13 of 13 electrical items, with setup +3.2 ps at SS and
hold +7.8 ps at FF, so the router's report and sign-off disagree by about
50 ps on the unsliced readies. Which reference each takes for the ports'
mean clock arrival is not yet read. The readies of ``cam0`` and ``cam2``
keep 3 ps at most either way, so registering them beside their pins (slices
on those streams too, or a ready register of their own) is the next RTL
change to weigh.

The partition's whole sign-off (``signoff run signoff/trk_cam_1200.toml``,
1,489 s) passed 26 checks: setup +19.6 ps at SS, hold +6.3 ps at FF, IR
0.186% against 0.5%, power 70.84 mW, lock, size, design, bench, coverage,
mutants, gatesim, equivalence, rtl, structure, crossings, placement, grid,
macros, routing, clocks, sdc, constrained, exceptions, corners, parasitics,
drc and lvs. It failed two:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 279 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trk_cam_1200: run once with --record, and commit it

``scan_out[3]``, the end of the partition's ``ring_clk`` chain, reaches its
port without a buffer in this layout. The record waits for the freeze. The
top's whole sign-off, its own checks (scan shift, unknown outputs, clocks,
flat timing, stacked IR), the speed grade's Vt stage and the glitch runs were
not run.
