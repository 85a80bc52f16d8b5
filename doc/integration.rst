Integration notes
=================

Bonnethead-PAR is delivered as a hard block for the digital front end of the
exciter, between the subcarrier mapper to the north and the pulse-shaping
upconverter to the south. This note gives what you need to place it, connect
it and time it at the chip level. Ports and registers are specified in the
*Bonnethead-PAR interface* document.

Hand-off views
--------------

``make final`` writes every view under ``build/bonnethead_par/final/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``bonnethead_par.gds``, ``bonnethead_par.def``
   * - abstract
     - ``bonnethead_par.lef``
   * - timing, by corner
     - ``bonnethead_par.ss.lib``, ``bonnethead_par.tt.lib``, ``bonnethead_par.ff.lib``
   * - netlist
     - ``bonnethead_par.v``
   * - parasitics, by corner
     - ``bonnethead_par.ss.spef``, ``bonnethead_par.tt.spef``, ``bonnethead_par.ff.spef``
   * - constraints
     - ``bonnethead_par.sdc`` (as the layout was timed) and ``bonnethead_par.views.sdc`` (for the timing views)

Each timing view is written in a session with one corner loaded, from
constraints without the driving cells of the ports, so that the fast view
carries fast clock-to-output delays.

Placement and pins
------------------

The die is 5,270.2 x 1,661.9 um (core 5,250 x 1,640 um) with its long side
east-west. The pins lie on met2 (north and south edges) and met3 (west
edge). The positions are those of run 02:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, above the intake macros (x from 1,065 to 1,141 um)
     - mapper link
   * - south, at the east end (x from 4,850 to 4,882 um)
     - pulse-shaper link
   * - west
     - ``clk`` (mid-height), ``pclk``, resets, APB, scan and test

The next revision moves the pulse-shaper link to the east edge. The east
channel keeps free rows for the port flip-flops that the move needs, so you
can leave room on that side for the neighbour's wires.

Clocks and timing
-----------------

``clk`` enters at the west edge and reaches every register and SRAM clock pin
after 3.3 ns at the slow corner (1.2 ns at the fast corner). The port budgets
(3.3 ns for the mapper link, 3.7 ns for the pulse-shaper link, 9 ns for APB)
count from the mean clock arrival at the block's registers, so the neighbours
must see the same insertion delay. ``pclk`` is asynchronous to ``clk`` and
needs no balancing against it.

Every link port is registered inside the block, next to its pin. The only
logic between a pin and a flip-flop is one gate in front of ``map_ready``'s
flip-flop.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out as met5
straps 3.2 um wide on a 54.4 um pitch. met5 carries no signal. The chip grid
must land on these straps; the block's met4 straps (1.6 um on a 54.28 um
pitch) and met1 rails hang from them. The twelve SRAMs draw about 4 mW each.
The specification's limit on static drop is 3% a rail for the block and the
chip together; the share used by the block is given in the README.

Reset and start-up
------------------

Hold each reset for at least 160 ns. After ``rst_n`` is released, a zeroing
sweep of 520 cycles clears the working banks. Software then loads the twiddle
table and the carrier types and sets ``CTRL.RUN``, as the interface document
describes.

Open with the neighbours
------------------------

The drain holds the working banks, so the pulse shaper must take the 4,096
samples of a symbol within about 102,500 clocks at ``ITER`` 32, which means
buffering a symbol. This requirement is stated in the interface document and
has not been confirmed by the pulse shaper's owner.
