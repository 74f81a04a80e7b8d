Release 1.1
===========

Release 1.1 is commit ``61cd303``. From a fresh clone of it,
with nothing built, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both
revisions from synthesis to GDS, ran the sign-off command on each with the
release bars, the project's own checks of both, and the hand-off views.
It ended with exit 0 in 18 min 37 s::

   hcm: PASS  record       18 of 18 items passed, 0 s
   hcm: SIGNOFF PASS hcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hcm_eco: 31 passed; not applicable: rebuilt, levels, faults
   power-sources-check: signoff/hcm_power.toml matches
   check_floorplan: all targets met
   scan shift: 0 of 8 chains wrong after 1249 cycles at 40 ns
   hold buffers: 458 cells, 5995 um2 of 881328 um2 standard-cell area, 0.68%, limit 8%
   changed      29  0.06% of the base's standard cells
   func: 20002 endpoints, worst 0.828 ns in the base and 0.828 ns in the ECO, 4495 worse, 0 newly failing, 0 no longer timed, 0 new
   eco-equivalence: proved
   four-state netlist: 0 unknown control outputs in 40347 clk and 13421 sc_clk cycles after reset
   clock_report: slow corner, every figure within its bounds
   clock_report: fast corner, every figure within its bounds

The record check found every main figure within 2% of run 026, and the
figures are those of run 026: 17.962 mW on the workload (hcm_eco 17.964),
setup +0.920 ns at the slow corner in both revisions, hold +0.059 ns at the
fast corner (hcm_eco +0.049 ns with 60 ps of uncertainty), IR drop 0.040%,
die 2327.52 by 1663.20 um. ``signoff/pending`` is empty.

The hand-off views of both revisions were built in the same run, under
``build/hcm/handoff/`` and ``build/hcm_eco/handoff/``: GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF at each corner and SDC for
each mode.

Release 1.0 was built again from commit ``bcbb00a`` in a
fresh clone with ``make final gds``, which reached GDS in 2 min 6 s with the
final stage at +0.963 ns of setup, as in run 023. Its sign-off was not run
again against the limits of release 1.1, which it would fail on power by
design.
