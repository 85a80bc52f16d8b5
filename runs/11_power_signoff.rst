Run 11: whole sign-off of the 1.1 content
=========================================

``make signoff RECORD=--record`` was run from a clean checkout of commit
``859dae3`` (the gated RTL, the 0.3 ns route margin, the ECO's tree held in
place and the power goal) with an empty ``build/`` folder. It started at
03:47 UTC and ended at 05:51 UTC (124 minutes), with the ECO's run failing (make exit 2). It is the
first whole sign-off of that content, not a release: ``--release`` was not
run.

.. code-block:: text

   own-checks: 23 passed, 0 failed
   SIGNOFF PASS bonnethead_par: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL bonnethead_par_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (run 09)
     - this run
   * - power in the workload, tt_025C_1v80 (goal at most 273.8 mW)
     - 304.3 mW
     - 269.0 mW
   * - of which SRAMs (Liberty and 4 mW each)
     - 119.4 mW
     - 119.4 mW
   * - current a rail at 1.8 V
     - 169 mA
     - 149 mA
   * - static drop, worst rail
     - 1.213 mV (0.067%)
     - 1.212 mV (0.067%)
   * - setup, func, ss / tt / ff
     - +0.574 / +2.632 / +3.081 ns
     - +0.244 / +2.811 / +3.234 ns
   * - hold, func, ss / tt / ff
     - +0.426 / +0.198 / +0.104 ns
     - +0.335 / +0.163 / +0.096 ns
   * - clk latest pin and skew, ss / tt / ff (``make clock-check``)
     - 4.475 and 0.375 / 2.438 and 0.179 / 1.599 and 0.099 ns
     - 4.328 and 0.562 / 2.345 and 0.273 / 1.548 and 0.179 ns
   * - clock gates and gated flip-flops
     - 16 and 512
     - 27 and 3,024 of 10,407
   * - cells, synthesized and placed (taps, fill and decap aside)
     - 82,819 and 120,811
     - 84,461 and 115,656
   * - utilization
     - 54.06%
     - 53.85%
   * - DRC check
     - 3,412 s
     - 3,172 s

The latest clock pin is now a register's (``u_engine.u_twiddle.fold_i``),
172 ps inside the 4.5 ns limit at ss; the skew (0.562 ns, between the intake
SRAM's clock pin and that register) is 38 ps inside its 0.6 ns limit.
Utilization stays inside 54% within 0.5 points, so the outline is unchanged.

Power by kind (``scripts/power_breakdown.py``, mW; 48 mW of SRAMs on top):

.. list-table::
   :header-rows: 1

   * - kind
     - 1.0 (run 07)
     - this run
   * - SRAMs, Liberty part
     - 71.4
     - 71.4
   * - flip-flops
     - 58.6
     - 45.4
   * - clock tree and gates
     - 27.3
     - 25.2
   * - repair buffers (rebuffer, slew, hold, ports, antennas)
     - 45.0
     - 40.6
   * - logic rebuilt by the repair
     - 20.9
     - 13.0
   * - other synthesized logic
     - 33.1
     - 25.4
   * - total, cells and SRAM Liberty
     - 256.3
     - 221.0

Power by unit (mW): lanes 96.6 to 68.8, banks 63.2 to 62.3, clock tree 27.2
to 25.1, address generator 8.8 to 9.1, butterflies 7.8 to 8.7, write crossbar
5.4 to 7.3, read crossbar 5.5 to 5.2, twiddle unit 4.7 to 4.6, output stage
3.0 to 0.9, intake (presence bits) 5.7 to 0.5; the SRAMs of the twiddle and
intake units are unchanged at 6.2 to 6.6 each.

Five worst setup endpoints, func, ss_100C_1v60 (all in one multiplier's
rounding register, from its high partial product):

.. code-block:: text

   +0.244  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[18]
   +0.265  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[17]
   +0.292  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[10]
   +0.336  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[13]
   +0.368  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.round_i[11]

Five worst hold endpoints, func, ff_n40C_1v95:

.. code-block:: text

   +0.100  u_engine.u_addr_gen.pipe_body[10][22] (SCD)
   +0.104  u_engine.g_bank[7].u_bank.rd_row_q[1]
   +0.110  u_engine.u_addr_gen.pipe_body[5][15]
   +0.111  u_engine.u_addr_gen.pipe_body[8][8]
   +0.111  u_engine.g_butterfly[0].g_lane[2].u_lane.u_front.fraction[0] (SCD)

The block's worst hold figure, +0.096 ns at ff, is on a path outside these
functional endpoints of ``clk``.

I/O ECO revision
----------------

The ECO, rebuilt from the new base by its script (with the tree's cells held
in place, run 10), drew 269.0 mW, met its port budgets (setup ss/tt/ff
+0.244 / +1.933 / +2.619 ns, the worst an internal path again; hold +0.335 /
+0.163 / +0.096 ns), changed 77 + 95 + 149 of the base's 115,658 cells
(0.278%, goal at most 2%) and passed the frozen table, DRC (3,464 s) and LVS.
It failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 511 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst _078398_/A2 0.7547 ns (at most 0.75), rebuffer79844/A 0.7546 ns (at most 0.75)

The five pins hang on one net that the ECO's repair had buffered
(``rebuffer79844`` is one of its cells): its estimate on global routes put the
slew just under the limit, and extraction 4.7 ps over. The repair hook now
repairs slew with a 10% margin (commit ``db828f7``). The ECO rebuilt with it
changed 68 + 108 + 128 cells and passed ``electrical``, ``slack`` and
``frozen`` (``signoff run ... --only electrical,slack,frozen``), and its own
checks (floorplan, route, equivalence, clock tree, scan, four-state, frozen
grid) passed. Its whole sign-off has not been run again, so its figures in
``runs/signoff.csv`` are those of this run and will be written anew.

Open
----

``signoff run --release`` has not been run on this content; until it passes,
1.1 is not a release. The skew at ss has 38 ps of margin. The ECO's whole
sign-off after the slew fix is still to run.
