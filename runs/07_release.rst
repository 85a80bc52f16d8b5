Run 07: release 1.0
===================

``make signoff RECORD=--record`` was run from a clean checkout of commit
``fea4c4d`` with an empty ``build/`` folder, at eight threads. It rebuilt the
base from synthesis to GDS and views (231 s), the I/O ECO revision from the
base's final database (105 s), ran the own checks on both layouts, and then
the whole sign-off command on ``signoff/bonnethead_par.toml`` and on
``signoff/bonnethead_par_eco.toml``, with ``--record``. It started at
16:25 UTC and ended at 18:50 UTC (145 minutes), with exit 0.

Verdicts
--------

.. code-block:: text

   own-checks: 23 passed, 0 failed
   SIGNOFF PASS bonnethead_par: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bonnethead_par_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: own checks exit 0, base exit 0, ECO exit 0

The own checks were ``model``, the floorplan, route and clock checks with
their checks on bad inputs, ``equiv``, the scan shift through all eight
chains, the four-state checks on the RTL and the netlist, and the same
checks of the ECO's layout with the frozen-grid check and its self-test.

The command was not run with ``--release``: each whole run takes about 70
minutes, most of it in DRC at one thread, and a second pair of runs did not
fit the time left. Its verdict is therefore not recorded.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - +0.574 / +2.632 / +3.081 ns
   * - hold slack, func, ss / tt / ff
     - +0.426 / +0.198 / +0.104 ns
   * - setup slack, shift, ss / tt / ff
     - +16.952 / +17.966 / +18.416 ns
   * - hold slack, shift, ss / tt / ff
     - +0.497 / +0.198 / +0.104 ns
   * - clk mean arrival at the registers, ss / tt / ff (sign-off)
     - 4.062 / 2.291 / 1.517 ns
   * - clk insertion (latest) and skew, ss / tt / ff (``make clock-check``)
     - 4.478 and 0.378 / 2.440 and 0.180 / 1.600 and 0.100 ns
   * - pclk insertion and skew, ss / tt / ff
     - 0.827 and 0.009 / 0.463 and 0.006 / 0.313 and 0.005 ns
   * - die and core
     - 5,163.96 x 1,629.28 um (8,413,537 um2), core 5,143.72 x 1,607.52 um
   * - utilization (cells, taps and macros over the core)
     - 54.06% (sign-off and ``make check-floorplan``)
   * - east reserve
     - 50,680 of its 50,680 sites free, taps aside
   * - cells
     - 82,819 synthesized; 120,828 placed logic cells, taps, fill and decap aside
   * - cell area (taps, fill and decap aside)
     - 977,511 um2
   * - power in the workload
     - 304.3 mW (macros 119.4 mW), 169 mA a rail at 1.8 V
   * - static drop, VDD / VSS
     - 0.80 mV (0.045%) / 1.21 mV (0.067%)
   * - worst SRAM input slew, ss (router's extraction)
     - 0.142 ns at ``u_engine.g_bank[1].u_bank.u_sram.u_macro/addr0[4]``, limit 0.2 ns
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
   * - symbol period at ``ITER`` 32
     - 210,568 clocks

The clock-check's insertion is the latest arrival at any clock pin, which is
an SRAM's clock pin behind its own buffer (4.478 ns at ss, 22 ps inside the
4.5 ns limit). That margin is thin and is listed as a weakness below.

Five worst setup endpoints, func, ss_100C_1v60:

.. code-block:: text

   +0.574  u_engine.g_butterfly[0].g_lane[3].u_lane.u_multiply.high_i_q[24]   lane multiplier
   +0.578  u_engine.g_butterfly[0].g_lane[3].u_lane.u_multiply.high_i_q[26]   lane multiplier
   +0.593  u_engine.g_butterfly[0].g_lane[3].u_lane.u_multiply.high_i_q[25]   lane multiplier
   +0.607  u_engine.g_butterfly[0].g_lane[3].u_lane.u_multiply.low_i_q[26]    lane multiplier
   +0.610  u_engine.g_butterfly[1].g_lane[1].u_lane.u_multiply.high_i_q[20]   lane multiplier

Five worst hold endpoints, func, ff_n40C_1v95:

.. code-block:: text

   +0.104  u_intake.u_i0.rdata1[8]                               intake, SRAM read capture
   +0.107  u_engine.u_addr_gen.rd_sel_delay[4][9]                address generator
   +0.117  u_engine.u_addr_gen.rd_sel_delay[4][14]               address generator
   +0.117  u_engine.u_addr_gen.pipe_body[10][38]                 address generator
   +0.117  u_engine.g_butterfly[0].g_lane[0].u_lane.delay_i[3][9]   lane delay line

ECO revision
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff
     - +0.573 / +2.214 / +2.836 ns
   * - hold slack, func, ss / tt / ff
     - +0.426 / +0.198 / +0.104 ns
   * - setup slack, shift, ss / tt / ff
     - +16.951 / +17.966 / +18.415 ns
   * - hold slack, shift, ss / tt / ff
     - +0.497 / +0.198 / +0.104 ns
   * - port budgets (mapper 4.2 ns, pulse shaper 5.1 ns)
     - met in sign-off's ``slack`` check; worst link port +0.40 ns at ss in the router's extraction (``ps_data[17]``)
   * - clk mean arrival, ss / tt / ff (sign-off)
     - 4.062 / 2.292 / 1.517 ns
   * - clk insertion (latest) and skew, ss / tt / ff (``make clock-check``)
     - 4.471 and 0.371 / 2.436 and 0.177 / 1.598 and 0.098 ns
   * - ``[frozen]`` against the base's final layout
     - ports, clock tree, logic, pins, pin order, outline and met5 unchanged, 35 pins excepted
   * - cells added, resized, moved, removed (sign-off)
     - 91, 82, 68, 43 of 120,828
   * - changed cells (added + resized + moved)
     - 241, 0.199% against the 2% bound (goal ``eco_changed_cells_pct``)
   * - nets rerouted
     - 1,095
   * - the script's own count
     - 90 added, 82 resized, 68 moved, 43 removed
   * - supply wiring and SRAM places (``make check-frozen-grid``)
     - equal to the base's (82,983 VDD and 83,103 VSS segments, 12 SRAMs)
   * - utilization, east reserve
     - 54.07%; 44 cells in the reserve, 50,320 of 50,680 sites free
   * - cell area
     - 978,071 um2
   * - power, static drop VDD / VSS
     - 304.3 mW; 0.80 mV / 1.21 mV, as the base
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0

The five worst setup endpoints at ss and hold endpoints at ff are the base's
(the same lane multipliers at +0.573 to +0.610 ns, and the same intake and
address-generator registers at +0.104 to +0.117 ns), since the ECO changed
only the links' cones.

Hand-off
--------

``make handoff`` was run in the working tree on builds of the same commit
and wrote 16 views for each revision (GDS, LEF, three Liberty files, two
netlists, three SPEF files and six SDC files), each SDC read back in a plain
timing session, in 122 s.

Notes and weaknesses
--------------------

* The DRC run leaves the SRAMs' insides unchecked (the kit's black boxes) and
  does not check density, which the chip checks after its own fill.
* The RTL check of the base rests 1,234 of 31,836 compare points on random
  runs: the lanes' squarers and multipliers (1,136), the twiddle write-back
  (66), a few registers of the address generator and ``clipped_cycle[1]``.
  ``make equiv`` proves the routed netlists of both revisions equal to the
  RTL.
* Two mutants survive. ``u_regs.u_req_sync.q`` without reset cannot be seen at
  the ports after the specified reset of 160 ns. In ``par_sequencer`` the
  mutant that forces ``if (phase_end)`` in the load state true for the
  ``pass`` register is equivalent: ``pass`` changes only in the pass state,
  and every exit from it sets ``pass`` to 0, so ``pass`` is already 0 during
  every load. No test can kill it.
* Power, drop and the slack of paths through the SRAMs rest on the SRAMs'
  typical-only Liberty, and the drop is fed over the block's met5 pins as
  ideal sources, so it is the block's share only.
