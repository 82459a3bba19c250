Runs
====

Each row is one run of the flow or the sign-off command that decided
something. Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps of
uncertainty, with ideal clocks before the clock tree and extracted
parasitics in the sign-off runs, and hold at FF. Cell counts are standard cells, without the
SRAMs and, for the top, without the partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - ``synth_1``
     - ``e534961``
     - ``trk_cam``
     - synthesis
     - -221
     - -28,300
     - not run
     - not run
     - not run
     - 38,904
     - not placed
   * - ``synth_1``
     - ``e534961``
     - ``seoul_trk``
     - synthesis
     - -326
     - -177,700
     - not run
     - not run
     - not run
     - 39,470
     - not placed
   * - ``place_1``
     - trial netlists before ``e534961``
     - ``trk_cam``
     - placement
     - -46
     - -330
     - not run
     - 0
     - not run
     - 39,072
     - 178.4 x 183.6
   * - ``place_1``
     - trial netlists before ``e534961``
     - ``seoul_trk``
     - placement
     - -133
     - -508
     - not run
     - 0
     - not run
     - 40,593
     - 512.7 x 384.5
   * - ``place_2``
     - ``53a9c21``
     - ``trk_cam``
     - placement
     - +19.3
     - 0
     - not run
     - 0
     - not run
     - 40,535
     - 178.4 x 182.5
   * - ``place_2``
     - ``53a9c21``
     - ``seoul_trk``
     - placement
     - +29.4
     - 0
     - not run
     - 0
     - not run
     - 45,612
     - 509.8 x 382.3
   * - ``trk_cam.record``
     - ``96f8d43``
     - ``trk_cam``
     - sign-off, SIGNOFF PASS
     - +41.6
     - 0
     - +6.8 ps at FF
     - 0
     - 0
     - 42,319
     - 178.4 x 182.5
   * - ``seoul_trk.a4-full``
     - flow of ``96f8d43``
     - ``seoul_trk``
     - sign-off, FAIL (IR, slew, mutants)
     - +21.0
     - 0
     - +8.6 ps at FF
     - 0
     - 0
     - 40,556
     - 509.8 x 382.3
   * - ``make signoff RECORD=1`` (clean clone)
     - ``fab37f4``, top at ``53da931``
     - both
     - sign-off, PASS at both levels
     - +41.6, +48.5
     - 0
     - +6.8 and +11.6 ps at FF
     - 0
     - 0
     - 38,866, 40,556
     - 178.4 x 182.5, 509.8 x 382.3
   * - ``make signoff`` (clean clone)
     - ``f8e8519``
     - both
     - sign-off, PASS at both levels, record matched
     - +41.6, +48.5
     - 0
     - +6.8 and +11.6 ps at FF
     - 0
     - 0
     - 38,866, 40,556
     - 178.4 x 182.5, 509.8 x 382.3
   * - ``make signoff`` (clean clone, lock compared)
     - ``c4d06d4``
     - both
     - sign-off, PASS at both levels, lock and outline goals passed
     - +41.6, +48.5
     - 0
     - +6.8 and +11.6 ps at FF
     - 0
     - 0
     - 38,903, 40,560
     - 178.4 x 182.5, 509.8 x 382.3
   * - ``trk_cam.vt-timing``, ``seoul_trk.vt-timing``
     - ``eb0fac0``
     - both
     - sign-off of slack, power, clocks and electrical after Vt recovery
     - +23.8, +22.5
     - 0
     - +6.9 and +12.5 ps at FF
     - 0
     - not run
     - not counted
     - 178.4 x 182.5, 509.8 x 382.3
   * - ``make signoff RELEASE=1`` (clean clone, release 1.0)
     - ``a2141d5``
     - both
     - sign-off with release bars, PASS at both levels, record matched
     - +23.8, +22.5
     - 0
     - +6.9 and +12.5 ps at FF
     - 0
     - 0
     - 38,903, 40,332
     - 178.4 x 182.5, 509.8 x 382.3
   * - ``make signoff RELEASE=1`` (fresh clone, the base of release 1.1)
     - ``ac6ab50``
     - both
     - sign-off with release bars, PASS at both levels, record matched, ten
       sums of ``eco/base.sha256`` matched
     - +23.8, +22.5
     - 0
     - +6.9 and +12.5 ps at FF
     - 0
     - 0
     - 38,903, 40,332
     - 178.4 x 182.5, 509.8 x 382.3
   * - ECO on the released placement, try 2 (``ECO_METHOD=placed``)
     - ``629bba9`` patch
     - ``seoul_trk``
     - detailed route, stopped with 1,501 violations after 3 calls
     - not reached
     - not reached
     - not reached
     - 9 edges
     - 1,501
     - 64,615 + 8,197 - 4,618
     - 509.8 x 382.3
   * - ECO on the released placement, try 3
     - ``629bba9`` patch
     - ``seoul_trk``
     - routed and extracted; setup repair left -278.9 ps and a route with
       1,472 violations
     - -445.7
     - -169,920
     - -59.9 ps at FF
     - 21 edges
     - 0
     - 64,615 + 8,197 - 4,618
     - 509.8 x 382.3
   * - ECO laid out again on the base's floorplan (``make eco-gds``)
     - ``eaccd09``
     - ``seoul_trk``
     - GDS, by the router's extraction
     - +16.3
     - 0
     - +13.8 ps at FF
     - 0
     - 0
     - 41,732, 56,540
     - 509.8 x 382.3
   * - ``signoff run signoff/seoul_trk_eco.toml --record``
     - ``eaccd09``
     - ``seoul_trk_eco``
     - sign-off, PASS (30 checks), figures recorded
     - +24.0
     - 0
     - +12.9 ps at FF
     - 0
     - 0
     - 41,726, 56,540
     - 509.8 x 382.3
   * - ``make signoff RELEASE=1`` (clean clone, release 1.1)
     - ``011df38``
     - all three
     - sign-off with release bars, PASS for ``trk_cam``, ``seoul_trk`` and
       ``seoul_trk_eco``, records matched, own checks 24 of 24
     - +23.8, +22.5, +24.0
     - 0
     - +6.9, +12.5 and +12.9 ps at FF
     - 0
     - 0
     - 38,903, 40,332, 41,726
     - 178.4 x 182.5, 509.8 x 382.3
   * - Vt ECO on release 1.1's routed top, one step a cell (``make vt-gds``)
     - ``a820d0e``
     - ``seoul_trk``
     - GDS, on sign-off's parasitics
     - +23.7
     - 0
     - +12.9 ps at FF
     - not run
     - not run
     - 41,732, 56,553
     - 509.8 x 382.3
   * - ``signoff run signoff/seoul_trk_vt.toml --record`` on that layout
     - ``a820d0e`` layout
     - ``seoul_trk_vt``
     - sign-off, FAIL on the leakage goal (0.8777 nW a cell over 0.8657)
     - +24.3
     - 0
     - +12.9 ps at FF
     - 0
     - 0
     - 41,726, 56,553
     - 509.8 x 382.3
   * - Vt ECO with a second pass of LVT to RVT (``make vt-gds``)
     - ``73a5932``
     - ``seoul_trk``
     - GDS, on sign-off's parasitics
     - +23.9
     - 0
     - +12.9 ps at FF
     - not run
     - not run
     - 41,732, 56,553
     - 509.8 x 382.3
   * - ``signoff run signoff/seoul_trk_vt.toml --record``
     - ``73a5932`` layout, recorded at ``101c31b``
     - ``seoul_trk_vt``
     - sign-off, PASS (30 checks), figures recorded
     - +24.5
     - 0
     - +12.9 ps at FF
     - 0
     - 0
     - 41,726, 56,553
     - 509.8 x 382.3
   * - ``make signoff RELEASE=1`` (clean clone, release 1.2)
     - ``101c31b``
     - ``trk_cam``, ``seoul_trk_vt``
     - sign-off with release bars, PASS for both, records matched, releases
       1.0 and 1.1 matched their manifests, own checks 21 of 21
     - +23.8, +24.5
     - 0
     - +6.9 and +12.9 ps at FF
     - 0
     - 0
     - 38,903, 41,726
     - 178.4 x 182.5, 509.8 x 382.3
   * - speed grade, release 1.1's RTL at 0.833 ns (``make grade-synth``)
     - ``fe93ccb``
     - ``trk_cam``, ``seoul_trk``
     - synthesis
     - -146.9, -364.5
     - -16,750, -197,855
     - not run
     - not run
     - not run
     - 40,355, 42,905
     - not placed
   * - speed grade, release 1.1's RTL, placed and clock trees
     - ``16a785f``
     - ``trk_cam``, ``seoul_trk``
     - clock tree (``runs/grade_1200_first.rst``)
     - +27.4, -67.9 after the trees (placed +4.3, +22.2)
     - 0, -9,219
     - +15.0 and +5.0 ps at FF (flow)
     - not run
     - not run
     - 40,355, 42,905
     - 179.6 x 182.5, 509.8 x 382.3
   * - speed grade with slices and restructured arithmetic
     - ``e1acc22``
     - ``trk_cam``, ``seoul_trk``
     - clock tree, the top to global route with ``cam3``'s slice kept in C2
       (``runs/grade_1200_place.rst``)
     - +27.3, +14.1 after the trees (placed +7.0, +10.8; +14.1 at the top's
       global route)
     - 0, 0
     - +15.0 and +15.0 ps at FF (flow)
     - 0
     - not run
     - 40,678, 45,625
     - 179.7 x 182.5, 509.8 x 382.3
   * - speed grade, first route (``runs/grade_1200_route.rst``)
     - ``c1e9f84`` layout
     - ``trk_cam_1200``, ``seoul_trk_1200``
     - GDS; partition sign-off FAIL on electrical (``scan_out[3]``) and record,
       26 checks passed; the top's slack and electrical only, both PASS
     - +19.6, +3.2 (sign-off); the top -47.1 on the router's extraction
     - 0, 0 (sign-off)
     - +6.3 and +7.8 ps at FF (sign-off)
     - 0
     - 0 (router)
     - 45,328, 66,128 placed
     - 179.7 x 182.5, 509.8 x 382.3
   * - speed grade, first full pass (``runs/grade_1200_signoff.rst``)
     - ``d77dc2f`` layout, ``4a327cd`` configuration
     - ``trk_cam_1200``, ``seoul_trk_1200``
     - GDS; SIGNOFF PASS at both levels (27 and 30 checks), own checks pass
     - +17.8, +3.0 (sign-off)
     - 0, 0 (sign-off)
     - +6.0 and +13.3 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off)
     - 45,242, 63,519 routed
     - 179.7 x 182.5, 509.8 x 382.3
   * - ``make -j2 signoff`` (clean clone, ``runs/grade_1200_signoff.rst``,
       Clean build)
     - ``e825980``
     - ``trk_cam_1200``, ``seoul_trk_1200``, ``trk_cam``, ``seoul_trk_vt``
     - GDS of every release; SIGNOFF PASS at all four, records matched, the
       speed grade's build equal to its manifest, 48 of 48 steps
     - +17.8, +3.0, +23.8, +24.5
     - 0
     - +6.0, +13.3, +6.9 and +12.9 ps at FF
     - 0
     - 0
     - 40,670, 46,623, 38,903, 41,726 (sign-off)
     - 179.7 x 182.5, 509.8 x 382.3
   * - ``signoff run signoff/LEVEL.toml --record`` on the mended layout
       (``runs/mend_release_1_3.rst``)
     - ``5fb8531``
     - ``trk_cam_1200``, ``seoul_trk_1200``, ``trk_cam``, ``seoul_trk_vt``
     - SIGNOFF PASS at all four, figures recorded
     - +20.5, +2.6, +23.6, +34.0
     - 0
     - +7.3, +11.8, +2.2 and +12.2 ps at FF
     - 0
     - 0
     - 40,526, 46,678, 38,933, 41,547 (sign-off)
     - 179.7 x 182.5, 509.8 x 382.3

Records
-------

- ``first_synthesis.rst``: cell counts against the estimates, and the choice
  of ``LANES``.
- ``placement_trial.rst``: the first placements of both levels and what
  closed them.
- ``workload_iteration.rst``: the iteration interval of the workload run.
- ``signoff_trk_cam.rst``: the partition's sign-off, which passes.
- ``signoff_seoul_trk.rst``: the top's first sign-off and its misses.
- ``flat_timing.rst``: flat timing across the hierarchy, clock insertion at
  each level and flat, the trunk trials and the routed ECO.
- ``signoff_final.rst``: both levels signed off from a clean checkout, the own
  checks and the IR maps.
- ``planned_size.rst``: cells, flip-flops and area by module of the frozen
  netlists, behind the corrected planned sizes.
- ``signoff_lock.rst``: the clean sign-off with the lock compared and the
  outline goals.
- ``gatesim_starts.rst``: the three random starts of the gate-level runs.
- ``ci_time.rst``: CI's step times before and after its steps were run side
  by side.
- ``rotation_drift.rst``: the rotation's drift over 300 frames against one
  keyframe, in the reference model, and the keyframe rule.
- ``vt_recovery.rst``: Vt recovery on both levels, before and after.
- ``array_power.rst``: the multiply arrays' share of peak power, their
  glitches and their registering.
- ``release_1_0.rst``: the release run.
- ``base_release_1_0.rst``: release 1.0 rebuilt twice from a clean checkout as
  the base of release 1.1, its manifest and its sign-off.
- ``mutants.rst``: release 1.0's surviving mutants, the checks that catch five
  of them and why the other eight cannot be told apart at the ports.
- ``release_1_1.rst``: the release run of release 1.1.
- ``eco_release_1_1.rst``: the ECO of release 1.1, the first attempt on the
  released placement, the second on the base's floorplan, and its sign-off.
- ``vt_release_1_2.rst``: the Vt ECO of release 1.2 on release 1.1's routed
  top, its checks, before-and-after figures and sign-off.
- ``glitch_power.rst``: the multiply arrays' glitch power on the routed
  netlists of the partition and of release 1.2's top, and the IR with it.
- ``handoff_release_1_2.sha256``: the manifest of release 1.2's hand-off.
- ``release_1_2.rst``: the release run of release 1.2.
- ``grade_1200_first.rst``: the 1.2 GHz speed grade's first synthesis,
  placement and clock trees with release 1.1's RTL, and the causes of the
  top's miss.
- ``grade_1200_route.rst``: the speed grade's first route of both levels, the
  partition's sign-off and the top's sign-off timing.
- ``grade_1200_place.rst``: the speed grade's placement and clock trees with
  its stream slices and restructured arithmetic, the trials not taken, and
  the worst paths of both levels.
- ``grade_1200_signoff.rst``: the speed grade's first full pass, the sign-off
  of both levels, its own checks, Vt stage, clocks, leakage and glitch power,
  its RTL freeze, and the clean build's ``make signoff``.
- ``mend_release_1_3.rst``: releases 1.3 and 2.1, the three faults of the
  releases before them, their mends and tests, the layout from the mended
  RTL with the speed grade's port ECO, and the sign-off of every level.

Pictures
--------

``seoul_trk_place.png`` and ``trk_cam_place.png`` show the placed levels of
``place_2`` (cell density over the floorplan). ``seoul_trk_route.png`` and
``trk_cam_route.png`` show the routed levels of release 1.0 (``a2141d5``)
with their signal wires (``make pictures-routed``). ``ir_LEVEL_NET.png`` are
the IR maps at 1.25 times peak power of the release run, drawn by
``make ir-maps``. ``seoul_trk_eco.png`` shows the routed ECO of release 1.1
with its new registers marked, and ``seoul_trk_eco_placed.png`` the first
attempt with the cells that it added to the released placement
(``make eco-picture``). ``seoul_trk_vt.png`` shows release 1.2's routed top
with its swapped cells marked (``make vt-picture``). ``grade_1200_trk_cam_place.png`` and
``grade_1200_seoul_trk_place.png`` show the speed grade's placed levels at
``e1acc22`` (``make grade-pictures``), and ``grade_1200_trk_cam_route.png`` and
``grade_1200_seoul_trk_route.png`` its routed levels at ``d77dc2f`` with their
signal wires (``make grade-pictures-routed``). ``release_1_3_vt.png`` shows release 1.3's
top with its Vt swaps marked (``make vt-picture``) and ``release_2_1_route.png``
release 2.1's routed top (``make grade-pictures-routed``), both on the layout
of ``5fb8531``.
