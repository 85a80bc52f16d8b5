Run 08: DRC time, fill and side-by-side sign-off
================================================

A clean repeat of release 1.0 (commit ``a2353b6``) on a slower machine of the
same kind ended in SIGNOFF FAIL on ``drc`` for both revisions. The kit's DRC
deck had not finished after its 90-minute time-out:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7060 s
           error run: klayout had not finished after 90 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL bonnethead_par (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and every figure stayed within 2% of the record.
The base's deck wrote its report after 5,952 s. Its log gives 5,788 s over its
steps, of which 2,300 s went to li.3 (local-interconnect spacing) and 693 s
to li.5 (local-interconnect enclosure of licon). In run 07 the same deck took
3,118 s over its steps, 968 s of them in li.3 and 532 s in li.5.

Cores and time-out
------------------

The command runs the sky130 deck at ``min(cores, 2)`` threads (``thr`` and
``threads`` in its command line), so more cores do not shorten it. The other
checks run side by side on the cores that ``-j`` gives, which defaults to
every core of the machine. ``make signoff`` now passes ``-j`` with the
machine's core count explicitly, and both configurations set ``patience =
1.5``, which gives the deck 135 minutes: the slowest deck measured (99
minutes, the 1.0 layout on the slower machine) plus a third.

Cause: decap cells in every free site
-------------------------------------

At 1.0 the flow filled every free site with decap cells: 290,301 filler decaps
besides 5,122 decaps placed for the drop, 295,423 in all against 120,828
logic cells. A decap cell's local interconnect joins its rails to its gate and
diffusion contacts, and each has 8 to 14 licon cuts. A plain fill cell has two
straight rails and no cut. The two slowest rules follow those shapes:

.. list-table::
   :header-rows: 1

   * - layout, window x = 0 to 1,030 um, full height
     - li.3
     - li.5
     - deck, all steps
   * - 1.0, decap in every free site
     - 24.7 s
     - 49.1 s
     - 452 s
   * - 1.0 with every filler decap replaced by fill of the same width
     - 11.7 s
     - 11.7 s
     - 434 s

Both ran at two threads side by side on the same machine, on windows cut from
the streamed GDS. li.3 grows faster than the area: over the whole layout it
took 968 s in run 07 against 24.7 s on a fifth of the width, because each
row's rails join into one polygon along the whole core. A run of the whole
deck on the all-fill layout reached 619 s in li.3 before it was stopped to
free memory for the side-by-side trial below.

Fix: the flow now places decap cells only to a budget, 5.3 nF, ten times the
capacitance that the logic switches in a cycle of the workload, where the
static drop is highest (137,345 cells), and fills the rest of the rows with
``sky130_fd_sc_hd__fill_*`` cells. The derivation is in the specification,
section Floorplan.

First variant: the ECO missed setup
-----------------------------------

With the decaps placed over the whole core, the I/O ECO, rebuilt by its
unchanged script, could no longer repair the ``ps_ready`` cone: the decaps
held the free sites beside the output stage, where the ECO puts its buffers.

.. code-block:: text

   eco: 120811 base cells: 84 added, 82 resized, 134 moved, 43 removed
   FAIL  slack        41 of 42 items passed, 959 s
           fail setup/func/ss_100C_1v60: -0.006481 ns (at least 0), ps_ready to u_engine.u_output.read_ptr[4]$_DFFE_PP0P_/D

The flow now keeps decap out of the east channel (east of the last macro
column) with a blockage that lasts only for the decap step. The ECO then
repaired the cone again:

.. list-table::
   :header-rows: 1

   * - ECO on
     - repair on global routes
     - sign-off setup, func, ss
     - cells added, resized, moved
   * - the 1.0 base
     - +0.45 ns
     - +0.573 ns (internal path); link about +0.40 ns
     - 90, 82, 68
   * - decap over the whole core
     - -0.15 ns
     - -0.006 ns at ``ps_ready``
     - 84, 82, 134
   * - decap outside the east channel
     - +0.11 ns
     - +0.290 ns at ``ps_ready``
     - 83, 84, 137

The ECO's worst setup path is now its link from ``ps_ready`` to the output
buffer's read pointer, at +0.290 ns, where 1.0 had +0.573 ns on a lane
multiplier path. It meets its budget with less margin than at 1.0; the figure
is recorded anew in release 1.0.1.

Side-by-side sign-off: out of memory
------------------------------------

Both configurations were run side by side on the first variant, at ``-j 6``
each. The two processes of the command grew to 19.5 GB and 13.1 GB, and with
their tools the machine reached 46.5 GB of its 48 GB. The kernel stopped the
base's run after 23 minutes:

.. code-block:: text

   Out of memory: Killed process 31424 (python3) total-vm:24297968kB, anon-rss:19137916kB

So ``make signoff`` runs the two configurations one after the other, each with
every core.

Not measured here
-----------------

The full deck on the final 1.0.1 layout and the durations of the slow checks
are measured in the release run (run 09): on the whole layout the change of
fill saved 16% of the deck's time, far less than the window above suggested,
since li.3 is spent mostly on the rails that the logic cells and the fill
share. No run measured the deck on the slower machine after the fix.
