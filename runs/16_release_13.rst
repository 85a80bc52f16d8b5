Runs 16 to 18: release 1.3, the metal revision
==============================================

Release 1.3 changes ``CLIP_COUNT`` to the last iteration's count and adds
``STATUS.DONE``, in the metal layers of the I/O revision of release 1.2
(specification, section Metal revision). Run 16 is ``make signoff
RECORD=--record`` from a clean clone of commit ``1c855e6`` with an empty
``build/`` folder; run 17 is ``signoff run --record`` on run 16's layouts at
``915398d``, after a testbench fix; run 18 is ``signoff run --release`` at
``e564372``, the release commit.

Run 16
------

Run 16 started at 18:49 UTC. ``make start`` rebuilt release 1.2 from commit
``110c2f5`` in ``build/start`` and checked the I/O revision's final DEF:

.. code-block:: text

   build/start/build/bonnethead_par_eco/final/bonnethead_par.def: OK

The metal stage then made the metal revision (``make metal``, 310 s with the
start), and all 26 own checks passed, among them the equivalence proof of the
routed netlist against the RTL (2,709 s), the scan shift through all eight
chains, the four-state check of the netlist, the spare check with the patch
and the own mutants of the new logic (11 of 11 caught):

.. code-block:: text

   own-checks: metal passed (310 s)
   own-checks: metal-mutants passed (8 s)
   own-checks: compare-cones passed (27 s)
   own-checks: compare-cones-metal passed (27 s)
   own-checks: metal-clock-check passed (106 s)
   own-checks: metal-equiv passed (2709 s)
   own-checks: metal-scan-check passed (5 s)
   own-checks: metal-check-spares passed (6 s)
   own-checks: 26 passed, 0 failed

The sign-off command started at 19:45 UTC. It had passed 27 checks when
``gatesim`` failed on the new testbench run:

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 489 s
           fail final/test=clip_count,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL
           @2938380.3 ns: scan_out 80 with no scan chains

The ``clip_count`` run checked that ``scan_out`` stays low during its scan
shift, which holds for the RTL, where ``scan_out`` is tied low, and not for
the routed netlist, which shifts its eight chains out on it. The check was a
fault of the test, not of the layout, and was taken out (``915398d``); the
shift, the reset after it and every check of ``CLIP_COUNT`` and ``DONE``
stay. The gate-level run then passed 22 of 22 on the same layout
(``signoff run --only gatesim``), and run 16 was stopped at 20:06 UTC, with
``drc`` and ``lvs`` still running. The top of run 16's log holds the last
lines of a trial run of ``4dc8a6e`` whose folder was removed under it; those
lines are not run 16's.

Run 17
------

Run 17 ran ``signoff run signoff/bonnethead_par_metal.toml -j 15 --record``
in run 16's clone, pulled to ``915398d``, on run 16's layouts (the metal
revision's final DEF is byte for byte the one that the working tree's build
gave, SHA-256 ``88710e40...b3894765``). It started at 20:11 UTC and ended at
20:55 UTC (44 minutes):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 28 s
   PASS  gatesim      22 of 22 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  frozen       7 of 7 items passed, 503 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          7 of 7 items passed, 860 s
   PASS  lvs          10 of 10 items passed, 1421 s
   PASS  drc          ... 2604 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bonnethead_par_metal: 31 passed; not applicable: rebuilt, levels, record

Its figures were committed as ``runs/signoff.csv`` in ``e564372``, the
release commit of 1.3. The ``[frozen]`` items against the I/O revision's
final layout of release 1.2:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``base_layers``
     - 0 changes: every cell, tap and fill cell in its place, with its master
   * - ``pins``, ``pin_order``, ``outline``
     - 0 changes each
   * - ``clock_tree``
     - 0 changes beyond the two new sinks that ``except`` lists
       (``spare_16_dfrtp_1_0``, ``spare_22_dfrtp_1_0``)
   * - ``layer/met5``
     - 0 changes: straps, vias and fill
   * - ``listed``
     - every ``except`` name matches a change
   * - figures
     - 0 cells added, removed, resized or moved; 68 nets rerouted

The command counts 68 rerouted nets where ``make metal-report`` counts 67
with other wiring; the sign-off's count is the one given. Against release
1.2's I/O revision (run 14):

.. list-table::
   :header-rows: 1

   * - figure
     - I/O revision 1.2 (run 14)
     - metal revision 1.3 (run 17)
   * - setup, func, ss / tt / ff
     - +0.440 / +2.110 / +2.774 ns
     - +0.440 / +2.110 / +2.774 ns
   * - hold, func, ss / tt / ff
     - +0.463 / +0.223 / +0.102 ns
     - +0.463 / +0.223 / +0.102 ns
   * - setup and hold, shift, ss
     - +17.07 / +0.497 ns
     - +17.07 / +0.497 ns
   * - clock, ss: latest and skew (own check, 5% OCV)
     - 4.275 / 0.425 ns
     - 4.276 / 0.426 ns
   * - clock, tt / ff: latest and skew
     - 2.326 / 0.240, 1.569 / 0.197 ns
     - 2.329 / 0.243, 1.571 / 0.199 ns
   * - power, workload at tt
     - 271.8 mW
     - 271.8 mW (goal 273.8)
   * - static drop, VDD / VSS
     - 0.80 / 1.21 mV
     - 0.80 / 1.21 mV
   * - wire length
     - 5,779,690 um
     - 5,784,254 um
   * - utilization, placed cells
     - 54.23%, 121,795
     - 54.23%, 121,795
   * - synthesized cells
     - 84,461 (1.2 RTL)
     - 84,288 (1.3 RTL, files.synth)

The worst paths of the block are those of 1.2; the changed paths have more
room than they. Slow checks of run 17, in seconds: ``drc`` 2,604, ``lvs``
1,421, ``routing`` 939, ``rtl`` 860, ``ir`` 832, ``power`` 722, ``clocks``
682. The ``rtl`` check again rests 1,233 of 31,986 compare points (the lanes'
squarers) on random cycles, which the own equivalence proof of run 16
covers. The sign-off's mutation draw (30 mutants, 28 caught, the two
survivors of 1.1 and 1.2) did not land on the new lines, which the own
``metal-mutants`` covers; line coverage is 941 of 943, the two lines left
being the sequencer's unreachable default state, as before.

Beside run 17, ``make ci`` ran on a clean clone of ``915398d`` at the lowest
CPU priority with an empty home folder: 33 passed, 0 failed.

Run 18
------

Run 18 ran ``signoff run signoff/bonnethead_par_metal.toml --release -j 15``
in the same clone at ``e564372``, on run 16's layouts, from 21:01 to 21:48 UTC
(47 minutes), with the record check comparing every figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 2806 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bonnethead_par_metal: 32 passed; not applicable: rebuilt, levels

Trials before run 16
--------------------

Each trial ran the metal stage in the working tree and ``signoff run --only``
with the groups named, and each changed the patch or the stage:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - change
   * - first patch, plain incremental route
     - ``equiv`` failed on ``rsp_rdata[5]``: a refused write to ``STATUS``
       returned ``clip_done`` in bit 5
     - bit 5 gated by the read data's block term (``_002484_``)
   * - same
     - ``electrical``: ``step_clip``'s flip-flop drove a 440 um branch to
       cluster 19 (137.8 fF, limit 115.4; 1.786 ns slew)
     - the first cycle of a clip pass built on cluster 22 beside ``step_clip``
   * - same
     - all checked groups pass; the router moved 60 nets that the patch did
       not touch, among them a gated clock leaf
     - every other net held as special wires in a routing session of its own
   * - held route
     - 5 violations left at three spare clusters, where held wires block the
       pins
     - held nets within 0.5 um of a violation freed, the window doubling
       each round: 26 to 28 nets, 0 violations
   * - same
     - own route check: setup -3.67 ns in the routing sessions
     - ``::clock_tree_built`` set before the constraints are read
   * - same
     - ``clocks``: 154.7 ps slew at tt on ``clknet_leaf_313_clk_tap``, which
       gained a 131 um branch to ``clip_done`` (limit 150)
     - ``clip_done`` on cluster 16, 11 um from ``clknet_leaf_398_clk_tap``
   * - same
     - ``electrical``: ``cmd_write`` (1.45 ns), ``clip_done`` (1.09 ns) and the
       restart (0.96 ns) driven across clusters
     - the strobe built on cluster 1, a drive-4 buffer on each net between
       clusters, and a repeater on cluster 18
   * - ``1c855e6``
     - ``frozen``, ``equiv``, ``slack``, ``electrical``, ``clocks`` pass
     - run 16

The patch
---------

From ``metal-report`` and ``metal-check-spares`` on run 16's layout. The 18
used spares and the one cell tied off:

.. code-block:: text

   spare_1_nor2_1_0    spare_1_nand2_1_0   spare_1_buf_4_0     spare_1_a21oi_1_0   spare_1_nor2_1_1
   spare_16_dfrtp_1_0  spare_16_nand2_1_0  spare_16_nand2_1_1  spare_16_buf_4_0    spare_16_inv_4_0
   spare_18_buf_4_0
   spare_19_inv_1_0    spare_19_nand2_1_0  spare_19_buf_4_0
   spare_22_dfrtp_1_0  spare_22_inv_1_0    spare_22_nor2_1_0   spare_22_buf_4_0
   tied rebuffer6611 (input on spare_16_lo)

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - left
   * - ``dfrtp_1``
     - 2
     - 66
   * - ``nand2_1``
     - 4
     - 98
   * - ``nor2_1``
     - 3
     - 99
   * - ``a21oi_1``
     - 1
     - 67
   * - ``o21ai_1``, ``mux2_1``, ``xor2_1``
     - 0
     - 68 each
   * - ``inv_1`` / ``inv_4``
     - 2 / 1
     - 66 / 33
   * - ``buf_1`` / ``buf_4``
     - 0 / 5
     - 68 / 29
   * - ``diode_2``
     - 0
     - 136

.. code-block:: text

   route_diff: 67 nets with other wiring, 39 of them touched by the patch
   route_diff: 28 nets rerouted that the patch did not touch: _001100_ _002581_ ...
   route_diff: wire: 12012.6 um on the rerouted nets, against 7444.3 um before, +4568.4 um
   route_diff: routing layers of the rerouted nets: met1 met2 met3 met4
   route_diff: fill on met1: 18432 shapes before, 18432 after, 0 taken out, 0 put in
   route_diff: fill on met2: 457923 shapes before, 457962 after, 75 taken out, 114 put in
   route_diff: fill on met3: 413903 shapes before, 413701 after, 461 taken out, 259 put in
   route_diff: fill on met4: 512724 shapes before, 511923 after, 4388 taken out, 3587 put in
   route_diff: fill on met5: 263848 shapes before, 263848 after, 0 taken out, 0 put in

The 39 touched nets are the 18 new ones (``eco_*``), the nets that gained a
load (``cmd_write``, ``_000903_``, ``_000905_``, ``_000910_``, ``_001391_``,
``_002484_``, ``_002486_``, ``net11717``, ``step_clip``, the two clock leaves
and two reset branches), the nets that lost one (the tree of ``starting``:
``net22856``, ``net6602``, ``net6603``) and the five clusters' tie nets. One
of them, ``net6603``, is left with its driver alone and has no wire. The
vias of the rerouted nets are ``L1M1_PR`` (mcon), ``M1M2_PR`` (via),
``M2M3_PR`` (via2) and ``M3M4_PR`` (via3); none is on via4. The 19 inputs
of the count's old clear took the restart (12) and its complement (7).

Slack on the paths into the registers that the patch changed or made
(``make metal-paths`` on run 17's timing tables), against the block's worst
(+0.440 ns setup at ss, +0.102 ns hold at ff):

.. code-block:: text

   ss_100C_1v60 setup spare_16_dfrtp_1_0 (clip_done)         +4.039 ns  from u_regs.cmd_addr[9]
   ss_100C_1v60 setup spare_22_dfrtp_1_0 (clip_pass_q)       +7.586 ns  from u_engine.u_sequencer.step_clip
   ss_100C_1v60 setup u_engine.u_sequencer.clip_count[*]     +2.557 ns  from u_engine.u_sequencer.clipped_cycle[0]
   ss_100C_1v60 setup u_engine.u_sequencer.count_carry       +2.593 ns  from u_engine.u_sequencer.clipped_cycle[0]
   ss_100C_1v60 setup u_regs.rsp_rdata[5]                    +0.959 ns  from u_regs.cmd_addr[9]
   ff_n40C_1v95 hold  spare_16_dfrtp_1_0 (clip_done)         +0.310 ns  from spare_16_dfrtp_1_0
   ff_n40C_1v95 hold  spare_22_dfrtp_1_0 (clip_pass_q)       +0.299 ns  from u_engine.u_sequencer.step_clip
   ff_n40C_1v95 hold  u_engine.u_sequencer.clip_count[*]     +0.274 ns  from u_engine.u_sequencer.count_carry
   ff_n40C_1v95 hold  u_engine.u_sequencer.count_carry       +0.304 ns  from u_engine.u_sequencer.clip_count[8]
   ff_n40C_1v95 hold  u_regs.rsp_rdata[5]                    +0.368 ns  from u_regs.rsp_rdata[5]

``rsp_rdata[5]`` lost 0.82 ns of setup at ss against run 14 (+1.777 ns),
from the AOI21 and NOR2 added to its path; the count's setup paths are
within 20 ps of run 14's.

Open
----

- ``make signoff`` was not seen to pass in one call: run 16 passed its own
  checks and failed ``gatesim`` on a fault of the new test, and run 17 gave
  the sign-off's pass on the same layouts with the test fixed.
- The router moved 28 nets that the patch did not touch, at the five places
  where the held wires left a spare's pins no way in; every other net kept
  its wires. met1 to met4 were filled again over the whole die: 75, 461 and
  4,388 fill shapes on met2, met3 and met4 differ from the start, and where
  they lie was not checked against the rerouted nets.
- The two new flip-flops are not on a scan chain (specification, section
  Metal revision), so their faults and those of the nets that only they read
  are reached by scan only through the count and ``rsp_rdata[5]``.
- ``presetn`` in mid-read of ``CLIP_COUNT`` (review finding M1) is
  documented but not simulated. In the ``clip_count`` run, case a rests on
  the update coming a fixed number of cycles after ``ps_last``, and the
  shadow of ``DONE`` accepts either value from a symbol's first sample to
  20 cycles after its last.
- The own equivalence proof took 2,709 s of its 3,600 s budget on the metal
  revision, whose patch the synthesis hints do not describe; a larger patch
  may need a larger budget.
- As at 1.2: the power goal holds with 2.0 mW of margin; two of the three
  surviving mutants are caught by ``make gating-check`` and the planted
  faults, one is unobservable after the specified reset; the ``rtl`` check
  rests 1,233 compare points on random cycles; density rules are left to the
  chip.
- The base and the I/O revision are signed off at release 1.2 (runs 14 and
  15), not again at 1.3.
