Release 1.6
===========

Release 1.6 is commit ``c0c9b70``. It was cloned afresh into an empty folder with the lock beside
it and an empty ``HOME``, and built and signed off by ``make signoff SIGNOFF_FLAGS=--release
THREADS=4`` on the 15-core machine, which it shared with runs of sign-off on the working build of
``hcm_sp`` (run 059): routing and LVS at four cores for its first 12 minutes, and the kit's extra
rules at two cores for its first 55. It ended with exit 0 in 2 h 50 min (10,206 s).
Each step's time (``build/hcm/logs/signoff_steps.txt``)::

   layouts 685 s
   fill 1054 s
   power-sources 1 s
   masks 1 s
   sign-off 5167 s
   fill-timing 1479 s
   fill-band 47 s
   density-report 1092 s
   handoff 263 s
   handoff-derivatives 89 s
   check-tests 328 s

The six layouts took 11 minutes side by side and the four fills 18 at once. The sign-off step, ten
runs three at a time, took 86 minutes. Timing with fill (25 minutes) and the density report (18)
still run one revision after the other; run side by side they would save about half an hour.

A run of release 1.6's procedure on the commit before the room fill (``7c9657d``) was stopped
after its masks check, when the room fill was found (run 059), and is not counted here.

Rebuilt layouts
---------------

``make masks-check`` found the five routed DEFs and the three filled GDS files of the released
revisions equal to their release, with the fill stage's new room fill in the source::

   masks-check: hcm: ./build/hcm/final/hcm.def is the released layout (8842eaf9e8a8ce82711724dd57d72838)
   masks-check: hcm_fix: ./build/hcm_fix/final/hcm_fix.def is the released layout (2b1b8d4cc608ebd5be3edf60f0072067)
   masks-check: hcm_eco: ./build/hcm_eco/final/hcm_eco.def is the released layout (bf53d57dc6216c7db1a63d735dffb235)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/final/hcm_fix_eco.def is the released layout (18f0cefd946d7f003726a593dc95a44c)
   masks-check: hcm_l3: ./build/hcm_l3/final/hcm.def is the released layout (f38a0eb9ecf5f9a841eec68381b38ee0)
   masks-check: hcm_eco: ./build/hcm_eco/fill/hcm_eco.gds is the released layout (b215a7ff5eff33a9b0d8f00a5594a030)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/fill/hcm_fix_eco.gds is the released layout (853f7c70e09682cdffc41548a9a254aa)
   masks-check: hcm_l3: ./build/hcm_l3/fill/hcm.gds is the released layout (ac9629cf5088772dd6911f600c6ea32e)

``hcm_sp``'s routed DEF (DATE left out, ``7b3887da27a3c3071320bebedc1b8291``) equals those of runs
056 and 059, and its filled GDS (``b641a1384ffdfb71e57360b28982d6d1``) and fill structures
(``fill.gds``, ``7dd65b80...``) equal the working build's of run 059. Both checksums joined
``signoff/masks.txt`` after this run; ``make masks-check`` then found all ten listed files as
released in the working build, and ``make masks-check-test`` refused the moved wire and the moved
fill box and passed the eight unchanged files.

Sign-off
--------

Six main configurations with the release bars and four density configurations, three runs at a
time, in 5,167 s:

=======================  ======================================  ======================================
Configuration            Verdict                                 Figures
=======================  ======================================  ======================================
``hcm``                  SIGNOFF PASS, 30 checks                 setup +0.921 ns, hold +0.057 ns,
                                                                 17.98 mW
``hcm_fix``              SIGNOFF PASS, 31 checks                 setup +0.921 ns, hold +0.057 ns,
                                                                 17.98 mW
``hcm_eco``              SIGNOFF PASS, 31 checks, filled         setup +1.004 ns, hold +0.037 ns,
                                                                 18.00 mW
``hcm_fix_eco``          SIGNOFF PASS, 31 checks, filled         setup +1.004 ns, hold +0.037 ns,
                                                                 18.00 mW
``hcm_l3``               SIGNOFF PASS, 30 checks, filled         setup +0.985 ns, hold +0.052 ns,
                                                                 26.45 mW
``hcm_sp``               SIGNOFF PASS, 30 checks, filled         setup +1.304 ns, hold +0.068 ns,
                                                                 26.75 mW, IR drop 0.046%
``hcm_eco_density``      PARTIAL, ``TM2.c`` alone open, 971 s    own fill deck clean
``hcm_fix_eco_density``  PARTIAL, ``TM2.c`` alone open, 993 s    own fill deck clean
``hcm_l3_density``       PARTIAL, ``TM2.c`` alone open, 1,229 s  own fill deck clean
``hcm_sp_density``       PARTIAL, ``TM2.c`` alone open, 995 s    own fill deck clean
=======================  ======================================  ======================================

Each density run reads ``OPEN drc 4 of 5 items passed``, its one failure ``rule/TM2.c`` under its
'tool:' row. ``hcm_sp``'s record check found its 18 figures within 2% of ``runs/signoff.csv``; its
last check, mutants, ended after 1,676 s. The figures of the five released revisions equal release
1.5's (run 051) to the digits of the README.

Own checks
----------

``make fill-timing`` passed on the four filled revisions (``fill_timing_check: every state within
its limits``), and ``hcm_sp``'s table equals that of run 059 line for line. ``make fill-band-check``
passed on all four (943,710, 943,606, 996,806 and 809,699 fill shapes, none within 3 um of the
outline, none on TopMetal2). ``make density-report`` gave these lowest margins::

   density-report: hcm_eco: lowest margin to a bound: +1.46 points globally (Activ), +3.59 points in the windows (Metal2)
   density-report: hcm_fix_eco: lowest margin to a bound: +1.46 points globally (Activ), +3.60 points in the windows (Metal2)
   density-report: hcm_l3: lowest margin to a bound: +0.41 points globally (Metal2), +2.65 points in the windows (Metal2)
   density-report: hcm_sp: lowest margin to a bound: +1.06 points globally (Activ), +1.57 points in the windows (Metal4)

``hcm`` and ``hcm_fix`` carry no fill (Metal5 26.49 points under, as taped out). ``make handoff``
wrote the views of the four two-lane revisions, and ``l3-handoff-check`` and ``sp-handoff-check``
passed (names, merge, corners, LEF against the layout, GDS against the layout; for ``hcm_sp``
``sp-handoff-corners: PASS 218 clock-to-output arcs grow from fast to typical to slow`` and
``sp-handoff-lef: PASS hcm_sp: outline 2165.28 by 1549.8 um as the DEF die, 384 pins``). Every
check test refused its bad cases: the masks check (a moved wire and a moved fill box), the ECO,
fix and stepping checks, both hand-off checks (``hcm_sp``'s six bad cases), the column floorplan
check, the channel floor and the supply band of ``hcm_sp``'s floorplan, the fill band check, the
fill timing check and the own fill deck.

The CI failure before this run
------------------------------

A run of ``make ci`` from a fresh clone of ``7c9657d`` ended with exit 1 after 351 s: the compiler
could not write the bench's object files (``No space left on device``), and the simulations and
model tests that followed failed to build. The machine's disk (about 120 GB) held 86 GB of build
trees left from the work on releases 1.4 and 1.5 besides the working build. They were removed, and the same
command on a fresh clone of ``7c9657d`` passed in 686 s with exit 0, beside the first release
procedure, and on a fresh clone of ``4a2858c``, which records this run, in 631 s with exit 0 and
nothing else running. ``make ci`` fills about 4 GB
under ``build/``, and this release run 26 GB.
