Seoul-TRK interface
===================

This document gives what is seen at the ports and registers of
``seoul_trk`` and ``trk_cam``. Formats and formulas are in
``doc/spec.rst``.

Ports of seoul_trk
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
   * - ``core_clk``
     - in
     - 1
     - west
     - 940 ps in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - in
     - 1
     - west
     - 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - west
     - asynchronous, active low
   * - ``camN_data`` (N = 0 to 3)
     - in
     - 64
     - south
     - ``core_clk``, input 420 ps
   * - ``camN_last``, ``camN_valid``
     - in
     - 1 each
     - south
     - input 420 ps
   * - ``camN_frame``
     - in
     - 8
     - south
     - input 420 ps, read with the beat that has ``camN_last``
   * - ``camN_ready``
     - out
     - 1
     - south
     - output 420 ps
   * - ``rec_data``
     - in
     - 78
     - south
     - ``core_clk``, input 470 ps
   * - ``rec_cam``
     - in
     - 2
     - south
     - input 470 ps
   * - ``rec_head``, ``rec_last``, ``rec_valid``
     - in
     - 1 each
     - south
     - input 470 ps
   * - ``rec_ready``
     - out
     - 1
     - south
     - output 470 ps
   * - ``pose_data``
     - out
     - 192
     - south
     - ``core_clk``, output 380 ps
   * - ``pose_tag``
     - out
     - 8
     - south
     - output 380 ps
   * - ``pose_valid``
     - out
     - 1
     - south
     - output 380 ps
   * - ``pose_ready``
     - in
     - 1
     - south
     - input 380 ps
   * - ``ring_in``
     - in
     - 8
     - west
     - ``ring_clk``, input 5.0 ns
   * - ``ring_out``
     - out
     - 8
     - west
     - ``ring_clk``, output 5.0 ns
   * - ``scan_en``
     - in
     - 1
     - west
     - held at 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - west
     - ``shift`` only

The south edge holds, from west to east, cameras 0 to 3, then the record
port, then the pose port. Bits ``4N + 3`` to ``4N`` of ``scan_in`` and
``scan_out`` are the chains of ``u_camN``, bits 17 and 16 the top's
``core_clk`` chains and bit 18 its ``ring_clk`` chain.

Every data port uses valid and ready: a beat is transferred in a cycle in
which both are high. Data must be stable while valid is high and ready is
low, and valid must not fall before the transfer. Budgets count from the
mean arrival of the clock at the registers.

Ports of trk_cam
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - east
   * - ``scan_en``
     - in
     - 1
     - east
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - east
   * - ``cam_data``, ``cam_frame``
     - in
     - 64, 8
     - south, near the east corner
   * - ``cam_last``, ``cam_valid``
     - in
     - 1 each
     - south, near the east corner
   * - ``cam_ready``
     - out
     - 1
     - south, near the east corner
   * - ``dl_valid``, ``dl_addr``, ``dl_data``
     - in
     - 1, 10, 128
     - east
   * - ``ul_valid``, ``ul_last``, ``ul_data``
     - out
     - 1, 1, 64
     - east
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8 each
     - east

The resets of a partition arrive synchronized by the top and are registered
once more inside. Chains 0 to 2 of ``scan_in`` and ``scan_out`` are on
``core_clk`` and chain 3 on ``ring_clk``. Every port is registered inside the
partition next to its pin. The stream port uses valid and ready as at the
top; the downlink and uplink carry no handshake.

Downlink
~~~~~~~~

The top drives one shared bus to all partitions with a ``dl_valid`` for each.
A beat is taken by every partition whose valid is high.

.. list-table::
   :header-rows: 1

   * - ``dl_addr``
     - Meaning
     - ``dl_data``
   * - 0x000 to 0x1FF
     - row write
     - the row (``doc/spec.rst``, Row format) for row index ``dl_addr``
   * - 0x200
     - warp beat 0
     - 18-bit fields from bit 0: ``Rw00, Rw01, Rw02, Rw10, Rw11, Rw12``
   * - 0x201
     - warp beat 1
     - 18-bit fields from bit 0: ``Rw20, Rw21, Rw22, tw0, tw1, tw2``
   * - 0x202
     - warp beat 2
     - 16-bit fields from bit 0: ``fx, fy, cx, cy, ifx, ify, HUBER``
   * - 0x203
     - start
     - bits 9:0 the pixel count ``n`` (0 to 512)
   * - 0x204
     - release
     - none
   * - 0x205
     - BIST
     - none

A start samples rows 0 to ``n - 1`` with the warp last written and returns
one gradient message. It is taken only while the partition holds a frame,
is not sampling and has sent its previous gradient message, and is ignored
otherwise. A start that reaches ``dl_*`` within three cycles before the last
beat of the previous gradient message leaves ``ul_*`` may be taken or
ignored. A count above 512 is taken as 512. Warp beats that arrive while
the partition samples are dropped, so the warp stays fixed from start to
the gradient. A release drops the held frame, and the partition accepts the
next frame; a release while sampling takes effect when sampling ends, and a
release with no frame held is ignored. A BIST command is ignored while the
partition samples or runs BIST, and row writes during BIST are lost. Other
addresses are ignored.

Uplink
~~~~~~

Each partition sends messages of one or more beats, the last marked by
``ul_last``. Bits 63:60 of each beat give its kind.

.. list-table::
   :header-rows: 1

   * - Message
     - Beats
     - Content
   * - frame held
     - 1
     - kind 0x1, bits 7:0 the frame number
   * - gradient
     - 7
     - beats 0 to 5: kind 0x2, bits 41:0 ``g_k`` (s42). Beat 6: kind 0x3,
       bits 47:0 the cost (u48), bits 57:48 the count (u10)
   * - BIST result
     - 1
     - kind 0x4, bits 7:0 the failing SRAMs (banks 0 to 5 are the feature
       banks, 6 and 7 the row banks)

Messages never interleave. A start with ``n = 0`` returns a gradient message
of zeros at once.

Register ring
-------------

The ring carries one byte a ``ring_clk`` cycle from ``ring_in`` through the
top's node and then ``u_cam0`` to ``u_cam3`` to ``ring_out``. Idle is 0x00,
and a header is any non-zero byte. A packet is six bytes: a header, a
register address and four data bytes, least significant first.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Meaning
   * - 7:4
     - operation, 0x1 read and 0x2 write. Every other code, 0 included,
       passes every node untouched with its five bytes
   * - 3:0
     - hop count: 1 for the top, 2 to 5 for ``u_cam0`` to ``u_cam3``

Every node delays the stream by one ``ring_clk`` cycle and decrements a
non-zero hop count. The node at which the count reaches zero acts: a read
replaces the four data bytes with the register's value, sampled once in the
cycle after the address byte arrives, and a write is applied after its last data byte if
the register accepts it. A header with a zero count passes unchanged. The
top adds two more delay stages ahead of its node, so a packet takes
``hop + 2`` cycles to reach its node and ``7`` cycles from ``ring_in`` to
``ring_out``. A refused write changes nothing and leaves no mark on the
packet. The five bytes after a header are always taken as the rest of its
packet, so software must send whole packets. Packets may follow each other
without idle bytes.

Registers of seoul_trk
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0x54524B54
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0 ``run``, 1 ``bist``. Writing 1 to ``bist`` requests BIST, and
       writing 0 does not withdraw a request. ``bist`` reads 1 until the core
       has taken the request
   * - 0x02
     - ``STATUS``
     - read
     - 0 ``stopped``, 1 ``keyframe_active``, 2 ``degenerate``, 3 ``bist_busy``,
       4 ``bist_done``, 5 ``bist_fail``, 6 ``keyframe_rejected``,
       7 ``frame_realigned``
   * - 0x03
     - ``ITERATIONS``
     - configuration
     - 3:0 iterations a frame (0 counts as 1)
   * - 0x04
     - ``HUBER``
     - configuration
     - 15:0 Huber threshold, u16.8
   * - 0x05
     - ``DAMPING``
     - configuration
     - 31:0 added to each Hessian diagonal element, u32
   * - 0x06
     - ``PIVOT_FLOOR``
     - configuration
     - 31:0 smallest pivot of a usable Hessian, u32
   * - 0x07
     - ``JAC_SHIFT``
     - configuration
     - 3:0 row quantization shift
   * - 0x08
     - ``FRAMES``
     - read, held
     - 7:0 frames tracked (modulo 256), 15:8 number of the last frame
       tracked, 23:16 active keyframe tag
   * - 0x09
     - ``COST``
     - read, held
     - bits 47:16 of the last iteration's total cost (the sum of the four
       partitions' costs, saturated at 48 bits)
   * - 0x0A
     - ``COUNT``
     - read, held
     - 11:0 the last iteration's total count of valid pixels
   * - 0x0B
     - ``BIST_FAIL``
     - read, held
     - 1:0 failing record SRAMs
   * - 0x0C
     - ``UPDATE_MAX``
     - read, held
     - 15:0 the longest ``update_cycles`` since the core reset
   * - 0x10c + k (c = 1 to 4, k = 0 to 8)
     - camera ``c - 1``
     - configuration
     - k = 0: ``fx`` 15:0, ``fy`` 31:16. k = 1: ``cx``, ``cy``.
       k = 2: ``ifx``, ``ify``. k = 3: ``Rc00``, ``Rc01``. k = 4: ``Rc02``,
       ``Rc10``. k = 5: ``Rc11``, ``Rc12``. k = 6: ``Rc20``, ``Rc21``.
       k = 7: ``Rc22``, ``tc0``. k = 8: ``tc1``, ``tc2``

Camera ``c`` therefore lies at 0x10 to 0x18 for camera 0, 0x20 to 0x28 for
camera 1, and so on. Unmapped addresses read 0 and ignore writes. Bits
outside a register's fields are not stored and read 0.

Configuration registers and the ``run`` and ``bist`` bits are written only
while ``run`` is low and ``stopped`` is set (as seen in the ring domain);
other writes to them are refused. Writing ``run = 0`` is always accepted,
and a ``CONTROL`` write of ``run = 0`` and ``bist = 1`` while ``run`` is set
clears ``run`` and refuses the BIST request. A write that sets both ``run``
and ``bist`` is refused whole, also while ``run`` is set, and so is
``run = 1`` while a BIST request is pending. Configuration
registers have no reset and keep their values through a ring reset, so
software must write them all before the first ``run``.

``stopped`` is set when ``run`` is low as seen by the core and the core
neither tracks a frame, takes a keyframe switch nor runs BIST. Software
polls it after clearing ``run`` and before it writes configuration, starts
BIST or sets ``run`` again.

Registers marked held are captured in the ring domain only while
``stopped`` is set (``BIST_FAIL`` also while ``bist_done`` is set), so they
show the state at the last stop. ``STATUS`` bits 1 to 7 are synchronized
levels. ``keyframe_rejected`` and ``frame_realigned`` stay set until a core
reset, ``degenerate`` until the next keyframe switch or core reset, and
``bist_done`` until the next BIST or core reset. The held data, every field
of ``FRAMES`` with the active tag included, is cleared 64 ``core_clk`` cycles
after a core reset, before ``stopped`` rises, so the ring never captures it
while it changes. ``UPDATE_MAX`` saturates at 32,768.

In a read of ``STATUS`` that shows ``bist_done``, ``bist_fail`` is the result
of that BIST, set when any SRAM of the top or of a partition failed. Once
``CONTROL.bist`` reads 0 after a request, ``STATUS`` no longer shows the
previous BIST's ``bist_done``. ``bist_busy`` stays set until after
``bist_done`` is set, so every read at the end of BIST shows at least one of
them.

Registers of trk_cam
~~~~~~~~~~~~~~~~~~~~

All are read only, and writes are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - 0x00
     - ``ID``
     - 0x54524300 plus ``LANES``
   * - 0x01
     - ``STATUS``
     - 0 ``bist_busy``, 1 ``bist_done``, 2 ``frame_dropped``, 3 ``quiet``
   * - 0x02
     - ``BIST_FAIL``
     - 7:0 failing SRAMs, as in the uplink message
   * - 0x03
     - ``SAMPLES``
     - 31:0 samples completed since the core reset
   * - 0x04
     - ``SAMPLE_CYCLES``
     - 31:0 sampling-phase cycles since the core reset
   * - 0x05
     - ``ITERATION_MAX``
     - 15:0 the longest interval between the first row reads of two
       consecutive iterations of one frame

``quiet`` is set while the partition does not sample. ``SAMPLES`` (every
pixel processed, valid or not), ``SAMPLE_CYCLES`` (from the first row read to
the last accumulated sample) and ``ITERATION_MAX`` change only at the end of
a sampling phase, at least 64 ``core_clk`` cycles after ``quiet`` falls, and
are captured in the ring domain while ``quiet`` is set. A core reset clears
``quiet`` and counts as the end of a sampling phase. The three registers keep
their values through the reset, and the cleared totals are committed, with
``quiet`` set again, 64 ``core_clk`` cycles after the reset ends. A start
with ``n = 0`` lowers ``quiet`` as any start does and, reading no row, does
not count for ``ITERATION_MAX``. ``ITERATION_MAX`` starts a new chain of
intervals with each held frame. ``BIST_FAIL`` is loaded only as BIST ends,
is captured while ``bist_done`` is set and keeps the last result through a
core reset. ``frame_dropped`` is cleared only by a core reset. BIST clears no
counter.

Measured figures
~~~~~~~~~~~~~~~~

The workload run reads the counters over the ring after its last frame.
``lane_rate`` is the sum of ``SAMPLES`` over the four partitions divided by
``LANES`` times the sum of ``SAMPLE_CYCLES``. ``iteration_cycles`` is the
largest ``ITERATION_MAX`` of ``u_cam0``. ``update_cycles`` is
``UPDATE_MAX``.

Conflicts and their outcome
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two lanes on one word of a bank
     - both are served by one read in the same cycle
   * - two lanes on different words of one bank
     - the arbiter grants one and the other retries the next cycle; priority
       alternates between the lanes each cycle. The order in which samples
       complete is free, and the gradient does not depend on it because its
       sums are exact
   * - downlink row write and a lane's row read
     - the top writes rows only during a keyframe switch, when no partition
       samples. Should both meet, the write takes the bank and the read waits
       a cycle
   * - ring read and write of one register
     - the ring delivers packets one at a time, so they are applied in ring
       order. A read returns the value of one cycle, never a mix
   * - ring read of a register that the core updates
     - held registers change only while the qualifying level is clear, so a
       read returns the old or the new value, never a mix; which one is free
   * - configuration write while ``run`` is set or the core is not stopped
     - refused, the register keeps its value
   * - feature stream against tracking
     - ``camN_ready`` is low while the partition holds or tracks a frame
   * - record beats against the keyframe switch
     - ``rec_ready`` falls in the cycle after the ``rec_last`` beat and rises
       at the end of the switch. A beat taken in that cycle is held at the
       port and stored after the switch
   * - a new keyframe against a frame in tracking
     - the switch waits for the end of the frame, and a frame waits for the
       end of a switch. When both could start, the switch goes first. The
       pose carries the tag of the keyframe it was tracked against
   * - BIST against every functional access
     - BIST starts only while stopped, and then every ready is low, the
       downlink sends only BIST commands and configuration writes are
       refused. At the end the keyframe, frame and record store states are
       cleared as by a core reset. A record beat held at the port when BIST
       starts, or taken in its first cycle, reaches the cleared store after
       BIST. BIST leaves ``degenerate``, ``FRAMES``, ``COST``, ``COUNT`` and
       ``UPDATE_MAX`` as they are
   * - ``pose_ready`` held low
     - ``pose_data``, ``pose_tag`` and ``pose_valid`` hold. The next frame
       does not start until the pose register is empty
   * - frames of different numbers held
     - every partition with an older frame is released and loads the next,
       and every partition when no held frame is older than another
       (``doc/spec.rst``, Frame synchronization)

Resets
------

No port accepts a transfer while the logic behind it is in reset. The pin
reset passes two synchronizer stages and one more register in each level,
so every ready and ``pose_valid`` falls at the third rising edge of
``core_clk`` at which ``core_rst_n`` is low, the edge at which the logic
behind the ports enters reset, and stays low until the reset has been
released in every partition. Beats transferred at the first and second of
those edges are lost with the rest of the state, so a keyframe whose header
beats were taken there is rejected once traffic resumes. ``ring_out`` carries the delayed ``ring_in`` stream during a ring
reset, unmodified, because the nodes' parsers are held idle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outcome
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - keyframe, frames, record store, pose register and BIST cleared. The
       held registers and the partition's counters take their cleared values
       later, as Registers of seoul_trk and Registers of trk_cam give, and
       the partition's ``BIST_FAIL`` keeps its value. The store waits for a
       header beat and each partition discards through its next
       ``cam_last``. With ``run`` still set the core copies the configuration
       again and resumes
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, ``ring_in`` idle
     - ``run`` and the BIST request cleared; the core finishes its frame and
       stops; configuration kept; a packet cut by the reset is lost; a packet
       whose header arrives in the first cycle after the release is parsed
       whole

After the reset, ``rec_ready`` rises at the third and each ``camN_ready``
at the fourth rising edge of ``core_clk`` at which ``core_rst_n`` is high.

Speed grade
-----------

The 1.2 GHz speed grade (``trk_cam_1200``, ``seoul_trk_1200``) has the same
ports, registers, formats and outcomes as release 1.1, with ``core_clk`` at
833 ps. The port budgets are the same absolute times. Its differences at the
ports are these:

.. list-table::
   :header-rows: 1

   * - Port
     - Speed grade
   * - ``cam0_*`` to ``cam3_*``
     - a beat reaches the partition one cycle later, through a two-entry
       register slice; after a frame's last beat ``camN_ready`` falls two
       cycles later than in release 1.1, so up to three beats of
       the next frame are taken and held, in order, until the partition loads
       that frame; during BIST the pins stay closed and the held beats go to
       the partition when BIST ends, where it discards through the next
       ``cam_last``
   * - every ready and ``pose_valid``
     - reset behaviour as above. Beats held in a slice at the third rising
       edge of ``core_clk`` at which ``core_rst_n`` is low are lost
   * - ``quiet`` (partition ``STATUS`` bit 3)
     - the totals are committed, and ``quiet`` rises, at least 80
       ``core_clk`` cycles after it falls and 80 after a core reset (64 in
       release 1.1), so that a sampling phase outlasts one ring read of
       ``STATUS``
