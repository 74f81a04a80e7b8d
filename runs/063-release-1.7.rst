Release 1.7
===========

Release 1.7 is commit ``310ba3e``. It was cloned afresh into an empty folder with the lock beside
it and an empty ``HOME``, and built and signed off by ``make signoff SIGNOFF_FLAGS=--release
THREADS=4`` on the 15-core machine, which it shared for its first 58 minutes with ``hcm_sp``'s
fill, density configuration and timing with fill on the working build (below). It ended with
exit 0 in 3 h 48 min (13,707 s). Each step's time (``build/hcm/logs/signoff_steps.txt``)::

   layouts 881 s
   fill 1592 s
   power-sources 1 s
   masks 3 s
   sign-off 6972 s
   fill-timing 2006 s
   fill-band 66 s
   density-report 1336 s
   handoff 299 s
   handoff-derivatives 107 s
   check-tests 444 s

The six layouts took 15 minutes side by side and the four fills 27 at once. The sign-off step,
ten runs three at a time, took 116 minutes, 30 more than release 1.6's: the two mended ECO
revisions each add the mend's own checks, and their mutants ran 1,910 and 2,046 s against 1,458 s
for ``hcm``. Timing with fill (33 minutes) and the density report (22) still run one revision
after the other.

Before the clone: Activ of hcm_sp
---------------------------------

On the layout with the register port mend, the base's share of 35% of the clean filler cells as
decap cells left Activ of ``hcm_sp`` at 35.98% with fill (run 061), under the aim of one point over
the kit's 35%. The fill stage was run on the same routed layout in a scratch folder with 40% and
45% (``flow/fill.py``, the settings of ``hcm_sp`` with ``decap_share`` changed alone):

==========  ==================  ============  =============
Share       Decap cells added   Activ         Metal1
==========  ==================  ============  =============
35%         31,956              35.99%        36.49%
40%         36,488              36.10%        36.33%
45%         41,018              36.22%        36.19%
==========  ==================  ============  =============

The figures are the fill's own report (``fill.rpt``), the row of 35% that of the working build of
run 061. Metal1 falls because its fill keeps its
spacing from the decap cells' plates. 45% leaves both layers more than a point over their bound,
and became ``hcm_sp``'s setting (``b1b0adb``). Its filled stream, made in the scratch folder by
the same two steps as ``make`` (and checked by those steps on the 35% fill, which gave the listed
``feb4f677...`` again), joined ``signoff/masks.txt`` before the clone. In the working build, ``make
fill-hcm_sp`` then gave the same stream (``29079b3e21f139e8cf773264a962d1f5``), the density report
read Activ 36.22% and Metal1 36.19% (lowest margin +1.19 points globally, Metal1; +1.65 in the
windows, Metal4), ``make hcm_sp-density`` was open on ``TM2.c`` alone (4 of 5 items, 1,494 s), and
``make fill-timing-hcm_sp`` passed with the figures of run 061 to the README's digits (setup
+0.864 ns, hold +0.040 ns, transition 0.673 ns with grounded fill on the reference engine). Before the clone the same working build ran
the derivatives' checks after sign-off that had not finished in run 061, ``l3-views``,
``l3-own-checks`` and ``l3-four-state`` and the same of ``hcm_sp`` (then on its 35% fill), and all
passed.

Rebuilt layouts
---------------

``make masks-check`` found all twelve listed files equal to ``signoff/masks.txt``: the DEFs of
``hcm`` and ``hcm_fix`` as taped out, the timing ECOs of ``hcm_eco`` and ``hcm_fix_eco`` as release
1.3 built them, the mended DEFs of both ECO revisions and the routed DEFs of both derivatives as the
working build of run 061 made them, and the four filled streams::

   masks-check: hcm: ./build/hcm/final/hcm.def is the released layout (8842eaf9e8a8ce82711724dd57d72838)
   masks-check: hcm_fix: ./build/hcm_fix/final/hcm_fix.def is the released layout (2b1b8d4cc608ebd5be3edf60f0072067)
   masks-check: hcm_eco: ./build/hcm_eco/final/hcm_eco.def is the released layout (bf53d57dc6216c7db1a63d735dffb235)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/final/hcm_fix_eco.def is the released layout (18f0cefd946d7f003726a593dc95a44c)
   masks-check: hcm_eco: ./build/hcm_eco/mended/hcm_eco.def is the released layout (fc8430540733f920638a37e254a95fb1)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/mended/hcm_fix_eco.def is the released layout (447b7d885c314232f82c99361484221e)
   masks-check: hcm_l3: ./build/hcm_l3/final/hcm.def is the released layout (a7f3e1d3f3f5bf0ab755a10ec0caeaa3)
   masks-check: hcm_sp: ./build/hcm_sp/final/hcm.def is the released layout (344e85383720f33468b6d0ab0aff0380)
   masks-check: hcm_eco: ./build/hcm_eco/fill/hcm_eco.gds is the released layout (41940c1c07bed9433359892288ac050a)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/fill/hcm_fix_eco.gds is the released layout (74224f7120a9d0cdcac6394b328b3355)
   masks-check: hcm_l3: ./build/hcm_l3/fill/hcm.gds is the released layout (913e4916c3146ac92ad7204a47035919)
   masks-check: hcm_sp: ./build/hcm_sp/fill/hcm.gds is the released layout (29079b3e21f139e8cf773264a962d1f5)

``hcm_l3``'s routing, which stopped on one gcell edge in the first attempt at this procedure (run
062), routed clean with Metal4 keeping 5% of its tracks, to the working build's DEF.

Sign-off
--------

Six main configurations with the release bars and four density configurations, three runs at a
time, in 6,972 s:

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
                                                                 18.01 mW
``hcm_l3``               SIGNOFF PASS, 30 checks, filled         setup +1.071 ns, hold +0.049 ns,
                                                                 26.50 mW, IR drop 0.044%
``hcm_sp``               SIGNOFF PASS, 30 checks, filled         setup +0.973 ns, hold +0.048 ns,
                                                                 27.49 mW, IR drop 0.065%
``hcm_eco_density``      PARTIAL, ``TM2.c`` alone open, 1,479 s  own fill deck clean
``hcm_fix_eco_density``  PARTIAL, ``TM2.c`` alone open, 1,458 s  own fill deck clean
``hcm_l3_density``       PARTIAL, ``TM2.c`` alone open, 1,679 s  own fill deck clean
``hcm_sp_density``       PARTIAL, ``TM2.c`` alone open, 1,390 s  own fill deck clean
=======================  ======================================  ======================================

Each density run reads ``OPEN drc 4 of 5 items passed``, its one failure ``rule/TM2.c`` under its
'tool:' row of ``signoff/pending``; it is run with DRC alone, so its verdict is PARTIAL, never PASS.
Every main configuration's ``record`` check found its figures within 2% of ``runs/signoff.csv``
(0 figures missing, 0 not measured). Mutants caught: 29 of 30 and 20 of 20 on ``hcm`` and
``hcm_fix``, 30 of 30 and 20 of 20 on the four mended revisions. The figures equal those of run
061 to the digits of the README.

Own checks
----------

``make fill-timing`` passed on the four filled revisions (``fill_timing_check: every state within
its limits``). The least setup and hold slack and the highest core-net transition over the three
states with fill, as judged (``build/<revision>/fill/timing/table.txt``), are:

================  ===============  ===============  ===================
Revision          Setup, slow      Hold, fast       Transition, slow
================  ===============  ===============  ===================
``hcm_eco``       +0.970 ns        +0.040 ns        0.740 ns
``hcm_fix_eco``   +0.970 ns        +0.039 ns        0.742 ns
``hcm_l3``        +1.063 ns        +0.020 ns        0.573 ns
``hcm_sp``        +0.864 ns        +0.040 ns        0.674 ns
================  ===============  ===============  ===================

``hcm_sp``'s table equals that of the working build with its 45% fill line for line. ``make
fill-band-check`` passed on all four (943,613, 943,511, 1,007,834 and 787,865 fill shapes, none
within 3 um of the outline, none on TopMetal2). ``make density-report`` gave these lowest
margins::

   density-report: hcm: lowest margin to a bound: -26.49 points globally (Metal5), -19.68 points in the windows (Metal5)
   density-report: hcm_fix: lowest margin to a bound: -26.49 points globally (Metal5), -19.68 points in the windows (Metal5)
   density-report: hcm_eco: lowest margin to a bound: +1.46 points globally (Activ), +3.59 points in the windows (Metal2)
   density-report: hcm_fix_eco: lowest margin to a bound: +1.46 points globally (Activ), +3.60 points in the windows (Metal2)
   density-report: hcm_l3: lowest margin to a bound: +0.62 points globally (Metal2), +2.66 points in the windows (Metal2)
   density-report: hcm_sp: lowest margin to a bound: +1.19 points globally (Metal1), +1.65 points in the windows (Metal4)

``hcm`` and ``hcm_fix`` carry no fill (Metal5 26.49 points under, as taped out). Metal2 of
``hcm_l3`` (35.62%) stays under the aim of one point, as ``signoff/pending`` lists; Activ of
``hcm_sp`` reads 36.22% and Metal1 36.19%. The derivatives' checks after sign-off passed in the
sign-off step: views, floorplan targets, scan shift (0 of 8 chains wrong), hold area, clock report
at both corners, reset crosstalk (0 nets flagged) and four-state runs of RTL and netlist (0 unknown
control outputs). The ECO revisions' own checks passed there too, with the mend's scan targets (chain
2 of 1,005 flip-flops). ``make handoff`` wrote the views of the four two-lane revisions, and
``l3-handoff-check`` and ``sp-handoff-check`` passed (names, merge, corners, LEF against the DEF die,
GDS against the filled layout). Every check test refused its bad cases: the masks check (a moved
wire and a moved fill box, the other 10 files passing), the ECO, fix, stepping and mend checks,
both hand-off checks, the column floorplan check, the channel floor and the supply band of
``hcm_sp``'s floorplan, the fill band check, the fill timing check and the own fill deck.

This run took 58 minutes longer than release 1.6's: the sign-off step 30 minutes (the mended ECO
revisions' mutants and own checks), timing with fill 9 and the density report 4, beside the
working build's jobs in its first hour.

Continuous integration
----------------------

``make ci`` (``.ci/run``) on a fresh clone of ``310ba3e``, with the lock beside it and an empty
``HOME``, ended with exit 0 in 1,091 s after the release run, with nothing else running, and left
4.2 GB under ``build/``.
