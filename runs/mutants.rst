Surviving mutants of release 1.0
================================

Release 1.0's sign-off passed the mutant check of both levels with survivors
that no document explained: in ``seoul_trk`` mutants 2, 7, 19 and 22 of the
draw over all modules and 101, 107 and 110 of the control draw, and in
``trk_cam`` mutants 5, 25, 26 and 30 and 91 and 96. Each was read against the
RTL and the interface. Where a port sequence can tell it apart, a check was
added to an existing run in ``eco/mutants.patch``, which changes only
``tb/tb_seoul_trk.sv`` and ``tb/README.rst`` of release 1.0 and is applied to
a copy after ``eco/bench.patch``. The run list keeps its eleven runs, and the
RTL is unchanged. The draw depends only on the RTL text, so both runs below
drew the same mutants.

Checks added
------------

Four additions catch five mutants. They are described in ``tb/README.rst``
(Runs, Keyframes of the bench).

.. list-table::
   :header-rows: 1

   * - Run
     - Addition
     - Mutants
   * - ``small_keyframes``
     - keyframe ``0xC0``: pixels exactly on the map's column limit and at
       ``|Y| = 2Z``, none valid, so ``COUNT`` and ``COST`` read 0
     - 2, 7 (top)
   * - ``small_keyframes``
     - ``quiet`` of ``u_cam0`` read in back-to-back packets through the frame
       of keyframe ``0xC0``, which must fall once in each of its 8 iterations
     - 5 (partition)
   * - ``small_keyframes``
     - keyframe ``0xC1``: eight pixels at an inverse depth of 16 per metre
       with the rig translated by (0, 2, 8) m, all valid, so ``COUNT``
       reads 8
     - 30 (partition)
   * - ``reset_core``
     - a core reset while stopped, with a read of ``FRAMES`` that the ring
       samples about 50 ns after the reset begins, which must return the
       value of the last stop
     - 110 (top)

The records of both keyframes have zero gradients, so every pose equals its
header pose and no new case file is needed. The positions were checked
beforehand with ``model/trk_model.py`` (``sample``), and the carry bits of the
projection and depth multipliers with a bit-exact copy of
``trk_booth_multiplier`` and ``trk_csa_tree``.

seoul_trk
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Verdict
   * - 2
     - ``trk_csa_tree.sv:124``, projection column multiplier of ``u_cam3``
     - bit 6 of the carry register inverted, so ``fx * xq + (cx << 16)``
       moves by 64
     - Caught by ``small_keyframes``: ``COUNT`` reads 0x10 instead of 0. The
       move shows in ``uf`` only where the 18 bits below it lie within 64 of
       a boundary, which the cases never reached. With ``fx`` 256 pixels and
       ``ifx`` 2^-8 those bits are exactly 0, and with ``cx`` 80.0625 pixels
       the carry bit is set at columns 159 of level 0 and 79 of level 1, so
       ``uf`` falls from the map's limit to one below it
   * - 7
     - ``trk_divider.sv:77``, divider of ``u_cam2``
     - bit 41 of ``2Z + Y - 1`` stuck at 0, so ``Y > -2Z`` always passes
     - Caught by ``small_keyframes``: ``COUNT`` reads 0x10 instead of 0. A
       pixel with ``Y <= -2Z`` projects into the map only when ``cy`` is at
       least twice ``fy``. With ``fy`` 100 and ``cy`` 260 pixels, ``yn``
       saturates at -2, ``Y`` is exactly ``-2Z`` and the mutant puts the
       pixel on row 60
   * - 19
     - ``trk_uplink_receive.sv:51``, uplink of camera 2
     - ``beat_valid`` stuck at 1 in ``frame_held``
     - Not distinguishable. ``ul_last`` and ``ul_valid`` leave the partition
       from registers with one reset, and ``beat_last`` follows ``ul_last``,
       so ``beat_last`` implies ``beat_valid`` except in the cycle after the
       core logic enters reset, where only ``beat_valid`` is cleared. The
       partition's and the top's core logic take their reset at the same
       edge. In that cycle the mutant can load the frame number register,
       but ``held`` is cleared by the same reset, and the next frame-held
       message loads the number again at the edge that sets ``held``. Tried
       by all eleven runs, and by a trial of ``reset_core`` that asserts a
       core reset 0 to 19 cycles after the last beat of camera 2's frame,
       across its frame-held message, and then tracks a frame: it passes
       with and without the mutant
   * - 22
     - ``trk_config_precompute.sv:48``, the ``k = 1`` term
     - ``busy && step < 12`` stuck at 1
     - Not distinguishable. Besides the products of steps 1, 4, 7 and 10 it
       issues one more at step 13, the last but one of the precompute, while
       no other program runs. Its sum reaches the unit's accumulator two
       cycles after camera 3's ``p`` was taken at step 14, and every later
       chain on the unit starts from zero or an external addend. Tried by
       all eleven runs, among them ``registers``, where the switch starts as
       soon as the precompute ends
   * - 101
     - ``trk_cam_frame_control.sv:53``, ``u_cam2``
     - ``bist_done`` stuck at 1 in ``bist_finish``
     - Not distinguishable with fault-free SRAMs. The partition leaves the
       BIST state one cycle after it entered it and keeps the fail bits of
       that cycle, which the march has just cleared, while the march runs to
       its end and sets ``bist_done`` as before. A failing SRAM of ``u_cam2``
       would show as a missing ``BIST_FAIL`` bit, but no port can make an
       SRAM fail, and the models fail one instance each, which the ``bist``
       run puts in ``u_cam0``. A trial of the ``bist`` run with
       ``+bank_sram_fault=u_cam2.u_feature_bank3`` catches it
   * - 107
     - ``trk_cam_bank_mux.sv:33``, feature bank 4 of ``u_cam1``
     - ``write_bank[4]`` stuck at 1 in the chip enable
     - Not distinguishable. The bank reads in every cycle at the address the
       arbiter drives. In a cycle with a granted request that is the address
       of the request, so the gather selects the same word one cycle later.
       Other cycles change only the read data that the gather selects for an
       invalid sample, whose ``psi``, residual and ``Jq`` the interpolator
       clears. Tried by all eleven runs
   * - 110
     - ``trk_config_copy.sv:108``
     - ``state_next == STOPPED`` inverted in ``status_clear``
     - Caught by ``reset_core``: ``FRAMES`` reads 0 instead of 0x00700001.
       The held data is cleared in every cycle of the settle time but the
       last, from about 12 ns after a core reset begins, before the ring's
       synchronized ``stopped`` has fallen, so the ring captures the cleared
       value early

trk_cam
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Verdict
   * - 5
     - ``trk_cam_counters.sv:118``
     - ``hold_over`` inverted
     - Caught by ``small_keyframes``: ``quiet`` fell 4 times in 83 reads over
       8 iterations. The hold counter never runs, so the counters commit and
       ``quiet`` rises at the end of a sampling phase shorter than 64 cycles
       instead of 64 cycles after ``quiet`` fell
   * - 25
     - ``trk_sram_256x128.sv:10``, feature bank 0
     - chip enable stuck at 1
     - Not distinguishable, as mutant 107 of the top. In BIST the march
       compares read data only in the cycle after its own reads, and the
       extra reads write nothing. Tried by all eleven runs
   * - 26
     - ``trk_sync.sv:15``, status synchronizer of the ring node
     - reset lost
     - Not distinguishable against the interface. The first register read
       after a ring reset is sampled at least five ``ring_clk`` cycles after
       it ends, when the two stages hold the core's levels again. During the
       reset the mutant keeps capturing the counters while ``quiet`` is set,
       which the interface neither requires nor forbids, since it defines
       the ring reset by ``run``, the BIST request and the parsers. Tried by
       ``reset_ring`` and ``reset_both``
   * - 30
     - ``trk_csa_tree.sv:93``, depth product of ``tw1`` in the warp
     - input ``y`` of the first adder of level 4 stuck at 1 at bit 31
     - Caught by ``small_keyframes``: ``COUNT`` reads 0 instead of 8. That
       input is always 0 there, and the mutant adds 2^32 whenever the
       adder's ``x`` has bit 31 set and ``z`` not, which takes ``rho *
       tw1`` above about 2^30. The cases stay far below. With ``tw1`` of
       2 m and ``rho`` of 16 per metre it happens for every pixel, and ``Y``
       grows by 64 times the unit depth, which takes the pixel off the map
   * - 91
     - ``trk_gather.sv:31``
     - reset of ``read_valid`` lost
     - Not distinguishable. ``read_valid`` follows ``issued_valid``, which
       the issue window clears in the first cycle of a reset, and the
       gather's and interpolator's valid registers have their own reset, so
       the one cycle of a stale ``read_valid`` falls inside the reset, which
       lasts at least 8 cycles. Tried by the three reset runs
   * - 96
     - ``trk_cam_counters.sv:121``
     - bit 1 of the hold counter inverted at its output
     - Not distinguishable against the interface. The counter then reaches
       64 after 66 cycles instead of 64, so after a short sampling phase the
       counters commit 2 cycles later, still at least 64 cycles after
       ``quiet`` falls as the interface requires. The ``quiet`` check of
       ``small_keyframes`` passes with it, as it must

Runs
----

Every run used four cores, one at a time, on release 1.0's tree in a clone.

.. code-block:: text

   signoff run signoff/seoul_trk.toml --only mutants -j 4 --out DIR
   signoff run signoff/trk_cam.toml --only mutants -j 4 --out DIR

The second pair ran with ``patch -p1 < eco/mutants.patch`` applied to the
clone's ``tb/``.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release 1.0's bench
     - Patched bench
   * - ``seoul_trk``, all
     - 26 of 30 (86.7%), 1 equivalent, 1 set aside
     - 28 of 30 (93.3%)
   * - ``seoul_trk``, control
     - 17 of 20 (85%), 1 set aside
     - 18 of 20 (90%)
   * - ``trk_cam``, all
     - 26 of 30 (86.7%), 1 equivalent
     - 28 of 30 (93.3%), 1 equivalent
   * - ``trk_cam``, control
     - 18 of 20 (90%), 1 equivalent
     - 18 of 20 (90%), 1 equivalent
   * - time of the check, ``seoul_trk`` and ``trk_cam``
     - 1,406 s and 394 s
     - 1,202 s and 365 s

Lines from the reports of the patched runs::

   2,all,caught,test=small_keyframes,rtl/trk_csa_tree.sv:124: u_cam3...u_project.u_column.u_tree.carry[6] inverted
   7,all,caught,test=small_keyframes,rtl/trk_divider.sv:77: u_cam2...u_divider.left_y[41] stuck at 0
   110,control,caught,"test=reset_core,seed=2,verilator+rand+reset+2",rtl/trk_config_copy.sv:108: ...

The failing lines of the mutated runs, from the bench built as the mutant
check builds it and run with ``+signoff_mutant=N``::

   mutant 2:   top register 0a (COUNT after a keyframe of pixels on the map's limit and at |Y| = 2Z) reads 00000010, expected 00000000
   mutant 7:   top register 0a (COUNT after ...) reads 00000010, expected 00000000
   mutant 110: top register 08 (FRAMES sampled about 50 ns after a core reset taken while stopped) reads 00000000, expected 00700001
   mutant 5:   u_cam0 quiet fell 4 times in 83 back-to-back reads of its STATUS over 8 iterations, each of which clears it for at least 64 core_clk cycles
   mutant 30:  top register 0a (COUNT after a keyframe of eight valid pixels near the depth products' range) reads 00000000, expected 00000008

The new checks depend on the phase of ``ring_clk``, which follows ``+seed``.
``reset_core`` and ``small_keyframes`` were run with all 13 phases
(``+seed=0`` to 12), with and without mutants 110 and 5: every run of the
unchanged RTL passed and every mutated one failed. Both runs also pass in the
four-state simulator. The two runs take 55 and 48 us of simulated time
instead of 53 and 29, and the eleven runs of the bench took 39.3 s together
in the patched mutant check, against 37.1 s before, both beside the check's
other work on four cores.

The trial of mutant 101 ran the ``bist`` run with the partition's fault moved
to ``u_cam2`` (``+bank_sram_fault=u_cam2.u_feature_bank3``). It passes on the
unchanged RTL and fails with the mutant::

   u_cam2 register 02 (BIST_FAIL, the failing banks) reads 00000000, expected 00000008

Release 1.1
-----------

The ECO's configuration (``signoff/seoul_trk_eco.toml``) was checked on a copy
built as ``eco/eco.mk`` builds it: ``eco/rtl.patch``, ``eco/unit.patch``,
``eco/bench.patch`` and ``eco/mutants.patch`` applied in that order, the cases
written by ``python3 -m model.gen_cases --release 1.1``, and the design file by
``scripts/eco_design.py``.

.. code-block:: text

   signoff run signoff/seoul_trk_eco.toml --only mutants -j 4 --out DIR

All eleven runs passed on the patched top, the new checks included, because
the identity rotation of both bench keyframes stays exact under the
re-orthonormalizing update. The draw is the same as release 1.0's, mutant for
mutant (only line numbers moved in the patched files), and so are the
survivors, 19, 22, 101 and 107, with the verdicts of the table above. The argument for mutant 22 still holds, since every chain of
the new composition starts from an external addend or zero as well.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
   * - all
     - 28 of 30 (93.3%), 1 equivalent, 1 set aside
   * - control
     - 18 of 20 (90%), 1 set aside
   * - time of the check
     - 1,218 s

The eleven runs took 40.0 s together in that check, beside its other work,
which is at the bench's limit of about 40 s. The runs simulate 530 us
together, of which the additions of ``eco/mutants.patch`` take 21 us
(release 1.0's bench: 508 us).

The ECO configuration's full sign-off with the final patch (``eaccd09``,
``runs/eco_release_1_1.rst``) drew mutants that are numbered two higher in the
draw over all modules, since the patch changed the text of the update: its
survivors are 21 and 24, the same changes as 19 and 22 above, and 101 and 107
of the control draw. It caught 28 of 30 and 18 of 20, with the gate-level runs
(22 of 22 items) and coverage (99.02% of lines, 98.50% of branches) of the
patched bench passing on the ECO's netlists.

Not run or weak
---------------

The gate-level runs of the patched bench ran only on the ECO's netlists, not on
release 1.0's, whose bench stays unpatched.

The trial for mutant 19 first failed on the unchanged RTL, in the bench's own
check that a ready falls before reset edge 3 only after a transfer: a
partition's ready falls two edges after the last beat of a frame, because the
beat passes its port register first, and a reset asserted right after that
beat catches the fall at reset edges 2 and 3. No run of the run list puts a
reset there. The trial turned that check off for its sweep. The check reads
the interface more strictly than ``tb/README.rst`` does (a ready falls only
after a transfer), and it should allow the two edges.

Releases 1.3 and 2.1
--------------------

The mended RTL (``557b890``) changes the text of the modules that it touches,
so the draw changed. The recorded sign-off runs on the layout of ``5fb8531``
caught 26 of 30 and 18 of 20 in ``trk_cam``, 28 and 18 in ``trk_cam_1200``,
26 and 18 in ``seoul_trk_1200`` and 26 and 18 in ``seoul_trk_vt``. The
survivors of release 1.0's kind (the partition's 5, 25, 26, 30, 91 and 96 and
the top's uplink, precompute and bank-select changes, 21, 24 and 107 in
``seoul_trk_vt``) are answered above. Three survivors are new.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 101 of the control draw (``seoul_trk_vt``, ``seoul_trk_1200``)
     - ``u_bist.settled`` stuck at 1: busy clears a cycle after done, and the
       request is taken as BIST starts
     - Zero-delay simulation moves the levels at once, so no bench run at the
       ports tells it apart. ``tb/unit/crossing``, which delays each crossing
       bit by its own amount, fails on it: run on ``grade_1200/rtl`` with the
       change, it reports ``STATUS 00000001 shows neither bist_busy nor
       bist_done after the request was taken`` in BISTs 21 and 22 of its
       sweep.
   * - 18 (``seoul_trk_vt``), 19 (``seoul_trk_1200``)
     - the held ``fail_bits`` loaded in ``RUN`` instead of ``FINISH``
     - Not told apart at the ports. The ring side captures the held result
       only while ``stopped`` or ``bist_done`` is set, and both are clear in
       ``RUN``. ``FINISH`` follows the last cycle of ``RUN`` only once the
       march is done, when its result no longer changes, so the held value is
       the same.
   * - 17 (``seoul_trk_vt``), 18 (``seoul_trk_1200``)
     - bit 15 of ``u_cam2``'s committed ``ITERATION_MAX`` stuck at 0
     - Not told apart with legal input at the ports. The bit is set only by
       32,768 cycles or more between the first row reads of two iterations
       of one frame, and the top starts each iteration of a frame once the
       last gradient message of the one before is in, about 640 cycles
       later.

The mutant checks of these runs used the bench list of ``76237cb``, with the
run ``restarts``.

CI's function step judges ``signoff/seoul_trk.toml``, the base configuration
that runs release 1.0's bench on the mended RTL. On ``3e49e28`` its mutant
check caught 24 of 30 and 17 of 20, against 26 and 14. Its survivors of the
draw over all modules are 2 and 7, which the checks of ``eco/mutants.patch``
catch in release 1.3's bench, 19 and 22, release 1.0's, and 15 and 16, the
committed ``ITERATION_MAX`` bit and the held fail bits above. The miss stands
in ``signoff/pending`` as ``seoul_trk:mutants:all``.
