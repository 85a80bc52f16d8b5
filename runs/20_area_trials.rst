Run 20: area trials for release 1.4
===================================

Run 20 is a series of whole layouts of the base, from synthesis to detailed
routing, each with one change of synthesis or layout settings, made to judge
the fixes of the specification's section Area. All ran from commit
``5a79eda`` (release 1.3's RTL) with the changes named below, at 8 threads,
in two to three minutes each. The area is the standard-cell area of the routed
layout, taps, decap and fill aside, as ``runs/README.rst`` counts it; the
setup slack is the flow's own routed report at ss, which reads about 0.17 ns
worse than sign-off. The flow repeats exactly at a fixed thread count, but any
change draws the repair anew, and draws of one setting spread by about
10,000 um2.

Release 1.2's outline (11,182 sites by 591 rows)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change from the release 1.3 flow
     - area (um2)
     - setup (ns)
   * - A0
     - none
     - 986,965
     - not read
   * - A1
     - setup repair gives slack beyond its aim for area, at every stage
     - 973,924
     - -0.28
   * - A2
     - a power and area recovery pass after the routing stage's repair
     - 986,965 (no cell changed)
     - +0.30
   * - A3
     - global placement without timing
     - 1,002,097
     - +0.09
   * - A4
     - synthesis with 1.0 ns of setup uncertainty on clk
     - 971,872
     - +0.25
   * - A5
     - synthesis at high effort
     - 993,369
     - +0.17
   * - A6
     - a lower price of area against period in repair (0.5% for 1%)
     - 986,927
     - +0.25
   * - A7
     - A4, placement density 0.75
     - 963,423
     - +0.40
   * - A8
     - A4, routing-stage margin 0.1 ns
     - 944,940
     - +0.02
   * - A9
     - A4, timing-driven placement without its buffering passes
     - 968,533
     - +0.06
   * - A10
     - A4, density 0.75, margin 0.1 ns
     - 956,998
     - +0.40
   * - A11
     - A10, layout repair at high effort
     - 927,254
     - +0.45
   * - A12
     - A10, clock-tree leaf clusters of 24 sinks
     - 955,360
     - +0.26
   * - A13
     - A8, layout repair at high effort
     - 921,669
     - +0.25
   * - A14
     - A13, with A1's change
     - 931,309
     - -0.01
   * - A15
     - A11 without A4's synthesis margin
     - 924,313
     - +0.11
   * - A16
     - A13, timing-driven placement without its buffering passes
     - 942,838
     - +0.19

Release 1.4's outline (11,111 sites by 587 rows)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - area (um2)
     - setup (ns)
   * - B1
     - A13 on the new outline, release 1.2's spare sites
     - 928,193
     - +0.20
   * - B2
     - B1, placement that does not spread registers over long paths
     - 928,193 (the same layout)
     - +0.20
   * - B3
     - B1, timing-driven placement with its second buffering pass alone
     - 934,472
     - +0.25
   * - B4
     - B3, routing-stage margin 0
     - 922,898
     - +0.33
   * - B5
     - B1, new spare sites, routing-stage repair of failing paths alone
     - 927,764
     - +0.16
   * - B6
     - B5, routing-stage margin 0
     - 927,722
     - -0.03
   * - B7
     - B5 with B3's change
     - 938,890
     - +0.16

B5 is the release 1.4 flow (commit ``181e508``), and the first layout of that
flow repeats it to the cell.

What the trials show
--------------------

Only three changes moved the area by more than the spread of the draws. The
synthesis margin (A4) took the rebuilt cones from 162,532 to 60,364 um2 for
41,191 um2 more of synthesized cells. The high-effort repair (A11, A13)
rebuilt the lanes' cones smaller than synthesis had made them. The smaller
routing margin (A8) let the routing stage's repair take area out. The routing
stage's repair of failing paths alone (B5) added 2,220 um2 where the repair of
all cells added 5,074 (B1) to 23,000 (B3).

Where timing-driven placement buffers less (A3, A9, A16, B3, B7), the repairs
after it put as much back, as slew repair or at the tree. A1 and A14 gave slack
away for area and missed setup in the flow's routed report, so they were
dropped. A2's recovery pass changed no cell.
