Release 1.4
===========

Release 1.4 is commit ``f635da8``. From a fresh clone of it, with the
specification's locked limits beside the checkout and nothing built,
``make signoff SIGNOFF_FLAGS=--release THREADS=4`` rebuilt the five
revisions: the base from synthesis to GDS, the patched sources and their
synthesis, the metal fix and the ECO from the base's routed database, the
stepping from the fix's, and the derivative ``hcm_l3`` from its own
sources. It compared the released layouts, ran the sign-off command on all
five with the release bars and the project's own checks of each, wrote the
hand-off views of all five, checked the derivative's views, and saw every
own check refuse its bad case. It ended with exit 0 in 61 min 25 s on a
15-core machine.

The released layouts
--------------------

The four revisions of release 1.3 came out as released, and the derivative
as in the working build of runs 043 and 044::

   masks-check: hcm: ./build/hcm/final/hcm.def is the released layout (8842eaf9e8a8ce82711724dd57d72838)
   masks-check: hcm_fix: ./build/hcm_fix/final/hcm_fix.def is the released layout (2b1b8d4cc608ebd5be3edf60f0072067)
   masks-check: hcm_eco: ./build/hcm_eco/final/hcm_eco.def is the released layout (bf53d57dc6216c7db1a63d735dffb235)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/final/hcm_fix_eco.def is the released layout (18f0cefd946d7f003726a593dc95a44c)
   f38a0eb9ecf5f9a841eec68381b38ee0  hcm_l3, build/hcm_l3/final/hcm.def (run 043's build: the same)

The derivative's checksum joined ``signoff/masks.txt`` after this run, so
later releases hold it as well. The metal fix stage's first attempt failed
at ``spare_03_nor2_0`` and the second routed clean, as on every build of
``hcm_fix`` (run 034).

Sign-off
--------

::

   hcm: SIGNOFF PASS hcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hcm_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hcm_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hcm_fix_eco: 31 passed; not applicable: rebuilt, levels, faults
   hcm_l3: SIGNOFF PASS hcm_l3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run has one check more than in run 039 because the lock lay beside the
clone here, so the lock check passed rather than reading N/A. The record
check passed on all five, the derivative against the rows of run 044.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure (sign-off, run 045)
     - ``hcm``
     - ``hcm_eco``
     - ``hcm_fix``
     - ``hcm_fix_eco``
     - ``hcm_l3``
   * - Power on the workload
     - 17.978 mW
     - 17.978 mW
     - 17.981 mW
     - 17.981 mW
     - 26.431 mW
   * - Setup, slow corner, ``func``
     - +0.921 ns
     - +1.004 ns
     - +0.921 ns
     - +1.004 ns
     - +0.985 ns
   * - Setup, slow corner, shift and capture
     - +2.003 ns
     - +2.003 ns
     - +1.976 ns
     - +1.979 ns
     - +2.372 ns
   * - Hold, fast corner, every mode
     - +0.057 ns
     - +0.037 ns
     - +0.057 ns
     - +0.037 ns
     - +0.052 ns
   * - Worst transition, slow corner
     - 0.319 ns (SRAM input)
     - 0.738 ns
     - 0.319 ns (SRAM input)
     - 0.741 ns
     - 0.532 ns
   * - IR drop, worst rail
     - 0.047%
     - 0.047%
     - 0.047%
     - 0.047%
     - 0.053%
   * - Clock skew, slow corner
     - 0.226 ns
     - 0.227 ns
     - 0.227 ns
     - 0.227 ns
     - 0.156 ns
   * - Latency, cycles an event, candidates
     - 118, 54, 16
     - 118, 54, 16
     - 118, 54, 16
     - 118, 54, 16
     - 139, 54, 24
   * - Mutants caught (of 30, of 20)
     - 29, 20
     - 29, 20
     - 29, 20
     - 29, 20
     - 30, 20

The four released revisions read as in run 039 to the digits shown. The
derivative reads as in run 044.

Own checks and hand-off
-----------------------

Every own check of the five passed, among them the derivative's floorplan
check, scan shift and the three captures, hold-buffer area, clock report,
crosstalk table and four-state run. The derivative's hand-off check read::

   l3-handoff-names: PASS 12 views name the block hcm_l3, none hcm
   l3-handoff-merge: PASS 236 structures named in both files are drawn the same in both
   l3-handoff-corners: PASS 218 clock-to-output arcs grow from fast to typical to slow; each view holds its own corner
   l3-handoff-lef: PASS hcm_l3: outline 2432.64 by 1738.8 um as the DEF die, 384 pins with 638 rectangles, their layers and directions as in the DEF
   l3-handoff-gds: PASS build/hcm_l3/handoff/hcm_l3.gds equals build/hcm_l3/final/hcm.gds with the top cell hcm named hcm_l3 and 17 structures prefixed hcm_l3_

``make check-tests`` then saw the masks check, the ECO, fix and stepping
checks and all five of the derivative's hand-off checks refuse their bad
cases.

Not run here: releases 1.0 to 1.3 from their own commits, and a chip-level
simulation with the derivative beside a two-lane block.
