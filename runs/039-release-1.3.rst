Release 1.3
===========

Release 1.3 is commit ``c7c085b``. From a fresh clone of it, with nothing
built, ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` rebuilt the four
revisions: the base from synthesis to GDS, the patched sources and their
synthesis, the metal fix and the ECO from the base's routed database, and
the stepping from the fix's. It compared the released layouts, ran the
sign-off command on all four with the release bars and the project's own
checks of each, wrote the hand-off views of all four, and saw every own
check refuse its bad case. It ended with exit 0 in 65 min 51 s on a 15-core machine, with a
continuous-integration run beside its first ten minutes.

The released layouts
--------------------

``hcm`` and ``hcm_fix`` came out as taped out, and the two ECO revisions as
in the working build of runs 037 and 038::

   masks-check: hcm: ./build/hcm/final/hcm.def is the released layout (8842eaf9e8a8ce82711724dd57d72838)
   masks-check: hcm_fix: ./build/hcm_fix/final/hcm_fix.def is the released layout (2b1b8d4cc608ebd5be3edf60f0072067)
   18f0cefd946d7f003726a593dc95a44c  hcm_fix_eco.def (run 038's build: the same)
   bf53d57dc6216c7db1a63d735dffb235  hcm_eco.def     (run 038's build: the same)

The metal fix stage's first attempt failed at ``spare_03_nor2_0`` and the
second routed clean, as on every build of ``hcm_fix`` (run 034).

Sign-off
--------

::

   hcm: SIGNOFF PASS hcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hcm_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hcm_fix_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check passed on all four (18 or 19 items each, within tolerance
of run 038). The clone lay in a folder with no lock beside it, so the lock
check reads N/A here. ``signoff lock`` on a clone of ``c7c085b`` beside the
lock passed ("0 of 6 locked files are missing or changed"), as did the lock
check of run 038 and of continuous integration.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure (sign-off, run 039)
     - ``hcm``
     - ``hcm_eco``
     - ``hcm_fix``
     - ``hcm_fix_eco``
   * - Power on the workload
     - 17.978 mW
     - 17.978 mW
     - 17.981 mW
     - 17.981 mW
   * - Setup, slow corner, ``func``
     - +0.921 ns
     - +1.004 ns
     - +0.921 ns
     - +1.004 ns
   * - Setup, slow corner, shift and capture
     - +2.003 ns
     - +2.003 ns
     - +1.976 ns
     - +1.979 ns
   * - Hold, fast corner, every mode
     - +0.057 ns
     - +0.037 ns
     - +0.057 ns
     - +0.037 ns
   * - Hold uncertainty of the revision
     - 40 ps
     - 60 ps
     - 40 ps
     - 60 ps
   * - Worst transition at the slow corner
     - see below
     - 0.738 ns of 0.75
     - see below
     - 0.741 ns of 0.75
   * - Cells added, removed, resized, moved
     - --
     - 0, 0, 1, 0
     - 0, 0, 0, 0
     - 0, 0, 1, 0
   * - Nets routed again
     - --
     - 15
     - 37
     - 15
   * - Placed cells
     - 46,832
     - 46,832
     - 46,832
     - 46,832
   * - Cell area, routed, um2
     - 891,665
     - 891,667
     - 891,665
     - 891,667
   * - Synthesis cells, flip-flops
     - 35,186, 7,939
     - 35,186, 7,939
     - 35,157, 7,940
     - 35,157, 7,940
   * - IR drop, worst rail
     - 0.047%
     - 0.047%
     - 0.047%
     - 0.047%
   * - DRC, LVS, antennas, router
     - 0
     - 0
     - 0
     - 0

The worst transition of ``hcm`` and ``hcm_fix`` in sign-off is an SRAM input
(0.319 ns against its 0.595 ns), and their core nets stay under 0.73 ns
(run 031). Clock skew is 0.226 ns and port skew 0.120 ns in all four,
coverage 100% of lines and 99.4% of branches, mutants 29 of 30 and 20 of
20, latency 118 cycles, 54 cycles an event and 16 candidates.

Own checks
----------

Every own check passed. Those of the stepping, against ``hcm_fix``::

   changed       1  0.00% of the base's standard cells
   func: 19946 endpoints, worst 0.808 ns in the base and 0.898 ns in the ECO, 1951 worse, 0 newly below 0.83 ns, 0 below it and worse, 0 no longer timed, 0 new
   hold buffers: 436 cells, 5643 um2 of 891667 um2 standard-cell area, 0.63%, limit 8%
   scan shift: 0 of 8 chains wrong after 1260 cycles at 40 ns
   scan capture clk: 0 of 7779 places wrong, 0 of 88 spare flip-flops wrong, 248 unjudged, 0 unknown in the reference
   free_spares: 836 spare cells in build/hcm_fix/final/hcm_fix.def, 824 of them free, 12 used; 0 changes in build/hcm_fix_eco/final/hcm_fix_eco.def
   netlist-equivalence: proved

Each revision got its twelve hand-off views (GDS, LEF, netlist, three SDC,
three Liberty and three SPEF), and those of the stepping carry ``-hold
0.06`` and ``set_max_transition 0.7500``. Last, ``make check-tests``::

   masks-check-test: the moved wire was found, the unchanged layout passed
   eco-check-tests: every check refused its bad case
   fix-check-tests: every check refused its bad case
   stepping-check-tests: every check refused its bad case

Continuous integration (``.ci/run`` on a fresh clone with an empty home
folder) ended with exit 0 in 8 min 43 s, beside the first part of this run, on commit ``c7c085b``.

What stays open
---------------

Nothing stands in ``signoff/pending``. The limits that we know of are in the
specification, section "Known limitations": among them the stepping's 9 ps
to the transition limit, DRC without the density rules, the undecided own
proof of ``hcm_fix`` against the patched RTL, and the heuristic pin-access
rule of the fix stage, which has met no second fix.
