Workload iteration interval
===========================

The first run of the workload on the integrated RTL read
``FIGURE iteration_cycles 660`` against the bound of 640 (651, 642 and 633
cycles in ``u_cam1`` to ``u_cam3``), with ``lane_rate 0.9552`` and
``update_cycles 48``.

The top held every partition's start command of a later iteration until the
warps of all four cameras were out, because a partition started with no
pixels answers at once and its gradient would overwrite one that the update
still reads. The update reads the gradients only in its first dozen cycles,
before its first warp beat. From commit ``f59d050`` the gradient registers
are freed at the first warp beat, and each partition is started right after
its own three warp beats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (``f59d050``)
     - Bound
   * - ``iteration_cycles``
     - 660
     - 629
     - at most 640
   * - ``update_cycles``
     - 48
     - 48
     - at most 100
   * - ``lane_rate``
     - 0.9552
     - 0.9552
     - at least 0.8

The margin on ``iteration_cycles`` is 11 cycles. The frame control unit
bench now checks that the gradients stay stable until the first warp beat.
