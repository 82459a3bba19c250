Random starts of the gate-level runs
====================================

The reset runs of both levels carried ``+verilator+seed+2``, ``+3`` and
``+5`` in their run lists. Sign-off's gate-level check puts its own seed last
on each of the three random starts, and the last seed wins, so those starts
already differed, but no log showed which start a run had taken. In the bench
check the pinned seed was the one in use.

The pinned seeds were taken out of ``designs/seoul_trk.json`` and
``designs/trk_cam.json``, which keep ``+verilator+rand+reset+2`` and ``+seed``.
The bench check now runs every reset run with sign-off's first seed (1). Each
run prints a start line before either reset is first asserted, with a tag
that folds an unwritten 64-bit bench variable with every output port of
``dut``. Reading the simulator's seed from the bench was tried with a call out
of SystemVerilog, and the design check refused it::

    FAIL  design       13 of 14 items passed, 45 s
            fail bench/dpi: 1 calls out of SystemVerilog: tb/tb_seoul_trk.sv:191 $c32

The seed is therefore taken from the ``.cmd`` file beside each log, where the
last ``+verilator+seed+`` is the one in use. ``scripts/gatesim_starts.py``
(``make gatesim-starts``) checks the three random starts of every run.

Runs
----

All runs are on commit ``c4d06d4`` plus the working-tree changes of the
testbench, the two run lists and the check. The RTL had no working-tree
changes.

.. list-table::
   :header-rows: 1

   * - Output folder
     - Checks
     - Verdict
     - Time
   * - ``build/signoff/trk_cam.h6-gatesim``
     - gatesim
     - 22 of 22 passed
     - 487 s
   * - ``build/signoff/seoul_trk.h6-gatesim``
     - gatesim
     - 22 of 22 passed
     - 554 s
   * - ``build/signoff/trk_cam.h6-bench``
     - lock, design, bench, coverage
     - all passed
     - bench 25.1 s of simulation
   * - ``build/signoff/seoul_trk.h6-bench``
     - lock, design, bench, coverage
     - all passed
     - bench 20.2 s of simulation

Both bench runs read ``lane_rate 0.9552``, ``iteration_cycles 629`` and
``update_cycles 48``, with the power window from 31,252.65 to 31,581.65 ns,
as before. Coverage moved against the last runs of the same checks
(``build/signoff/trk_cam.h5-bench`` and ``seoul_trk.h5-bench``). The reset runs
now start from seed 1 instead of 2, 3 and 5, which is the likely cause, but it
was not isolated. Both levels stay above the 90% bar.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before (%)
     - Lines after (%)
     - Branches before (%)
     - Branches after (%)
   * - ``trk_cam``
     - 100.0
     - 99.37
     - 99.58
     - 99.58
   * - ``seoul_trk``
     - 99.39
     - 98.98
     - 98.45
     - 98.21

Starts
------

The start state depends on the seed alone, so all 11 runs of a netlist
printed the same tag for the same start. ``make gatesim-starts`` on the two
gate-level folders listed 132 starts of 44 runs and passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Start
     - Seed
     - Tag
     - Outputs
   * - ``trk_cam``
     - synthesized
     - seed1
     - 1
     - ``b3a816b1a6beb7dc``
     - ``838159383841f14d``
   * - ``trk_cam``
     - synthesized
     - seed2
     - 2
     - ``228542030054f703``
     - ``d8daa68806657c2c``
   * - ``trk_cam``
     - synthesized
     - seed3
     - 3
     - ``6aecde32805bad8d``
     - ``3a70faab784d8fed``
   * - ``trk_cam``
     - final
     - seed1
     - 1
     - ``b3a816bfb6feb7dc``
     - ``838159362801f14d``
   * - ``trk_cam``
     - final
     - seed2
     - 2
     - ``2285421a6dd4f703``
     - ``d8daa6916be57c2c``
   * - ``trk_cam``
     - final
     - seed3
     - 3
     - ``6aecde18761bad8d``
     - ``3a70fa818e0d8fed``
   * - ``seoul_trk``
     - synthesized
     - seed1
     - 1
     - ``b3a816b1a68ab7cc``
     - ``838159383875f15d``
   * - ``seoul_trk``
     - synthesized
     - seed2
     - 2
     - ``2285420300577703``
     - ``d8daa6880666fc2c``
   * - ``seoul_trk``
     - synthesized
     - seed3
     - 3
     - ``6aecde328047ad9d``
     - ``3a70faab78518ffd``
   * - ``seoul_trk``
     - final
     - seed1
     - 1
     - ``b3a81631a68a97cc``
     - ``838159b83875d15d``
   * - ``seoul_trk``
     - final
     - seed2
     - 2
     - ``2285420300577713``
     - ``d8daa6880666fc3c``
   * - ``seoul_trk``
     - final
     - seed3
     - 3
     - ``6aecdf328047ad9d``
     - ``3a70fbab78518ffd``

``make gatesim-starts-bad`` copied the logs of ``trk_cam.h6-gatesim``, gave
one run's second start the log and command of its first, and the check
failed as it must::

    FAIL trk_cam.h6-gatesim final test=bist,...: seed 1 repeated (seed1, seed2)
    FAIL trk_cam.h6-gatesim final test=bist,...: tag b3a816bfb6feb7dc repeated (seed1, seed2)
    gatesim starts: FAIL, 66 starts of 22 runs in 1 folders, 2 faults

Not run
-------

Mutants, the whole sign-off and ``make signoff`` were not run. The start
line was not run in the four-state simulator. The all-ones start prints the
line too, and the check does not judge it.
