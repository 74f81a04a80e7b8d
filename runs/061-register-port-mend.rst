Register port mend
==================

A request that the master holds across a reset is taken again at the fourth ``sc_clk`` edge after
the later release, and its master, which had its acknowledge before the reset, may drop
``reg_req`` before the new one. The old port then raised ``reg_ack`` at an edge that sampled
``reg_req`` low when done came back in that edge, or took the next request while the dropped one's
done was in flight and acknowledged it from that done, and then a second time. The mend
(``eco/reg_port/rtl.patch``) holds the request inside until its done is seen, adds the flip-flop
``dropped`` and acknowledges and loads read data only while ``reg_req`` is high and the request
was not dropped. This run covers the working build of the four revisions not yet taped out, at four
threads, on commits ``bfdd739`` to ``0d81f0d``.

Review and test
---------------

The design review of the mend worked the cases by hand and on a side-by-side simulation of the old
and the mended port with delayed and late synchronizers (design review, rows Y1 to Y13). It found
no case where the mended port is wrong, and seven mutants of the mend's terms that the old bench
could not see. The test in the ``resets`` run (``eco/reg_port/tb.patch``) kills all seven, and
on the copies of the four revisions it gives:

==============  ==================  ===========================================
Revision        Mended port         Old port (``make mend-test-unmended``)
==============  ==================  ===========================================
``hcm_eco``     bench 15 of 15      ``test=resets`` fails alone
``hcm_fix_eco`` bench 16 of 16      ``test=resets`` fails alone
``hcm_l3``      bench 16 of 16      ``test=resets`` fails alone
``hcm_sp``      bench 16 of 16      ``test=resets`` fails alone
==============  ==================  ===========================================

The old port first fails on a held read dropped at edge 5 after ``rst_n``, whose next access is
acknowledged one cycle after its request::

   held read acknowledged before rst_n, reg_req low from edge 5: reg_ack for 0x01 rose 1 cycle ...

On the mended port the next access was acknowledged 3 to 7 cycles after its first high sample in
every case, against the specification's bound of ten. Signoff's coverage of ``hcm_l3``'s copy
reads 100% of lines and branches.

The first sign-off of ``hcm_eco`` and ``hcm_sp`` ended with ``mutants`` in error before any
mutant was drawn::

   error run: with no mutant on, run test=resets of hcm_tb does not pass on the RTL as Yosys reads
   it: ... resets: rst_n never applied in phase 'request dropped'

The ``resets`` run's reset cases meet each phase of a transfer only by chance, and the mended port,
which holds a dropped request longer, moves the cases after it. The test patch now aims a reset at
any phase that no case met, 1 ns into it. On ``hcm_eco``'s copy, rebuilt from the same RTL as Yosys
reads it, two phases were aimed at and the run ended ``BENCH PASS``.

ECO revisions
-------------

``make mend`` put the mend on the routed databases of both timing ECOs, whose DEFs are still
release 1.3's (``make masks-check``). Each stage took about 30 s::

   8_mend: reg_req taken from port_net14928
   8_mend: 9 cells added, 2 removed: _55590_, _55587_
   8_mend: global route, mend, placed: 0 gcell edges over the adjusted capacity, 0 short of tracks
   8_mend: placed, detailed route: 0 violations
   8_mend: antenna check: 0 violations

The first run added ``dropped`` as a flip-flop without scan. The review's finding Y9 made it a scan
flip-flop in chain 2, and the first try at that stopped because the scan-enable leaf of ``request``
already had eight loads; it now takes the nearest leaf with room (``net22589``, 68.5 um away). A
run with the new cells named as their nets stopped sign-off's netlist reader (a cell and a wire of
one name), so the cells end in ``_gate``. No hold repair was needed, and the flow's timing is the
timing ECO's to the picosecond (``hcm_eco`` +0.897 ns setup, +0.050 ns hold at the fast corner).
Two runs of the stage gave the same DEF.

========================================  ==================  ==================
Own check                                 ``hcm_eco``         ``hcm_fix_eco``
========================================  ==================  ==================
Changed cells (limit 5%)                  12, 0.03%           12, 0.03%
Endpoints newly below 0.83 ns             0                   0
Hold buffers (limit 8%)                   0.63%               0.63%
Chains against the start                  as expected         as expected
Full scan, chain balance                  8,028 of 8,028,     8,028 of 8,028,
                                          0.20%               0.20%
Own proof against the mended RTL          proved, 28 s        undecided (below)
========================================  ==================  ==================

``hcm_fix_eco`` also passed scan shift and the three captures on its mended netlist (0 of 8
chains wrong), the free spares (0 changes) and the proof of its timing ECO's netlist against
``hcm_fix``. Its own proof against the mended RTL ended ``INCONCLUSIVE`` after 753 s with 71
points on registers without a partner, the fix's spare flip-flop of SEED_KEEP among them, as for
``hcm_fix`` in run 031, so sign-off's ``equiv`` and ``rtl`` stand alone there. The own proof
refuses ``hcm_eco``'s netlist before the mend (``NOT-EQUIVALENT``).

Sign-off of the filled ``hcm_eco`` passed 29 checks, among them ``frozen`` (the one allowed
clock-tree change), ``equiv``, ``rtl``, ``bench``, ``gatesim`` and ``slack``, with setup +1.004 ns,
hold +0.037 ns and 18.00 mW, release 1.6's figures. It failed ``mutants`` (above) and ``record``,
whose change count (0.026% against 0.002%) and excepted endpoints (32,238 against 32,234) the
mend moved; both ECO revisions were recorded again (``--record`` with size, frozen, goals and the
constraint checks). The first sign-off of ``hcm_fix_eco`` was killed by the kernel when four
sign-off runs shared the 48 GB machine; its logic checks had passed on the unfilled mended layout.

Derivatives
-----------

``hcm_l3`` and ``hcm_sp`` were first laid out again from their mended copies, filled and signed off
in a folder of their own, ``hcm_l3`` by a trial copy of its routing stage that only warned on an
overflow of the global route. ``hcm_sp``'s sign-off passed every check
but ``mutants`` (above) and ``record``, since the new layout moved setup (+0.973 ns against
+1.304), power (27.46 against 26.75 mW) and wire length (4.51 against 4.35 m). The outline, which
the floorplan derives from the synthesized area, grew by 0.96 um to 2,166.24 um, inside the slot.
At four threads, as the release lays them out, ``hcm_sp`` came out the same file for file, while
``hcm_l3``'s routing stage stopped on one gcell edge over the capacity (run 062); with Metal4
keeping 5% of its tracks it routed clean, with the flow's setup at +0.978 ns. Both were filled
and recorded again at four threads, and their DEFs and filled streams joined the masks list.

Gate-level runs
---------------

The first sign-off of the four with the release bars failed ``gatesim`` from random starts: the
test's monitor saw ``reg_rdata``, which has no reset, change in the fourth cycle, before any read.
The monitor now judges ``reg_rdata`` from the first read after power-up, as the interface gives it,
and the four sign-offs ran again.

Sign-off with the release bars
------------------------------

The four mended revisions were then signed off with the release bars in the working build, at the
commit of the bench's last change (``32a3a89``) and the flow of ``a65a00b``:

===============  ==========================================  ===================================
Revision         Verdict                                     Figures
===============  ==========================================  ===================================
``hcm_eco``      SIGNOFF PASS, 31 checks                     setup +1.004 ns, hold +0.037 ns,
                                                             18.00 mW, mutants 30 of 30 and 20
                                                             of 20
``hcm_fix_eco``  SIGNOFF PASS, 31 checks                     setup +1.004 ns, hold +0.037 ns,
                                                             18.01 mW, mutants 30 of 30 and 20
                                                             of 20
``hcm_l3``       SIGNOFF PASS, 30 checks                     setup +1.071 ns, hold +0.049 ns,
                                                             26.50 mW, mutants 30 of 30 and 20
                                                             of 20
``hcm_sp``       SIGNOFF PASS, 30 checks                     setup +0.973 ns, hold +0.048 ns,
                                                             27.49 mW, IR drop 0.065%, mutants
                                                             30 of 30 and 20 of 20
===============  ==========================================  ===================================

``make eco-signoff`` and ``make stepping-signoff`` also passed every own check (change count,
setup comparison, hold-buffer area, chains, scan targets, and for the stepping the scan shift and
captures, free spares, routes and the proof of its timing ECO against ``hcm_fix``) and, for
``hcm_eco``, both equivalence proofs. Both density configurations are open on ``TM2.c`` alone,
under its 'tool:' row. ``make density-report`` gave the lowest margins::

   density-report: hcm_eco: lowest margin to a bound: +1.46 points globally (Activ), +3.59 points in the windows (Metal2)
   density-report: hcm_fix_eco: lowest margin to a bound: +1.46 points globally (Activ), +3.60 points in the windows (Metal2)
   density-report: hcm_l3: lowest margin to a bound: +0.62 points globally (Metal2), +2.66 points in the windows (Metal2)
   density-report: hcm_sp: lowest margin to a bound: +0.98 points globally (Activ), +1.65 points in the windows (Metal4)

The first sign-off of ``hcm_l3`` with the release bars was killed by the kernel when a fourth
run and two density configurations shared the machine, after 7 checks had passed. ``hcm_sp``'s
layout equals that of its first full sign-off in a folder of its own, which passed 28 checks and
failed ``mutants`` (the reset cases before they were aimed) and ``record`` (before the figures were
recorded again); with the final bench its mutants (30 of 30 and 20 of 20) and gate-level runs
pass. The second sign-off of each derivative passed; their own checks after sign-off and their
density configurations had not finished when this record was written.
