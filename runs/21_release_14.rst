Runs 21 and 22: release 1.4
===========================

Release 1.4 is a full-mask revision of both the base and the I/O ECO, with the
function of release 1.3 in the base layers, less standard-cell area and an
outline derived again at 54% (specification, sections Area and Floorplan).
Run 21 is ``make signoff RECORD=--record`` from a clean clone of commit
``3920db0`` with an empty ``build/`` folder. Run 22 is ``signoff run
--release`` on both configurations, one after the other, in the same clone at
the release commit, on run 21's layouts.

Run 21
------

Run 21 started at 00:11:59 UTC on 26 December and ended at 01:58:04 UTC
(6,366 s, 106 minutes, make exit 0), at 8 threads for the flow and 15 for the
sign-off command. The flow took the RTL to both revisions' GDS in 241 s
(``final`` 173 s, ``eco`` 68 s), and all 32 own checks passed:

.. code-block:: text

   own-checks: 32 passed, 0 failed
   PASS  drc          3 of 3 items passed, 2819 s
   SIGNOFF PASS bonnethead_par: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2784 s
   SIGNOFF PASS bonnethead_par_eco: 31 passed; not applicable: rebuilt, levels, record
   signoff: own checks exit 0, base exit 0, ECO exit 0

Own checks, in seconds: ``eco-clock-check`` 111, ``clock-check`` 94,
``eco-equiv`` 57, ``equiv`` 49, ``test-clock-check`` 48, ``area-table`` 18,
all others under 17. The own equivalence proofs took under a minute each
against their budget of 7,200 s. The sign-off's slow checks on the base, by
the time at which each ended: ``drc`` 2,819, ``lvs`` 1,459, ``routing`` 988,
``ir`` 939, ``rtl`` 873, ``sdc`` 849, ``clocks`` 848, ``power`` 843.
On the I/O ECO: ``drc`` 2,784, ``lvs`` 1,512, ``rtl`` 954, ``ir`` 951,
``routing`` 909, ``power`` 797. Its ``[frozen]`` table passed 8 of 8 items
against the base's final layout, with the 35 moved pins and their order
excepted.

The final DEFs have these SHA-256 digests (``make def-digests``), the same as
those of the working tree's build of the same content:

.. code-block:: text

   c7ab36f6e85ef4e198f626aee94705e9dda8d3beb73443cef7d011ac3dbbe883  build/bonnethead_par/final/bonnethead_par.def
   4fd2847b5b03b1813e4e7de6d05461f8d2baa9f3d54ad968f89591784b484991  build/bonnethead_par_eco/final/bonnethead_par.def

Beside run 21, ``make ci`` ran on a clean clone of ``4386699`` (the same flow
and checks) at the lowest CPU priority with an empty home folder: 28 passed,
0 failed, 1,325 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2 (run 14)
     - base 1.4 (run 21)
     - I/O ECO 1.4 (run 21)
   * - standard cells, spares in
     - 990,172 um2 (121,762 cells)
     - 927,764 um2 (111,228 cells)
     - 928,435 um2
   * - synthesized cells
     - 84,461
     - 89,368
     - the base's netlist
   * - core, die
     - 5,143.7 x 1,607.5 um, 8,413,537 um2
     - 5,111.1 x 1,596.6 um, 8,304,496 um2
     - the base's
   * - utilization (cells, taps and macros)
     - 54.22%
     - 54.15%
     - 54.16%
   * - setup, func, ss / tt / ff
     - +0.440 / +2.761 / +3.180 ns
     - +0.389 / +2.753 / +3.190 ns
     - +0.388 / +2.153 / +2.790 ns
   * - hold, func, ss / tt / ff
     - +0.463 / +0.219 / +0.099 ns
     - +0.424 / +0.202 / +0.089 ns
     - +0.424 / +0.202 / +0.089 ns
   * - setup and hold, shift, ss
     - +17.07 / +0.497 ns
     - +17.02 / +0.495 ns
     - +17.02 / +0.494 ns
   * - clock, ss: latest and skew (own check, 5% OCV)
     - 4.275 / 0.413 ns
     - 4.267 / 0.330 ns
     - 4.260 / 0.325 ns
   * - clock, tt / ff: latest and skew
     - 2.326 / 0.234, 1.569 / 0.194 ns
     - 2.342 / 0.197, 1.570 / 0.149 ns
     - 2.342 / 0.198, 1.570 / 0.149 ns
   * - power, workload at tt
     - 271.8 mW
     - 260.1 mW
     - 260.1 mW
   * - static drop, VDD / VSS
     - 0.80 / 1.21 mV
     - 1.03 / 1.20 mV
     - 1.03 / 1.20 mV
   * - wire length
     - 5,742,560 um
     - 5,456,350 um
     - 5,492,360 um
   * - ECO changes
     - 0.266% (run 14's ECO)
     - n/a
     - 55 added, 101 resized, 67 moved, 10 removed (0.200% of 111,228)

The worst setup path at ss is the core reset's recovery check into a lane's
``in_reset`` (+0.389 ns), and the worst register-to-register path has
+0.414 ns. The sign-off's ``rtl`` check rests 1,243 of 31,986 compare points
on random cycles (1,233 at 1.2), mostly the lanes' squarers, which the own
equivalence proof covers. The three mutant survivors are those of 1.2.

Both revisions' figures were written to ``runs/signoff.csv`` by run 21 and
committed in the release commit; the rows of release 1.3's metal revision left
the file with its configuration (they stand at ``e564372``).

Run 22
------

Run 22 ran ``signoff run CONFIG --release -j 15`` in run 21's clone, pulled to
the release commit ``188f1ea``, on run 21's layouts: on the base from 02:07:07
to 02:52:50 UTC (2,742 s) and on the I/O ECO from 02:52:50 to 03:40:52 UTC
(2,882 s), with the record check comparing every figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bonnethead_par: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bonnethead_par_eco: 32 passed; not applicable: rebuilt, levels

Slow checks on the base: ``drc`` 2,729, ``lvs`` 1,396, ``routing`` 876, ``ir``
863, ``rtl`` 845, ``power`` 772; the I/O ECO's ``drc`` took 2,867 s. A first start of run 22 at 02:06 UTC, in a
clone still at ``3920db0`` whose pull had failed, was stopped within a minute
and is not counted.
