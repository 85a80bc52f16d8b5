Run 10: power recovery, first layouts of 1.1
============================================

Release 1.1 must draw at most 273.8 mW in the workload at tt_025C_1v80, 10%
below the 304.3 mW of release 1.0, with the SRAMs counted as before. These
runs built the gated RTL (specification, section Power) through routing and
measured it with the sign-off command's ``slack`` and ``power`` checks alone
(``signoff run ... --only slack,power``). None of them is a whole sign-off.

Baseline: release 1.0
---------------------

``scripts/power_breakdown.py`` over the command's per-instance report of
run 07 (256.3 mW of cells and SRAM Liberty, plus 48 mW for the twelve macros
as the specification assumes):

.. code-block:: text

   kind                            cells  internal switching   leakage        mW  share
   macros (Liberty part)              12    71.025     0.190     0.213    71.427  27.9%
   flip-flops                      10359    50.408     8.191     0.000    58.599  22.9%
   clock gates                        16     0.047     0.000     0.000     0.047   0.0%
   clock tree                       1064     9.867    17.375     0.000    27.241  10.6%
   repair: rebuffer                19416     6.105    35.958     0.000    42.063  16.4%
   repair: slew, cap, fanout        1270     0.673     2.130     0.000     2.803   1.1%
   rebuilt logic (remap)           34824     7.681    13.210     0.000    20.891   8.2%
   other synthesized logic         53530    11.859    21.254     0.000    33.113  12.9%
   total                          518967   157.776    98.339     0.214   256.330

The ``remap`` cells are not added by the repair alone: they are the repair's
rebuilt logic cones, which replaced 18,988 of the synthesized cells (mostly
in the lane multipliers). Of the 82,819 synthesized cells, 53,456 combinational
cells, 10,359 flip-flops and 16 gates remain by name.

By unit (depth 3, mW): lanes 96.6 (their clip fronts 26.2), banks 63.2
(SRAM Liberty 47.7), clock tree 27.2, address generator 8.8, butterflies 7.8,
twiddle and intake SRAMs 6.2 to 6.5 each, intake 5.7 (presence bits 5.2),
crossbars 5.5 and 5.4, twiddle unit 4.7, output stage 3.0.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - setup, ss
     - hold, ff
     - clock, ss: latest and skew
   * - 10a
     - gating and isolation, SRAM clock buffers driven one level up, margin 0.4 ns
     - 273.74
     - +0.519
     - +0.082
     - 6.570 and 3.187 ns: failed
   * - 10b
     - gating and isolation, tree as at 1.0, margin 0.25 ns
     - 268.35
     - +0.269
     - +0.096
     - 4.325 and 0.568 ns
   * - 10c
     - as 10b, margin 0.3 ns
     - 269.00
     - +0.244
     - +0.096
     - 4.328 and 0.562 ns

**10a.** The tree step drove each SRAM clock pin's own buffer from the net
above its leaf buffer, to take one buffer out of the macro pins' latency. The
upper nets reach far, and at ss the last SRAM pin came at 6.570 ns, with
3.187 ns of skew (``make clock-check``). The step was taken out again. The
gating alone brought the power to 273.74 mW, 0.06 mW inside the goal.

**10b and 10c.** The estimates were compared with sign-off's own timing on
every endpoint of the 1.0 layout. Sign-off reads the same layout 0.17 to
0.19 ns better than the flow's own extraction (a different extractor), and
the global-route estimates are 0.1 ns pessimistic against sign-off on average,
and at most 0.24 ns optimistic, on the SRAM read paths. Fitting the layers'
resistance and capacitance, or estimating from the kit's rules, did not
narrow the spread. So the estimates stay, and the margin only covers their
optimistic tail: 0.25 ns would do, and 0.3 ns keeps the flow's own routed
report positive too (+0.04 ns against -0.01 ns at 0.25), which the route check
requires. Release 1.1 uses 0.3 ns.

With the gates in and the tree built as at 1.0, the latest clock pin is a
register's (4.328 ns at ss), 172 ps inside the limit, and the SRAM pins are no
longer the latest. Skew is 0.562 ns at ss, 38 ps inside its limit, between the
intake SRAM's clock pin (earliest) and the twiddle unit's registers.

Run 10c by kind
---------------

.. code-block:: text

   kind                            cells  internal switching   leakage        mW  share
   macros (Liberty part)              12    71.025     0.180     0.213    71.417  32.3%
   flip-flops                      10407    38.641     6.788     0.000    45.430  20.6%
   clock gates                        27     0.083     0.008     0.000     0.091   0.0%
   clock tree                       1164    10.248    14.811     0.000    25.059  11.3%
   repair: rebuffer                17979     5.334    32.587     0.000    37.921  17.2%
   repair: slew, cap, fanout        1185     0.539     1.880     0.000     2.419   1.1%
   rebuilt logic (remap)           23923     4.841     8.173     0.000    13.014   5.9%
   other synthesized logic         60507     9.429    16.004     0.000    25.434  11.5%
   total                          597388   140.310    80.481     0.214   221.004

By unit, the lanes fell from 96.6 to 68.8 mW, the output stage from 3.0 to
0.9 mW and the intake's presence bits from 5.2 to 0.01 mW. 27 clock gates
(16 of the carrier-type table, 8 lanes, 2 intake halves, 1 output buffer)
clock 3,024 of the 10,407 flip-flops.

The synthesized netlist has 84,473 cells (1.0: 82,819); about 700 of the
added cells come from the isolation ANDs, which synthesis folds into the
squarers. Utilization is 53.85% (``make check-floorplan``), inside the
outline's tolerance, so the outline stays.

The I/O ECO on the new base
---------------------------

The ECO script stopped on its own check on the first try: its repair had
shifted one clock-tree leaf buffer by three sites while it legalized new
cells beside it, although the tree's nets and cells were held from resizing.

.. code-block:: text

   Error: eco.tcl, 221 eco: clock-tree cell clkbuf_leaf_547_clk_tap changed

The script now also fixes the tree's cells in place (placement status
``FIRM``) for the repair and legalization, and releases them afterwards. With
that, the ECO on the 10c base changed 76 + 95 + 149 cells (added, resized,
moved) of 115,656, 0.28%.

Not done
--------

No whole sign-off of 1.1 has run yet, on either revision, and neither has
``--release``. The ECO's timing and power on the new base are measured only
by the flow's own report so far.
