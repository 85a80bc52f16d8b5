Run 03: first whole sign-off
============================

The whole ``signoff run signoff/bonnethead_par.toml`` was made on the final
layout of commit ``afee485`` (run 02's flow with the trunk's nets renamed), in
both modes. It took 63 minutes, most of it in DRC (62 minutes at one
thread). A first attempt on the previous commit stopped every check that
reads the final netlist, because the clock trunk gave an inverter and a net
the same name (``clk_trunk_0``); that run was ended and the names fixed.

.. code-block:: text

   PASS  lock design size bench structure coverage grid antenna macros equiv mutants
         parasitics electrical corners placement clocks constrained exceptions sdc routing goals
   ERROR gatesim      10 of 11 items passed: the bench does not build on the final netlist
   ERROR power, ir    the same bench build
   FAIL  crossings    83 crossings with no [[crossing]] entry
   FAIL  slack        recovery/shift/ss_100C_1v60: -1.0925 ns, rst_n to u_engine.u_drain.credits[4]/SET_B
                      setup/shift/ss_100C_1v60: -0.15269 ns, rst_n to u_regs.g_type[3].u_gate.u_cell/GATE
   FAIL  rtl          152 of 10342 registers' next states differ from the RTL
   FAIL  lvs          gds/macros: 1 macros differ from their own GDS files
   FAIL  drc          rule/npc.2: 55 markers
   ERROR record       runs/signoff.csv has no row

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - gatesim, power, ir
     - The bench was being extended while the run started, and that copy
       named a signal inside the design, which a netlist does not have.
     - The bench keeps to the ports; the next run takes the finished copy.
   * - crossings
     - No entry was listed yet. The drafts matched the design's plan: two
       synchronized handshake levels, the data held under them, the core's
       reset state and the two reset ports.
     - Six ``[[crossing]]`` entries with their reasons.
   * - slack, shift
     - In test mode each reset port drives its flip-flops through the bypass,
       10,000 loads, and the shift constraints timed that as a path.
     - The tester holds both resets inactive through shift; the shift
       constraints now say so by case analysis.
   * - rtl
     - No partner was found for ``pipe_valid[15]`` of the address pipeline
       and for the four clip-count bits ``clipped_cycle``, so they started
       free and every register they feed differed.
     - Listed under ``[[retimed]]``. The equivalence checker proves the
       routed netlist equal to the RTL (``make equiv``, 36 s).
   * - lvs
     - The SRAM's LEF names no FOREIGN cell, so the stream-out drew its LEF
       abstract in place of the kit's layout.
     - The stream-out takes every macro from the kit's GDS.
   * - drc
     - All 55 markers sit on ``and2_0`` cells: its implant breaks npc.2
       against most neighbours, decap cells included.
     - ``and2_0`` joins the cells kept out of synthesis and repair.
   * - record
     - No recorded figures yet.
     - The next whole run is made with ``--record``.

Figures of this run: setup slack in functional mode +0.20 ns at ss, hold
+0.099 ns, clock checks passed at every corner, cell area 946,330 um2 on a
core of 8,610,800 um2, 83,062 synthesized cells. Density rules of the DRC deck
were not checked.
