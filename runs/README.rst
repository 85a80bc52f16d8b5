Runs
====

Each row is one run of the flow on the full design at the slow corner
(ss_100C_1v60) for setup and the fast corner (ff_n40C_1v95) for hold. Slack
is in ns, area in um2 of standard cells without taps or fill. A run that
decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - 01
     - 66b314f
     - placement (ideal clocks)
     - -0.13
     - -0.31
     - not run
     - not run
     - not run
     - 702,000
     - ``01_first_placement.rst``
   * - 02
     - 4736498
     - final: routed, filled, GDS and views
     - +0.20
     - 0
     - +0.04 (ff)
     - 0
     - 0
     - 966,263
     - ``02_first_route.rst``
   * - 03
     - afee485
     - whole sign-off: FAIL (crossings, shift slack, rtl, lvs, npc.2)
     - +0.20
     - 0
     - +0.099
     - 0
     - 55
     - 946,330
     - ``03_first_signoff.rst``
   * - 04
     - 1029c62
     - whole sign-off: SIGNOFF PASS, both modes
     - +0.412
     - 0
     - +0.101
     - 0
     - 0
     - 948,675
     - ``03_first_signoff.rst`` (fixes)
   * - 05
     - 72f5967
     - final at the 54% outline, route margin 0.2 ns
     - -0.02 (router), +0.276 (sign-off)
     - -0.03 (router)
     - +0.10 (router), +0.089 (sign-off)
     - 0
     - 0
     - 955,028
     - ``05_outline54.rst``
   * - 05
     - fea4c4d
     - final at the 54% outline, route margin 0.4 ns
     - +0.31 (router)
     - 0
     - +0.11 (router)
     - 0
     - 0
     - 977,511
     - ``05_outline54.rst``
   * - 06
     - 72f5967, fea4c4d
     - ECO runs 1 to 5 on the base's final database
     - -0.55 to +0.31 (router)
     - -3.83 to 0
     - +0.10 to +0.11 (router)
     - 0
     - 0
     - 978,071 (run 5)
     - ``06_eco.rst``
   * - 07
     - fea4c4d
     - release 1.0: make signoff from a clean checkout, SIGNOFF PASS on both revisions
     - +0.574 (base), +0.573 (ECO)
     - 0
     - +0.104 (ff, both)
     - 0
     - 0
     - 977,511 (base), 978,071 (ECO)
     - ``07_release.rst``
   * - 08
     - a2353b6 and trials
     - DRC time: fill in place of decap, ECO on the new base, both sign-offs side by side (out of memory)
     - +0.574 (base), +0.290 (ECO, sign-off slack only)
     - 0
     - +0.104 (ff, both)
     - 0
     - not run to the end
     - 977,511 (base)
     - ``08_drc_time.rst``
   * - 09
     - 98691e7
     - release 1.0.1: make signoff from a clean checkout, SIGNOFF PASS on both revisions, 129 min
     - +0.574 (base), +0.290 (ECO)
     - 0
     - +0.104 (ff, both)
     - 0
     - 0
     - 977,469 (base), 978,053 (ECO)
     - ``09_release_101.rst``
   * - 10
     - d30576c to 859dae3
     - 1.1 trials: gated RTL to GDS, sign-off slack and power only (269.0 mW in 10c)
     - +0.519 (10a), +0.269 (10b), +0.244 (10c)
     - 0
     - +0.082 to +0.096 (ff)
     - 0
     - not run
     - not measured
     - ``10_power.rst``
   * - 11
     - 859dae3
     - 1.1 content: make signoff from a clean checkout, base SIGNOFF PASS at 269.0 mW, ECO FAIL (slew, 4.7 ps)
     - +0.244 (base), +0.244 (ECO)
     - 0
     - +0.096 (ff, both)
     - 0
     - 0
     - 959,882 (base), 960,610 (ECO)
     - ``11_power_signoff.rst``
   * - 12
     - f5f2b21
     - release 1.1: make signoff from a clean checkout, SIGNOFF PASS on both revisions at 269.0 mW, 105 min
     - +0.244 (base), +0.244 (ECO)
     - 0
     - +0.096 (ff, both)
     - 0
     - 0
     - 959,882 (base), 960,499 (ECO)
     - ``12_release_11.rst``
   * - 13
     - 7a76474
     - release 1.1: sign-off with --release on both revisions, on run 12's layouts, SIGNOFF PASS on both
     - +0.244 (base), +0.244 (ECO)
     - 0
     - +0.096 (ff, both)
     - 0
     - 0
     - run 12's layouts
     - ``12_release_11.rst``
   * - 14
     - d344f31
     - release 1.2 (spare cells): make signoff from a clean checkout, SIGNOFF PASS on both revisions at 271.8 mW, 127 min
     - +0.440 (base), +0.440 (ECO)
     - 0
     - +0.099 (ff, base), +0.102 (ff, ECO)
     - 0
     - 0
     - 990,172 (base), 991,560 (ECO)
     - ``14_release_12.rst``
   * - 15
     - 110c2f5
     - release 1.2: sign-off with --release on both revisions, on run 14's layouts, SIGNOFF PASS on both
     - +0.440 (base), +0.440 (ECO)
     - 0
     - +0.099 (ff, base), +0.102 (ff, ECO)
     - 0
     - 0
     - run 14's layouts
     - ``14_release_12.rst``
   * - 16
     - 1c855e6
     - release 1.3 (metal revision): make signoff from a clean checkout; start rebuilt, DEF digest equal to 1.2's; own checks 26 passed; sign-off stopped after gatesim failed on a fault of the new test
     - +0.440
     - 0
     - +0.102 (ff)
     - 0
     - 0
     - 991,560
     - ``16_release_13.rst``
   * - 17
     - 915398d
     - release 1.3: sign-off with --record on run 16's layouts, the test fixed, SIGNOFF PASS, 44 min
     - +0.440
     - 0
     - +0.102 (ff)
     - 0
     - 0
     - run 16's layout
     - ``16_release_13.rst``
   * - 18
     - e564372
     - release 1.3: sign-off with --release on run 16's layouts, SIGNOFF PASS, record 16 of 16, 47 min
     - +0.440
     - 0
     - +0.102 (ff)
     - 0
     - 0
     - run 16's layout
     - ``16_release_13.rst``
   * - 19
     - e564372
     - release 1.3 in one call: make signoff from a clean checkout, own checks 26 passed, SIGNOFF PASS on the metal revision (32), 106 min
     - +0.440
     - 0
     - +0.102 (ff)
     - 0
     - 0
     - 991,560
     - ``19_release_13_one_call.rst``
   * - 20
     - 5a79eda and changes
     - 24 whole layouts of the base, each with one change of synthesis or layout settings, judged by area and the flow's own routed slack
     - flow's own, -0.28 to +0.45
     - not read
     - not read
     - not read
     - not read
     - 921,669 to 1,002,097
     - ``20_area_trials.rst``
   * - 21
     - 3920db0
     - release 1.4: make signoff from a clean checkout, own checks 32 passed, SIGNOFF PASS on both revisions at 260.1 mW, 106 min
     - +0.389 (base), +0.388 (ECO)
     - 0
     - +0.089 (ff, both)
     - 0
     - 0
     - 927,764 (base), 928,435 (ECO)
     - ``21_release_14.rst``
   * - 22
     - 188f1ea
     - release 1.4: sign-off with --release on both revisions, on run 21's layouts, SIGNOFF PASS on both, record 16 of 16 and 17 of 17, 94 min
     - +0.389 (base), +0.388 (ECO)
     - 0
     - +0.089 (ff, both)
     - 0
     - 0
     - run 21's layouts
     - ``21_release_14.rst``
   * - 23
     - 3aa84d4 to 31e06d3, and changes
     - tree and area trials of release 1.5: whole layouts of the base, each with one change, judged by area, the flow's own routed slack and the trees' slew and levels
     - flow's own, -0.26 (placement) to +0.18
     - not read
     - not read
     - not read
     - not read
     - 910,969 to 935,421
     - ``23_trials_15.rst``
   * - 24
     - 31e06d3
     - release 1.5: make signoff from a clean checkout, own checks 36 passed, SIGNOFF PASS on both revisions at 259.4 mW, 107 min
     - +0.392 (base), +0.298 (ECO)
     - 0
     - +0.086 (ff, base), +0.086 (ff) (ECO)
     - 0
     - 0
     - 919,364 (base), 920,030 (ECO)
     - ``24_release_15.rst``
   * - 25
     - b009f9d
     - release 1.5: sign-off with --release on both revisions, on run 24's layouts, SIGNOFF PASS on both, record 16 of 16 and 17 of 17, 98 min
     - +0.392 (base), +0.298 (ECO)
     - 0
     - +0.086 (ff, both)
     - 0
     - 0
     - run 24's layouts
     - ``24_release_15.rst``
   * - 26
     - c7fc5f8 to 4b69c4d, and changes
     - trials of release 1.6: the new RTL and the grid without met5 in a whole sign-off of the base (26a), then three attempts at the power goal judged by sign-off's power and slack checks
     - +0.296 to +0.400 (sign-off, ss)
     - 0
     - +0.063 to +0.096 (ff)
     - 0
     - 26a: 0 (sign-off DRC)
     - 927,530 (26a)
     - ``26_trials_16.rst``
   * - 27
     - 6a0a999
     - release 1.6: make signoff from a clean checkout, own checks 39 passed; base DRC failed on ct.1_b (a router contact merged with a cell's own), stopped by hand in the ECO's sign-off
     - +0.296 (base)
     - 0
     - +0.092 (ff, base)
     - 0
     - 2 markers (ct.1_b)
     - 923,408 (base)
     - ``28_release_16.rst``
   * - 28
     - bf80f03
     - release 1.6: make signoff from a clean checkout, own checks 39 passed, SIGNOFF OPEN on the base (grid, macros, ir and lvs pending, 'tool:'), SIGNOFF FAIL on the ECO (electrical: one slew) at 259.79 and 259.80 mW
     - +0.296 (base), +0.295 (ECO)
     - 0
     - +0.092 (ff, base), +0.091 (ff, ECO)
     - 0
     - 0
     - 923,408 (base), 923,936 (ECO)
     - ``28_release_16.rst``
   * - 29
     - 17a8508
     - release 1.6: the I/O ECO rebuilt with slew repaired again after its timing repair, its own checks (11 passed) and its sign-off with --record: SIGNOFF OPEN (27 passed; grid, macros, ir and lvs pending, 'tool:'), 259.80 mW, 59 min
     - +0.295 (ECO)
     - 0
     - +0.091 (ff, ECO)
     - 0
     - 0
     - 923,940 (ECO)
     - ``28_release_16.rst``
   * - 30
     - 27ad567
     - release 1.6: the layouts rebuilt (DEFs as runs 28 and 29) and the four 'tool:' rows tried again with signoff 1.6d (--only grid, macros, ir, lvs): every item as in run 28, rows stay pending
     - -
     - -
     - -
     - -
     - -
     - -
     - ``30_tool_rows_16.rst``
