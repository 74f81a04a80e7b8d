Release 1.2
===========

Release 1.2 is commit ``37b3b8c``. From a fresh clone of it, with nothing
built and ``build/`` a link to an empty folder, ``make signoff
SIGNOFF_FLAGS=--release THREADS=4`` rebuilt the three revisions: the base
from synthesis to GDS with its spare cells, the timing ECO and the metal fix
from the base's routed database, and the patched copy of the RTL, model and
testbench with its synthesis. It ran the sign-off command on ``hcm``,
``hcm_eco`` and ``hcm_fix`` with the release bars, the project's own checks
of each, and wrote the hand-off views of all three. It ended with exit 0 in
29 min 0 s on a 15-core machine with nothing else running::

   hcm: PASS  record       18 of 18 items passed, 0 s
   hcm: SIGNOFF PASS hcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hcm_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hcm_fix: 31 passed; not applicable: rebuilt, levels, faults
   power-sources-check: signoff/hcm_power.toml matches
   check_floorplan: all targets met
   ok    chain balance          1003 to 1004, 0.10%, limit 2%
   ok    full scan              8027 of 8027 scan flip-flops in chains (88 spares), 0 flip-flops without scan
   ok    spare clusters         44 clusters, 836 cells, 14370 um2
   ok    spare reach            farthest cell 188.8 um from a cluster (_40757_), limit 200.0 um, 11 cells in the gaps between macros left out
         spare share            45996 cells without spares, 46832 with them; spares 1.64% of 877295 um2 of other cells
   scan shift: 0 of 8 chains wrong after 1260 cycles at 40 ns
   scan capture: 0 of 88 spare flip-flops wrong
   hold buffers: 436 cells, 5643 um2 of 891665 um2 standard-cell area, 0.63%, limit 8%
   four-state netlist: 0 unknown control outputs in 40347 clk and 13421 sc_clk cycles after reset
   clock_report: slow corner, every figure within its bounds
   clock_report: fast corner, every figure within its bounds
   0 nets flagged by the crosstalk estimate in build/hcm/logs/5_route.log
   changed       0  0.00% of the base's standard cells
   func: 19938 endpoints, worst 0.808 ns in the base and 0.808 ns in the ECO, 651 worse, 0 newly below 0 ns, 0 no longer timed, 0 new
   eco-equivalence: proved
   changed       0  0.00% of the base's standard cells
   func: 19938 endpoints, worst 0.808 ns in the base and 0.808 ns in the ECO, 7088 worse, 0 newly below 0.83 ns, 0 no longer timed, 8 new
   chain 0: 1004 elements, as in the base
   [INFO FLW-0701] global route, fix: 0 gcell edges over the adjusted capacity, 0 short of tracks

The lines from ``changed`` on are the ECO's checks and then the fix's. The
ECO's change count is taken over the base's 46,832 placed cells and the
fix's over its 183,331 cells with fill, so that a moved or swapped fill cell
counts too. The setup comparisons read the flow's own extraction, where the
base's worst endpoint is +0.808 ns (+0.921 ns in sign-off), and the fix's
check shares its wording ("in the ECO") with the ECO's. All eight chains of
both revisions are as in the base; one line is shown.

The metal fix stage behaved as in run 031: its first detailed route left a
short at the pins of ``spare_03_nor2_0``, the stage set ``spare_03_nand2_1``
and ``spare_03_nor2_0`` aside and mapped again, and the second attempt took
cluster 05's NOR2 and routed 37 nets clean (0 violations, 0 wiring faults, 0
antenna violations), 8 of them neighbours of the changed nets.

Figures
-------

The record check found every main figure within its tolerance of run 031,
and the figures are those of run 031 to the digits shown. Each is sign-off's,
from its report of this run.

======================================  ============  ============  ============
Figure (sign-off, run 032)              ``hcm``       ``hcm_eco``   ``hcm_fix``
======================================  ============  ============  ============
Power on the workload, typical corner   17.978 mW     17.978 mW     17.981 mW
Clock, sequential, logic, SRAM          5.36, 6.92,   5.36, 6.92,   5.36, 6.92,
                                        5.02, 0.67    5.02, 0.67    5.02, 0.67
Setup, slow corner, ``func``            +0.921 ns     +0.921 ns     +0.921 ns
Setup, slow corner, shift and capture   +2.003 ns     +2.003 ns     +1.976 ns
Hold, fast corner, every mode           +0.057 ns     +0.037 ns     +0.057 ns
Hold uncertainty of the revision        40 ps         60 ps         40 ps
Cells added, removed, resized, moved    --            0             0
Nets routed again                       --            12            37
Placed cells                            46,832        46,832        46,832
Cell area, routed                       891,665 um2   891,665 um2   891,665 um2
Die                                     2327.52 x     same          same
                                        1663.20 um
IR drop, worst rail                     0.047%        0.047%        0.047%
Synthesis cells, flip-flops             35,186/7,939  35,186/7,939  35,157/7,940
``clk`` insertion delay, slow corner    2.044 ns      2.045 ns      2.044 ns
Clock skew, port skew, slow corner      0.226, 0.120  0.226, 0.120  0.227, 0.120
Coverage, lines and branches            100%, 99.4%   100%, 99.4%   100%, 99.4%
Mutants caught                          29/30, 20/20  29/30, 20/20  29/30, 20/20
Latency, cycles per event, candidates   118, 54, 16   118, 54, 16   118, 54, 16
DRC, router violations                  0, 0          0, 0          0, 0
======================================  ============  ============  ============

Sign-off's RTL check (``rtl``) proved every output, clock, reset and macro
input and rests 193 of 26,414 compare points on 20,000 random cycles in
``hcm`` and ``hcm_eco`` and 193 of 26,417 in ``hcm_fix``: the fit's negated
residuals. Run 031 rested 225 of 26,414 on random cycles; the count that the
proof closes varies from run to run. Its DRC ran without the density rules,
as in every run before.

The clock report of the base reads the SRAM clock advance at 0.41 to
0.52 ns at the slow corner and 0.18 to 0.25 ns at the fast one, per macro
pin, within the bands of 0.3 to 0.6 and 0.1 to 0.3 ns. ``clk`` arrives at
1.917 to 2.144 ns at the slow corner (mean 2.044) and 0.827 to 0.942 ns at
the fast one (mean 0.884); ``sc_clk`` at 0.558 and 0.233 ns mean. The
crosstalk table of the reset nets is empty: the router's estimate flags no
net on the routed base.

Hand-off views
--------------

The run wrote the views of each revision under ``build/hcm/handoff/``,
``build/hcm_eco/handoff/`` and ``build/hcm_fix/handoff/``: GDS, LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners, and SDC for
the ``func``, ``shift`` and ``capture`` modes. Each Liberty view was written
in a session of its own corner. The LEF abstracts of ``hcm`` and ``hcm_eco``
are the same file; that of ``hcm_fix`` holds the same lines with the power
pins written ahead of the signal pins.

Release 1.1 was rebuilt to GDS from a fresh clone of ``61cd303`` for run
030 (final stage at +0.828 ns of setup, its routed layout the same as
before). It was not built again here.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``c5af6ab`` (the README of release 1.2, which
changes documents only after ``37b3b8c``), with an empty ``HOME``, ended with
exit 0 in 6 min 43 s on the idle machine: the model tests of the base and
the patched model (9 passed), the sign-off command's lock, design, bench,
coverage and mutants checks of ``hcm`` and of ``hcm_fix`` (the patched
bench), its constraint checks on the placed base, the flow through placement
with its equivalence check, the floorplan, scan and spare-cell targets and the
bad cases of the own checks.

