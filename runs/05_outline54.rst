Run 05: the base at the 54% outline
===================================

The base was moved to the outline of the locked limits: a core of 11,182
sites by 591 rows (5,143.7 x 1,607.5 um) and a die of 5,164.0 x 1,629.3 um.
The east reserve (40 um) became a hard keep-out, and every SRAM input pin got
a slew limit of 0.2 ns in the layout's Liberty copy. Each run went from
synthesis to GDS in about four minutes at eight threads.

First attempt: the reserve over its taps
----------------------------------------

The reserve was first a hard blockage made before the taps. Legalization then
stopped on the taps under it:

.. code-block:: text

   [WARNING DPL-9532] 737 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_0_369.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockage is now made after the taps, as 1,328 blockages that fill each
row of the reserve between its taps.

Route margin
------------

With the route's setup margin of 0.2 ns (commit ``72f5967``), the global
routes showed +0.35 ns after repair, but the router's own extraction at the
slow corner gave -0.02 ns on three endpoints of one lane's multiplier:

.. code-block:: text

   u_engine.g_butterfly[1].g_lane[2].u_lane.u_multiply.low_i_q[24]$_DFF_P_/D   12.77   12.80   -0.02 (VIOLATED)
   u_engine.g_butterfly[1].g_lane[2].u_lane.u_multiply.low_i_q[17]$_DFF_P_/D   12.74   12.75   -0.01 (VIOLATED)

The sign-off command's timing on that layout passed (+0.276 ns setup at
ss_100C_1v60, +0.089 ns hold at ff_n40C_1v95, insertion 4.20 ns and skew
0.32 ns at ss), but the route verdict of CI reads the router's figure. The
drop from global routes to extraction was 0.37 ns on these paths, so the
margin went to 0.4 ns (commit ``fea4c4d``, which also carries the declaration
change of ``pipe_valid``).

.. list-table::
   :header-rows: 1

   * - figure
     - margin 0.2 ns (``72f5967``)
     - margin 0.4 ns (``fea4c4d``)
   * - setup after repair on global routes
     - +0.35 ns
     - +0.65 ns
   * - setup, router's extraction, ss
     - -0.02 ns (TNS -0.03)
     - +0.31 ns (TNS 0)
   * - hold, ff
     - +0.10 ns
     - +0.11 ns
   * - router violations, antennas, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - utilization (cells, taps, macros; decap and fill aside)
     - 53.79%
     - 54.06%
   * - logic cells (taps, fill and decap aside)
     - 114,326
     - 120,828
   * - free sites in the east reserve
     - 50,680 of 50,680
     - 50,680 of 50,680

The higher margin and the new synthesis of ``par_addr_gen`` added about 6,500
cells, nearly all buffers and resized gates of the repair, and 0.27 points of
utilization.
