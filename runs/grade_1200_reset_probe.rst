Speed grade: camera readies at core reset
=========================================

The bench that signs off the speed grade is release 1.1's. While the core
enters reset, between reset edges 2 and 3, it fails a ready that falls
without a transfer in the cycle before it. With the register slices a
camera's ready falls two cycles later after a frame's last beat
(``doc/spec.rst``, Speed grade, Register slices), so a reset that comes
while the source pauses after that beat could meet the rule. None of the
bench's runs reaches that case, since its reset runs place their resets at
fixed points.

``make grade-probe-reset`` settles it. A copy of the bench with one directed
run (``grade_1200/tb/reset_after_last.diff``, 63 lines added) sends a whole
frame on each camera in turn with no gaps, holds ``camN_valid`` low after the
last beat or queues the next frame behind it, and pulls ``core_rst_n`` low so
that the first edge that samples it low comes ``d`` = 0 to 5 cycles after the
edge that takes the last beat. The bench's own rule judges each case, and the
run fails itself if the last beat was not taken at that edge or the reset
came at another one. The same copy runs the speed grade at 0.833 ns and
release 1.1 at 0.94 ns. The table below was the same on all four cameras, and
``grade_1200/tb/reset_after_last.expected`` holds it.

.. list-table::
   :header-rows: 1

   * - RTL, source after the last beat
     - d = 0
     - 1
     - 2
     - 3
     - 4, 5
   * - speed grade, valid held low
     - pass
     - pass
     - fails at reset edge 3
     - fails at reset edge 2
     - pass
   * - speed grade, next frame queued
     - pass
     - pass
     - pass
     - pass
     - pass
   * - release 1.1, valid held low
     - fails at reset edge 3
     - fails at reset edge 2
     - pass
     - pass
     - pass
   * - release 1.1, next frame queued
     - fails at reset edge 3
     - fails at reset edge 2
     - pass
     - pass
     - pass

.. code-block:: text

   BENCH FAIL at 13142.59 ns, core cycle 15759, test reset_after_last: cam0_ready reads 0 at reset
   edge 3 without a transfer before it, so it fell before reset edge 3: cam_valid=0000 cam_ready=1110

Release 1.1 drops a ready once the last beat sits in the partition's port
register, so the pin reads low two edges after the beat; the speed grade's
slice and mask register move that to four. Either fall meets the bench's
rule when it lands on reset edge 2 or 3 with no transfer before it. Release
1.1 meets it with the bench's own traffic, since its stream driver always
leaves the cycle after a last beat empty; the speed grade only when the
source also offers nothing in the third cycle after the beat.

A valid/ready sink may lower its ready at any time, and
``doc/interface.rst`` asks only that every ready has fallen at reset edge 3
and rises again in its cycle after the release. Both RTLs keep those rules in
every case. The bench's rule is stricter than the interface, for release 1.1
as for the speed grade, and is a possible false failure of the locked bench,
not a fault of the design.

Each run takes about 8 s. The probe runs one seed in the simulator only, not
in the second simulator that sign-off uses, with no random stream gaps and
only the first two frames of the cases; its own checks on the last beat and
the reset edge were seen to fail on a copy with them broken. The bench's
``reset_core`` run passes on the copy with both RTLs. ``make
grade-probe-reset-bad`` shows the table failing on a run cut after its first
camera and on a table with one case changed.
