Integration notes
=================

Bonnethead-PAR is delivered as a hard block for the digital front end of the
exciter, in two revisions. The base revision sits between the subcarrier
mapper to the north and the pulse-shaping upconverter to the south. The I/O
ECO revision is the same design with the pulse-shaper link moved to the east
edge, for the stepping that places the pulse shaper at the block's east end.
Release 1.3 changes the I/O revision's function in the metal layers alone.
This note gives what you need to place the block, connect it and time it at
the chip level. Ports and registers are specified in the *Bonnethead-PAR
interface* document. Every figure below comes from the sign-off of release
1.2 (run 14, on the content of commit ``d344f31``) unless another release or
run is named. Releases 1.0 (commit ``fea4c4d``), 1.0.1 (commit ``98691e7``)
and 1.1 (commit ``7a76474``) have the same ports, pins, grid and budgets.

Views
-----

``make handoff`` writes the views of both revisions under
``build/handoff/base/`` and ``build/handoff/eco/``, with a ``manifest.txt``
that lists each view and its source.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use it for
   * - layout
     - ``bonnethead_par.gds``
     - the chip's GDS merge, DRC and LVS
   * - abstract
     - ``bonnethead_par.lef``
     - floorplanning and routing of the chip: signal pins on met2 and met3,
       supply pins on met5, obstructions on every layer up to met5
   * - timing models
     - ``bonnethead_par__ss_100C_1v60.lib``, ``__tt_025C_1v80.lib``, ``__ff_n40C_1v95.lib``
     - the chip's timing with the block as one cell, each written in a
       session with its corner alone loaded
   * - netlists
     - ``bonnethead_par.v`` (no supply pins, no physical cells),
       ``bonnethead_par.pg.v`` (supply pins, every instance)
     - flat timing and simulation, and the chip's LVS
   * - parasitics
     - ``bonnethead_par__CORNER.spef``
     - flat timing of the chip with the block's netlist
   * - constraints
     - ``bonnethead_par__CORNER.func.sdc``, ``bonnethead_par__CORNER.shift.sdc``
     - the block's own budgets in another team's flow

The block's own constraints count the port budgets from the mean clock
arrival at its registers, by a procedure of the sign-off command. The
hand-off SDC carries that arrival as numbers instead, one file per mode and
corner, and states beside them the insertion delay that the budgets assume.
Each file is read back in a plain timing session before it is kept.

Pins
----

The die is 5,164.0 x 1,629.3 um, with the long side east-west, and the core
is 5,143.7 x 1,607.5 um. Releases 1.1 and 1.2 keep the outline of 1.0 (their
utilization is 53.85% and 54.22% against 54.06%, inside the 0.5-point
tolerance), so the chip's slot is unchanged. North and south pins are on met2 and west and east
pins on met3, all on their layers' tracks. Coordinates are the pin centres.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - base revision
     - ECO revision
   * - north
     - mapper link (45 pins)
     - x from 1,090.4 to 1,175.1 um, above the intake macros
     - unchanged
   * - south
     - pulse-shaper link (35 pins)
     - x from 4,744.7 to 4,776.0 um, at the east end
     - none
   * - east
     - pulse-shaper link (35 pins)
     - none
     - y from 621.2 to 713.7 um, 2.72 um apart
   * - west
     - ``clk`` (y = 824.5 um), ``pclk``, ``rst_n``, ``presetn``, APB (81
       pins), scan (17 pins) and ``test_mode``
     - y from 553.9 to 1,077.5 um
     - unchanged

The pulse-shaper pins lie in the order of their names read as text
(``ps_data[0]``, ``ps_data[10]`` to ``ps_data[19]``, ``ps_data[1]``, and so
on, then ``ps_last``, ``ps_ready``, ``ps_valid``): from west to east in the
base, and from south to north in the ECO, which keeps their order along the
boundary. The DEF and LEF of each revision give every pin's shape.

Clocks and port budgets
-----------------------

``clk`` enters at the west edge, runs on a trunk to the middle of the core
and reaches every register and SRAM clock pin through a balanced tree.
``pclk`` is asynchronous to ``clk`` and needs no balancing against it. The
ECO revision has the base's clock tree, cell for cell. Its mean arrival at ss
is 0.2 ps later (3.8814 against 3.8812 ns), from the rerouted signal wires
beside the tree, and its skew at ss is 0.425 ns against the base's 0.413 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` at the port registers, 1.1
     - ``clk`` at the port registers, 1.2
     - ``clk`` latest pin and skew, 1.2
   * - ss_100C_1v60
     - 3.92 ns
     - 3.88 ns
     - 4.28 and 0.41 ns
   * - tt_025C_1v80
     - 2.21 ns
     - 2.18 ns
     - 2.33 and 0.23 ns
   * - ff_n40C_1v95
     - 1.47 ns
     - 1.46 ns
     - 1.57 and 0.19 ns

The insertion that the neighbours must match is the mean arrival at the
port registers, from the sign-off command. The latest pin and the skew cover
every register and SRAM clock pin (``make clock-check``). In 1.0.1 the
latest arrival at ss is 4.48 ns, at an SRAM's clock pin, with 0.38 ns of
skew; in 1.1, with 27 clock gates, 4.33 ns with 0.56 ns of skew. In 1.2 the
tree was built again around the spare cells: the latest pin at ss is a
register at 4.28 ns, 225 ps inside the 4.5 ns limit, and the skew is 0.41 ns.
The mean arrival at the port registers is 40 ps earlier than at 1.1 at ss (30
and 10 ps at tt and ff), so a chip that balanced its tree to 1.1 must take the
1.2 figures. ``pclk`` arrives at 0.49 ns at ss. The budgets count from the mean arrival, so the neighbours
must see the same insertion delay as the block.

.. list-table::
   :header-rows: 1

   * - link
     - base revision, each way
     - ECO revision, each way
   * - mapper (``map_*``)
     - 3.3 ns
     - 4.2 ns
   * - pulse shaper (``ps_*``)
     - 3.7 ns, south edge
     - 5.1 ns, east edge
   * - APB (against ``pclk``)
     - 9.0 ns
     - 9.0 ns
   * - resets, scan and test pins
     - 4.6 ns
     - 4.6 ns

The link outputs come straight from registers. The mapper inputs are
registered in the intake, and ``ps_ready`` reaches the enables of the output
stage through one gate and a buffer tree. In the ECO revision that tree was
repaired for the 5.1 ns budget at the east pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the met5
straps of its grid, 3.2 um wide on a 54.4 um pitch, which carry no signal.
The chip grid must land on these straps. The block's met4 straps (1.6 um on a
54.28 um pitch) and met1 rails hang from them, and the SRAM rings are joined
from met5. The ECO revision has the base's grid, strap for strap.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1, base and ECO
     - release 1.1, base and ECO (run 12)
     - release 1.2, base and ECO (run 14)
   * - power in the workload (testbench), tt_025C_1v80
     - 304.3 mW (SRAMs 119.4 mW)
     - 269.0 mW (SRAMs 119.4 mW)
     - 271.8 mW (SRAMs 119.4 mW)
   * - current per rail
     - 169 mA at 1.8 V
     - 149 mA at 1.8 V
     - 151 mA at 1.8 V
   * - static drop, VDD
     - 0.80 mV (0.045%)
     - 0.80 mV (0.045%)
     - 0.80 mV (0.045%)
   * - static drop, VSS
     - 1.21 mV (0.067%)
     - 1.21 mV (0.067%)
     - 1.21 mV (0.067%)

The drop sits at the SRAMs, whose 4 mW each is unchanged, so the power
recovery in the logic leaves it where it was.

The drop is the block's own, fed over all its met5 pin shapes as ideal
sources. The specification's limit of 3% a rail holds for the block and the
chip grid together. Each SRAM is counted at 4 mW.

Fill and density
----------------

The block holds 5.3 nF of the kit's decap cells where its static drop is
highest, outside the east channel, and its other free sites hold plain fill
cells. The flow adds metal fill on met1 to met5 to the platform's fill rules. The block
is not a filled chip: the kit's density rules are checked on the chip after
its own fill, and the block's DRC run does not check them.

Spare cells
-----------

From release 1.2 the base layers of both revisions hold 918 spare cells in 34
clusters, for a later change of function in the metal layers alone: flip-flops
with asynchronous reset, NAND, NOR, AND-OR, OR-AND, multiplexers, XOR,
inverters and buffers, tie cells and antenna diodes (specification, section
Spare cells). Fourteen clusters sit at named sites: the west zone, the
register file, the output stage, the east end of the centre band, and five
in each macro channel, among them the intake's pins on the north edge and the
pulse-shaper pins of the base on the south edge. The other twenty follow the
logic through the centre band. None lies in the east channel. Every logic
cell is within 800 um of a cluster, and 95% within 300 um; the map is
``doc/images/spares.png``.

The spares' inputs are tied low by a tie cell in each cluster, their outputs
are open, and they are not timed, since the flip-flops have no clock. They
appear as cells named ``spare_*`` in the netlists and the GDS, and add their
leakage to the power. The chip needs nothing of them: they are on no port, no
clock net and no scan chain.

Metal revision, release 1.3
---------------------------

Release 1.3 is a metal-mask revision of the I/O revision: its base layers are
those of release 1.2, and only met1 to met4 with their contacts and vias
differ. The ports, pins, outline, grid, clock tree, budgets and views keep
their 1.2 form, so nothing changes at the chip level. Two registers behave
differently for software:

.. list-table::
   :header-rows: 1

   * - register
     - up to release 1.2
     - from release 1.3
   * - ``CLIP_COUNT``
     - samples clipped over all iterations of the last symbol that ended, up to 131,072
     - samples clipped in the last iteration of that symbol, up to 4,096
   * - ``STATUS`` bit 5
     - reads 0
     - ``DONE``: set when ``CLIP_COUNT`` takes a new value at a symbol's end, cleared by a read of ``CLIP_COUNT`` that returns it, 0 after ``rst_n``

To set ``THRESH`` from the clipping, poll ``STATUS`` until ``DONE`` is 1 and
read ``CLIP_COUNT``. Software that compares ``STATUS`` as a whole word must
mask bit 5: once a symbol has ended, a stopped block reads 0x24, not 0x04.
A block on which ``DONE`` rises after a symbol's end is release 1.3. After a
``presetn`` alone, read ``CLIP_COUNT`` once without waiting for ``DONE``,
since a read that the reset abandoned may have cleared it. The interface
document gives the cases where requests meet.

The change uses 18 of the 918 spare cells (specification, section Metal
revision). The two new flip-flops are not on a scan chain, so scan does not
reach them; the chains and their lengths are those of release 1.2.

Reset and test
--------------

Hold each reset for at least 160 ns. After ``rst_n`` is released, a zeroing
sweep of 520 cycles clears the working banks. Software then loads the twiddle
table and the carrier types and sets ``CTRL.RUN``, as the interface document
describes.

For scan, hold ``rst_n`` and ``presetn`` high and set ``test_mode`` and
``scan_en`` to 1. Eight chains shift at up to 25 MHz: chains 0 to 6 on
``clk`` and chain 7 on ``pclk``, from ``scan_in[k]`` to ``scan_out[k]``. In
``test_mode`` the reset synchronizers are bypassed and every SRAM is
deselected.

Estimates
---------

The SRAMs have a typical-corner Liberty only. Their paths are timed with that
view at every corner, with an extra 10% derate, so slack on paths into and out
of the SRAMs, the SRAM share of power and the static drop are estimates.

Open with the neighbours
------------------------

The drain holds the working banks, so the pulse shaper must take the 4,096
samples of a symbol within about 102,500 clocks at ``ITER`` 32, which means
buffering a symbol. This requirement is stated in the interface document and
has not been confirmed by the pulse shaper's owner.
