Runs 12 and 13: release 1.1
===========================

Run 12 is ``make signoff RECORD=--record`` from a clean clone of commit
``f5f2b21`` with an empty ``build/`` folder. It started at 06:34 UTC and
ended at 08:19 UTC (105 minutes, make exit 0), and its figures were committed
as ``runs/signoff.csv`` in ``7a76474``. Run 13 is ``signoff run --release``
on both configurations, one after the other, in the same clone at
``7a76474``, with the layouts of run 12.

.. code-block:: text

   own-checks: 23 passed, 0 failed
   SIGNOFF PASS bonnethead_par: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bonnethead_par_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: own checks exit 0, base exit 0, ECO exit 0

Run 13 ran ``signoff run CONFIG --release -j 15`` on the base from 08:44 to
09:34 UTC and on the ECO from 09:34 to 10:29 UTC, with the record check
comparing every figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bonnethead_par: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bonnethead_par_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``drc`` check took 2,971 s (base) and 3,298 s (ECO) in run 13, against
2,845 and 2,850 s in run 12.

The base's figures equal those of run 11 to the last digit, since the flow
repeats exactly. The ECO's figures are those of its rebuild with the repair's
10% slew margin (``db828f7``), which passed ``electrical`` here.

Power
-----

Workload power at tt_025C_1v80, as the ``power`` check measures it (goal at
most 273.8 mW, 10% below 1.0):

.. list-table::
   :header-rows: 1

   * - revision
     - 1.0 (run 07, ``fea4c4d``)
     - 1.1 (run 12, ``f5f2b21``)
   * - base
     - 304.3 mW
     - 269.0 mW (-11.6%)
   * - I/O ECO
     - 304.3 mW
     - 269.0 mW (-11.6%)

By kind, from ``scripts/power_breakdown.py`` on the base's per-instance
report (mW, without the 48 mW that the specification assumes for the SRAMs):

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - SRAMs, Liberty part
     - 12
     - 71.4
     - 12
     - 71.4
   * - flip-flops
     - 10,359
     - 58.6
     - 10,407
     - 45.4
   * - clock tree
     - 1,064
     - 27.2
     - 1,164
     - 25.1
   * - clock gates
     - 16
     - 0.05
     - 27
     - 0.09
   * - timing-repair buffers (``rebuffer``)
     - 19,416
     - 42.1
     - 17,979
     - 37.9
   * - slew, capacitance, fanout, hold, port and antenna repair
     - 1,509
     - 2.9
     - 1,545
     - 2.6
   * - logic rebuilt by the repair (``remap``)
     - 34,824
     - 20.9
     - 23,923
     - 13.0
   * - other synthesized logic
     - 53,530
     - 33.1
     - 60,507
     - 25.4
   * - total, cells and SRAM Liberty
     - 
     - 256.3
     - 
     - 221.0

By unit (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
   * - clip and twiddle lanes (32)
     - 96.6
     - 68.8
   * - banks, SRAMs included (8)
     - 63.2
     - 62.3
   * - clock tree
     - 27.2
     - 25.1
   * - address generator
     - 8.8
     - 9.1
   * - butterflies (4)
     - 7.8
     - 8.7
   * - write crossbar
     - 5.4
     - 7.3
   * - read crossbar
     - 5.5
     - 5.2
   * - twiddle unit, SRAMs aside
     - 4.7
     - 4.6
   * - twiddle and intake SRAMs (4)
     - 25.3
     - 25.4
   * - intake, presence bits included
     - 5.7
     - 0.5
   * - output stage
     - 3.0
     - 0.9
   * - sequencer, registers, APB and the rest
     - 3.2
     - 3.2

The lanes' saving is the gated and isolated clip fronts. The presence bits
(5.2 to 0.01 mW) and the output buffer (3.0 to 0.9 mW) are the other gated
groups. The crossbars and butterflies moved a little with the repair.

Clock
-----

27 clock gates (16 at 1.0) gate 3,024 of the 10,407 flip-flops. From
``make clock-check`` on both layouts (func mode, clk):

.. list-table::
   :header-rows: 1

   * - corner
     - base latest / earliest / skew
     - ECO latest / earliest / skew
     - limits
   * - ss_100C_1v60
     - 4.328 / 3.766 / 0.562 ns
     - 4.327 / 3.766 / 0.560 ns
     - 4.5 ns, 0.6 ns
   * - tt_025C_1v80
     - 2.345 / 2.072 / 0.273 ns
     - 2.344 / 2.072 / 0.272 ns
     -
   * - ff_n40C_1v95
     - 1.548 / 1.369 / 0.179 ns
     - 1.548 / 1.369 / 0.179 ns
     -

The latest pin at ss is a register's (``u_engine.u_twiddle.fold_i``), 172 ps
inside the 4.5 ns limit (22 ps at 1.0). The skew at ss, between the intake
SRAM's clock pin and that register, is 38 ps inside its limit. The check
reads the flow's parasitics and takes the latest pin's late arrival and the
earliest pin's early arrival, each with the 5% OCV derate, so it is a bound.
The sign-off command's own figure for the registers' clock pins, without
derates, spreads from 3.713 to 4.106 ns at ss (``clock_skew_ns`` 0.393 ns);
it judges only the port registers' skew against the budgets (0.117 ns at ss,
at most 0.5).

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - I/O ECO
   * - setup, func, ss / tt / ff
     - +0.244 / +2.811 / +3.234 ns
     - +0.244 / +2.072 / +2.717 ns
   * - hold, func, ss / tt / ff
     - +0.335 / +0.163 / +0.096 ns
     - +0.335 / +0.163 / +0.096 ns
   * - setup and hold, shift, ss / ff
     - +17.08 and +0.449 / +18.57 and +0.100 ns
     - +17.08 and +0.450 / +18.57 and +0.100 ns
   * - worst ``ps_ready`` link at ss
     - +1.191 ns
     - +0.480 ns
   * - cells, synthesized and placed
     - 84,461 and 115,656
     - 115,685 placed
   * - ECO changes (goal at most 2%)
     -
     - 69 added, 108 resized, 128 moved (0.264%), 42 removed
   * - utilization (outline unchanged)
     - 53.85%
     - 53.86%
   * - static drop, worst rail
     - 1.212 mV (0.067%)
     - 1.212 mV
   * - DRC, LVS, antennas, router violations
     - clean (deck 2,845 s)
     - clean (deck 2,850 s)

Five worst setup endpoints, func, ss_100C_1v60, both revisions (one
multiplier's rounding register, from its high partial product
``high_i_q[6]``):

.. code-block:: text

   +0.244  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[18]
   +0.264  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[17]
   +0.292  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[10]
   +0.336  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[13]
   +0.368  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[11]

Five worst hold endpoints, func, ff_n40C_1v95, base (the ECO's are the same
within 1 ps):

.. code-block:: text

   +0.100  u_engine.u_addr_gen.pipe_body[10][22] (SCD, from pipe_body[9][22])
   +0.104  u_engine.g_bank[7].u_bank.rd_row_q[1]
   +0.110  u_engine.u_addr_gen.pipe_body[5][15]
   +0.111  u_engine.u_addr_gen.pipe_body[8][8]
   +0.111  u_engine.g_butterfly[0].g_lane[2].u_lane.u_front.fraction[0] (SCD)

The block's worst hold figure, +0.096 ns at ff, is the removal check of
``u_apb.settle[0]`` against the APB reset synchronizer's release
(``u_apb_reset.stage2``), in pclk.

Mutants
-------

The ``mutants`` check passed (93% of the general draw and 95% of the control
draw caught), with three survivors:

.. code-block:: text

   survivor 13 (all): rtl/par_lane.sv:53: u_engine.g_butterfly[0].g_lane[0].u_lane.clip_after[3] stuck at 1
   survivor 21 (all): rtl/par_sync.sv:14: u_regs.u_req_sync.q is never reset
   survivor 102 (control): rtl/par_lane.sv:64: u_engine.g_butterfly[0].g_lane[2].u_lane.in_reset stuck at 1

Survivors 13 and 102 came with the 1.1 RTL and were already in run 11, whose
record missed them. Both keep a lane's front gate open, which changes only
power; the command's proof that they change no output did not finish on a
design of this size. The testbench is locked, and no port shows them, so the
answer is a unit test of the lane's gate (``make gating-check``, commit
``2be682a``, after this release's content), which counts the gated clock's
edges against its own model of the window. Sign-off's ``faults`` check plants
both faults and each fails it (``signoff run ... --only faults``: 2 of 2
passed). Survivor 21 is the unobservable one listed since 1.0.

Open
----

The skew at ss has 38 ps of margin. The density rules are left to the chip.
The ``drc`` check took 47 to 55 minutes here, against the deck's 135-minute
time-out; by the slower machine's factor (1.78, run 09) that would be about
85 to 98 minutes there, which no run has measured.
