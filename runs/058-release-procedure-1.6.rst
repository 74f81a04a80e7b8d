Release procedure of 1.6, first steps
=====================================

Commit ``3391680`` was cloned afresh into an empty folder with the lock beside it and an empty
``HOME``, and ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` was started, beside the last run
of the kit's extra rules on ``hcm_sp`` (run 057). Each step wrote its time
(``build/hcm/logs/signoff_steps.txt``)::

   layouts 903 s
   fill 1007 s
   power-sources 0 s
   masks 1 s

The base's chain of revisions (``hcm``, ``hcm_eco``, ``hcm_fix``, ``hcm_fix_eco``) and the two
derivatives were laid out side by side in 15 minutes, and the four revisions still to be taped
out were filled side by side in 17 minutes, with the content stamps of run 053 and no error. In
run 051 the same steps for five revisions, one after the other, had taken 53 minutes up to the
fill. ``make masks-check`` found all five routed DEFs and the three filled GDS files as released::

   masks-check: hcm: ./build/hcm/final/hcm.def is the released layout (8842eaf9e8a8ce82711724dd57d72838)
   masks-check: hcm_fix: ./build/hcm_fix/final/hcm_fix.def is the released layout (2b1b8d4cc608ebd5be3edf60f0072067)
   masks-check: hcm_eco: ./build/hcm_eco/final/hcm_eco.def is the released layout (bf53d57dc6216c7db1a63d735dffb235)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/final/hcm_fix_eco.def is the released layout (18f0cefd946d7f003726a593dc95a44c)
   masks-check: hcm_l3: ./build/hcm_l3/final/hcm.def is the released layout (f38a0eb9ecf5f9a841eec68381b38ee0)
   masks-check: hcm_eco: ./build/hcm_eco/fill/hcm_eco.gds is the released layout (b215a7ff5eff33a9b0d8f00a5594a030)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/fill/hcm_fix_eco.gds is the released layout (853f7c70e09682cdffc41548a9a254aa)
   masks-check: hcm_l3: ./build/hcm_l3/fill/hcm.gds is the released layout (ac9629cf5088772dd6911f600c6ea32e)

The fresh clone's ``hcm_sp`` equals the working build that was signed off in run 056: its routed
DEF (DATE left out, ``7b3887da...``) and its filled GDS (``64b281d7...``) have the same md5.

What was not run
----------------

The run went on into the sign-off step, three runs at a time, and was stopped there after 25
minutes at the end of the working session. By then the density configurations of ``hcm_eco`` and
``hcm_fix_eco`` had ended open on ``TM2.c`` alone (4 of 5 items, 1,191 and 1,193 s), as in run
051, and ``hcm_eco``'s and ``hcm_l3``'s main sign-off runs were under way. So release 1.6 has no
release run: the six sign-off runs with the release bars, the other two density configurations,
timing with fill, the hand-off views and the check tests were not run from the fresh clone, and the
time of a whole release run with six revisions is not known.
