Recorded figures of the four revisions
======================================

Sign-off's record check compares the main figures of a run with
``runs/signoff.csv``. The stepping had no row there, and ``hcm_eco``'s
changed-cell share was recorded as 0, which leaves no tolerance once the ECO
resizes a cell, so both failed that check in run 037 and nothing else
(finding T8). A release run cannot write the file, since ``--record`` and
``--release`` exclude each other. We therefore ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` on the release candidate in the working
build, which held the layouts of runs 036 and 037 and rebuilt the metal fix
after the stage gained its ``FIX_PIN_ACCESS`` setting (left off for
``hcm_fix``)::

   masks-check: hcm: ./build/hcm/final/hcm.def is the released layout (8842eaf9e8a8ce82711724dd57d72838)
   masks-check: hcm_fix: ./build/hcm_fix/final/hcm_fix.def is the released layout (2b1b8d4cc608ebd5be3edf60f0072067)
   hcm: SIGNOFF PASS hcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hcm_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hcm_fix_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable while it records. The run wrote 17 rows
for ``hcm_fix_eco`` and renewed ``hcm_eco``'s, whose setup slack went from
+0.921 to +1.004 ns with the resized buffer and whose changed-cell share
from 0 to 0.0021%. The rows of ``hcm`` and ``hcm_fix`` did not change. The
own checks of all four passed, the stepping's among them::

   changed       1  0.00% of the base's standard cells
   func: 19946 endpoints, worst 0.808 ns in the base and 0.898 ns in the ECO, 1951 worse, 0 newly below 0.83 ns, 0 below it and worse, 0 no longer timed, 0 new
   free_spares: 836 spare cells in build/hcm_fix/final/hcm_fix.def, 824 of them free, 12 used; 0 changes in build/hcm_fix_eco/final/hcm_fix_eco.def
   netlist-equivalence: proved

After the hand-off views of all four revisions, ``make check-tests`` saw
every own check refuse its bad case::

   masks-check-test: the moved wire was found, the unchanged layout passed
   eco-check-tests: every check refused its bad case
   fix-check-tests: every check refused its bad case
   stepping-check-tests: every check refused its bad case

The whole run ended with exit 0 in 105 minutes, on a machine shared with a
continuous-integration run and the start of the release build. The release
itself is run 039.
