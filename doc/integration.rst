Integration notes
=================

These notes are for the team that places ``seoul_trk`` in the SoC. The
ports, registers and their rules are in ``doc/interface.rst``, and the
function in ``doc/spec.rst``.

Hand-off
--------

``make handoff`` collects the views below into ``build/handoff`` with their
checksums (``SHA256SUMS``), from the final database of each level after Vt
recovery and from the last sign-off run of each level. ``make signoff``
builds them after both levels have signed off. ``make handoff-eco`` collects
release 1.1's views into ``build/handoff_eco`` under the same names: the
partition's are release 1.0's, and the top's come from the ECO's database
(``runs/eco_release_1_1.rst``), which has no Vt recovery. ``make handoff-vt``
collects release 1.2's views into ``build/handoff_vt`` the same way: the
top's netlist, SPEF, GDS and Liberty at SS, TT and FF are written again from
the database after its Vt ECO, its LEF is release 1.1's, since no shape
changed, and the partition's views are release 1.0's
(``runs/vt_release_1_2.rst``). ``make grade-handoff`` collects the speed
grade's views (release 2.0, not yet released) into
``build/handoff_grade_1200`` the same way, from both levels' routed databases
in ``grade_1200/``, its own constraints, and the IR maps of the speed grade's
sign-off runs (``make grade-ir-stacked``, which refuses a top run whose
``levels`` check did not pass, since that run counts none of the partitions'
current). Each manifest lists every other file of its
folder and is checked as it is written, and release 1.2's is
``runs/handoff_release_1_2.sha256``.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Built from
     - Corner
   * - GDS of ``seoul_trk`` with the four partitions merged, and of
       ``trk_cam``
     - ``seoul_trk.gds``, ``trk_cam.gds``
     - each level's final DEF, streamed with the kit's cells (the top with
       the partition's GDS)
     - none
   * - abstract LEF of each level
     - ``seoul_trk.lef``, ``trk_cam.lef``
     - the final database, pins and obstructions on the routed layers
     - none
   * - Liberty timing view of each level
     - ``seoul_trk_slow.lib``, ``seoul_trk_typical.lib``,
       ``seoul_trk_fast.lib``, ``trk_cam_slow.lib``, ``trk_cam_typical.lib``,
       ``trk_cam_fast.lib``
     - the final database with its SPEF, the ``func`` SDC without driving
       cells on the ports, and the partition's view of the same corner at
       the top; one corner a session
     - SS, TT and FF, as named
   * - netlists of both levels after routing
     - ``seoul_trk.v``, ``trk_cam.v``
     - the final database, with scan stitched
     - none
   * - SPEF of both levels
     - ``seoul_trk.spef``, ``trk_cam.spef``
     - the layout flow's extraction of the final database; the top's holds
       the partitions as cells
     - one set of RC rules for every corner
   * - SDC of each level and mode
     - ``constraints/``
     - ``func`` and ``shift``, as committed
     - none
   * - IR maps at 1.25 times peak, one for each level and rail
     - ``ir_maps/``
     - the sign-off command's voltage results of its last run
     - TT, on the workload's power window

Each Liberty view is written in a session that holds its own corner alone,
because with several corners loaded the fast view took the slow
clock-to-output and hid hold misses at the top. The driving cells of the
SDC are left out, since a driver on the clock port would be counted into
every arc.

The SRAM views (``fakeram_256x128``, ``fakeram7_2048x39``) are the ASAP7
platform's and have a typical timing view only, which the flow reads at every
corner with a 10% derate. Every figure that rests on them is therefore an
estimate: the arcs to and from the SRAMs in every Liberty view of both
levels (at SS and FF they are the typical arcs derated, not a corner's own),
the top's arcs through ``trk_cam`` where the partition's registers face its
SRAMs, the power of both levels and the IR maps (the SRAMs' stated power, no
power tables in their views).

Placement in the SoC
--------------------

The block is a 4:3 rectangle with its long side south. All wide interfaces
sit on the south edge in the perception fabric's order, from west to east:
cameras 0 to 3, then the record port, then the pose port. Clocks, resets,
the register ring and scan sit on the west edge. Signals use M1 to M7, and
M8 and M9 carry power only. Supply enters only at the SoC's bumps, a 50 um
array with VDD and VSS alternating, whose footprints feed the block's M9
straps. The block has no supply pins of its own.

The fabric's repeater flops drive and take the south-edge ports. The
budgets count from the mean arrival of ``core_clk`` at the block's
registers: 420 ps on the camera streams, 470 ps on the record port and
380 ps on the pose port, each way. The ring ports have 5.0 ns on
``ring_clk``.

Clocks and resets
-----------------

``core_clk`` runs at 1.064 GHz in operation and at 100 MHz during scan
shift. ``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``.
Both resets are asynchronous at the pins and active low. Hold
``core_rst_n`` low for at least 8 ``core_clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles with ``ring_in`` idle (0x00). The readies
fall at the third ``core_clk`` edge that sees ``core_rst_n`` low, so a
source that keeps sending during that time loses the beats taken then.

Bring-up
--------

1. Release both resets. Read ``ID`` (0x54524B54) over the ring at hop 1 to
   check the ring.
2. Write every configuration register: ``ITERATIONS``, ``HUBER``,
   ``DAMPING``, ``PIVOT_FLOOR``, ``JAC_SHIFT`` and the nine registers of each
   camera. They have no reset.
3. Set ``CONTROL.run``.
4. Send a keyframe on the record port: three header beats with the initial
   rig pose and the keyframe tag, then the records, the last with
   ``rec_last``.
5. Each partition discards its stream through the next ``camN_last`` after
   a reset. A camera source that starts together with the block can send a
   single beat with ``camN_last`` set to end that discard at once, else the
   first frame is dropped.
6. Stream frames. Every pose on the pose port carries the tag of the
   keyframe it was tracked against.

To change the configuration or start BIST, clear ``run``, poll
``STATUS.stopped`` until it is set (the core first finishes the frame it
tracks), write, and set ``run`` again. Writes made while ``run`` is set or
before ``stopped`` rises are refused without a sign.

Keyframe interval
-----------------

The rig pose is composed to second order and its rotation is
re-orthonormalized at every update, so the pose does not drift with the
number of frames tracked against one keyframe. Software sends a new keyframe
when the view has moved away from the current one, not after a number of
frames. ``COUNT`` gives the valid pixels of the last iteration and falls as
the keyframe's pixels leave the view.

In the reference model at ``ITERATIONS`` = 4, with the rig swinging in front
of one keyframe for 300 frames, the tracking error stays at its value of the
first frames:

.. list-table::
   :header-rows: 1

   * - Rotation a frame
     - Worst tracking error, frames 1 to 48
     - Worst tracking error, frames 253 to 300
     - Largest ``|R^T R - I|``
   * - 0.59 degrees (testbench motion)
     - 0.026 degrees, 0.59 mm
     - 0.026 degrees, 0.59 mm
     - 1.6e-5
   * - 2.37 degrees (largest motion tracked in the model)
     - 0.040 degrees, 1.17 mm
     - 0.040 degrees, 1.17 mm
     - 1.5e-5

Release 1.0 composes to first order and needs a keyframe at least every 16
frames at the testbench's motion and every 2 frames at 2.4 degrees a frame
(``runs/rotation_drift.rst``).

BIST
----

Write ``CONTROL.bist = 1`` while stopped. The block holds every ready low,
tests its 34 SRAMs with March C- (about 20,500 ``core_clk`` cycles, set by
the record SRAMs), and then sets ``STATUS.bist_done``. Poll ``STATUS`` until
``bist_done`` is set, and take ``bist_fail`` from that read to tell whether
any SRAM failed. The top's ``BIST_FAIL`` register names its failing record
SRAMs, and each partition's ``BIST_FAIL`` register (hops 2 to 5) its failing
banks. BIST clears the keyframe and the frames, so a keyframe
must be sent again afterwards.

Scan
----

``scan_en`` selects shift for every scan flip-flop and opens every clock
gate. ``scan_in`` and ``scan_out`` carry 19 chains: four a partition (three
on ``core_clk``, one on ``ring_clk``) and three of the top's own (two on
``core_clk``, one on ``ring_clk``). The chains invert, because the kit's
scan flip-flops have an inverting output; ``make scan-shift`` gives each
chain's length and inversion.
