Run 01: first placement
=======================

The first synthesis of the whole RTL at PPC 8 was taken through the designed
floorplan, the scan swap and stitch, placement and repair, with ideal clocks
at the slow corner. It sets the size and shows where timing is tight.

Cells by unit
-------------

The count comes from a build that keeps the modules (80,286 cells); the flat
build used for layout has 82,685 cells and 10,359 registers. Macros count as
one cell each and their area is included.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - clip and twiddle lanes (8)
     - 53,809
     - 3,688
   * - address generation
     - 5,588
     - 1,221
   * - intake, with I0 and I1
     - 4,736
     - 1,247
   * - twiddle unit, with T0 and T1
     - 3,863
     - 601
   * - butterflies (2)
     - 2,818
     - 562
   * - write crossbar
     - 2,105
     - 336
   * - read crossbar
     - 1,761
     - 256
   * - registers, with the type table
     - 1,549
     - 710
   * - output link
     - 1,585
     - 608
   * - sequencer
     - 1,069
     - 265
   * - banks (8), capture and write registers
     - 696
     - 672
   * - APB slave, reset synchronizers, glue
     - 707
     - 193
   * - total
     - 80,286
     - 10,359

At PPC 8 the design lands near the planned 90,000 cells once scan, the clock
tree and repair are in (101,598 placed standard cells, taps aside), so PPC
stays at 8. The lanes are 67% of the logic: the six twiddled lanes take about
7,500 cells each and the two others about 4,300. The projection lanes (912
cells for eight) and the clip front ends are below their estimates, and the
complex multipliers above.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed standard cells (with 10,359 scan flops, 16 clock gates)
     - 101,598
   * - taps
     - 67,216
   * - utilization of cells, taps and macros over the core
     - 50.7%
   * - worst setup slack, register to register
     - -0.13 ns
   * - total negative slack
     - -0.31 ns (5 endpoints)
   * - inputs, outputs, to and from SRAM, crossings
     - +1.32, +1.69, +4.46, +1.84, +7.01 ns

The five failing endpoints are all in the squarers of the clip front end. The
worst starts at the second butterfly's output register and ends 1,335 um away
in the squarer of lane 6, through 13 gates and 7 buffers:

.. code-block:: text

   start u_engine.g_butterfly[1].u_butterfly.y_q   end ...g_lane[2].u_lane.u_front.square_q[26]
   slack -130.5 ps  logic 5855 ps  buffer 1834 ps  wire 264 ps  distance 1335 um

The squarer itself fits the cycle. The loss is the distance from butterfly to
lane, which the placer stretched because each butterfly feeds four lanes and
each lane feeds two banks of each row. The target for this stage (no worse
than -0.47 ns) is met, and the remaining -0.13 ns is left to timing repair
after the clock tree, where the real clock arrival replaces the ideal one.

Not run at this stage: hold, routing, DRC and the clock tree.
