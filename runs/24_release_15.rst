Runs 24 and 25: release 1.5
===========================

Release 1.5 is a full-mask revision of both the base and the I/O ECO, with the
RTL, ports, clocks, constraints' budgets and targets of release 1.4. The core
reset and ``scan_en`` reach their loads through trees that the layout plans
(specification, *High-fanout nets*), and the flip-flops of drive 1 are sized by
the reach of their outputs before the placement buffers behind them
(specification, *Area*). Run 24 is ``make signoff RECORD=--record`` from a
clean clone of commit ``31e06d3`` with an empty ``build/`` folder. Run 25 is
``signoff run --release`` on both configurations, one after the other, in the
same clone at the release commit, on run 24's layouts.

Two earlier starts of ``make signoff`` on this release were stopped by hand
and are not counted: one at ``72ff06c`` (04:40 UTC), stopped during its own
checks when the flip-flop sizing was added, and one at ``d29576e`` (05:11
UTC), whose 36 own checks had all passed when it was stopped in its first
sign-off checks, because the core reset's tree changed again (run 23, T9 to
T11).

Run 24
------

Run 24 started at 05:31:10 UTC on 26 December and ended at 07:18:36 UTC
(6,446 s, 107 minutes, make exit 0), at 8 threads for the flow and 15
for the sign-off command. The flow took the RTL to both revisions' GDS in
264 s (``final`` 188 s, ``eco`` 76 s), and all 36 own checks passed:

.. code-block:: text

   own-checks: 36 passed, 0 failed
   PASS  drc          3 of 3 items passed, 2672 s
   SIGNOFF PASS bonnethead_par: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2934 s
   SIGNOFF PASS bonnethead_par_eco: 31 passed; not applicable: rebuilt, levels, record
   signoff: own checks exit 0, base exit 0, ECO exit 0

Own checks, in seconds: ``eco-clock-check`` 98, ``clock-check`` 95,
``equiv`` 52, ``test-clock-check`` 51, ``eco-equiv`` 50, ``area-table`` 21,
``test-check-spares`` 16, ``high-fanout`` 16, ``test-high-fanout`` 14,
``eco-high-fanout`` 14, all others under 15; ``test-fanout-trees`` took 3.
The sign-off's slow checks on the base, by the time at which each ended:
``drc`` 2,672, ``lvs`` 1,387, ``routing`` 888, ``ir`` 846, ``rtl`` 816,
``sdc`` 764, ``clocks`` 763, ``power`` 750. On the I/O ECO: ``drc`` 2,934, ``lvs`` 1,616, ``rtl`` 1,037, ``ir`` 1,032, ``routing`` 958, ``power`` 895; its ``[frozen]`` table passed 8 of 8 items against the base's final layout. ``make ci`` ran beside the ECO's sign-off (below), which slowed it.

The final DEFs have these SHA-256 digests (``make def-digests``), the same as
those of the trial clone's build of the same flow (run 23, T11):

.. code-block:: text

   4152a3585796f27d950dcd526fb8ed43a88d840807dae5e5a10182c4acb15ac7  build/bonnethead_par/final/bonnethead_par.def
   73ee8adcf781ce6afce7afa11baae007cf38e234220161d08d843588eab4caee  build/bonnethead_par_eco/final/bonnethead_par.def

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.4 (run 21)
     - base 1.5 (run 24)
     - I/O ECO 1.5 (run 24)
   * - standard cells, spares in
     - 927,764 um2 (111,228 cells)
     - 919,364 um2 (107,777 cells)
     - 920,030 um2 (107,836 cells)
   * - synthesized cells
     - 89,368
     - 89,368
     - the base's netlist
   * - core, die
     - 5,111.1 x 1,596.6 um, 8,304,496 um2
     - the same
     - the base's
   * - utilization (cells, taps and macros)
     - 54.15%
     - 54.05%
     - 54.06%
   * - setup, func, ss / tt / ff
     - +0.389 / +2.753 / +3.190 ns
     - +0.392 / +2.734 / +3.199 ns
     - +0.298 / +2.017 / +2.686 ns
   * - hold, func, ss / tt / ff
     - +0.424 / +0.202 / +0.089 ns
     - +0.367 / +0.194 / +0.086 ns
     - +0.367 / +0.194 / +0.086 ns
   * - recovery, func, ss / tt / ff
     - +0.389 ns at ss (the worst setup path)
     - +3.009 / +5.739 / +6.888 ns
     - +3.008 / +5.739 / +6.888 ns
   * - removal, func, ss / tt / ff
     - not recorded
     - +0.403 / +0.204 / +0.124 ns (all at the ``presetn`` side)
     - +0.403 / +0.204 / +0.124 ns
   * - setup and hold, shift, ss
     - +17.02 / +0.495 ns
     - +17.04 / +0.367 ns
     - +17.04 / +0.367 ns
   * - clock, ss: latest and skew (own check, 5% OCV)
     - 4.267 / 0.330 ns
     - 4.123 / 0.283 ns
     - 4.123 / 0.285 ns
   * - clock, tt / ff: latest and skew
     - 2.342 / 0.197, 1.570 / 0.149 ns
     - 2.271 / 0.177, 1.521 / 0.127 ns
     - 2.271 / 0.178, 1.521 / 0.127 ns
   * - power, workload at tt
     - 260.1 mW
     - 259.4 mW
     - 259.4 mW
   * - static drop, VDD / VSS
     - 1.03 / 1.20 mV
     - 1.03 / 1.20 mV
     - 1.03 / 1.20 mV
   * - wire length
     - 5,456,350 um
     - 5,511,156 um
     - 5,545,765 um
   * - spare reach, at most and 95% (limits 800 and 300 um)
     - 739 / 237 um
     - 780 / 242 um
     - the base's cells
   * - ECO changes
     - n/a
     - n/a
     - 83 added, 100 resized, 157 moved, 28 removed (0.315% of 107,777)

The worst setup path of the base at ss is a lane's register-to-register path, from
``u_front.clipped`` to ``u_multiply.low_i_q[23]`` in lane 2 of butterfly 0
(+0.392 ns); the core reset's worst recovery at ss is +3.009 ns, into an
intake presence bit. At 1.4 the worst setup path was that recovery check, at
+0.389 ns. The I/O ECO's worst setup path at ss is the ``ps_ready`` input
path into the output stage's ``read_ptr[3]`` (+0.298 ns against its 5.1 ns
budget at the east edge; +0.388 ns at 1.4), a port path. The worst removal at
every corner is on the ``presetn`` side, which
the repairs serve as at 1.4; the core reset's own removal at ff is +1.080 ns
in the flow's extraction (``make high-fanout``).

The planned trees, by ``make high-fanout`` on the base (the flow's own
extraction, slack in ns at ss / tt / ff in the functional mode):

.. list-table::
   :header-rows: 1

   * - net
     - cells, area, levels
     - recovery
     - removal
     - setup / hold at its other loads
   * - core reset
     - 185, 2,440 um2, 10 (trunk of 2)
     - +2.780 / +5.695 / +6.880
     - +3.216 / +1.714 / +1.080
     - +4.205 / +6.570 / +7.479, +2.888 / +1.425 / +0.853
   * - ``scan_en``
     - 642, 8,312 um2, 14 (trunk of 3)
     - constant in sign-off's modes
     - constant
     - +4.741 / +9.464 / +11.558 against the 20 ns bound, test ports free

The I/O ECO keeps the base's trees cell for cell (``make eco-high-fanout``: 185 and 642 cells, 10 and 14 levels, the core reset's recovery +2.779 ns at ss).

The sign-off's ``rtl`` check rests 1,235 of 31,986 compare points on random
cycles (1,243 at 1.4), mostly the lanes' squarers, which the own equivalence
proof covers. The mutant survivors are those of 1.4.

Both revisions' figures were written to ``runs/signoff.csv`` by run 24 and
committed in the release commit.

After run 24, in its clone: ``make area-table`` with the table's row for the
planned trees (commit ``9b42b4b`` and later; run 24's own check had counted
their 825 cells as unclassified) gave the same total, 919,364.2 um2, with
10,744.1 um2 on that row; ``make handoff`` rebuilt the hand-off views of both
revisions (19 files each), with ``clk``'s mean arrival at the registers at
3.768 / 2.080 / 1.391 ns (ss / tt / ff) in both; and ``make high-fanout``
at ss, tt and ff (commit ``5ffc332`` added tt; run 24's own check timed ss and
ff) gave the tree figures above, the same as the trial clone's report on the
same layout.

Run 25
------

Run 25 ran ``signoff run CONFIG --release -j 15`` in run 24's clone, pulled to
the release commit ``b009f9d``, on run 24's layouts: on the base from 07:23:12
to 08:11:34 UTC (2,902 s) and on the I/O ECO from 08:11:34 to 09:01:16 UTC
(2,982 s), with the record check comparing every figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bonnethead_par: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bonnethead_par_eco: 32 passed; not applicable: rebuilt, levels

Slow checks on the base: ``drc`` 2,882, ``lvs`` 1,512, ``ir`` 906,
``routing`` 900, ``rtl`` 898, ``power`` 814; on the I/O ECO: ``drc`` 2,963,
``lvs`` 1,569, ``rtl`` 997, ``ir`` 971, ``routing`` 958, ``power`` 827. The
hand-off views, the area table and the high-fanout report above were made in
the same clone while the base's run went on.
