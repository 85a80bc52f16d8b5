Run 30: the pending rows tried again
====================================

Run 30 took the four rows of ``signoff/pending`` that start with 'tool:' to
the sign-off command again (signoff 1.6d), on both revisions of release 1.6.
The layouts were rebuilt by ``make final eco`` at 8 threads from the layout
inputs of ``bf80f03`` and ``17a8508`` (the tree at ``27ad567``; 13 min 41 s),
into an empty ``build/`` folder, and their DEFs have the digests of runs 28
(base) and 29 (I/O ECO):

.. code-block:: text

   998b9e9540b4c52c5f4a310c08d4359f72e1aecde6e4c5e3c9047ba000b59e91  base
   2b24dc5d2e9b8f63a5f076c3f638b9c120f5f8fff3fb2b0baf0bde0ea5b8279e  I/O ECO

Each check ran with ``--only`` and a folder of its own, on 2026-12-27 from
03:58 to 04:53 UTC: ``grid,macros,ir`` on both revisions side by side (8 and
6 cores), then ``lvs`` on each in turn (8 cores). These runs are no sign-off
(SIGNOFF PARTIAL) and write no row of ``runs/signoff.csv``.

Every item came out as in run 28, on both revisions:

.. code-block:: text

   OPEN  grid    5 of 7 items passed, 108 s (ECO 109 s)
           fail connected/VDD: 60 pins and shapes are cut off ...
           fail connected/VSS: 60 pins and shapes are cut off ...
   OPEN  macros  6 of 7 items passed, 112 s (ECO 114 s)
           fail supply/sky130_sram_2kbyte_1rw1r_32x512_8: 24 faults ...
   OPEN  ir      0 of 2 items passed, 596 s (ECO 589 s)
           error drop/VDD: VDD is not in one piece; see the check grid
           error drop/VSS: VSS is not in one piece; see the check grid
   OPEN  lvs     9 of 10 items passed, 1217 s (ECO 1199 s)
           fail opens: 2 opens: VDD is in 13 pieces ..., VSS is in 13 pieces ...

The cause is the one that ``signoff/pending`` gives: each SRAM's supply ring
is sealed by the macro's own obstructions on met1 to met4, and only a via from
met5, which is the chip grid's, joins it to the block's grid. The four rows
stay pending with their reasons unchanged. ``make chip-grid-check`` on the
rebuilt base passed again under its three model grids (50 um, 54.4 um with
the nets swapped, 200 um): VDD and VSS each one piece under each, with drops
of 1.58 and 1.59 mV (0.088%).
