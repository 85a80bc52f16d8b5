Run 02: clock tree, routing and final views
===========================================

The placed design of run 01 was taken through the clock tree, global and
detailed routing, antenna repair, decap and fill to the final database, GDS
and per-corner views. It decided the clock structure and the setup margin
kept at global route.

Clock tree
----------

The stock tree builder put the twelve SRAM clock pins on a shallow tree of
their own, about 1 ns ahead of the registers, which would have taken that
much from every read path and given it to the write side. Each SRAM clock pin
now hangs behind its own ``clkbuf_4`` next to the macro, so the builder treats
it as a register and balances it with the capture registers beside it. A
trunk of four ``clkinv_16`` carries ``clk`` from the west pin to a tap at
x = 2,635 um, and the tree spreads from there. The trees behind the 16 clock
gates of the type table are built first, so that the main tree balances the
gated registers with the rest. ``pclk`` has its own two-level tree.

Measured by the clock-tree check on the final layout of commit ``4736498``
(``make clock-check``), at every register and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion (ns)
     - skew (ns)
     - worst clock-pin slew (ps)
   * - ss_100C_1v60
     - clk
     - 3.278
     - 0.288
     - 218
   * - ss_100C_1v60
     - pclk
     - 0.852
     - 0.008
     - 114
   * - tt_025C_1v80
     - clk
     - 1.833
     - 0.176
     - 135
   * - ff_n40C_1v95
     - clk
     - 1.239
     - 0.130
     - 100

The limits are 4.5 ns and 0.6 ns, and 150 ps of clock-pin slew at the typical
corner. Functional and shift modes give the same figures.

Setup margin at global route
----------------------------

A first try repaired timing at global route to zero slack and lost about
0.2 ns once the routed design was extracted at the slow corner: the lane
paths from ``u_front.clipped`` into the multiplier's first stage missed by up
to 0.45 ns before repair. Global-route repair now keeps 0.2 ns of setup in
hand, which cost about 5% of cell area.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS at ss (ns)
     - worst hold (ns)
     - other
   * - clock tree, both corners
     - -0.17 / -0.95
     - +0.10
     - 8 hold buffers
   * - global route, before repair
     - -0.45 / -15.25
     - +0.05
     - overflow 0
   * - global route, after repair
     - +0.32 / 0
     - +0.10
     - 7,131 buffers, 78 hold buffers
   * - routed, extracted
     - +0.14 / 0
     - +0.11
     - 0 router violations, 0 antenna violations

Antenna repair found 347 violations at global route and added 136 diodes and
75 repeaters; detailed routing cured 1,242 more with jumpers and 89 diodes.

Final figures
-------------

After the RTL changes of the testbench and mutation runs (commit ``4736498``),
the same flow gave:

.. code-block:: text

   final ss   worst slack max 0.20   worst slack min 0.26
   final ff   worst slack max 3.04   worst slack min 0.04
   global route: total overflow 0; tightest area 118% of what detailed routing can fill
   detailed route: 0 violations; antennas: 0 net, 0 pin violations

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (without taps, fill and decap)
     - 115,452 instances, 966,263 um2
   * - taps
     - 67,216 instances, 84,101 um2
   * - macros
     - 12, 3,414,462 um2
   * - utilization of cells, taps and macros over the core
     - 51.85%
   * - flow time from synthesis to GDS, 8 threads
     - 2 min 44 s

Hold at the fast corner ends at +0.04 ns, under the 0.1 ns that repair aims
at, and is the thinnest margin of the design. The core of 5,250 x 1,640 um
gives 51.85%; a core of 5,143.7 x 1,607.5 um (11,182 sites by 591 rows)
gives 54.0% at 3.2:1, which is the outline proposed for the RTL freeze.

Not checked by this run: DRC and LVS of the GDS, and the sign-off command's
own timing, which extracts the parasitics afresh.
