Design review
=============

The plan was reviewed before any design work, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second round took three further cases from the requirements. Each
finding below has a fix, or the reason for none, and the test or run that
covers it. Runs named in the last column are testbench runs (*test=NAME*),
the reference model's own checks (``make model``) or layout runs recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first index map had no code for subcarriers 512 to 546, so 70 of the
       458 MP3 carriers were lost, and one index was both in range and
       rejected.
     - blocker
     - The index is the sideband and ``|k| - 256``; the window is 291 to 546 a
       side, and the slot is ``{map_index[9], map_index[7:0]}``.
     - *test=window*: a full MP3 symbol against the model, and words at 290,
       291, 546 and 547 on both sides.
   * - R2
     - Pairing the last FFT pass on digit 1 met up to four window bins in a
       cycle, but the intake half has two ports for the original values.
     - serious
     - The last FFT pass pairs on digit 4: eight distinct banks and at most two
       window bins a cycle.
     - ``make model``: every pass of both transforms over all 4,096 addresses
       (distinct banks, bijection, window bins a cycle), also run in CI.
   * - R3
     - With ``ITER`` = 0 no projection ran, so no half was released and the
       mapper stalled for good after two symbols.
     - serious
     - A half is released after its last read: the end of the last projection
       pass, or the end of the load when ``ITER`` is 0.
     - *test=iter*: three symbols at ``ITER`` 0, then ``ITER`` changed between
       0 and 32 from symbol to symbol.
   * - R4
     - ``PART_EN`` applied at intake with its current value and at projection
       with the latched one, so a write during intake split a partition.
     - serious
     - Intake stores every word of the window; the latched ``PART_EN`` applies
       at load and at projection; ``map_last`` closes a half even when its
       word is dropped.
     - *test=partition*: ``PART_EN`` written during intake and during
       processing, and a symbol whose last word is dropped.
   * - R5
     - At PPC 4, 24 iterations take 311,904 cycles, over the 311,040 of a
       symbol, and the throughput goal named only 32 iterations.
     - serious
     - ``ITER`` is at most 23 at PPC 4 and 32 at PPC 8; the throughput figure
       is measured at the largest ``ITER`` of the built size.
     - *test=workload* (``FIGURE symbol_cycles``) and *test=registers*
       (``ITER`` written above its maximum).
   * - R6
     - A clock trunk ending at the middle of the bank columns left the west
       zone 7.3 mm of wire from the pin, about 5 ns of insertion at ss.
     - serious
     - The trunk ends at the middle of the core (x = 2,600 um), so the farthest
       leaf is about 5.9 mm of wire, about 4.2 ns.
     - The clock-tree measurement of insertion and skew at every register and
       macro clock pin, after the first clock tree.
   * - R7
     - The locked ceiling of 180,000 cells allows 270,000 synthesized cells,
       far above the planned size.
     - serious, kept
     - Kept as a ceiling. The planned size stays 90,000, set by ``PPC`` from
       the first synthesis's count by unit.
     - The cell count by unit of the first synthesis, in ``runs/``.
   * - R8
     - Skew (0.6 ns) and insertion (4.5 ns) had no bar among the limits.
     - serious, kept
     - Not added as limits, because the sign-off figures count only the
       registers of a level and not the macros' clock pins. The project's own
       script measures both.
     - The clock-tree measurement of R6, seen to fail once on a bad input.
   * - R9
     - An APB twiddle write during a transform collides with the engine's
       port-0 twiddle read.
     - minor
     - Twiddle writes are refused with ``apb_pslverr`` unless the block is
       stopped.
     - *test=registers*: a twiddle write mid-symbol is refused and the symbol
       equals the model's.
   * - R10
     - The eighth-wave table has no entry for exponent 512 (pi/4).
     - minor
     - Exact constants for every multiple of pi/4.
     - Every full transform of the model and the testbench.
   * - R11
     - Macros and cells over the first core gave 55 to 56% with taps, not 54%.
     - minor
     - A core of about 8.6 mm2; the outline is set at RTL freeze from the
       measured cell area.
     - The floorplan check's utilization on the placed design.
   * - S1
     - Software had loaded part of the twiddle table when the first half
       closed. Nothing held the engine, so a symbol ran on a half-loaded table,
       and a reload between symbols could mix two tables.
     - serious
     - ``CTRL.RUN``, 0 after reset: no symbol starts while it is 0, and
       twiddle writes are accepted only while ``RUN`` is 0 and no symbol is in
       progress.
     - *test=registers*: a closed half waits while ``RUN`` is 0; twiddle
       writes refused while running.
   * - S2
     - A pulse shaper that takes samples at the 2x sample rate stretches the
       drain to 294,912 cycles and the symbol to about 503,000, while the
       valid/ready link allows it.
     - serious
     - The interface states that the shaper must take a symbol's samples
       within about 102,500 clocks at ``ITER`` 32, and so buffers them. This
       is a requirement on the neighbour and is listed as open in the
       integration notes until its owner accepts it.
     - *test=workload* measures the period with a shaper that never stalls;
       *test=stress* shows that stalls only delay the output.
   * - S3
     - A type bit written during iteration 5 changed a reference carrier into
       a data carrier for the rest of the symbol, which was then sent with a
       moved reference carrier.
     - serious
     - Type writes are accepted only while the block is stopped, and apply
       from the next symbol.
     - *test=registers*: a type write mid-symbol is refused and the symbol
       equals the model's.

Later findings
--------------

The reports of the first whole sign-off on the base (run 04) gave four further
findings. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The sign-off configuration listed the address pipeline's ``pipe_valid``
       bits and the clip-count bits ``clipped_cycle`` as retimed, although
       synthesis moved neither, so the RTL check proved nothing that they
       feed. The RTL reader numbered the unpacked, reset array ``pipe_valid``
       from its last stage, and paired its bits with the wrong stages.
     - minor
     - ``pipe_valid`` is a packed vector with the same range, which both
       readings number alike, and the entry is gone. ``clipped_cycle[1]`` is
       paired but stays undecided at the solver's limit, so it rests on the
       check's random runs.
     - The sign-off command's ``rtl`` check without the entry (run 07), and
       ``make equiv``.
   * - L2
     - The SRAMs' Liberty tables end at 0.04 ns of input slew, and the
       constraints held the address and mask pins only to the design's
       0.75 ns, so setup and hold at the macros were read nearly twenty times
       past the tables.
     - serious
     - Every SRAM input pin is held to 0.2 ns by the layout's Liberty copy,
       which the sign-off command reads too; the requests are registered beside
       each macro, so the limit costs little.
     - The sign-off command's ``electrical`` check at the slow corner (run 07).
       The worst SRAM input slew of the final layout is 0.142 ns.
   * - L3
     - The README said "passed" for the static drop and the power, without
       their figures.
     - minor
     - The README's table and the run record give the drop per rail (VDD and
       VSS, in percent and mV) and the workload power, each with its run and
       commit.
     - Run 07.
   * - L4
     - The sign-off command did not check the kit's density rules, and the
       open list carried that as an item without a decision.
     - minor
     - The block carries the kit's fill cells and the flow's metal fill, but
       it is not a filled chip: the density rules are checked on the chip
       after its own fill, as the integration notes state.
     - Integration notes, section Fill and density.

Power plan review
-----------------

The power plan of release 1.1 (specification, section Power) was reviewed in
the same way, from the requirements and the plan alone. Its findings follow.
The runs named are the trial layouts of run 10, checked with the sign-off
command's ``slack`` and ``power`` checks alone. The whole sign-off of 1.1
(runs 12 and 13) gave the same figures on the release layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan said that every enable comes from flip-flops beside its gate.
       The presence bits' enables come from the intake's registers and the
       sequencer's release, and the output buffer's from the output stage,
       possibly far from the gated bits. An enable registered beside the gate
       would open it one cycle late, and the first word after an idle stretch
       would never set its presence bit.
     - medium
     - Each enable is high in the same cycle as its writes, from the
       registers that the writes come from, and its timing is the gate's
       setup check. The duplicate lookup is not part of the enable.
     - The sign-off command's ``slack`` check at every corner on the layout
       of run 10c, which times each gate's enable (worst setup of the block
       +0.244 ns at ss). The testbench's window and stress tests, and the
       intake's assertion that no bit changes while its gate is closed.
   * - P2
     - The AND of the operand isolation lengthens the path from the
       butterfly register to the squares' register, the deepest logic, while
       the repair gives up its 0.4 ns margin.
     - medium
     - The path must keep positive setup slack at ss in sign-off; its slack
       is reported with the 1.1 run.
     - The ``slack`` check on the layout of run 10c: every endpoint at ss,
       the squares' registers included, has at least +0.244 ns.
   * - P3
     - The 100 ps insertion margin needs the SRAM clock pins about 78 ps
       earlier, which nothing in the plan supplied, and a gated group far
       east could arrive later than its neighbours.
     - medium
     - Insertion and skew of every pin, gated groups included, are measured
       at each corner. Driving the SRAM pins' buffers from one level up made
       them far later and was dropped; with the gates in, the tree as at 1.0
       no longer has the SRAM pins last.
     - ``make clock-check`` on run 10c: latest pin 4.328 ns at ss (172 ps
       inside the limit), skew 0.562 ns.
   * - P4
     - The plan claimed 33 mW against the 30.5 mW needed, 95% of the upper
       bounds from the groups' duty cycles, with nothing deducted for the
       flip-flops, gates and AND gates that it adds.
     - medium
     - The estimate is a range, 28 to 32 mW, with the overheads deducted,
       and the repair change is counted on for the margin. A routed run with
       the gating alone is measured first.
     - The sign-off ``power`` check: 273.7 mW with the gating alone (run
       10a), 269.0 mW with the margin cut to 0.3 ns (run 10c).
   * - P5
     - It was not shown that the measured power counts the slower gated clock
       nets at all.
     - question
     - It does: the workload runs on the routed netlist with the gates, and at
       1.0 the 512 carrier-type flip-flops behind their 16 gates draw
       0.001 mW, against about 5.7 uW for each ungated one.
     - The power breakdown of run 07.
   * - P6
     - A per-layer calibration of the estimates shifts every path alike, and
       a placed or globally routed run cannot show what it still misses
       against extraction.
     - medium
     - The estimates were compared with sign-off's timing per endpoint on the
       routed 1.0 layout; calibration did not narrow the spread, so the
       estimates stay and the margin covers their optimistic tail (0.3 ns).
     - The per-endpoint comparison (run 10) and the ``slack`` check on run
       10c.
   * - P7
     - Removing repair cells lowers the cell area, and 54% within 0.5 points
       leaves about 24,000 um2.
     - medium
     - The recovered area stays inside the tolerance, or the outline is
       derived again at 3.2:1 for 54%.
     - ``make check-floorplan`` on run 10c: 53.85%.
   * - P8
     - One flip-flop set by reset clears at the first edge after release, not
       after four, so the flush after reset was not shown.
     - minor
     - The gate is open while ``rst_n`` is asserted, and a 160 ns reset gives
       17 clock edges for the four that the flush needs.
     - The testbench's reset tests and the four-state check, with the lanes'
       assertion that the scale is unity and the clip flag low outside the
       window.
   * - P9
     - The plan counted 928 gated front flip-flops and 24% of all gated,
       leaving out the flags and the carrier-type table.
     - minor
     - 960 front flip-flops, 3,024 of about 10,400 gated.
     - The synthesis report by unit.

One more case came from the sign-off command's mutation draw of the 1.1 RTL
(runs 11 and 12), not from the review. A lane whose window stage or reset
flag is stuck at 1 keeps its front's gate open, which changes no output and
only costs power, so neither the testbench nor the command's proof caught it.
``make gating-check`` counts each lane kind's gated clock edges against its
own model of the window, and ``make test-gating-check`` and the command's
``faults`` check plant both faults, each of which fails it.

Release 1.3 review
------------------

The change of ``CLIP_COUNT`` and the new ``STATUS.DONE`` were read once, with
their cases, by a reviewer who had no part in them and had only the
requirements, the interface and the specification's sections on the metal
revision, the reference model, test, and clocks and resets. The twelve
findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``presetn`` asserted during a read of ``CLIP_COUNT`` whose request has
       already reached the ``clk`` side: ``DONE`` is cleared and the count is
       never returned, which the interface's "``presetn`` alone keeps both"
       did not say.
     - serious
     - The interface gives the case: the count can be lost, and software
       reads ``CLIP_COUNT`` once after every ``presetn`` without waiting for
       ``DONE``. The register file cannot tell an abandoned access from a
       completed one, in metal or otherwise.
     - Not simulated: *test=clip_count* asserts ``presetn`` alone with
       ``DONE`` set and clear, not in mid-read (open).
   * - M2
     - The documents did not show that a metal change can carry the
       function, nor which start nets it uses; one sentence claimed that no
       register bit became visible.
     - serious
     - *Metal revision* gives the patch cell by cell, the start nets it
       reuses, the clusters, clock leaves and resets; the sentence now says
       that one ``STATUS`` bit is used.
     - ``make compare-cones``, ``make compare-cones-metal`` and the metal
       revision's sign-off (``equiv``, ``rtl``, ``frozen``), run 17.
   * - M3
     - The count restarts on each rising edge of ``step_clip``; a gap in
       ``step_clip`` within a pass would restart it mid-pass and lose counts.
     - serious
     - ``step_clip`` is decoded from the pass and direction registers alone,
       so it is high in every cycle of a clip pass; the specification says
       so. An assertion in the sequencer fails if a restart drops a clipped
       sample.
     - The assertion in every simulation; *test=clip_count*: each symbol's
       count against the model's last clip pass.
   * - M4
     - "A read whose data is taken in the update's cycle" names a cycle that
       the ports do not show, and with equal counts the returned value does
       not tell old from new.
     - medium
     - The interface states the case in port terms: a read that overlaps the
       symbol's end returns either count, and ``DONE`` stays set only if the
       previous one came back.
     - *test=clip_count*, case a: reads swept across the symbol's end, the
       boundary found by bisection, ``DONE`` checked after each.
   * - M5
     - It was open which accesses clear ``DONE``; a refused read near
       ``CLIP_COUNT`` that cleared it would lose the count.
     - medium
     - Only a read of ``CLIP_COUNT`` that is not refused clears ``DONE``; a
       misaligned access never reaches the register file.
     - *test=clip_count*, case b: refused writes to ``STATUS`` and
       ``CLIP_COUNT``, reads of other registers and a misaligned read leave
       ``DONE`` set.
   * - M6
     - With ``ps_ready`` held low, the count and ``DONE`` can change before
       ``ps_last`` is taken, while ``SYMBOLS`` still shows the old number.
     - medium
     - The interface says that ``DONE`` can rise before ``SYMBOLS`` counts
       the symbol.
     - The testbench's shadow of ``DONE`` accepts either value from a
       symbol's first sample to 20 cycles after ``ps_last``; *test=stress*
       runs random back-pressure. The order itself is not asserted.
   * - M7
     - At ``THRESH`` = 0 the comparison ``P > 4 THRESH^2`` would count every
       nonzero sample.
     - medium
     - Clipping is off at ``THRESH`` = 0 and nothing is counted; the
       interface says so.
     - The testbench fails any symbol at ``THRESH`` = 0 for which the model
       clips, and reads ``CLIP_COUNT`` = 0 after it (*test=iter*,
       *test=registers*).
   * - M8
     - "How many samples still reach ``THRESH`` once the iterations are
       done" is wrong: projection and the final transform regrow peaks.
     - medium
     - The interface now says the count is taken at the input of the last
       clip pass and that the output can differ.
     - ``make model``: 217 samples in the first clip pass, 318 in the last,
       9,130 over 32.
   * - M9
     - Reading before the next symbol ends does not give one symbol period
       of 311,040 cycles: back to back, the next end comes after that
       symbol's processing time, far shorter at low ``ITER``.
     - medium
     - The interface points to the cycle budget and tells software to plan
       for the smallest ``ITER`` it sets.
     - *test=workload* measures the symbol period at ``ITER`` 32.
   * - M10
     - Software cannot tell that a count was lost when two symbols end with
       no read between.
     - medium
     - No change: the change adds only ``DONE``, and ``SYMBOLS`` tells how
       many symbols were sent between two reads. An overrun flag would be a
       further register bit.
     - *test=clip_count*, case b: the second count replaces the first and
       one read clears ``DONE``.
   * - M11
     - Which layout carries 1.3, against which RTL it is proved, and what
       scan loses were not stated.
     - minor
     - *Metal revision* gives the start, the sign-off configuration and the
       scan coverage lost on the two new flip-flops.
     - Runs 16 and 17: the metal revision's own checks and sign-off, scan shift
       through all eight chains.
   * - M12
     - Software written for 1.2 that compares ``STATUS`` as a whole word
       sees 0x24, not 0x04, when the block has stopped after a symbol.
     - minor
     - The integration notes say so; ``DONE`` set after a symbol's end marks
       release 1.3.
     - The testbench checks ``STATUS`` bit by bit against its shadow in
       every run.

Release 1.4 findings
--------------------

Reading release 1.3 before the area work of release 1.4 gave three findings.
Each is answered in 1.4:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Paths through the SRAMs are timed with the typical view and 10% more,
       with nothing to say how far the arcs could grow at ss and ff.
     - medium
     - The integration notes give the kit's corner views of the sibling
       macro, the factor at which the first path fails on the 1.4 layout, and
       the factor the views make credible (about 2 at ss, 0.6 at ff).
     - ``make sram-derate``: setup fails first at 5.01 times the typical
       delay (``g_bank[0]``'s ``rdata1[0]``); hold fails at no factor down to 0.
   * - A2
     - The own equivalence proof of the metal revision used 2,709 s of its
       3,600 s budget, so a slower machine would time it out.
     - medium
     - The budget is 7,200 s. On the 1.4 layouts the proof takes under a
       minute, with the synthesis stages that guide it built from the same
       netlist.
     - Run 19 (2,725 s on 1.3) and run 21 (the 1.4 proofs).
   * - A3
     - ``make signoff`` of 1.3 was never seen to pass in one call.
     - minor
     - None needed.
     - Run 19: own checks 26 passed and SIGNOFF PASS in one call, 106 minutes.

Release 1.5 review
------------------

The plan of the high-fanout nets (specification, *High-fanout nets*) was read
against the specification and the release 1.4 records by a reviewer who had
no part in it, before any layout of release 1.5. The zoning was replayed on
load positions drawn from the floorplan and the 1.4 load counts; no layout
was run for the review. The three findings that opened release 1.5 come
first (F1 to F3), then the review's (B1 to B8).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The worst setup path of 1.4 at ss is the core reset's recovery into a
       lane's ``in_reset``, through a chain of about 40 buffers (+0.389 ns).
     - medium
     - The core reset and ``scan_en`` get planned trees at placement, kept
       from the repairs.
     - ``make high-fanout`` and the sign-off slack report of the release
       run: the worst setup path at ss is a register path.
   * - F2
     - The hand-off check passes the spare flip-flops' tied clock pins, but
       ``make test-handoff`` never showed that it passes them and nothing
       else.
     - minor
     - ``make test-handoff`` runs the check on the netlist as it is (it must
       pass and note the spares) and on three copies in which an ordinary
       register's clock pin is tied to a tie cell, tied to ``1'b0`` or left
       open (each must fail, naming the pin). The check names the first
       unclocked pin outside the spares.
     - ``make test-handoff``.
   * - F3
     - The area target of 1.4 (911,000 um2) was missed by 16,764 um2.
     - medium
     - Specification, *Area*: the causes that release 1.5 attacks and what
       each gave.
     - ``make area-table`` on the release run's layout.
   * - B1
     - Above the first branches every zone had to fit in 800 um, while both
       nets have loads over the whole core: once a level's cells lie further
       apart, each zone holds one cell, and the loop that stops at eight
       cells never ends.
     - blocker
     - The levels above the first branches take four cells within twice the
       span of the level below, and halves once a level spans 1,200 um, down
       to one cell; the script stops after 16 levels.
     - ``make test-fanout-trees``: zones that never merge stop the script.
       Every layout prints its levels (six to eight).
   * - B2
     - The removal check at ff gets less delay from a shorter tree, and the
       hold repair cannot pad untouchable nets (1.4: +0.122 ns at an intake
       presence bit).
     - major
     - None in the script: the tree's own levels and trunk add delay; in the
       trials the removal slack at ff stayed near 1 ns (run 23).
     - ``make high-fanout`` on the release layout gives the removal slack at
       ff.
   * - B3
     - Loads behind an odd count of inverters hang behind one ``inv_4`` whose
       net is untouchable; spread out, that net breaks the 0.75 ns slew limit
       with no repair allowed.
     - major
     - On the core reset the tree takes the reset and set pins alone; the
       eight inverted loads are data inputs, and hang with the ten others
       behind a buffer or an inverter of their own beside the driver, which
       the repairs may size and buffer. An inverted tree, where one is
       needed, starts at an inverter beside the driver and has its own
       trunk.
     - The routed slew report and sign-off's slew and capacitance checks.
   * - B4
     - Connecting a pin to an untouchable net is refused, which could stop
       the antenna repair or a metal change that gives a spare flip-flop the
       core reset; the tree's cells had no supply connections until the
       clock tree step.
     - major
     - The script connects supplies before it marks the tree. The routing
       stage's antenna repair found no violation on a tree net in the trials;
       a metal change that joins a reset leaf must clear that leaf's flag
       (section *Spare cells*).
     - The routing stage's antenna report and sign-off's antenna and LVS
       checks on the release run.
   * - B5
     - A tree cell at its loads' centre may land on a macro or its halo, and
       legalization then moves it; no repair may fix the slew afterwards.
     - medium
     - Leaves within 250 um, first branches within 600 um, a repeater
       halfway along every branch longer than 500 um, and a trunk of
       repeaters at most 500 um apart from the driver; the trials that had
       tree nets over the limit set these spans (run 23).
     - The placement, clock tree and routed slew reports of every trial,
       and sign-off's slew check.
   * - B6
     - Sign-off holds ``scan_en`` and ``test_mode`` constant, so nothing that
       fails times the ``scan_en`` tree or the ``test_mode`` bypass against
       the tester's edges; the plan left the capture timing unstated.
     - medium
     - The integration notes give ``scan_en``'s settling time (the 20 ns
       bound of the flow's mode with the test ports free) and state that
       ``scan_en`` must be stable for that long before and after the capture
       edge. Sign-off's modes are unchanged.
     - Open: no test of the tester's timing; ``make high-fanout`` reports the
       free mode's slack.
   * - B7
     - The trees could cost more area than the 1.4 repair's (8,576 um2).
     - minor
     - The specification's *Area* section gives the trees' area against
       1.4's on a row of its own.
     - ``make high-fanout`` and ``make area-table`` on the release layout.
   * - B8
     - The script removed the old buffers' nets without checking for a port
       or an untouchable mark, and never compared the loads it reconnected
       with those it found.
     - minor
     - It stops on a port or an untouchable cell or net on the old tree, and
       when the new tree reaches other loads or polarities than the old.
     - ``make test-fanout-trees``: a tree that drops a load and an old
       buffer marked untouchable each stop the script.
