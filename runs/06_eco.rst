Run 06: first runs of the I/O ECO
=================================

The ECO script (``eco/eco.tcl``) was run five times on the base's final
database, each run taking about five minutes at eight threads. Every run moved
the 35 pulse-shaper pins to the east edge, where the ``ps_ready`` cone missed
its 5.1 ns budget by 1.3 ns on global routes before repair, and routed with no
router violation. They differed in what the repair was allowed to change.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - repair sees
     - worst setup, router's extraction
     - cause
   * - 1
     - ``72f5967``
     - only port paths (register-to-register paths false)
     - -0.55 ns, reset recovery
     - with no constraint on them, the repair sized the reset tree's buffers down
   * - 2
     - ``72f5967``
     - every path; only the links' cones free, registers included
     - -0.09 ns, a multiplier path
     - the reroute near changed cells moved the base's -0.02 ns path
   * - 3
     - ``72f5967``
     - every path; cones free, registers held
     - -0.04 ns, the same path
     - as run 2; sign-off's timing passed (+0.259 ns setup, +0.089 ns hold)
   * - 4
     - ``fea4c4d``
     - as run 3
     - -0.25 ns, reset recovery
     - slew repair buffered nets of held cells on the reset tree
   * - 5
     - ``fea4c4d``
     - as run 3, with the nets of held cells held too
     - +0.31 ns
     - closes

Run 3's layout was read by the sign-off command's ``frozen``, ``slack``,
``electrical`` and ``clocks`` checks, which passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 276 s
         note: pins: frozen.except allows 35 changes
         note: pin_order: frozen.except allows 35 changes
   PASS  electrical   19 of 19 items passed, 359 s
   PASS  slack        42 of 42 items passed, 360 s
   figures: period_ns=9.3316 setup_slack_ns=0.25889 hold_slack_ns=0.089336 eco_changed_cells_pct=0.37699

The command counts a few more moved cells than the script does (0.377% against
0.245% in run 3), because the script counts a cell once however it changed.
The goal judges the command's count.

Run 5, the script's own count:

.. code-block:: text

   eco: 412 cells on the links' paths may change, 188330 others are held
   eco: 120828 base cells: 90 added, 82 resized, 68 moved, 43 removed

which is 240 of 120,828 cells (0.20%) added, resized or moved. The clock tree's
1,077 cells are unchanged, as the script asserts before it routes.
