The metal fix hcm_fix, and the recorded sign-off of release 1.2
===============================================================

``hcm_fix`` adds SEED_KEEP (MERGE[8]) and the revision field (CONFIG[31:24])
as a change in metal on the base of runs 028 to 030. The patches in ``eco/``
were first built and tested on a copy of the frozen sources: the patched
synthesis has 35,157 cells and 7,940 flip-flops against the base's 35,186
and 7,939, ``make fix-equivalence`` proves it equal to the patched RTL, and
the patched testbench passes its twelve runs, the eleven of the base and
``+test=seed_keep``, which fails on the base RTL.

The metal fix stage
-------------------

The stage starts from the base's routed database. It finds the spares by
name and maps the patch onto the nearest free ones: a spare flip-flop for
SEED_KEEP behind its own spare gate, whose enable moves to the MERGE write
enable, a spare MUX2 that masks the seed check, two MUX2 and two NOR2 for
the read-back, and spare buffers on the new nets whose slew is over half the
limit. It routes only the changed nets, with every other wire kept, and stops
if the incremental global route overflows.

The first attempt took the closest spare NOR2 of cluster 03 for the address
0x01 decode, and its detailed route left a short against base net
``net5430`` at that cell's pins::

   [ERROR FLW-1023] the changed nets leave 3 violations and 3 markers or rings, see build/hcm_fix/reports/fix_drc.rpt
   7_2_route: attempt 1 failed, passing over spare_03_nand2_1 spare_03_nor2_0

The second attempt took cluster 05's NOR2 and routed clean::

   7_1_map: 29 nets routed again
   7_1_map: global route, fix: 0 gcell edges over the adjusted capacity, 0 short of tracks
   7_2_route: pass 1, detailed route of 35 nets: 4 violations
   7_2_route: pass 2, detailed route of 37 nets: 0 violations
   7_2_route: 37 nets routed again, 8 of them neighbours
   7_2_route: antenna check: 0 violations

The slowest new net is the address decode of 0x01 before its buffer (1.425
ns estimated), which the stage gave a spare ``sg13g2_buf_4``. After routing
the fix's nets have at least +1.99 ns of setup at the slow corner and a
worst slew of 0.586 ns (``_01731_``, a base net that the decode now loads).

An own equivalence proof of the fix's netlist (built then on the base of
commit ``bfb76ef``) was tried twice and stayed undecided at the tool's 900 s
budget: guided by the patched synthesis's
stages (840 points undecided), and by the base's stages with the patch
written in (184 points). Sign-off's ``equiv`` and ``rtl`` prove the same
netlist against the patched synthesis and the patched RTL, so the fix runs
no proof of its own (commit ``41d7342``).

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on commit ``742eda4``
built ``hcm_fix``, ran the sign-off command on the three revisions side by
side and wrote their figures to ``runs/signoff.csv``. It took about 100
minutes on the shared machine::

   hcm: SIGNOFF PASS hcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hcm_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   check_floorplan: all targets met
   scan shift: 0 of 8 chains wrong after 1260 cycles at 40 ns
   scan capture: 0 of 88 spare flip-flops wrong
   clock_report: slow corner, every figure within its bounds
   clock_report: fast corner, every figure within its bounds
   0 nets flagged by the crosstalk estimate in build/hcm/logs/5_route.log
   four-state netlist: 0 unknown control outputs in 40347 clk and 13421 sc_clk cycles after reset
   eco-equivalence: proved
   changed       0  0.00% of the base's standard cells
   func: 19938 endpoints, worst 0.808 ns in the base and 0.808 ns in the ECO, 7088 worse, 0 newly below 0.83 ns, 0 no longer timed, 8 new

The last two lines are ``make fix-checks``, whose setup comparison reads the
flow's extraction (the base's worst endpoint is +0.808 ns there, +0.921 ns
in sign-off) and shares its wording with the ECO's check. The hand-off views
of ``hcm_fix`` were not written in this run: the make file of the hand-off
was read before those of ``hcm_fix`` and found their folders empty. Commit
``37b3b8c`` renames the two make files so that they are read first.

======================================  ============  ============  ============
Figure (sign-off)                       ``hcm``       ``hcm_eco``   ``hcm_fix``
======================================  ============  ============  ============
Power on the workload                   17.978 mW     17.978 mW     17.981 mW
Setup, slow corner                      +0.921 ns     +0.921 ns     +0.921 ns
Hold, fast corner                       +0.057 ns     +0.037 ns     +0.057 ns
Cells added, removed, resized, moved    --            0             0
Nets routed again                       --            12            37
IR drop                                 0.047%        0.047%        0.047%
Cell area, routed                       891,665 um2   891,665 um2   891,665 um2
Synthesis cells, flip-flops             35,186/7,939  35,186/7,939  35,157/7,940
Mutants caught                          29/30, 20/20  29/30, 20/20  29/30, 20/20
Coverage, lines and branches            100%, 99.4%   100%, 99.4%   100%, 99.4%
======================================  ============  ============  ============

The ECO found nothing to repair at 60 ps of hold uncertainty and 0.75 ns of
transition (worst slew 0.747 ns after routing 12 nets again on Metal4 and
Metal5), so it changed no cell.
