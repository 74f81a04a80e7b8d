=============================
Krefeld-HCM design review
=============================

Before any RTL was written, the plan was reviewed by engineers who had not worked on it and who
had only the requirements and the plan. Each finding below comes with the case that fails, and
each was fixed in the plan before design work started. The fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full event in which the first five candidates are isolated seeds and the other 19 are
       their later backward neighbours, with no shared stubs. The last seed becomes final only
       after the last turn, so 20 survivors wait. Reading them again from the banks competes with
       the next event's turns. The bank that holds two cells of a turn is read in both of its
       cycles, so it has no free slot from cycle 118 to 165, and the last word left near cycle
       180. From about cycle 119 the event after next writes into the same half, so a second read
       could return a record of another event or meet a write on one address.
     - high
     - Two emit buffers of CAP entries (16 at 2 lanes, 24 at 3 or 6, see C4), one per event
       parity, filled from each candidate's own turn. An event's half is last read by its final
       turn, and the worst case fits within 140 cycles (118 at 2 lanes, 139 at 3, derived in the
       specification).
     - ``+test=workload``, which holds the worst case of 2 lanes (four seeds, twelve later
       neighbours, 13 survivors waiting) and follows each such event two windows later by one on
       the same cells (118 cycles, as derived, run 020), ``+test=turns`` for the turn order, and the
       ``write_read_apart`` assertion in every bank, active in all eleven testbench runs
   * - R2
     - An earlier event of the same parity left cell (4,6) at list entry 7. The current event has
       three candidates, one at (4,5). The forward read of (4,5) finds the old word with tag 7,
       list entry 7 still names (4,6), so the cell counts as present and can kill (4,5). A
       candidate at (4,7) would wait for a turn that never comes. After reset the first event
       reads words that were never written and are unknown in simulation.
     - high
     - A cell is present only when it matches an arrival list entry below the event's count. The
       count is cleared at reset and after the event's last turn. The SRAM word is read only for a
       present cell.
     - ``+test=stale``, and ``make four-state`` (the ``regs`` run on the RTL and the synthesized
       netlist, with no unknown control output after reset)
   * - R3
     - Framing and input errors. A candidate of the wrong parity was written into the half under
       merge. A missing frame let one event collect 48 candidates. At 3 lanes 27 candidates fit in
       a window and gave 27 turns, running into the next event. A second candidate on a cell
       overwrote the first record. At 2 lanes a candidate two cycles after the previous one
       overwrote the input register.
     - high
     - The input keeps its own 54-cycle window and parity. It drops and counts candidates of the
       wrong parity, beyond 24 (16 at 2 lanes) or closer than the lanes accept, and the bank
       writer drops and counts a second candidate on a cell. Frames out of place are counted and
       otherwise ignored.
     - ``+test=errors``, with the model predicting every drop and the counters read back through
       the register port, and ``+test=random`` with seeds 1 and 2
   * - R4
     - ``surv_pattern`` had no source. The 64-bit record was full, and finding the pattern again
       from the mask at emission gives a wrong index when a pattern register is rewritten while
       the event is in flight.
     - high
     - Each arrival list entry holds the 3-bit pattern index next to the cell.
     - ``+test=pattern_rewrite`` (a pattern register rewritten between fit and emission)
   * - R5
     - A six-layer track with weighted residuals 0.5, -0.8, 1.0, -0.3, 0.9 and -1.1 has a
       chi-square of 4.0. Its four-layer clone in the next cell sums fewer terms, at most 1.98.
       With thresholds 1, 2, 3 and 4 the clone grades 1 and the track 4, so the track is killed,
       against the ghost-segment rule.
     - medium
     - The grade is a reduced chi-square. Each pattern's weights are divided by its degrees of
       freedom (layers minus 2), so grades compare across patterns, and on equal grades the
       candidate with more layers wins.
     - ``+test=subset_clone`` with the default register values, and the R5 case of the model
       tests in ``tests/cases/``
   * - R6
     - A read's acknowledge is in the first stage of the ``sc_clk`` synchronizer when ``rst_n``
       asserts. The reset clears the read data, and the second stage still raises ``reg_ack``
       during the reset, so the master takes cleared data from logic that is in reset.
     - medium
     - The ``sc_clk`` side of the port is reset by a reset synchronizer fed with ``rst_n`` and
       ``sc_rst_n`` together, so ``reg_ack`` drops at once when either reset asserts and a request
       waits until both domains are out of reset (see also S3).
     - ``+test=resets``: ``rst_n``, ``sc_rst_n`` and both at their minimum lengths, from a random
       start state in traffic, in each of the four handshake phases, and an access in the first
       cycle after each reset ends
   * - R7
     - The sizing rule allowed 4 or 5 lanes, which still need two cycles a pass and leave the
       extra lanes idle. It also allowed 2 lanes, which give 16 candidates per event against a
       throughput goal of 24.
     - medium
     - The lane count is 2, 3 or 6. The first synthesis chose 2 lanes, and the specification's
       limits now hold the throughput goal at 16 candidates per event at two lanes.
     - ``make lanes``, the first synthesis at 2, 3 and 6 lanes (40,480, 46,172 and 61,578
       cells) and the frozen RTL (35,645, 46,189 and 61,429 cells, run 015), and
       ``+test=workload`` with sign-off's goals (16 candidates and 54 cycles per event, run 020)
   * - R8
     - The SRAM input hold was taken from the address pins (0.85 ns slow, 0.34 ns fast), but the
       write data pins need 1.03 ns and 0.40 ns. The early macro clock covers about 40% at the
       slow corner, and about 0.22 ns is left to fix.
     - medium
     - The budget uses the write data figures and allows one delay cell per SRAM input, about 340
       cells and under 1% of the cell area, and keeps that hold slack above the ECO revision's
       extra 20 ps.
     - Hold checks at every SRAM input in sign-off (every hold slack at least +0.035 ns at the
       fast corner, run 020), the flow's final stage at the SRAM inputs (+0.238 ns slow and
       +0.077 ns fast, run 010), ``make hold-area`` against the 8% limit (0.47%, run 020) and
       ``make clock-report`` for the early SRAM clock (0.41 to 0.50 ns at the slow corner, run
       017)

The reviewers also recomputed the outline and channel widths, the pin pitch on each edge, the read
path (about 0.86 ns for wire and setup), the input path (2.66 ns) and the output path (4.33 ns),
and the static drop on a TopMetal1 grid, and found them consistent.


Second review
=============

Changes made while the RTL was written were reviewed the same way. These cases were found and
fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - An event could end without any word carrying ``surv_last``, for example a chain of
       candidates A to E in cells (4,4) to (4,8) whose last survivor is not the last candidate to
       become final.
     - high
     - Fixed. Every event ends with a separate end word (``surv_valid`` low, ``surv_last`` high).
     - ``+test=chain``, and the scoreboard of all eleven runs
   * - S2
     - The arrival count and the kill vector of an event were reused while an earlier event still
       needed them.
     - high
     - Fixed. The count is copied to the emitter when the merge starts. Kill, final and turn flags
       are kept per event parity, and a list is cleared only after its event's last turn.
     - ``+test=workload`` (seed events followed by events on the same cells) and
       ``+test=stale``
   * - S3
     - Resetting one clock domain alone could corrupt a register access in progress.
     - medium
     - Fixed. Address, write flag and write data are registered on ``sc_clk`` when a request is
       taken, and read data is held without reset on both sides. The ``sc_clk`` side is reset by
       a reset synchronizer fed with ``rst_n`` and ``sc_rst_n`` together, so ``reg_ack`` drops at
       once when either asserts. A request is taken only from the second ``sc_clk`` edge after
       that reset ends, so the request registers never load while a request cut by the reset can
       still be made on the ``clk`` side. A zero-delay simulation cannot show a partial clear, so
       the data registers have no reset, and no partial clear is possible.
     - ``+test=resets``, in each phase of the handshake and in each ``sc_clk`` cycle of a transfer
   * - S4
     - Scan capture pulsed ``clk`` and ``sc_clk`` together, with nothing to protect the crossings
       from the skew between the two trees.
     - medium
     - Fixed by a test rule. Only one of ``clk`` and ``sc_clk`` is pulsed in each capture cycle,
       as the integration notes state. The crossings keep their maximum-delay bound in capture
       mode and have no hold check.
     - Capture-mode timing in sign-off, run 020 (setup slack +1.627 ns, hold slack +0.035 ns in
       every mode), with the rule stated in the integration notes


Found later
===========

These faults were found after the reviews, while the documents were written and by the project's
own checks, and were fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - With the curvature kept to whole units (curv = SQ >>> 12), one step moved the fitted phi by
       up to 3.5 LSB at the outer layer. With the default register values, ideal six-layer tracks
       without measurement error graded 0 to 5, while their four-layer subsets graded mostly 0,
       so a clone could kill its track.
     - medium
     - Fixed. The curvature keeps four fraction bits (curv = SQ >>> 8, term = (curv * r) >>> 14,
       fq = (curv >>> 8) + 16), and one step moves phi by at most 0.22 LSB.
     - Fit and merge cases of the model tests in ``tests/cases/``, and ``+test=subset_clone``
   * - C2
     - After global placement, scan chain 2 ended on ``main_reset.first_stage``, the first stage
       of the main reset synchronizer. The stitching step knew a first stage by its data input
       coming from a tie cell, a port or another domain, and placement had rebuffered the tie at
       that input.
     - medium
     - Fixed in the scan stage. A flip-flop whose name matches the first-stage name that the
       wrappers give is treated as a synchronizer's first stage, whatever drives it.
     - ``make check-floorplan`` (the chain ends of the placed design) and ``make scan-shift``
   * - C3
     - An access that the main side had finished when ``rst_n`` asserted could still raise
       ``reg_ack`` in the first two ``sc_clk`` cycles of the reset, because the ``sc_clk`` side
       learned of ``rst_n`` only through a synchronizer. A write acknowledged that way was lost to
       the register reset, and the port acknowledged while the logic behind it was in reset.
     - medium
     - Fixed. The reset synchronizer of the ``sc_clk`` side is fed with ``rst_n`` and ``sc_rst_n``
       together, so ``reg_ack`` drops at once when either reset asserts.
     - ``+test=resets``, with ``rst_n`` in each phase of the handshake
   * - C4
     - At 2 lanes the input stage caps an event at 16 candidates, but the bank writer, merge
       sequencer, comparator array and emitter were each sized for 24. Slots 16 to 23 of both
       arrival lists, their valid and turn flags, both kill vectors and both emit buffers could
       never be written. With the index bits that stayed zero, 1,315 flip-flops and 32 clock
       gates had no function (1,040 of the flip-flops in the emit buffers), and two mutants in
       that logic could never be caught.
     - medium
     - Fixed. ``hcm`` derives the entry count once from ``LANES`` (16 at 2 lanes, 24 at 3 or 6)
       and passes it to the input stage, the register file and the four units. Indices are 4 bits
       wide at 2 lanes and counts 5 bits. The bank record keeps its 5-bit arrival index field.
       Synthesis at 2 lanes gives 35,645 cells instead of 40,748, and the netlists at 3 and 6
       lanes are unchanged. The RTL was frozen again at this commit (d252d4c).
     - All eleven testbench runs, coverage (100% of lines, 99.4% of branches) and mutants at 2
       lanes (29 of 30 and 20 of 20, the survivor equivalent to the design), and ``make lanes``
       (synthesis at 2, 3 and 6 lanes), all in run 015
   * - C5
     - The equivalence check of the placed netlist took the unknowns of the reference as
       don't-care. At commits 923cb1c and d252d4c they sit only in four unreachable default arms,
       but in a copy of the reference with an x in a reachable arm of ``input_stage.since`` the
       check still passed.
     - low
     - Fixed. The check keeps the unknowns of the reference free, so the netlist must agree
       whatever an x holds. The placed netlist of commit d252d4c is proved equal that way.
     - ``make equivalence``, which gave no pass on the copy with the reachable x (run 013)
   * - C6
     - With the east-strip fence, global routing left one gcell edge over the adjusted capacity,
       and the routing stage went on to detailed routing. The overflow count read the router's
       message of its last round, which is printed only while a round leaves overflow, so a route
       that ended clean was reported with the count of the round before.
     - medium
     - Fixed. The routing stage stops before detailed routing on any edge over, counted from the
       closing message and the final congestion table. The first route of the frozen RTL stopped
       on 4 edges over at the mouth of the gap in the row of bank 2. The causes were cleared by
       holding the write-port registers west of the bank rows, walking the scan chains across the
       middle rows once, closing Metal5 over the macros and a smaller reserve on Metal3 to Metal5
       (see the floorplan in the specification).
     - Both global routes of the base revision with no edge over (run 016), and sign-off's
       routing check (run 020)
   * - C7
     - The clock report read the placed design with placement estimates and gave 0.42 to 0.47 ns
       of SRAM clock advance where the extracted layout had 0.35 ns. The upper bound of its band
       was credited to the write-side hold, which an earlier macro clock eases instead.
     - medium
     - Fixed. The report reads the routed design with sign-off's extraction, one corner a run.
       The band (0.3 to 0.6 ns slow, 0.1 to 0.3 ns fast) takes its lower bound from the SRAM
       input hold with one delay cell per input, and its upper bound keeps the tree near the plan.
     - ``make clock-report``, which was seen to fail on three bad inputs and passes on the
       layout of run 020 with 0.41 to 0.50 ns at the slow corner (run 017)
   * - C8
     - The feed points of the static drop were typed for the outline of run 010 and stop matching
       the TopMetal1 straps as soon as the outline or the strap pitch moves, which the entry-count
       change did.
     - low
     - Fixed. The feed points are generated from the TopMetal1 straps of the routed layout (680
       for ``VDD`` and 649 for ``VSS`` on the frozen outline).
     - ``make power-sources-check``, which was seen to fail on moved straps, a moved point and a
       missing layout (run 018), and the static drop of 0.050% in sign-off (run 020)


Release 1.1: clock gating
=========================

Before the RTL of release 1.1 changed, its clock-gating plan was reviewed the same way, from the
requirements, the specification and the plan alone. The plan gated each register group that holds
in most cycles by its load enable, loaded the candidate register and the SRAM read registers only
when their data is used, and kept the SRAM clock pins on their ungated early branch. Each finding
was fixed before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - P1
     - The plan named the load conditions of the merge and comparator registers loosely ("a turn
       issued", ``held_valid``). Applied as written, four groups fail. The read address of a
       bank also loads for the second read of a turn, so the turn of (18,11) would read (19,10)
       twice and never compare with (19,12). The comparator's held record loads on
       ``turn_valid``, not ``held_valid``, or the emit buffer takes the previous turn's record.
       The backward-search registers load in idle cycles and whenever ``oldest_final`` is set, or
       the first turn after reset goes to the wrong candidate. The bank writer's write data loads
       with ``append_valid``, or the macro stores the previous record.
     - medium
     - Fixed. Each gated register has the exact enable of its stage: ``turn_valid`` for the held
       record and lane results, ``held_valid`` for the fourth neighbour, ``!running |
       oldest_final`` for the backward search, ``append_valid`` for the write address and data.
       The read addresses load on ``issue_valid`` or the second read of their bank, a superset of
       the reads, because an address loaded for a bank that is not read is never used.
     - All eleven testbench runs, ``+test=turns`` and ``+test=chain`` among them, with the
       survivor cycles predicted; mutants 29 of 30 and 20 of 20 (run 026). Assertions
       ``read_before_turn`` and ``read_before_fourth`` in ``hcm`` and ``list_fixed_for_read`` in
       the merge sequencer, each seen to fail on a copy with a wrong delay or enable
   * - P2
     - The SRAM clock advance was tuned against the mean arrival of the read and the launching
       registers together, and the read registers are about 68% of them. Behind a gate they could
       arrive later, which would pull the SRAM clock later and leave the launching registers with
       less advance than the 0.3 ns that their hold into the SRAM inputs needs. One gate per bank
       would spread a bank's 64 read registers over both macros.
     - medium
     - Fixed. One gate per macro, placed at the centre of its 32 (or 30) read registers. The
       advance is set against the registers that launch into the SRAMs alone, 0.5 ns on global
       routes for 0.4 ns once extracted.
     - ``make clock-report`` at both corners, which passes with the launching registers 0.31 to
       0.37 ns behind the SRAM clock at the slow corner (run 026); hold into the SRAMs +0.296 ns
       slow and +0.059 ns fast in the final stage, and hold at the fast corner in sign-off (run
       026)
   * - P3
     - One gate for the 214 candidate flip-flops along 1.1 mm of the west edge, enabled by
       ``cand_valid`` straight from the pin, leaves 0.56 to 1.18 ns of setup slack at the slow
       corner by estimate. The floor of 0.83 ns lies inside that range.
     - medium
     - Fixed. Eight gates of 26 or 27 contiguous bus bits, each placed at the centre of its
       flip-flops.
     - The clock-gating checks of the eight gates: +1.37 to +1.51 ns of setup slack at the slow
       corner, +0.22 ns of hold at the fast corner, in the final stage of run 026, and sign-off's
       setup check in every mode
   * - P4
     - The emitter's output register shares its reset block with the count pulses and
       ``kill_clear``. Behind one gate with the output's enable, a skipped candidate after an idle
       cycle would not raise ``cnt_kill``, and a pulse raised after a word would not fall.
     - low
     - Fixed. Only the 68 ``surv_*`` flip-flops are gated, on ``send | at_end | surv_valid |
       surv_last``. The count pulses and ``kill_clear`` stay ungated.
     - ``+test=workload`` and ``+test=errors`` with the counters read back; the assertion
       ``idle_word_zero``
   * - P5
     - At 2 lanes the fit's stages are busy in 48 of the 54 cycles of a full window, so gating
       them by stage saves about 0.35 mW, and the plan's total came near the 4.3 mW needed.
     - low
     - Reads of absent neighbours were taken out as well (P7). The saving measured on the
       workload is far larger than the estimate (28.54 to 17.96 mW), mostly in the clock network,
       the read registers and the emit buffers.
     - The power report of runs 022 and 026 by class, unit and register group (specification,
       `Power`)
   * - P6
     - The workload holds the last candidate on the bus in idle cycles, so the gated candidate
       register saves only its clock there, not toggles in the fit.
     - low
     - Accepted; the saving is counted as clock power only.
     - The power report of run 026 (``input_stage`` clocked in 21.7% of cycles)
   * - P7
     - Finding R2 stated that an SRAM word is read only for a present cell. In release 1.0 every
       forward neighbour inside the array was read whether present or not, four reads a turn that
       nothing used.
     - low
     - Fixed. The merge sequencer finds the presence of each forward neighbour in the issue cycle
       from the arrival list, with no added stage, and reads only present ones. Bank reads fell
       from 24 to 26% of workload cycles to 9 to 11%. R2 is corrected below.
     - ``+test=turns`` and ``+test=stale`` with cycle-exact survivors, the assertion
       ``list_fixed_for_read``, and the macros' power in run 026

Finding R2 above describes release 1.0 as planned. As built in release 1.0 the SRAM word was read
for every neighbour inside the array and used only for a present cell. From release 1.1 only
present neighbours are read.


Release 1.2: spare cells and the metal-only revision
====================================================

Before the spare cells went into the base and before the patch of ``hcm_fix`` was written, the
plan of release 1.2 was reviewed the same way, from the requirements, the specification, the
interface and the plan alone. Each case was worked against the kit's cell views, the flow's scripts
and the layout and sign-off of release 1.1 (run 027). Rows S1 to S3 were found on a first draft of
the plan, which takes their fixes, and rows S4 to S15 on the plan with those fixes. These IDs belong
to this section and are not the S rows of the second review above.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Counting 1% of spare cells (7,743 um²) in the outline rule at 52% gives a core of 437 rows
       of 4,819 sites and a die of 2,332.32 by 1,666.98 um (3,887,931 um²), over the slot of
       3,885,600 um². Release 1.1's die leaves only 14,469 um² of the slot, so the outline goal
       would fail on all three revisions.
     - high
     - The outline is derived from the synthesized netlist at 52% as before, and the spare cells
       are placed inside it like clock and repair buffers. The die stays 2,327.52 by 1,663.20 um.
     - The floorplan and scan check in CI (``make ci-checks``) with the spare cells placed, and
       the outline goal in sign-off of ``hcm``, ``hcm_eco`` and ``hcm_fix``
   * - S2
     - A cluster holds 283 um² of cells, and the tie repair of the clock-tree stage gives each of
       its tied pins a tie cell of its own (about 170 um² more). On the 2.54 mm² of standard-cell
       rows a reach of 150 um needs about 59 clusters, 3.5% of the synthesized cell area, while 1%
       buys 17 clusters and a reach of about 270 um, so the nets of a fix grow nearly twice as long.
     - medium
     - The cluster shares its tie cells (one of each kind in the plan, three of at most eight
       pins after S6), the spare cells are kept out of the per-pin tie repair, and about 40
       clusters of about 300 um² give a reach of about 200 um.
     - The spare-cell stage report of the base layout flow (cluster count, spare area and share,
       farthest standard cell from a cluster), and the transition check in sign-off of
       ``hcm_fix``
   * - S3
     - With the spare gate's enable tied low and ``scan_en`` low in capture, the spare flip-flops
       never capture. Faults on their D pins, on the data leg of their scan multiplexers and on
       the gate's enable go untested on every base die, and a fix uses exactly these.
     - low
     - The spare gate's enable is ``test_mode``, low in function and high in shift and capture,
       so the spares capture their tied values on every capture pulse and take no clock in
       function. The pattern that shows it is given in S11.
     - ``make scan-shift`` with its capture case
   * - S4
     - The chains are stitched by location inside the placement stage, right after global
       placement. A spare-cell stage that runs after the placement stage leaves the 80 spare
       flip-flops out of every chain. The floorplan check then counts 7,939 of 8,019 scan
       flip-flops in chains, and their scan data pins stay open, which sign-off's structure
       check reports as undriven. A spare gate whose clock pin is not on ``clk`` stops stitching
       (no clock port behind the flip-flop) or puts the spares on ``sc_clk``.
     - medium
     - The clusters are placed inside the placement stage, after global placement and the move of
       the clock gates to their registers and before stitching, and each spare gate takes its
       clock from ``clk``. The spare flip-flops are then stitched by location into the ``clk``
       part of their chains, which needs no lockup latch, and their tied D pins keep them from
       ending a chain. The plan's 80 spares give chains of 1,002 or 1,003 flip-flops; the 88 of
       the 44 clusters built give 1,003 or 1,004 (run 032).
     - The floorplan and scan check in CI (``make ci-checks``), ``make scan-shift``
   * - S5
     - SEED_KEEP needs a reset on ``rst_n``, and a spare flip-flop's reset pin is tied. The reset
       stage builds the trees in clusters of eight and keeps them do-not-touch. In release 1.1's
       layout (run 027) 409 of the 417 leaf buffers of the trees, and 464 of their 494 nets, drive
       eight loads, the kit's fanout limit. The leaf nearest the MERGE gate is 14 um from it and
       full, so a ninth reset pin fails sign-off's fanout check. The nearest buffer with a free load
       beside the register port (171 um from ``read_data_main[8]``) drives the ``sc_clk`` side's
       reset, which ``sc_rst_n`` alone asserts, so SEED_KEEP would be cleared by a register port
       reset, against the interface.
     - medium
     - In the base every spare flip-flop's reset pin is a load of the ``clk`` reset tree, which the
       reset stage clusters with the other pins (about ten more leaves). The spares then leave
       ``rst_n`` at 0 on every die, and the fix needs no reset wire. No spare takes the ``sc_clk``
       side's reset.
     - ``make check-floorplan`` (spare gates: every spare flip-flop's reset on a reset tree),
       sign-off of ``hcm_fix`` (fanout, and the resets item of equiv and rtl), and the patched
       testbench run ``+test=seed_keep`` with each reset alone and both together while the bit
       is set
   * - S6
     - One tie cell of each kind for a cluster serves 23 pins (the D and reset pins of the two
       flip-flops and 19 logic inputs), so one tie drives at least 12 against the kit's fanout
       limit of 8. No tie in release 1.1 drives more than eight pins (2,732 tie cells, run 027).
       The placement stage repairs slew, load and fanout after stitching, which in release 1.0
       buffered the tie nets (run 009), and the clock-tree stage then gives every pin behind a
       buffered tie net a tie cell of its own. That undoes S2 and puts tie cells into the
       clusters that are not named ``spare_*``.
     - medium
     - At most eight pins on each tie. With the reset pins on the reset tree (S5) a cluster has
       7 high and 18 low inputs, which take one tiehi and three tielo (326.59 um² a cluster), and
       every spare cell and spare tie net is marked do-not-touch by the spare-cell stage, so that
       no repair, tie step or later ECO changes them.
     - ``make check-floorplan`` (spare ties: every tied input on a tie of its own cluster, at most
       eight pins a tie) on the placed and the routed layout, and the fanout check in sign-off of
       ``hcm``
   * - S7
     - The configuration of ``hcm_eco`` takes the base's design file. If that of ``hcm_fix`` does
       the same, sign-off runs the base testbench and model on the fix netlist and compares it
       with the base RTL. Every run reads CONFIG at its start and expects 0x00031002 where
       ``hcm_fix`` reads 0x01031002, so all eleven runs fail in gatesim, and rtl finds
       ``fit_valid``, ``cnt_drop_seed`` and ``read_data_main[8]`` and ``[24]`` unlike the base RTL.
     - medium
     - make writes a design file for ``hcm_fix`` that names the patched copies of the RTL,
       testbench and model, with the eleven runs of the base and ``+test=seed_keep``, and the
       configuration of ``hcm_fix`` names it. Twelve runs are the most that sign-off takes, so
       every new case goes into ``+test=seed_keep``.
     - Sign-off of ``hcm_fix`` (design, bench, gatesim, coverage, mutants, rtl), the patched
       testbench run ``+test=seed_keep`` and the base runs on the patched design
   * - S8
     - ``+test=random`` writes MERGE with random bits 31 to 3, so bit 8 is set in about half of the
       phases of both random runs, and ``+test=regs`` writes random data and all ones to MERGE
       and reads them back. On the patched design these base runs keep candidates that leave
       their seed cell and read MERGE[8] as 1. A patched model that knows SEED_KEEP only in the
       new run predicts the drops and read data of the base, and three base runs fail.
     - medium
     - The patched model holds MERGE[8] in every run, reads it back, keeps a candidate that leaves
       its seed cell while the bit is set without counting it in ``drop_seed``, and reads
       CONFIG[31:24] as 1. The base runs then also cover SEED_KEEP at 1 under random traffic.
     - The base runs on the patched design, and sign-off of ``hcm_fix`` (bench, gatesim)
   * - S9
     - Sign-off's equiv and rtl compare the fix netlist with the patched design register by
       register. If the patch masks the seed miss where it enters ``seed_line`` (filter cycle 5)
       while the metal change masks ``seed_line[11]`` where ``fit_valid`` and ``cnt_drop_seed``
       take it (cycle 11), or the reverse, the six ``seed_line`` registers differ between the two
       designs and the checks fail although every port agrees. The same happens to a SEED_KEEP
       register outside the MERGE write group or without its reset.
     - medium
     - The specification fixes the tap, and the patch and the metal map both use it. SEED_KEEP is
       a ``clk`` register in the MERGE write group, reset to 0 by ``rst_n``. It masks
       ``seed_line[11]`` for both ``fit_valid`` and ``cnt_drop_seed``, and MERGE[8] and CONFIG[24]
       are ORed into the read data at ``read_data_main``. The decode for the read-back comes from
       the read multiplexer, because the MERGE gate's enable includes the write flag and is low
       in every read.
     - equiv (fix netlist against the patched synthesis) and rtl (against the patched RTL) in
       sign-off of ``hcm_fix``
   * - S10
     - The plan gives SEED_KEEP the write rule of PATTERN, which lets a candidate in flight take
       the old values, the new ones or a mixture. For SEED_KEEP a mixture is a candidate that is
       both stored and counted in ``drop_seed``, or neither, and a testbench written to that rule
       passes it.
     - low
     - The interface gives SEED_KEEP its own window. The bit is read in the cycle that forms
       ``fit_valid``, 12 cycles after the pins, and the access ends 50 to 100 ns (6 to 12 cycles)
       before ``reg_ack`` rises. A candidate at the pins 25 or more cycles before ``reg_ack`` rises
       is judged with the old value, and one at the pins 16 or fewer cycles before it, or later,
       with the new one. The review first worked 24 and 17; the register port's worst case misses
       24 by about 0.2 ns, and the interface keeps one cycle inside the other edge. Each
       candidate is either stored and not counted, or dropped and counted once. The base ignores the bit, reads MERGE[8] as 0 and CONFIG as 0x00031002, and drops
       such candidates whatever was written.
     - The patched testbench run ``+test=seed_keep``, with writes at both edges of the window and
       survivors and ``drop_seed`` checked together
   * - S11
     - The capture case of S3 loads every spare flip-flop with its tied 0. Where the shifted
       pattern already holds 0, a spare gate that never opens, or a stuck D, unloads the same 0 as
       a good spare, and ``make scan-shift`` shifts random bits, so each spare goes untested half
       of the time. Its testbench also drives ``clk`` and ``sc_clk`` from one signal, while a
       capture pulse may clock only one of them.
     - low
     - The capture case shifts ones into every spare position, taken from the chain order,
       pulses ``clk`` alone with ``scan_en`` low, and expects zeros there, leaving the other
       positions unjudged. A stuck-at-0 on a spare D pin stays untested on the base die, and the
       wires that the fix adds are covered by the checks of ``hcm_fix``.
     - ``make scan-shift`` with three captures after the same shifted pattern: both clocks, ``clk``
       alone and ``sc_clk`` alone. Free spares, shifted in as 1, must unload 0 on every ``clk``
       pulse, and every other flip-flop must hold while its clock rests and load the same as with
       both clocks while its own clock pulses alone. ``make scan-capture-test`` in CI sees the
       ``clk`` cases fail on a copy with the spare gates' enable tied low and the single-clock
       cases fail on a copy with the spare gates on ``sc_clk`` (run 033). Release 1.2 pulsed both
       clocks together only.
   * - S12
     - The timing ECO's stage removes and places the fill again, repairs with added and resized
       cells, and inserts antenna diodes when the antenna check fails. Any of these in the
       metal-only stage changes a base layer, and the frozen check of ``hcm_fix`` fails.
     - low
     - The metal-only stage changes connections and routes only, with no fill, placement or
       repair step. An antenna fault is cured by taking the wire up a layer near the gate, as the
       router did for release 1.1, which has no diode (run 027). A fault left after routing stops
       the stage.
     - ``make fix-checks`` (cells unchanged, incremental route overflow) and the frozen check in
       sign-off of ``hcm_fix``
   * - S13
     - The plan says the spares cost no clock power on the workload. The gate holds its output
       low, but its own clock pin switches in every cycle: about 15 fJ of internal energy and 5 fF
       of pin a cycle at the typical corner, 2.7 uW a gate at 120.24 MHz, 0.11 mW for 40 gates,
       plus the tree's wire to 40 scattered sinks. Each gate costs half an ungated flip-flop.
     - low
     - None needed against 24.2 mW (17.96 mW in release 1.1). The spares' share is recorded from
       sign-off's instance power by the ``spare_*`` names.
     - The power figure in sign-off of ``hcm``. Its instance power gives the spare cells
       0.088 mW, the gates 0.079 mW of it, 0.49% of 17.98 mW (run 031)
   * - S14
     - Sign-off's structure check fails on an allowance that matches no finding, as on a finding
       without one. Allowances for the spares written before a run, for kinds that the spares do
       not raise, fail the base.
     - low
     - Each configuration allows for ``spare_*`` exactly the kinds that its first run with spares
       reports, each with its reason, the base and ``hcm_eco`` alike and ``hcm_fix`` after the
       fix.
     - The structure check in sign-off of ``hcm``, ``hcm_eco`` and ``hcm_fix``
   * - S15
     - Sign-off's record check holds a run's main figures within 2% of the recorded figures
       (``runs/signoff.csv``) and errs on a name with no rows (run 009). The release run of
       ``hcm_fix`` has none, and the spares alone move the cell area of ``hcm`` by 1.4%.
     - low
     - A whole run of each revision on the release commit is recorded and committed before the
       release run from a clean clone.
     - The record check in sign-off of ``hcm``, ``hcm_eco`` and ``hcm_fix``

The rest of the plan was recomputed and found consistent. A cluster (two ``sg13g2_sdfrbp_1``, one
``sg13g2_slgcp_1``, a NAND2, a NOR2, two inverters, a MUX2, an AOI21, an OAI21, an XOR2, buffers of
drive 4 and 8 and two ties) covers 297.6 um², so 40 clusters take 11,903 um². That is 1.54% of the
synthesized cell area (774,300 um²) and 1.35% of release 1.1's routed cell area (881,328 um²), and
the routed utilization rises from 54.85% to 55.16%, less than the plan's 2% and one point. The
standard-cell rows cover 2.54 mm² (the strips of 542.40 and 364.94 by 1,648.08 um and two channels
of 1,400.98 by 374.22 um), so 40 clusters leave about 63,600 um² each. That is a reach of about
180 um in a straight line and 250 to 270 um along the routing layers.

At the slow corner the spare flip-flop, inverter and MUX2 reach the 1.0 ns transition limit at about
160 fF, the NAND2 at about 110 fF and the AOI21 at about 80 fF, which is about 900, 610 and 430 um
of wire at 0.173 fF/um, while the spare ``sg13g2_buf_4`` drives 200 fF at 0.33 ns. In release 1.1's
layout (run 027) the fix's nets meet at the seed decision gates (480, 645 um), the MERGE gate's
enable (521, 431 um), ``request_wdata[8]`` (397, 102 um) and ``read_data_main[8]`` and ``[24]``
(522, 129 and 94, 185 um). SEED_KEEP placed near (500, 450 um) drives 400 to 550 um of net (0.48 to
0.65 ns), and one reach farther about 1,000 um (about 1.1 ns), which then takes a spare buffer. It
gets its clock from its spare gate, whose enable moves from ``test_mode`` to the MERGE write enable,
and its data from a buffer of the ``request_wdata[8]`` tree with free loads, so no clock-tree sink
and no chain changes. In that netlist the read multiplexer already carries ``acc_addr[5:0]`` equal
to 2 and to 1 as nets, so the read-back takes about six spare gates. The paths that the fix
lengthens have slack at the slow corner (run 027): ``read_data_main[8]`` +2.175 ns and ``[24]``
+2.899 ns within the crossing bound, ``fit_valid`` +1.693 ns, ``cnt_drop_seed`` +2.119 ns and
``seed_line[6]`` +2.063 ns. A spare gate and a few hundred microns leave each above +0.83 ns, and
the worst path of the block (+0.920 ns, into the chi-square sum) is not touched.

The frozen table of ``hcm_fix`` (ports, pins, pin order, outline, clock tree, base layers) allows
any change of connections and wires outside the clock tree, the spare gate's enable and a spare
flip-flop's D among them. It rejects a new clock-tree sink and any cell that is added, removed,
resized or moved, fill included. It compares neither the chains nor the function, which
``make fix-checks`` and sign-off's equiv and rtl checks cover.


Release 1.3: the next stepping with the fix
===========================================

Before the fourth revision was built, the plan of release 1.3 was reviewed from the requirements,
the plan, the integration notes, the sign-off configurations of ``hcm_eco`` and ``hcm_fix``, the
ECO stage with its make file and both locked limits files. Rows T1 to T5 came from that review.
A second reviewer, given the requirements, the specification and the planned change, found T8 to
T11, and T6 and T7 were found while the stepping was first built (run 037). In this section A0 is
``hcm``, A1 ``hcm_fix`` and B0 ``hcm_fix_eco``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The ECO's own proof compares its netlist with the base RTL under the base's synthesis
       hints. On B0 it fails at SEED_KEEP and the revision field, and pointed at the patched RTL
       it is the proof that stayed undecided at 900 s for ``hcm_fix`` (run 031).
     - high
     - B0 is proved by sign-off's ``equiv`` against the patched synthesis and ``rtl`` against the
       patched RTL, and by an own proof of B0's routed netlist against A1's, which differ by
       sizing and buffers alone (every register and clock gate paired by name, scan included).
     - Sign-off of ``hcm_fix_eco`` (equiv, rtl, frozen). ``make stepping-equivalence``, and in
       ``make stepping-check-tests`` the same proof on a copy of B0 with one NAND2 made a NOR2,
       which must end with a counterexample (runs 035 and 037).
   * - T2
     - The ECO's rounds start with an incremental global route. A1's routing stage reads the
       layout from DEF and keeps guides only for the nets that it routes, so on A1 46,797 of
       46,833 routed nets have none. The incremental route then counts their capacity as free,
       and the overflow check passes by construction in the 30 um gaps between the macros.
     - high
     - Each routed net without a guide takes the guide of A0, whose wires it still follows
       exactly, and the nets of the fix keep their own. The stage stops if a routed net is left
       without a guide, and checks the complete global route before any repair.
     - ``make stepping-route`` on B0's log (no net left without a guide, the complete route and
       each round within the capacity), its bad case of a log without the complete route, and
       the overflow bad case on A1's database in ``make stepping-check-tests`` (run 037).
   * - T3
     - The ECO's setup table is read on the flow's extraction, about 0.11 ns under sign-off
       (+0.808 against +0.921 ns), and the comparison flagged only endpoints that were at or
       above the threshold before. With a 0.83 ns threshold, every endpoint between 0.808 and
       0.83 ns in the flow is exempt, and those are the most critical. Sign-off itself asks only
       for 0 ns.
     - high
     - A goal of 0.83 ns on sign-off's slow-corner setup slack in ``hcm_fix_eco`` and in
       ``hcm_eco``. The comparison refuses an endpoint already under the margin that gets worse
       by any amount, and the ECO's setup repair starts under 0.83 ns on the flow's figure and
       aims at 0.88 ns.
     - Sign-off of both ECO revisions with the setup goal. ``make stepping-setup`` and
       ``make eco-setup`` with the bad case ``eco_setup_worse_below.tsv`` (an endpoint at
       0.012 ns going to 0.011 ns). On B0 the repair took the flow's worst from 0.808 to
       0.898 ns with one buffer resized (run 037).
   * - T4
     - A0 and A1 are taped out, but release 1.3 changes the fix stage's neighbourhood and the
       ECO stage. A change that reached A1's stage would give ``hcm_fix`` other metal and other
       free spares than its masks, and B0 would start from a database that matches no mask set.
       The new locked file also makes the released commits fail the lock check against the
       current lock.
     - high
     - ``hcm`` and ``hcm_fix`` rebuilt at release 1.3 must equal the release 1.2 DEFs cell by
       cell and wire by wire. Every change of release 1.3 goes into stages that they do not run.
       A released commit is re-proved from a clone of its own, where no lock lies beside it and
       the lock check does not apply.
     - ``make masks-check`` before every sign-off, against the checksums in
       ``signoff/masks.txt``, with ``make masks-check-test`` (one wire moved by 0.48 um must
       fail). Release 1.2 rebuilt from a clone of ``37b3b8c`` gave both checksums (run 036).
   * - T5
     - SEED_KEEP is ``spare_29_dff_1``, and the fix moved ``spare_29_gate``'s enable to the MERGE
       write enable, so ``spare_29_dff_0`` is clocked only on MERGE writes and is no free spare.
       The scan capture check expected every spare flip-flop to load its tied 0 and reported 2 of
       88 wrong on A1.
     - medium
     - Cluster 29's two flip-flops and its gate count as used: 86 free spare flip-flops and 43
       free gates. The scan test finds free and used spares from the netlist. Its capture loads
       the register-port flip-flops behind the MERGE enable with 0, so no write is pending, and
       requires both cluster-29 flip-flops to hold their shifted bit.
     - ``make stepping-scan-shift`` on B0's routed netlist and ``make fix-scan-shift`` on A1's
       (0 wrong), and ``make scan-used-test`` in the check tests, which must find exactly the used
       spares wrong with their gate's enable inverted (runs 033 and 037).
   * - T6
     - A full global route of a routed database routes none of the nets that already have wires.
       The first version of the stage routed A1 globally before its rounds, found 0 nets to route
       and zero demand on every layer, and its overflow check passed. A fresh global route with
       the wires set aside for the route left one Metal2 edge a track over the capacity in the
       west strip, where the wires themselves are clean, and would stop every round.
     - high
     - The guides of A0 (T2), which the wires follow. The stage counts the routed nets without a
       guide after reading them and stops if any is left.
     - ``make stepping-route``, which requires the log line of the complete route and no net left
       without a guide (run 037).
   * - T7
     - A1's database is read back from DEF, so it has lost the grid stage's supply rules and every
       do-not-touch mark: 0 cells and nets against 1,234 and 687 in A0 (spare cells, reset-tree
       buffers, SRAM clock cells, the reset and tie nets). The stage's fill placement stopped at
       an unconnected filler supply pin, and a repair could have taken a free spare's tie net.
     - medium
     - The stage gives the supply rules again when the database has none, and marks every spare
       whose inputs all sit on ties, with its tie nets. Registers, clock networks and scan nets
       were marked by the stage already. The reset trees stay unmarked, since no repair reaches
       them (worst reset slew 0.326 ns against the 0.675 ns at which a net is moved up).
     - ``make stepping-spares``, which finds every spare that A1 left free unchanged in B0
       (master, place and every pin's net), with its bad case of a moved spare and an untied
       input, and sign-off's grid check of ``hcm_fix_eco`` (run 037).
   * - T8
     - The record check fails where ``runs/signoff.csv`` has no row for a configuration, and the
       release run cannot write one (``--record`` and ``--release`` exclude each other). A figure
       recorded as 0, such as ``hcm_eco``'s changed-cell share, also fails once the ECO changes
       one cell.
     - medium
     - ``make signoff SIGNOFF_FLAGS=--record`` on the release candidate, and the release from a
       fresh clone of the commit that holds those rows.
     - The record run (run 038) and the record check of all four revisions in the release run.
   * - T9
     - The hand-off views are written for three revisions. A call for B0 in the hand-off make file
       would see B0's folders empty, since that file is read before the stepping's, as run 031
       found for ``hcm_fix``.
     - medium
     - B0's views are declared in the stepping's make file, from its own constraints (60 ps,
       0.75 ns), and ``make handoff`` takes them.
     - The release run, which writes all twelve views of each revision, those of B0 with
       60 ps and 0.75 ns (run 039).
   * - T10
     - The repair rounds stop when no slack is negative, so a round that leaves the flow's setup
       between 0 and 0.83 ns ends the stage without a word.
     - low
     - Each round warns where a mode's slow-corner setup stays under the margin. More rounds are
       not forced, since the flow's figure is the pessimistic one.
     - The stage's log (no warning on B0 or ``hcm_eco``, run 037).
   * - T11
     - The checksums of A0 and A1 come from builds at four threads, and nothing showed that the
       layout tools give the same DEF at another thread count, while the default is eight.
     - low
     - Releases are built with ``THREADS=4``, as release 1.2 was.
     - The release command in the README and the run records of the rebuilds (runs 036 and 039).


Release 1.4: the three-lane derivative
======================================

Before the sources and the flow of ``hcm_l3`` were written, the plan of release 1.4 was reviewed
in the same way. One reviewer was given the requirements, the plan with its release 1.4 section,
the proposed locked limits of ``hcm_l3``, the specification, the interface and integration notes,
the sign-off configurations, the make files, the RTL top, filter and input stage, the fix's patches
and the locked testbench, and worked cases through the derivative. Each finding was checked against
the files that it cites and fixed in the plan or in the limits. Rows U1 to U5 came from that
review. A second reviewer, given the requirements, the specification and the change, worked cases
through the derivative once its first netlist and placed trial existed. Rows U6 to U12 came from
that review, each checked against the files and reports that it cites.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The fix's testbench and model patches are written for 2 lanes. The patched testbench
       expects CONFIG 0x01031002, where the derivative reads 0x01021803, so the register check of
       ``+test=seed_keep`` fails. SEED_KEEP is read at ``GRADE_CYCLE``, 12 cycles after the pins
       at 2 lanes and 10 at 3, so the window of 25 and 16 cycles before ``reg_ack`` that the
       specification derives for ``hcm_fix`` does not follow for the derivative, and the in-flight
       case looks for candidates on the wrong edges. Its stream must also find 24 seed misses an
       event where 16 sufficed.
     - high
     - The derivative's patches of the testbench and model take the expected CONFIG and the
       SEED_KEEP window from the lane count and sit apart from ``eco/``, whose patches stay as
       ``hcm_fix`` and ``hcm_fix_eco`` were signed off with them. The specification derives the
       window at 3 lanes (23 and 14 cycles) and the interface states it.
     - Sign-off's bench of ``hcm_l3`` with ``+test=seed_keep``, whose in-flight case writes
       SEED_KEEP at every phase of ``sc_clk`` against ``clk`` while 24 seed misses an event pass
       the filter, and the window at 3 lanes derived in the specification (section "SEED_KEEP at
       three lanes")
   * - U2
     - Every hand-off view names the block ``hcm``. A chip with a two-lane block in one sector and
       ``hcm_l3`` in the other gets two LEF macros, Liberty cells, GDS top structures and netlist
       modules of one name and different contents, so the merge fails or one block silently
       replaces the other.
     - high
     - Every view of the derivative names the block ``hcm_l3`` (LEF macro, Liberty cell, GDS top
       structure, netlist top module, SPEF and SDC design). The RTL top stays ``hcm``, because the
       locked testbench instantiates it. No GDS structure of the derivative shares a name with a
       structure of ``hcm``'s views that differs in content.
     - The hand-off check of the derivative's views: the block's name in every view, and a merge
       of the GDS of ``hcm`` and ``hcm_l3`` with no structure of one name and two contents
   * - U3
     - At 3 lanes each of the fit's sums takes a fourth operand in the same cycle, on paths that
       are already the base's worst (+0.921 ns at the slow corner, 91 ps above the 0.83 ns margin,
       run 032). Only cell counts had been measured at 3 lanes, no timing, and the locked testbench
       fixes the front at 11 cycles, so no stage can be added.
     - high
     - Timing of a placed three-lane trial is measured first, at the slow corner with scan, clock
       gates, OCV and uncertainty. Long paths are fixed inside their stage (carry-save partial
       sums, logic moved across a register within the same stage count, placement or sizing)
       before the floorplan is finished.
     - The trial placement's slow-corner report (run 042), sign-off's setup at the slow corner
       with the own goal of 0.83 ns, and the workload's latency figure of 139 cycles in sign-off's
       bench of ``hcm_l3``
   * - U4
     - The plan asks that all four released revisions rebuild to their released layouts, but the
       masks list held only ``hcm`` and ``hcm_fix``. A change for the derivative in the ECO
       constraints or the ECO stage, the natural place for the ECO figures from the start, would
       change ``hcm_eco`` or ``hcm_fix_eco`` unseen.
     - medium
     - The release 1.3 checksums of ``hcm_eco`` and ``hcm_fix_eco`` join ``signoff/masks.txt``
       before any flow change for the derivative lands, and the masks check compares all four
       before every sign-off. A flow change for the derivative goes only into files that the
       released revisions do not run.
     - ``make masks-check`` on all four revisions in the release run, and its bad case
       ``make masks-check-test``, which must find one moved wire in ``hcm`` while the three other
       layouts pass
   * - U5
     - The proposed die goal bounded the area only. A slot equal to the first-freeze outline of
       the three-lane netlist, 2,438.40 by 1,742.58 um, is passed by a die one site wider
       (2,438.88 um) whose area is still under the goal, so lying within the slot was not what the
       lock enforced.
     - medium
     - The locked limits bound the die's width (2,440 um), height (1,745 um) and area
       (4,250,000 um²), and the floorplan check holds 52% starting utilization and 1.4:1.
     - Sign-off's goals on ``die_width_um``, ``die_height_um`` and ``die_area_um2`` in
       ``hcm_l3``, and the floorplan check on the derivative's layout
   * - U6
     - The outline has little room inside the slot. The derivative's first netlist, 958,426 um²
       of cells with scan twins, gives a die of 2,432.64 by 1,738.80 um (4,229,874 um²) at 52% and
       1.4:1. Only 11,470 um² more, about 166 scan flip-flops, gives 2,439.36 by 1,742.58 um
       (4,250,780 um²) and fails the area goal. Carry-save partial sums in the fit would add 89
       flip-flops before their adders.
     - medium
     - Long paths are fixed by placement and sizing where the trial allows it, and no flip-flop is
       added unless a path fails. The slot is not grown.
     - Sign-off's goals on ``die_width_um``, ``die_height_um`` and ``die_area_um2``; the
       floorplan stage's outline line in run 043
   * - U7
     - The derivative's feed points of the static drop were a copy of the base's. On the
       derivative's grid that list misses 34 VDD and 83 VSS points and has 9 VSS points on no
       strap. The derivative builds with the base's stage scripts, so a plain
       ``make power-sources`` run on its build would also overwrite the base's list.
     - medium
     - ``make l3-power-sources`` writes ``signoff/hcm_l3_power.toml`` from the derivative's routed
       DEF, naming its output, and ``make l3-power-sources-check`` compares the committed list
       with the routed layout before every sign-off of the derivative.
     - ``make l3-power-sources-check`` in ``make l3-signoff`` and in the release run
   * - U8
     - Continuous integration covered only the base and the fix. A broken edit to the
       derivative's own RTL would land with every check passing.
     - medium
     - Continuous integration runs the derivative's testbench, coverage and mutants, its flow
       through placement with the equivalence check and the early sign-off checks, and its
       floorplan check.
     - ``make ci``
   * - U9
     - The paths that U3 names are not the derivative's worst. In the first placed trial the 13
       worst endpoints lie inside the lanes' multipliers (+0.744 ns), and the sums with their
       fourth operand read +0.834 ns or more. The merge sequencer's turn choice reads +0.860 ns.
     - medium
     - Timing is judged on measured paths after placement, clock tree and routing. No RTL is
       added to the sums unless they fail the margin.
     - Run 042 (worst paths by unit at each stage); sign-off's setup with the own goal of 0.83 ns
   * - U10
     - The floorplan check is shared with the released revisions and now reads the derivative's
       strip share from its environment. A wrong default would change the base's verdict unseen by
       the masks check, which compares layouts only.
     - low
     - The default is the base's share (370 of 920 um), and only the derivative's target passes
       another.
     - ``make ci-checks`` on the base's placed layout, which still judges the strips against 0.40
   * - U11
     - The derivative's own checks lacked the four-state run that the base's sign-off makes.
     - low
     - The four-state run is made on the derivative's RTL and synthesized netlist with its
       patched testbench.
     - ``make l3-four-state`` in ``make l3-signoff``
   * - U12
     - The derivative's RTL defines ``hcm``, ``hcm_filter`` and ``hcm_regfile`` again. A chip-level
       simulation that compiles the RTL of ``hcm`` (A0) beside that of ``hcm_l3`` gets two
       modules of each name with different ports.
     - low
     - The integration notes say that a chip simulates the derivative from its hand-off netlist,
       whose top module is ``hcm_l3``, or from a renamed copy of its RTL.
     - Integration notes, section on the derivative; not tested in a chip-level simulation here

The review's smaller points were taken into the plan. The 24-entry lists, kill vectors and emit
buffers add about 5,000 cells, mostly to the east strip, so both strips are sized again. Synthesis
takes the lane count from make, which sets 3 for the derivative. The plan's latency table gave
about 137 cycles as a first estimate, and the derivation in the specification (139) governs.
CONFIG[31:24] is 1. Three points were kept as they are: the cell ceiling at twice the estimate, as
for the base, the whole 2% of static drop for the block, which is flat and shares it with no lower
level, and no power goal, since the requirements set none for the block.


Release 1.5: fill and density
=============================

Before the fill stage was written, the plan of release 1.5 was reviewed in the same way. One
reviewer was given the requirements, the plan with its release 1.5 section, the flow's routing,
final, GDS, ECO and fix stages, the sign-off configurations, the masks list and the integration
notes, the kit's density deck, and the density figures of release 1.4's ``hcm``, and worked cases
through the filled revisions. Each finding was checked against the files that it cites, and the
plan was changed. Rows V1 to V4 came from that review. A second reviewer, given the requirements,
the plan and the fill stage as first written with its first filled layouts, worked cases through
them. Rows V5 to V11 came from that review, each checked against the layouts and reports that it
cites.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Sign-off's density option runs every rule of the kit's density deck, TopMetal2's global
       minimum of 25% (``TM2.c``) included, and counts every marker. TopMetal2 belongs to the
       chip, so a density limit in the locked files of ``hcm_eco``, ``hcm_fix_eco`` and ``hcm_l3``
       would fail each of them at 0% and none could pass a release.
     - high
     - The locked limits stay as they are. Each filled revision has a density configuration that
       includes its main one and sets ``decks.density``. Its only open item is ``TM2.c``, in a
       pending row whose reason starts with 'tool:', and every other density rule passes.
     - Sign-off of each density configuration in ``make signoff`` and in the release run (run
       051), with ``TM2.c`` its only open item
   * - V2
     - B0 meets the 0.75 ns transition limit by 9 ps on ``net4404``, whose slew follows its
       capacitance, while Metal4 and Metal5 must rise from 19% and 8.5% to 35%. Fill beside and
       above that wire adds the 1.2% of capacitance that breaks the limit, certainly with the fill
       tied to ground, and a freeze of the databases before fill leaves nothing to mend it.
     - high
     - Nets whose transition or setup margin the fill could take keep a wider clearance, on their
       layer and on the layers above and below, and nets near the transition limit keep a corridor
       free of fill on every layer. Had that not sufficed, the ECO stage's targets would have been
       lowered and the databases before fill rebuilt.
     - ``make fill-timing``: the project's extraction of each filled layout with the fill floating
       and tied to ground, setup 0.83 ns, hold at 60 ps and 0.75 ns of transition in every state
       (runs 049 and 051)
   * - V3
     - Activ fill must stay off every cell, and the rows are closed with filler cells, so in the
       two-lane revisions only the core margin is free (about 67,000 um²). Activ needs about
       27,000 um² more to reach 35%, so an aim one point inside the bound is out of reach there,
       and the derivative's fallback of decap cells before routing would rebuild its routed
       database.
     - medium
     - The room outside the cells is worked out first (91,364 um² inside the band in the two-lane
       revisions, 30,427 um² of fill). Filler cells in wide gaps give way to decap cells after
       routing, where no routed Metal1 comes near them, counted as fill and reported apart. No
       routed database is rebuilt.
     - Sign-off's ``AFil.g`` and ``AFil.g2`` in each density configuration; the fill report and
       sign-off's count of changed cells in the ECO revisions (runs 048 and 050)
   * - V4
     - The kit's fill set-up keeps no distance from the outline, and the LEF obstructs the whole
       outline, so a chip wire at minimum spacing beside the block's edge would sit nearer than the
       fill-to-metal spacing (0.42 um on Metal1 to Metal5) to the block's fill.
     - medium
     - The fill keeps a band of 3.0 um inside the outline on every owned layer, TopMetal1's
       fill-to-metal spacing, and the integration notes state it.
     - ``make fill-band-check`` on each filled GDS, and ``make fill-band-check-test``, which sees it
       refuse a shape in the band, a shape on TopMetal2 and a GDS without fill
   * - V5
     - The first Metal3 pattern placed its bars at a pitch of 1.26 um, 0.26 um apart, which breaks
       the kit's 0.42 um fill-to-fill rule (``M3Fil.b``) 139,297 times on ``hcm_eco``. That rule is
       among sign-off's extra rules, which a release of this size leaves out, so the release run
       would have passed it.
     - high
     - The Metal3 pattern keeps 0.42 um between bars, and the fill stage refuses a pattern whose
       pitch leaves less than the kit's space. Each density configuration runs an own deck of the
       kit's fill widths and spacings (``signoff/rules/fill.drc``) in every run.
     - Sign-off's own deck ``own/fill`` in each density configuration; ``make fill-rules-test``,
       which sees the deck find bars 0.26 um apart, a bar too narrow and a square too wide
   * - V6
     - With clock nets kept 0.6 um further from the Metal2 fill, Metal2 of ``hcm_l3`` reached
       34.54%, under the kit's 35%, so its density configuration would have failed on ``M2.j``.
     - high
     - Clock nets on Metal2, where the leaves reach the clock pins in short stubs, keep the
       distance of other metal (0.42 um). Metal2 is the one layer where the fill does not reach the
       aim of one point inside the bound, and the pending list says so.
     - Sign-off's ``M2.j`` and ``M2Fil.h`` in the density configuration of ``hcm_l3``, and ``make
       density-report`` (run 050)
   * - V7
     - The main configurations read the filled layouts, but the revisions' sign-off targets built
       only the final GDS, ``make signoff`` ran neither the fill nor its checks, and the top-level
       make had no rule for the derivative's routed database. A clean build failed on missing fill,
       and a changed database was judged with stale fill whose GDS and DEF still agreed.
     - high
     - Each revision's sign-off depends on its fill stage, the derivative's fill first builds the
       derivative, and ``make signoff`` runs the fill, the masks check, the density
       configurations, ``fill-timing``, ``fill-band-check`` and their check tests.
     - The release run from a fresh clone (run 051)
   * - V8
     - The masks check's bad case moved the first shape of ``hcm_fix_eco_fill_Metal2``, which holds
       only placements of its unit bar, so the case found no shape and ``make check-tests`` failed
       on every run.
     - medium
     - The case moves one placement of the bar by one grid step, which moves one fill shape.
     - ``make masks-check-test``
   * - V9
     - A later metal change of a filled revision is made on the database without fill, where the
       decap sites are still filler cells, so a wire could be routed over a decap of the masks. The
       Activ keep-out also counted via structures as cells, which moves Activ fill with a via, and
       the nets that keep a wider clearance come from timing, so a change that moves a path across
       the threshold redraws fill along the whole path.
     - medium
     - Via structures no longer count as cells. A metal change of a taped-out filled revision
       must keep its released decap sites and clearance list, which the specification lists as a
       known limitation, since no such change is planned.
     - Specification, section "Known limitations"; not tested
   * - V10
     - With 2.0 um on its layer and 0.6 um around its footprint on the next layers, ``net4404`` of
       ``hcm_eco`` read 0.756 ns with the fill floating (the router's change on sign-off's figure)
       and 0.793 ns with it tied to ground in sign-off's engine, against 0.75 ns.
     - medium
     - Nets near the transition limit keep a corridor of 3 um free of fill on every layer. The
       same net then read 0.739 and 0.740 ns.
     - ``make fill-timing`` (run 049)
   * - V11
     - The fill report counted each decap cell's whole outline as Metal1, so it gave Metal1 of
       ``hcm_eco`` as 41.4% where the layout has 36.0%, on the layer nearest its bound.
     - low
     - The report counts the decap cells' Metal1 from their layouts, and the densities quoted
       come from ``make density-report`` and the deck.
     - ``make density-report`` (run 050)

The review's smaller points were taken in as well. The router's extraction of the filled database
gives the hand-off SPEF and the Liberty views timed from it, since sign-off's extraction does not
read the fill. The masks list covers each filled GDS as a stream, not only the DEF. The integration
notes no longer say that Metal5 over the macros carries only supply straps.


Release 1.6: the single-port derivative
=======================================

Before the sources of ``hcm_sp`` were written, the plan of release 1.6 was reviewed in the same
way. One reviewer worked the plan's section on the derivative against the requirements and the
kit's data for both macros. Rows W1 to W4 came from that review, and each was fixed in the plan. A
second review worked cases through the derivative's bank, wrapper, design file and flow scripts
against the plan, the specification, the interface and the kit's views of both macros. Rows X1 to
X5 came from that review, each checked against the files that it cites.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan took the read macro as the other of the write port's. At three lanes the write
       port is idle in every second cycle, so a read follows whatever that idle select holds.
       After a full event of parity 1 and an empty event of parity 0, every turn of the parity-1
       merge reads the parity-0 macros and gets old words, while the read data select (bit 8 of
       the read address) picks the macro that was not read. No write meets a read there, so a
       one-port assertion stays quiet.
     - high
     - Each macro is chosen by bit 8 of the address of the port that accesses it, the write
       address with ``A_WEN`` when a write of its parity is valid, else the read address with
       ``A_REN`` when a read of its parity is valid. ``A_MEN`` is the OR of the two, and the read
       data is chosen by the read's bit 8, registered with the read.
     - The bench on ``hcm_sp`` with all its runs and the ``one_port`` assertion (``make
       sp-function``), and ``make sp-bank-other-test``, in which a copy of the bank with the
       other rule must fail the ``turns`` run with words that differ from the model
   * - W2
     - Eight macros take 950 um of height and four channels of 130 um take 520 um, which left 60
       um for three supply gaps in a core of 1,531 um. A netlist under about 893,000 um² of cells
       gives a core under the 1,500 um that such a column needs with gaps of 10 um.
     - medium
     - The channels are derived from the core height, and the outline is the larger of the area
       rule's and the one that leaves four channels of at least 100 um beside gaps of 10 um (a
       core of at least 1,380.24 um). The floorplan stops with an error on a channel under
       100 um.
     - ``make sp-floorplan-floor-test``, in which the floorplan must refuse a core squeezed to
       2,147.04 by 1,352.40 um
   * - W3
     - ``VDDARRAY`` lies in y 45.5 to 118.8 um of the macro in R0 and in 0 to 73.3 um in MX, so a
       uniform Metal5 stripe pitch above about 73 um can miss the array supply of some macros.
     - medium
     - The stripes over the column are placed from each macro's supply pins as oriented, found by
       query. ``VDD`` and ``VSS`` alternate 10.5 um apart, from 8.82 and 19.32 um above the
       macro's lower edge in R0 and from 5.04 and 15.54 um in MX, which puts at least two stripes
       of its net in every supply band (run 055).
     - The grid stage's own check that every supply band of every macro is crossed by at least
       two stripes of its net (``FLW-0234`` when one is not, ``FLW-0235`` when all are), seen to
       refuse stripes from 20.58 um in ``make sp-grid-band-test``, and sign-off's power grid,
       static drop and LVS on ``hcm_sp``
   * - W4
     - In scan shift the macro enables carry scan data, so a macro can see a write and a read
       together, and the netlist runs carry no assertion.
     - low
     - The one-port rule is a rule of function mode, and the specification says so. A
       write-through in shift only changes contents that no event reads before writing them.
     - The ``one_port`` assertion in every RTL run of the bench (``make sp-function``), and the
       scan shift simulation through every chain on ``hcm_sp``'s netlist
   * - X1
     - The GDS files of the single-port and two-port macros share 36 structure names. 35 of them
       (``RSC_IHPSG13_*`` and ``lvsres_db_*``) differ only in the justification of their labels,
       with the same geometry on every layer and the same 42 shared CDL subcircuits. The flow
       streams the macro layouts as they are, so ``hcm_sp``'s GDS carries the single-port versions
       and ``hcm``, ``hcm_fix_eco`` and ``hcm_l3`` the two-port ones. A merge of the single-port
       macro's GDS with ``hcm_l3``'s final GDS reports these 35 structures as one name with two
       contents.
     - medium
     - ``hcm_sp``'s hand-off GDS gives these structures names of the derivative (prefix
       ``hcm_sp_``), as it names its fill, so a chip that carries it beside a two-port block finds
       no structure of one name and two contents.
     - ``make sp-handoff-check``, with its merge against the GDS of ``hcm``, the filled
       ``hcm_fix_eco`` and the filled ``hcm_l3``, and ``make sp-handoff-check-test``, whose bad
       case is ``hcm_sp``'s GDS with the kit's macro structures as shipped
   * - X2
     - ``one_port`` was checked while ``rst_n`` was low. In the ``resets`` run from a random start
       state of the flip-flops it fired at the first ``clk`` edge, before any traffic.
     - low
     - The assertion is disabled while ``rst_n`` is low or ``scan_en`` high. Capture
       (``test_mode`` high, ``scan_en`` low) can load a state in which a write meets a read, so
       the rule is stated for function mode out of reset. No RTL simulation runs capture, because
       the bank has no ``test_mode`` input and the top is shared with ``hcm_l3``, and the
       specification lists this as a known limitation.
     - The ``resets`` and ``regs`` runs of ``make sp-function``, and the same runs from random
       start states of the flip-flops
   * - X3
     - A read enable of ``read_hit && !write_hit`` never changes a macro operation in function
       mode, because the schedule keeps a macro's writes and reads apart, and it only gives
       mutants that no test can kill.
     - low
     - ``A_REN`` is the read hit alone. A collision would be a write-through, which the assertion
       flags.
     - The bench and the mutants check of ``make sp-function``
   * - X4
     - The plan took the input setup and hold of the single-port macro to be those of the
       two-port macro. The ``A_DIN`` and ``A_BM`` hold tables differ: 1.051 against 1.034 ns at
       the slow corner with the sharpest edges, 1.219 against 1.201 ns at the table maximum and
       0.411 against 0.396 ns at the fast corner. The lower bound of the SRAM clock advance
       becomes 1.051 + 0.06 - 0.3 - 0.54 = 0.27 ns, so the band's floor of 0.3 ns keeps 30 ps
       instead of 50 ps. The plan's clock-to-``A_DOUT`` minima (5.15 and 1.88 ns) are rising
       arcs, and the falling arcs give 5.04 and 1.85 ns.
     - low
     - The specification quotes the single-port macro's own tables and derives the band from
       them, 0.27 ns at the slow corner and 0.10 ns at the fast one, where the floor of 0.1 ns
       keeps no margin and the specification lists it as a known limitation.
     - The specification's derivation (section "SRAM clock advance of hcm_sp"), and sign-off's
       hold at the SRAM inputs at both corners
   * - X5
     - The interface says that each bank is written on port A and read on port B, and the
       specification's records section speaks of two two-port macros with the low one holding
       [31:0]. Neither holds for ``hcm_sp``.
     - low
     - The interface gives the bank's rule for ``hcm_sp`` beside the two-port text, and the
       specification describes its banks by parity.
     - Review of both documents, and the ``one_port`` assertion in every run

Both reviews found the rest consistent: the memory area, the outline at 52% and 1.4:1, the slot,
the strips, the column with its channels and the tracks over it, the macro's supply and signal
pins, the read path (1.72 ns before any advance at the slow corner), the hold at the read
registers, the setup of ``A_MEN`` and ``A_WEN`` (0.97 ns at most) and the one-port schedule at
three lanes (last read of event N in cycle 114, first write of event N+2 in cycle 120), with
resets, a second candidate on a cell and 24 candidates on one bank.


Release 1.7: the register port mend
===================================

Before the mend was laid out, one reviewer worked cases through the mended port
(``eco/reg_port/rtl.patch`` on ``hcm_reg_port``) against the requirements, the specification, the
interface and the integration notes, edge by edge and on a small simulation that ran the old and
the mended port side by side under one master, with synchronizers that can take an input one edge
late and crossings delayed up to their one-period bound. It ran 33,600 cases of a request held
across ``rst_n``, ``sc_rst_n`` or both and dropped at each edge 4 to 10 after the release. The
mended port had no error in any of them, and the old one 1,921 to 3,414 a run. Edges are counted
from the later release, so a held request is taken at edge 4.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A held write is first sampled low at edge 7, where its done comes back, and a read is raised
       at once. The old port raises ``reg_ack`` at edge 7 with ``reg_req`` low, the master takes the
       old ``reg_rdata`` as the read's data, and the read is never made.
     - high
     - The mend: ``acknowledge`` rises only while ``reg_req`` is high and the request was not
       dropped. The read is taken at edge 10 and acknowledged at 13 with its own data.
     - The test at the end of the ``resets`` run (drop at edge 7), which fails on the old port
       (``make mend-test-unmended``)
   * - Y2
     - A held write is first sampled low at edge 5, and a read is raised at once. The old port
       takes the read at edge 6 while the write's done is in flight, acknowledges it from that done
       at edge 7, with delays before its access, and a second time at edge 9.
     - high
     - The mend holds ``request`` until done is seen, so no take happens before, and ``dropped``
       keeps that done from acknowledging. The read is taken at edge 10 and acknowledged at 13.
     - The test (drop at edge 5, the three-cycle lower bound on every acknowledge and the monitor of
       ``reg_ack`` against ``reg_req``)
   * - Y3
     - Drops at each edge 4 to 9 after each reset, for held reads and writes. At 4 the request is
       not taken again, at 5 to 7 it is made once without an acknowledge, at 8 and 9 it is
       acknowledged once.
     - medium
     - None in the mended port. The test must hold reads as well as writes and raise the next
       access at once, since the old port fails in simulation only at drops 5 and 7.
     - The test, for ``rst_n``, ``sc_rst_n`` and both, drops 4 to 9
   * - Y4
     - A new request behind a dropped one waits until the dropped request's done has fallen again.
       The interface said that a new ``reg_req`` waits at most three more cycles.
     - medium
     - The interface gives up to six cycles from the first edge that samples the new ``reg_req``
       high after a dropped request, and the specification derives it with the acknowledge up to
       ten cycles after that edge (four and seven in simulation).
     - The test's bound of three to ten cycles on every acknowledge
   * - Y5
     - The four-phase handshake of a master that holds ``reg_req`` until ``reg_ack``.
     - low
     - None. ``dropped`` can then only rise in the cycle after the request ends, so every added term
       is zero and every pin moves as before. 3,000 random resets gave equal pins on both ports.
     - Every other run of the bench on the mended RTL and netlists, sign-off's ``equiv`` and
       ``rtl`` against the mended RTL
   * - Y6
     - A second reset while a dropped request is inside, or while a new request waits behind it.
     - low
     - None. ``dropped`` is cleared with ``request`` by the port's reset, and the argument of the
       specification's section "Resets" holds as it is.
     - The test's case with a reset during a dropped request and during a waiting one
   * - Y7
     - ``reg_rdata`` keeps its value until the next read is acknowledged. The old port loaded a
       dropped read's data at edge 7. A reset that asserts in the cycle in which ``reg_ack`` rises
       for a read leaves ``reg_rdata`` holding that read in both ports.
     - low
     - The mend opens the read data gate only with ``reg_req`` and not ``dropped``. The interface
       gives the reset case.
     - The test's monitor of ``reg_rdata``, which may change only at a read's acknowledge
   * - Y8
     - A held write (or counter clear) that the master drops early is made once when ``reg_req``
       is still high at edge 4, and not at all when it is low there. The interface said that the
       access "can still be made".
     - low
     - The interface says when the access is made.
     - The test reads the held write's register back after each case
   * - Y9
     - The mend's new flip-flop in the ECO revisions. A flip-flop without scan would leave
       ``hcm_eco`` and ``hcm_fix_eco`` short of full scan, which neither chain comparison nor the
       scan shift simulation would see.
     - medium
     - The stage adds a scan flip-flop and stitches it between ``request`` and ``acknowledge``.
       The chain comparison expects exactly that insertion.
     - ``make mend-scan-targets-hcm_eco`` and ``-hcm_fix_eco`` (the floorplan check's full scan
       and chain balance on the mended layouts) and its bad case, ``make eco-scan`` and ``make
       stepping-scan``
   * - Y10
     - The requirements freeze the clock tree and scan chains of the timing ECO and prove it
       against the unchanged RTL. The mend adds a sink to an ``sc_clk`` leaf and an element to a
       chain, and changes the logic.
     - medium
     - The timing ECO keeps its database and its proof against the unchanged RTL. The mend is a
       stage of its own after it, proved against the mended RTL, and the frozen table allows the
       one new flip-flop on the clock tree. The specification and integration notes say so.
     - ``make eco-equivalence`` and ``make stepping-equivalence`` on the timing ECOs, sign-off's
       ``frozen``, ``equiv`` and ``rtl`` on the mended layouts, ``make masks-check``
   * - Y11
     - Seven mutants of the mend's terms survive every test of the old bench, because its master
       never drops ``reg_req`` before an acknowledge.
     - medium
     - The test holds reads and writes, raises the next access at once, bounds every acknowledge
       from below and above and watches ``reg_rdata``.
     - Each of the seven mutants run against the test (run 061), and sign-off's mutants
   * - Y12
     - Software cannot tell a mended revision from ``hcm`` or ``hcm_fix`` by CONFIG.
     - low
     - The interface gives the old port's behaviour and a rule for masters of those two revisions
       that holds on every revision.
     - Reading of the interface, section "Revisions"
   * - Y13
     - Timing, power and layout of the change: new paths from ``reg_req`` to ``acknowledge`` and
       the read data gate, and new layouts for four revisions.
     - low
     - None in the RTL. The four layouts are signed off again, and their checksums recorded.
     - Sign-off of all six revisions in the release run (run 062), ``make masks-check``
