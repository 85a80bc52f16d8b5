Run 19: release 1.3 in one call
===============================

Run 19 is ``make signoff`` (without ``RECORD``) from a clean clone of commit
``e564372``, the release commit of 1.3, with an empty ``build/`` folder, at
the pinned 8 threads for the flow and 15 for the sign-off command. It started
at 22:32:40 UTC on 25 December and ended at 00:18:24 UTC (6,345 s, make exit
0). The machine was shared: the trials of run 20 and other checks ran beside
it, so its times are longer than an idle machine's.

.. code-block:: text

   build/start/build/bonnethead_par_eco/final/bonnethead_par.def: OK
   own-checks: metal passed (302 s)
   own-checks: metal-equiv passed (2725 s)
   own-checks: 26 passed, 0 failed
   PASS  drc          3 of 3 items passed, 2941 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bonnethead_par_metal: 32 passed; not applicable: rebuilt, levels
   signoff: own checks exit 0, metal revision exit 0

``make start`` rebuilt release 1.2 from ``110c2f5``, and both of its final
DEFs have run 14's digests (base ``4aab18eb...dcdc868d``, I/O revision
``d2f436f0...6c920b932``). The metal revision's final DEF has run 16's digest
(``88710e40...b3894765``). Release 1.3 thus passes in one call, and its
layouts are the measured starting point of release 1.4.

Own checks, in seconds: ``metal-equiv`` 2,725 (of its 3,600 s budget),
``metal`` 302, ``metal-clock-check`` 98, ``metal-test-clock-check`` 57,
``test-compare-cones`` 41, ``compare-cones`` and ``metal-report`` 31 each,
``compare-cones-metal`` 30, all others under 20. The sign-off's slow checks,
by the time at which each ended: ``drc`` 2,941, ``lvs`` 1,609, ``routing``
1,073, ``ir`` 1,009, ``rtl`` 1,008, ``power`` 863, ``clocks`` 835,
``constrained`` 826.

Every figure of the README of release 1.3 was found again:

.. list-table::
   :header-rows: 1

   * - figure
     - README (run 17)
     - run 19
   * - setup, func, ss
     - +0.440 ns
     - +0.43962 ns
   * - hold, func, ff
     - +0.102 ns
     - +0.10182 ns
   * - power in the workload, tt
     - 271.8 mW
     - 271.82 mW
   * - cell area, metal revision
     - 991,560 um2
     - 9.9156e+05 um2, as the command prints it
   * - wire length
     - 5,784,254 um
     - 5.7843e+06 um, as the command prints it
   * - synthesized cells (1.3 RTL)
     - 84,288
     - 84,288
   * - die area
     - 8,413,537 um2
     - 8.4135e+06 um2, as the command prints it
   * - the record's 16 figures
     - runs/signoff.csv
     - 16 of 16 within the record

The own equivalence proof used 76% of its budget (2,725 of 3,600 s), so
release 1.4 gives it 7,200 s (``EQUIV_WALL``), which a machine half as slow
again would need about 4,100 s of. No other own check comes near a time-out.
