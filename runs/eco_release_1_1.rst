ECO of release 1.1
==================

Release 1.1 removes the rotation drift of release 1.0 (``runs/rotation_drift.rst``)
as a functional ECO of the top. ``eco/rtl.patch`` composes each update to
second order and re-orthonormalizes ``R`` in the same product, rounded to
nearest (``doc/spec.rst``, Update). ``eco/unit.patch``, ``eco/bench.patch`` and
``eco/mutants.patch`` bring the arithmetic unit bench, the pose orthogonality
assertion, the long tracking case and the mutant checks along. ``make`` applies
them to a copy of the tree in ``build/eco/src``, writes release 1.1's cases
there, synthesizes the patched top against the released partition's timing
view and lays it out. The partition is not touched: the ECO's configuration
uses its released netlist, GDS and views. The base is release 1.0's routed top
as make builds it from this tree (``runs/base_release_1_0.rst``).

The patch of commit ``eaccd09`` adds 265 registers and clock gates and
changes the fan-in of the multiply-accumulate units' operand and accumulator
registers, of the update's delta and pose registers, and of the warp
derivation's registers, whose times move by 5 cycles. No register is removed.
Synthesis of the patched top gives 41,732 cells (41,616 without buffers and
ties, which sign-off's size check counts against at most 42,000) and 10,836
registers, against release 1.0's 40,338 and 10,583.

The first patch (commit ``629bba9``) added 405 registers and clock gates and
synthesized to 42,343 cells, 42,204 of them counted, which sign-off's size
check failed. The first attempt below was made with it and not repeated with
the final patch, whose change lands in the same units.

First attempt: the released placement
-------------------------------------

``make ECO_METHOD=placed`` runs the change on ``build/seoul_trk/6_final.odb``:

#. ``flow/eco/chains.tcl`` records the base's three scan chains of the top in
   shift order (4,582, 4,582 and 1,419 flops).
#. ``flow/eco/target.tcl`` turns the patched netlist into the one the base
   would hold: scan flops, the base's chains in their order with the removed
   flops left out, and new names for every gate and net, so that only
   registers, clock gates, macros and ports pair with the base by name.
#. ``tools/eco_netlist.tcl`` takes it into the routed base. The router's
   netlist update keeps every cell that still serves and sweeps the rest, new
   cells are spread among the locked base cells, new flops are stitched into
   the nearest chain of their clock that is short of an even share, and new
   clock pins hang on the nearest leaf of their clock's routed tree.
#. ``flow/eco/route.tcl`` routes the changed nets, then repairs setup at SS
   and hold at FF in sessions of their own on extracted wires and routes again.

.. code-block:: text

   [INFO ECO-0020] Of 45817 inputs of registers, blocks and output ports 2027 get another signal.
                   6011 gates of the new netlist come, ... The solver proved 6932 nets equal and gave up on 8.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 405 come, 0 go, 0 change their kind, ...
   [INFO ECO-0023] Of 64615 cells 4618 go and 8197 come; 1391 pins of cells that stay change nets; ...
   chain 16: 4775 flops, chain 17: 4776 flops, chain 18: 1419 flops
   flops stitched 387, clock pins moved 54

A proof of the netlist after this step against the patched RTL passed on an
earlier trial patch of the same flow, but was not repeated on the final patch.

.. list-table::
   :header-rows: 1

   * - Try
     - New cells placed
     - Global route
     - Detailed route
     - Setup SS, hold FF (extracted)
   * - 1
     - legalized where the update put them
     - overflow on 1,666 edges
     - stopped
     - not reached
   * - 2
     - spread at a density of 0.75
     - overflow on 9 edges
     - 1,501 violations left after 3 calls
     - not reached
   * - 3
     - spread at 0.6 with a site of padding each side
     - overflow on 21 edges
     - clean in 18.6 min
     - -445.7 ps (TNS -169.9 ns), -59.9 ps
   * - 3, setup repaired
     - 807 + 713 buffers, 2,167 cells sized up, 7,795 moved to a lower Vt
     - 
     - 1,472 violations left after 3 calls
     - -278.9 ps by the repair's estimate

The violations of try 2 lay in one window of 80 x 60 um among the
multiply-accumulate units, whose cells filled 71 to 78% of each 20 um bin once
the new cells were in. The worst paths of try 3 (``report_failing_paths``):

.. code-block:: text

   u_arith.u_update.step_flags[27] -> g_unit[2].u_mac.accumulator[38]   -445.7 ps  launch 391.0 ps, logic 967.1 ps
   u_arith.u_update.step_flags[27] -> g_unit[0..3].u_mac.held_b         -407 to -400 ps
   u_arith.u_update.step_flags[27] -> u_store.g_ring[0..5].entries      -332 to -290 ps
   g_unit[0].u_mac.held_b[1] -> g_unit[0].u_mac.product[22]              -306.6 ps  detour 2.4 times the distance

The cause is where the change lands. The new decoded step flags drive the
operand multiplexers of all eight multiply-accumulate units and the matrix
store's ring from one flop each (391 ps from clock to output on an
``SDFHx1`` in the first pass), and their loads lie across the whole unit array.
That array was the densest part of the released top, so the 8,197 new cells
could only be placed up to 80 um from their loads, and the router took the
existing multiplier nets round them, which cost the unchanged multipliers up to
306 ps. The setup repair then had to size 10,000 cells of the base, 7,795 of
them back from the Vt recovery, still missed by 279 ps and left a route that
did not close. A fourth try was not run, since every fix within the released
placement would move or resize base cells on the same scale.

Second attempt: the same floorplan
----------------------------------

``make`` therefore lays the patched top out again with the flow's own stages
and settings (``ECO_METHOD=relayout``, the default). The floorplan script
builds the base's die, macro places and power grid, and
``flow/eco/pins.tcl`` puts back the base's 645 signal pins, since the pin
placer had moved 225 of them by up to 15 um within their regions. The scan
chains and clock trees are the flow's own. The flow's Vt recovery stopped at
its own hold guard (an ``SI`` input lost 0.3 ps, 13.4 to 13.1 ps, to the load of
swapped cells outside the paths that it restores), so the final stage takes the
routed database before it.

Placement is therefore not kept: ``[frozen]`` in
``signoff/seoul_trk_eco.toml`` keeps ports, pins, pin order and the outline.

With the final patch the second attempt takes 5 minutes from synthesis to GDS
at 8 threads and routes without violations. The project's own checks on its
database (``make eco-checks``, and the long tracking run):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (base)
     - Release 1.1 (ECO)
   * - setup at SS, hold at FF, the router's extraction
     - +22.5 ps, +12.5 ps
     - +16.3 ps, +13.8 ps
   * - flat timing across the hierarchy, SS and FF
     - +19.5 ps, +12.0 ps
     - +16.35 ps, +12.01 ps
   * - core_clk of the top at SS, insertion and skew
     - 371 to 510 ps, 137 ps
     - 367 to 504 ps, 200.5 ps
   * - cells in the final netlist, SLVT share
     - 54,460, 3.0% (after Vt recovery)
     - 56,553, 12.4% (no Vt recovery)
   * - floorplan and scan targets
     - 19 of 19
     - 19 of 19, chains of 4,708, 4,709 and 1,419 flops
   * - scan shift through every chain
     - 0 mismatches
     - 0 mismatches in 19 chains
   * - unknown control outputs after reset
     - none
     - none
   * - long tracking run, 100 frames against one keyframe
     - fails at the third pose (2.792e-4 at the port)
     - passes, largest 8.80e-5 at the port against 2.586e-4

.. image:: seoul_trk_eco.png
   :width: 400

The picture shows the ECO's routed top with the 265 registers and clock gates
that the change brought in red, among the multiply-accumulate units and the
update in the south of the east column. ``seoul_trk_eco_placed.png`` shows the
first attempt's third try with its 8,197 added cells in red.

Sign-off
--------

``signoff run signoff/seoul_trk_eco.toml --record`` judged the second
attempt of ``eaccd09`` in 70 minutes at 8 threads, with the partition's
released sign-off run for its power, and recorded 19 figures in
``runs/signoff.csv`` under ``seoul_trk_eco``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 50 s
   PASS  frozen       4 of 4 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 1919 s
   PASS  slack        36 of 36 items passed, 2263 s
   PASS  ir           2 of 2 items passed, 3391 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS seoul_trk_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``seoul_trk``)
     - Release 1.1 (``seoul_trk_eco``)
   * - setup at SS, hold at FF
     - +22.5 ps, +12.5 ps
     - +24.0 ps, +12.9 ps
   * - synthesized cells (sign-off's count)
     - 40,332
     - 41,726 (at most 42,000)
   * - cell area, wire length
     - 8,318 um2, 598 mm
     - 8,721 um2, 639 mm
   * - power at TT on the workload's window
     - 269.55 mW
     - 269.40 mW (leakage 0.41 mW)
   * - static IR drop at 1.25 x peak, VDD and VSS
     - 1.746% at most
     - 1.57% and 1.75% of 1.9%
   * - update and iteration cycles
     - 48, 629
     - 53 of 59, 634 of 640
   * - largest ``|P^T P - I|`` at the pose port, workload run
     - not measured
     - 23,934 x 2^-28 (8.9e-5) of 69,414
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - line and branch coverage
     - 98.98%, 98.21%
     - 99.02%, 98.50%
   * - timed endpoints
     - 45,200
     - 46,250

``equiv`` proved the routed netlist against the patched synthesized one, and
``rtl`` against the patched RTL (``scan_en`` held low, scan outputs left out).
``make eco-equivalence`` proves the synthesized netlist against the patched RTL.
``frozen`` counts what the relayout changed against the base's DEF: 17,556
cells added, 15,463 removed, 26,042 resized, 38,989 moved and 70,872 nets
routed again, with ports, pins, pin order and the outline unchanged. The
stacked IR maps of the partition and the ECO top read 2.36% at most (VSS,
under ``u_cam1``), against 3%.

Not run or open
---------------

- The ECO's top keeps neither the released placement nor Vt recovery: its
  SLVT share is 12.4% against release 1.0's 3.0%, though the top's leakage at
  TT is 0.41 mW of 269.4 mW.
- The first attempt's netlist was not proved after the final patch, and its
  routed database after repair was not extracted.
- ``runs/handoff_release_1_1.sha256`` is the manifest that ``make handoff-eco``
  wrote from this run's database (22 files, checked clean); it is a copy of
  ``build/handoff_eco/SHA256SUMS``. The release run of ``make signoff
  RELEASE=1`` from a clean checkout wrote the same manifest
  (``runs/release_1_1.rst``).
