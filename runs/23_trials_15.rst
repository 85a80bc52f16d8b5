Run 23: tree and area trials of release 1.5
============================================

Run 23 is a series of whole layouts of the base, from synthesis (or placement)
to detailed routing, made to judge the planned trees of the specification's
section *High-fanout nets* and the fixes of its section *Area*, before the
release run. Each trial ran from the release 1.4 flow (commit ``3aa84d4``) with
the planned trees (from commit ``72ff06c`` on) and the changes named below, in
two to four minutes. Area is the standard-cell area of the routed layout by
``make area-table``, taps, decap and fill aside; setup is the flow's own routed
report at ss, which reads about 0.2 to 0.3 ns worse than sign-off; tree figures
are ``make high-fanout``'s. Trials at 8 threads unless marked; the one layout
built at both 4 and 8 threads came out the same to the cell (922,927.7 um2).

Each trial names the cause from the 1.4 table or the tree report that it tests,
and what was read to choose it.

Trees
-----

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - trial
     - change, and what was read to choose it
     - result
     - verdict
   * - T1
     - Trees built on the rough placement, before the timing-driven placement;
       leaves of 24 ``buf_4`` within 300 um, branches of 8 ``buf_8`` within
       1,500 um. (1.4's reset chain of 38 buffers and ``scan_en``'s 1,016.)
     - 65 tree pins over the 0.75 ns slew limit at placement: the loads moved
       after the zones were cut, and the top branches spanned the core.
       ``scan_en``'s port net was planned in place of its port buffer's net,
       and its inverting repair buffers (``bufinv``) were not traced.
     - Trees moved behind the global placement; inverters of every kind
       traced, each polarity its own tree.
   * - T2
     - Trees after the global placement; leaves of 24 ``buf_6`` within 250 um,
       branches of 8 ``buf_8`` within 800 um, up to eight top cells left on the
       original net.
     - 916,369 um2, setup +0.02; the repairs chained the original net across
       the core: core reset 15 levels (10 of them repair buffers), 2,126 um2;
       ``scan_en`` 10 levels, 7,509 um2; worst reset recovery +2.14 ns.
     - The top levels planned too, down to one cell.
   * - T3
     - T2 with leaves of 32 ``buf_4`` (B7 of the review: ``scan_en``'s tree
       larger than 1.4's).
     - 920,659 um2; ``scan_en`` 4,539 um2, but its leaves' scan-enable pins
       at 0.99 ns slew, over the 0.75 ns limit.
     - Dropped; leaves stay 24 ``buf_6``.
   * - T4
     - Top levels four cells within twice the span below, then halves, to
       one cell; the levels above the first branches left to the repairs.
     - 925,769 um2; the repairs chained the top again: core reset 33 levels,
       recovery +0.46 ns in the flow.
     - Dropped: every level stays untouchable.
   * - T5
     - Every level untouchable, halves above 1,600 um.
     - 917,376 um2, setup +0.12; core reset 173 cells, 2,173 um2, 11 levels;
       ``scan_en`` 611 cells, 7,749 um2.
     - Kept, with T7's spans.
   * - T6
     - T5 with the register sizing of A3 (below).
     - 910,969 um2, setup +0.14; four tree pins at 0.77 to 0.91 ns slew after
       routing (placement estimates had met the limit).
     - Spans cut in T7.
   * - T7
     - First branches within 600 um, halves above 1,200 um, a repeater halfway
       along every branch over 700 um (a 1,000 um and 1,600 um try left two
       pins at 0.77 ns).
     - 922,928 um2, setup +0.16, no slew or capacitance violation after
       routing. The routing stage warned that two top branches of the core
       reset could be flipped by switching neighbours (0.62 of the supply).
     - Spacing rule added in T8.
   * - T8
     - T7 with the branch nets at twice the spacing.
     - 922,886 um2, setup +0.17; no such warning; no slew violation; but the
       worst setup over the core reset's loads was +0.17 ns at a data input
       of logic that reads the reset, behind the whole tree.
     - The reset's data loads taken off the tree in T9.
   * - T9
     - T8 with the tree on the core reset's 2,135 reset and set pins alone;
       its 18 data loads left on the driver's net for the repairs.
     - 922,288 um2, setup +0.09; data loads at +4.27 ns, but the repairs
       chained the driver's net, now shared with the data loads, to 23
       levels, and recovery fell to +0.52 ns.
     - The driver's net planned too in T10.
   * - T10
     - T9 with a trunk of repeaters from beside the driver to the top cell
       (at most 700 um apart), the data loads behind a buffer of their own,
       and the driver's net untouchable.
     - 928,699 um2, setup +0.18; core reset 9 levels, recovery +2.86 ns at
       ss, removal +1.03 ns at ff; the router warned that the trunk's first
       net could be flipped by its neighbours (0.63 of the supply).
     - Spans cut in T11.
   * - T11
     - T10 with repeaters at most 500 um apart, on the trunk and on long
       branches.
     - 919,364 um2, setup +0.13; core reset 185 cells, 2,440 um2, 10 levels,
       recovery +2.78 ns at ss, removal +1.08 ns at ff, data loads at
       +4.21 ns; ``scan_en`` 642 cells, 8,312 um2, 14 levels; no warning, no
       slew violation.
     - The release flow.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - trial
     - change, and the cause it tests
     - result
     - verdict
   * - A1
     - Setup repair gives slack beyond its aim for area (release 1.4's A1,
       tried again on the planned trees, since the trees took the reset path
       off the worst slack).
     - Clock-tree stage 6,452 um2 larger than T1 at the same stage, and
       -0.26 ns at placement.
     - Dropped, not counted as an attempt.
   * - A2
     - Repair pays half as much area for period (release 1.4's A6, tried
       again on T2).
     - 921,279 um2 (T2: 916,369), setup -0.01.
     - Dropped, not counted as an attempt.
   * - A3
     - Attempt 1, the setup buffers behind drivers of drive 1: the placement
       weights late nets harder (net weight limit 10 in place of 5, the
       latest 20% of nets in place of 10%), so that their loads stay near.
     - Clock-tree stage 2,402 um2 larger than T1 at the same stage.
     - Dropped.
   * - A4
     - Attempt 2, the same cause at its root: flip-flops of drive 1 sized by
       the reach of their outputs on the rough placement. Chosen from T5's
       layout: 32,365 um2 of setup buffers behind flip-flops of drive 1; of
       those flip-flops, every one whose output spans over 200 um was
       buffered, 86% at 100 to 200 um, 1% under 50 um.
     - 1,828 flip-flops to drive 2 and 1,095 to drive 4 (+6,400 um2 before
       the repairs resize them). Three draws, 4 threads (seeds 1, 2, 3):
       without sizing 919,912 / 935,421 / 920,698 um2 (mean 925,344), setup
       +0.05 / -0.03 / -0.02 ns, setup buffers 92,147 / 99,118 / 91,159 um2;
       with sizing 922,928 / 925,622 / 918,152 um2 (mean 922,234), setup
       +0.16 / +0.12 / +0.08 ns, setup buffers 85,193 / 90,024 / 84,210 um2.
     - Kept: 7,000 um2 fewer setup buffers and 0.1 ns more setup at every
       seed; the registers' sizing took 3,000 um2 of it back, and the rebuilt
       cones and kept logic moved by more than the rest.
   * - A5
     - Attempt 3, the repairs' trees on the core reset and ``scan_en``
       (8,576 um2 at 1.4): the planned trees (T1 to T8).
     - T11: core reset and ``scan_en`` trees of 2,440 and 8,312 um2.
     - Kept for timing; they cost some 2,000 um2 more than the repair's.

Sign-off probe
--------------

``signoff run --only slack,corners`` on A4's seed-1 layout (T7's flow):
setup +0.425 ns, hold +0.102 ns, 42 of 42 slack items passed.

What the trials show
--------------------

The planned trees put the core reset's recovery well clear of the worst path
once every level of them, and the driver's own net, is kept from the repairs;
any level or net left to the repairs became a chain again (T2, T4, T9). Bound by the slew limit, not by fan-out,
the trees take more area than the repair's. Sizing the flip-flops at the cause
takes a twelfth of the setup buffers away and buys setup slack; the area it
saves is smaller than the spread of the draws, which at 17,000 um2 over three
seeds is larger than run 20's 10,000.
