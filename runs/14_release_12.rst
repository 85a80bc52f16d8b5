Runs 14 and 15: release 1.2, spare cells
========================================

Run 14 is ``make signoff RECORD=--record`` from a clean clone of commit
``d344f31`` with an empty ``build/`` folder. It started at 12:10 UTC and
ended at 14:17 UTC (127 minutes, make exit 0), and its figures were
committed as ``runs/signoff.csv`` in ``110c2f5``, the release commit of
1.2. Run 15 is ``signoff run --release`` on both configurations, one after
the other, in the same clone at ``110c2f5``, with the layouts of run 14.

.. code-block:: text

   own-checks: 28 passed, 0 failed
   SIGNOFF PASS bonnethead_par: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS bonnethead_par_eco: 31 passed; not applicable: rebuilt, levels, record
   signoff: own checks exit 0, base exit 0, ECO exit 0

Run 15 ran ``signoff run CONFIG --release -j 15`` on the base from 14:27 to
15:21 UTC and on the ECO from 15:21 to 16:18 UTC, with the record check
comparing every figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bonnethead_par: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bonnethead_par_eco: 32 passed; not applicable: rebuilt, levels

The ``drc`` check took 3,244 s (base) and 3,404 s (ECO) in run 15. Beside
the base's run, ``make ci`` ran on a clean clone of ``110c2f5`` at the lowest
CPU priority with an empty home folder: 25 passed, 0 failed, 23 minutes.

Before run 14, the same content was taken through the flow and through
``signoff run --only`` in the working tree (logic, timing and layout groups on
both configurations, then ``gatesim``, ``lvs`` and ``drc`` on the base): every
check passed, with the same figures, and the final DEFs had the same digests
as run 14's. The flow repeats exactly at 8 threads.

Slow checks of run 14, in seconds (base / ECO):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - I/O ECO
   * - drc
     - 3,454
     - 3,329
   * - lvs
     - 1,829
     - 1,819
   * - routing
     - 1,221
     - 1,187
   * - ir
     - 1,052
     - 1,105
   * - rtl
     - 1,012
     - 1,112
   * - power
     - 944
     - 940
   * - clocks, sdc, constrained, exceptions (one session)
     - 845
     - 794

The base's ``drc`` ran while the working tree's own ``drc`` of the same
layout was still running (3,272 s there), so both read slower than run 12's
2,845 s.

Spare cells
-----------

From ``make check-spares`` on the base's final layout; the I/O revision's
layout gives the same table, spares in the same places (``make
eco-check-spares``). Columns are the cells of ``sky130_fd_sc_hd``; "off site"
is the farthest spare's centre from the cluster's site, in um (Manhattan).

.. code-block:: text

   cluster    site (um)  dfrtp_1  nand2_1   nor2_1  a21oi_1  o21ai_1   mux2_1   xor2_1    inv_1    inv_4    buf_1    buf_4  diode_2   conb_1  cells off site
         0    300,  700        2        3        3        2        2        2        2        2        1        2        1        4        1     27    16.9
         1    760,  650        2        3        3        2        2        2        2        2        1        2        1        4        1     27    19.0
         2   3880,  720        2        3        3        2        2        2        2        2        1        2        1        4        1     27    24.1
         3   4650,  700        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.5
         4    450, 1560        2        3        3        2        2        2        2        2        1        2        1        4        1     27    16.0
         5   1130, 1560        2        3        3        2        2        2        2        2        1        2        1        4        1     27    19.8
         6   2400, 1560        2        3        3        2        2        2        2        2        1        2        1        4        1     27    15.6
         7   3600, 1560        2        3        3        2        2        2        2        2        1        2        1        4        1     27    14.6
         8   4600, 1560        2        3        3        2        2        2        2        2        1        2        1        4        1     27    15.0
         9    450,   60        2        3        3        2        2        2        2        2        1        2        1        4        1     27    17.5
        10   1150,   60        2        3        3        2        2        2        2        2        1        2        1        4        1     27    16.4
        11   2400,   60        2        3        3        2        2        2        2        2        1        2        1        4        1     27    17.1
        12   3600,   60        2        3        3        2        2        2        2        2        1        2        1        4        1     27    16.0
        13   4700,   60        2        3        3        2        2        2        2        2        1        2        1        4        1     27    17.1
        14    750,  900        2        3        3        2        2        2        2        2        1        2        1        4        1     27    22.1
        15    930,  990        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.8
        16    950,  760        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.2
        17   1320,  950        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.6
        18   1350,  670        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.4
        19   1550,  700        2        3        3        2        2        2        2        2        1        2        1        4        1     27    20.3
        20   1740,  920        2        3        3        2        2        2        2        2        1        2        1        4        1     27    20.0
        21   1850,  620        2        3        3        2        2        2        2        2        1        2        1        4        1     27    17.8
        22   1980,  790        2        3        3        2        2        2        2        2        1        2        1        4        1     27    22.3
        23   2030, 1010        2        3        3        2        2        2        2        2        1        2        1        4        1     27    22.6
        24   2270,  650        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.8
        25   2350,  870        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.3
        26   2520,  640        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.1
        27   2690,  910        2        3        3        2        2        2        2        2        1        2        1        4        1     27    15.9
        28   2920,  670        2        3        3        2        2        2        2        2        1        2        1        4        1     27    20.9
        29   2990,  970        2        3        3        2        2        2        2        2        1        2        1        4        1     27    19.8
        30   3250,  900        2        3        3        2        2        2        2        2        1        2        1        4        1     27    16.8
        31   3300,  650        2        3        3        2        2        2        2        2        1        2        1        4        1     27    21.3
        32   3580,  960        2        3        3        2        2        2        2        2        1        2        1        4        1     27    16.8
        33   3640,  670        2        3        3        2        2        2        2        2        1        2        1        4        1     27    18.5
       all                    68      102      102       68       68       68       68       68       34       68       34      136       34    918

All 1,564 spare inputs but the diodes' are on their cluster's tie net, the
136 diodes' pins and all outputs are open, no spare is on a clock net or in
the east channel, and no spare is a scan flip-flop. Reach: every one of the
120,755 other logic cells of the base is within 751 um of a cluster
(``rebuffer1910``, a buffer in the east channel, where no cluster may go), 95%
within 241 um, mean 135 um (plan: 800 and 300 um). In the I/O revision the
farthest cell is a slew buffer of the moved link in the east channel, 786 um
from a cluster.

``make test-check-spares`` wrote a copy of the layout without cluster 5 and
one with ``spare_7_nand2_1_0/A`` cut from its tie net; the check failed on
each, with ``cluster 5 at (1130, 1560): missing`` and
``spare_7_nand2_1_0/A: input left open``. While the flow was written, the
check also found a real fault: the first insertion tied only the pins of
signal type, which left the flip-flops' clock pins (of clock type) open; the
flow now ties every input that is not a supply.

The nearest leaf net of the ungated ``clk`` and ``pclk`` trees to each
cluster, with its sinks and the distance from the cluster's centre to the
nearest sink, for a spare flip-flop that a later change clocks:

.. code-block:: text

     cluster  0: clk: clknet_leaf_290_clk_tap (4 sinks) 28 um; pclk: clknet_leaf_0_pclk (15 sinks) 30 um
     cluster  1: clk: clknet_leaf_313_clk_tap (7 sinks) 104 um; pclk: clknet_leaf_3_pclk (16 sinks) 418 um
     cluster  2: clk: clknet_leaf_725_clk_tap (10 sinks) 72 um; pclk: clknet_leaf_4_pclk (15 sinks) 3536 um
     cluster  3: clk: clknet_leaf_767_clk_tap (9 sinks) 781 um; pclk: clknet_leaf_4_pclk (15 sinks) 4306 um
     cluster  4: clk: clknet_leaf_406_clk_tap (3 sinks) 599 um; pclk: clknet_leaf_4_pclk (15 sinks) 926 um
     cluster  5: clk: clknet_leaf_415_clk_tap (11 sinks) 3 um; pclk: clknet_leaf_4_pclk (15 sinks) 1606 um
     cluster  6: clk: clknet_leaf_274_clk_tap (5 sinks) 82 um; pclk: clknet_leaf_4_pclk (15 sinks) 2876 um
     cluster  7: clk: clknet_leaf_615_clk_tap (6 sinks) 394 um; pclk: clknet_leaf_4_pclk (15 sinks) 4075 um
     cluster  8: clk: clknet_leaf_775_clk_tap (1 sinks) 1234 um; pclk: clknet_leaf_4_pclk (15 sinks) 5075 um
     cluster  9: clk: clknet_leaf_291_clk_tap (8 sinks) 607 um; pclk: clknet_leaf_1_pclk (20 sinks) 677 um
     cluster 10: clk: clknet_leaf_312_clk_tap (9 sinks) 538 um; pclk: clknet_leaf_1_pclk (20 sinks) 1376 um
     cluster 11: clk: clknet_leaf_80_clk_tap (8 sinks) 346 um; pclk: clknet_leaf_1_pclk (20 sinks) 2627 um
     cluster 12: clk: clknet_leaf_768_clk_tap (8 sinks) 552 um; pclk: clknet_leaf_1_pclk (20 sinks) 3827 um
     cluster 13: clk: clknet_leaf_764_clk_tap (10 sinks) 1248 um; pclk: clknet_leaf_1_pclk (20 sinks) 4927 um
     cluster 14: clk: clknet_leaf_402_clk_tap (3 sinks) 161 um; pclk: clknet_leaf_4_pclk (15 sinks) 565 um
     cluster 15: clk: clknet_leaf_404_clk_tap (5 sinks) 16 um; pclk: clknet_leaf_4_pclk (15 sinks) 834 um
     cluster 16: clk: clknet_leaf_398_clk_tap (3 sinks) 27 um; pclk: clknet_leaf_4_pclk (15 sinks) 625 um
     cluster 17: clk: clknet_leaf_453_clk_tap (6 sinks) 38 um; pclk: clknet_leaf_4_pclk (15 sinks) 1184 um
     cluster 18: clk: clknet_leaf_380_clk_tap (7 sinks) 69 um; pclk: clknet_leaf_3_pclk (16 sinks) 1006 um
     cluster 19: clk: clknet_leaf_433_clk_tap (8 sinks) 40 um; pclk: clknet_leaf_4_pclk (15 sinks) 1206 um
     cluster 20: clk: clknet_leaf_516_clk_tap (3 sinks) 24 um; pclk: clknet_leaf_4_pclk (15 sinks) 1574 um
     cluster 21: clk: clknet_leaf_439_clk_tap (12 sinks) 34 um; pclk: clknet_leaf_3_pclk (16 sinks) 1531 um
     cluster 22: clk: clknet_leaf_109_clk_tap (7 sinks) 69 um; pclk: clknet_leaf_4_pclk (15 sinks) 1683 um
     cluster 23: clk: clknet_leaf_817_clk_tap (9 sinks) 12 um; pclk: clknet_leaf_4_pclk (15 sinks) 1953 um
     cluster 24: clk: clknet_leaf_265_clk_tap (11 sinks) 11 um; pclk: clknet_leaf_3_pclk (16 sinks) 1927 um
     cluster 25: clk: clknet_leaf_133_clk_tap (12 sinks) 22 um; pclk: clknet_leaf_4_pclk (15 sinks) 2135 um
     cluster 26: clk: clknet_leaf_177_clk_tap (9 sinks) 35 um; pclk: clknet_leaf_3_pclk (16 sinks) 2182 um
     cluster 27: clk: clknet_leaf_66_clk_tap (12 sinks) 44 um; pclk: clknet_leaf_4_pclk (15 sinks) 2516 um
     cluster 28: clk: clknet_leaf_572_clk_tap (7 sinks) 18 um; pclk: clknet_leaf_3_pclk (16 sinks) 2577 um
     cluster 29: clk: clknet_leaf_42_clk_tap (6 sinks) 22 um; pclk: clknet_leaf_4_pclk (15 sinks) 2876 um
     cluster 30: clk: clknet_leaf_552_clk_tap (6 sinks) 13 um; pclk: clknet_leaf_4_pclk (15 sinks) 3065 um
     cluster 31: clk: clknet_leaf_558_clk_tap (8 sinks) 23 um; pclk: clknet_leaf_3_pclk (16 sinks) 2957 um
     cluster 32: clk: clknet_leaf_668_clk_tap (5 sinks) 0 um; pclk: clknet_leaf_4_pclk (15 sinks) 3455 um
     cluster 33: clk: clknet_leaf_762_clk_tap (10 sinks) 35 um; pclk: clknet_leaf_3_pclk (16 sinks) 3296 um

The sign-off command needed no entry for the spares. ``structure``,
``equiv``, ``rtl``, ``constrained``, ``gatesim``, ``lvs`` and ``drc`` passed
with them as they are. One own check objected: the route check failed on
``check_setup``'s 68 unclocked register pins, which are the spare flip-flops'
tied clock pins. It now allows unclocked pins only where every one is a
spare flip-flop's (its self-test: a further unclocked register fails).
``make clock-check`` notes the same 68 pins as having no clock.

Power
-----

Workload power at tt_025C_1v80 (goal at most 273.8 mW):

.. list-table::
   :header-rows: 1

   * - revision
     - 1.1 (run 12, ``f5f2b21``)
     - 1.2 (run 14, ``d344f31``)
   * - base
     - 269.0 mW
     - 271.8 mW
   * - I/O ECO
     - 269.0 mW
     - 271.8 mW

The spares themselves draw 21 nW in all (the per-instance report: 918 rows,
18 nW internal from their tie nets' static state, 2.6 nW leakage), since
nothing switches them. The 2.8 mW come from the repair: with the spares in
place, the placement and so the global routes differ, and the setup repair on
the global routes (margin 0.3 ns) reached its margin by buffering, removing 722
buffers and adding 3,188, and rebuilding 11,467 cones (area +1.3%), where at
1.1 it stopped at +0.208 ns after sizing alone (+0.7%). The base has 5,188
more placed cells than at 1.1 besides the spares, and its worst setup slack at
ss is +0.440 ns (+0.244 at 1.1). By group (``scripts/power_breakdown.py``, mW,
1.1 to 1.2): timing-repair buffers 37.9 to 39.6, logic rebuilt by the repair
13.0 to 16.9, other synthesized logic 25.4 to 23.6, clock tree 25.1 to 24.3,
flip-flops 45.4 to 45.3 (the 68 spare flip-flops included), SRAMs' Liberty part
71.4 to 71.4.

Clock
-----

From ``make clock-check`` (func mode, clk; 5% OCV derate on both ends, the
flow's parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - base latest / earliest / skew
     - ECO latest / earliest / skew
     - limits
   * - ss_100C_1v60
     - 4.275 / 3.862 / 0.413 ns
     - 4.275 / 3.850 / 0.425 ns
     - 4.5 ns, 0.6 ns
   * - tt_025C_1v80
     - 2.326 / 2.092 / 0.234 ns
     - 2.326 / 2.086 / 0.240 ns
     -
   * - ff_n40C_1v95
     - 1.569 / 1.375 / 0.194 ns
     - 1.569 / 1.372 / 0.197 ns
     -

The latest pin at ss is a register (``u_engine.u_addr_gen.wr_row[24]``),
225 ps inside the limit; the earliest is bank 3's SRAM clock pin. The skew at
ss has 187 ps of margin (38 ps at 1.1). The sign-off command's own figures
without derates: latest register clock pin 3.881 ns at ss, registers' spread
``clock_skew_ns`` 0.399 ns, port registers' skew 0.140 ns (at most 0.5).

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - I/O ECO
   * - setup, func, ss / tt / ff
     - +0.440 / +2.761 / +3.180 ns
     - +0.440 / +2.110 / +2.774 ns
   * - hold, func, ss / tt / ff
     - +0.463 / +0.219 / +0.099 ns
     - +0.463 / +0.223 / +0.102 ns
   * - setup and hold, shift, ss / ff
     - +17.07 and +0.497 / +18.51 and +0.099 ns
     - +17.07 and +0.497 / +18.51 and +0.102 ns
   * - worst ``ps_ready`` link at ss
     - +1.163 ns
     - +0.455 ns
   * - cells, synthesized and placed
     - 84,461 and 121,762 (918 spares)
     - 121,795 placed (the base's 918 spares)
   * - ECO changes (goal at most 2%)
     -
     - 58 added, 133 resized, 133 moved (0.266% of 121,762), 25 removed
   * - utilization (outline unchanged)
     - 54.22%
     - 54.23%
   * - static drop, worst rail
     - 1.213 mV (0.067%)
     - 1.213 mV
   * - DRC, LVS, antennas, router violations
     - clean
     - clean

The I/O revision's script counts the spares among the base's cells: its own
report gives 57 added, 133 resized, 133 moved and 25 removed of 121,762
(0.265%); the sign-off command counts 58 added, since the antenna repair
after the script's count put in one diode (the ECO's route log).

The utilization rose from 53.85% to 54.22%: the spares add 0.07 points and
the repair's further buffering the rest. It stays within 54% +- 0.5 points,
so the outline stands.

Five worst setup endpoints, func, ss_100C_1v60, base:

.. code-block:: text

   +0.440  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.low_i_q[24]
   +0.490  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.low_i_q[25]
   +0.494  u_engine.g_butterfly[1].g_lane[2].u_lane.u_multiply.low_q_q[26]
   +0.529  u_engine.g_butterfly[0].g_lane[1].u_lane.u_multiply.high_i_q[25]
   +0.531  u_engine.g_butterfly[0].g_lane[0].u_lane.u_multiply.low_q_q[21]

Five worst hold endpoints, func, ff_n40C_1v95, base:

.. code-block:: text

   +0.099  u_engine.g_butterfly[0].g_lane[3].u_lane.u_front.scale[2] (SCD, from u_twiddle.wa_i[8])
   +0.108  u_engine.g_butterfly[1].g_lane[0].u_lane.delay_q[2][0]
   +0.108  u_engine.g_butterfly[0].g_lane[1].u_lane.delay_q[2][16] (SCD)
   +0.111  u_engine.g_butterfly[0].g_lane[3].u_lane.u_front.scale[12] (SCD)
   +0.112  u_engine.u_output.buffer[1][29] (SCD)

Layouts
-------

SHA-256 digests of the final DEFs of run 14, by which a later release shows
that it rebuilt these layouts exactly (``make def-digests``):

.. code-block:: text

   4aab18ebd7f5d5fffb7db2412b358d93d001b2603c927018bf2a7f27dcdc868d  build/bonnethead_par/final/bonnethead_par.def
   d2f436f02874518241322a3d7be566eb7d21603538a2a2c89ad688e6c920b932  build/bonnethead_par_eco/final/bonnethead_par.def

Mutants
-------

The RTL is that of 1.1, and the ``mutants`` check passed as in run 12 (93% of
the general draw and 95% of the control draw caught), with the same three
survivors (13 and 102 in the lanes' gating, 21 unobservable after reset).
This time the base configuration holds the two [[fault]] entries that plant
survivors 13 and 102, and ``faults`` passed 2 of 2.

Open
----

The power goal holds with 2.0 mW of margin, against 4.8 mW at 1.1; the repair,
not the spares, took the difference. The RTL check rests 1,233 of 31,980
compare points on random runs (``make equiv`` proves them). The channel
clusters are 346 to 1,248 um from an ungated ``clk`` leaf (3 and 82 um at
clusters 5 and 6), so a register of a later change is best built at the
register file or in the centre band. The density rules are left to the chip.
