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

``hcm_l3`` and ``hcm_sp`` were laid out again from their mended copies, filled and signed off in
a folder of their own. Both layouts routed clean. ``hcm_sp``'s sign-off passed every check but
``mutants`` (above) and ``record``, since the new layout moved setup (+0.973 ns against +1.304),
power (27.46 against 26.75 mW) and wire length (4.51 against 4.35 m); its figures were recorded
again. The outline, which the floorplan derives from the synthesized area, grew by 0.96 um to
2,166.24 um, inside the slot.
