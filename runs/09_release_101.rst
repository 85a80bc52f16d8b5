Run 09: release 1.0.1
=====================

``make signoff RECORD=--record`` was run from a clean checkout of commit
``98691e7`` with an empty ``build/`` folder, at eight layout threads, with
nothing else on the machine but the lighter trial runs of run 10 (at most four
threads, one session at a time). It rebuilt the base from synthesis to GDS
and views (167 s) and the I/O ECO revision (89 s), ran the 23 own checks, and
then the whole sign-off command on each configuration in turn, each with
``-j 15`` (every core) and ``patience = 1.5``. It started at 01:36 UTC and
ended at 03:46 UTC (129 minutes), with exit 0.

Verdicts
--------

.. code-block:: text

   own-checks: 23 passed, 0 failed
   SIGNOFF PASS bonnethead_par: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bonnethead_par_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: own checks exit 0, base exit 0, ECO exit 0

Durations
---------

Each check's time is counted from the start of its configuration's run, as
the command prints it. The sign-off runs go one after the other (run 08: side
by side they ran out of memory).

.. list-table::
   :header-rows: 1

   * - step
     - run 07 (1.0)
     - run 09 (1.0.1), base
     - run 09 (1.0.1), ECO
   * - base build, synthesis to GDS and views
     - 231 s
     - 167 s
     -
   * - ECO build
     - 105 s
     -
     - 89 s
   * - whole sign-off run
     - about 70 min each
     - 57.5 min
     - 58.7 min
   * - ``drc`` (the kit's deck, two threads)
     - 3,958 s / 3,834 s
     - 3,412 s
     - 3,504 s
   * - ``lvs``
     - 2,007 s / 2,019 s
     - 1,790 s
     - 1,858 s
   * - ``routing`` (antennas are part of it)
     - 1,195 s / 1,194 s
     - 1,312 s
     - 1,252 s
   * - ``rtl``
     - 1,088 s / 1,200 s
     - 1,047 s
     - 1,175 s

The deck's own log gives 2,627 s over its steps for the base (run 07: 3,118 s;
the slower repeat: 5,788 s). li.3 took 796 s (968 s) and li.5 296 s (532 s).
So the change of fill took the deck's time down by 16% on the whole layout,
less than the window of run 08 suggested: li.3 is spent mostly on the rails
that the logic cells and the fill share.

The time-out of the deck is 90 minutes times ``patience``, 135 minutes. The
base's deck used 57 minutes of it here (42%). Scaled by the repeat's factor
(1.78 on the check's time), it would take about 101 minutes on the slower
machine, 75% of its time-out.

Figures
-------

The base's figures equal those of run 07 within rounding: setup ss/tt/ff
+0.574 / +2.632 / +3.081 ns, hold +0.426 / +0.198 / +0.104 ns, shift setup
+16.95 / +17.97 / +18.42 ns, shift hold +0.497 / +0.198 / +0.104 ns, power
304.3 mW, static drop 1.213 mV (0.067%), die 8,413,537 um2. The layout holds
120,811 logic cells (17 fewer than run 07, a difference that was not traced)
and
137,345 decap cells (5.3 nF) in place of 295,423.

The ECO revision: setup ss/tt/ff +0.290 / +2.036 / +2.711 ns, hold
+0.426 / +0.198 / +0.104 ns, shift as the base; 83 cells added, 84 resized,
137 moved and 36 removed (0.252% of the base's, goal at most 2%), frozen
table passed; utilization 54.07%. Its worst setup path is now the link from
``ps_ready`` to the output buffer's read pointer, +0.290 ns at ss against
+0.573 ns on an internal path at 1.0 (run 08 gives the cause), so its
``setup_slack_ns`` in ``runs/signoff.csv`` was written anew.

Clock tree (``make clock-check``), latest pin and skew at ss / tt / ff: base
4.475 and 0.375 / 2.438 and 0.179 / 1.599 and 0.099 ns, ECO 4.469 and 0.369 /
2.435 and 0.176 / 1.598 and 0.098 ns; the latest pin is still an SRAM clock
pin, 25 ps inside the 4.5 ns limit. Utilization 54.06% (base).

Not run
-------

``signoff run --release`` was not run on either configuration: the machine
went to the trial layouts of release 1.1 (run 10) and to a whole sign-off of
that content. No run measured the deck on the slower machine after the fix.
