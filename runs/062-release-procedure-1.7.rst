Release procedure of 1.7, first attempt
=======================================

The release procedure (``make signoff SIGNOFF_FLAGS=--release THREADS=4``) was started on a fresh
clone of ``d9812ff`` with the lock beside it and an empty ``HOME``. It stopped in its layouts step
after about 11 minutes, when ``hcm_l3``'s routing stage found its global route over the capacity
after the repairs::

   [INFO FLW-0701] global route, repaired: 1 gcell edges over the adjusted capacity, 0 short of tracks
   [ERROR FLW-0702] global route, repaired, overflows on 1 gcell edges, see build/hcm_l3/reports/route_congestion_repaired.rpt

   violation type: Vertical congestion
   	comment: capacity:16 usage:17 congestion:1
   	bbox = (1972.8000, 633.6000) - (1980.0000, 640.8000) on Layer -

The derivatives of run 061 had been laid out in a folder of their own from the same placed and
clock-tree DEFs (equal checksums), but that ``hcm_l3`` had been routed by a trial copy of the
routing stage that only warned on the overflow. The working build at four threads stopped on the
same gcell edge. The edge lies beside the east strip where the macros half cover the gcells, and its 17
wires are mostly repair buffers' nets. Metal4 is the only vertical layer there besides Metal2,
whose reserve serves pin access, so ``flow/hcm_l3/route.tcl`` now keeps 5% of Metal4 instead of
10% (``867ab42``). The global route then ended with no edge over and the detailed route with 0
violations, and the flow read +0.978 ns of setup and +0.052 ns of hold at the fast corner.

Both derivatives were then laid out, filled and recorded again in the working build at four
threads, and their DEFs and filled streams joined ``signoff/masks.txt`` (``a65a00b``). ``hcm_sp``
at four threads equals the build of run 061 file for file. The release procedure was not started
again in this session, since its 2 h 50 min no longer fitted. The sign-off of the four mended
revisions with the release bars ran in the working build instead (run 061).

A trial of ``make ci`` on a fresh clone of ``9fe28ee``, beside this run, ended with exit 2 after
1,519 s: ``sp-ci`` found ``signoff/hcm_sp_power.toml`` out of date, because its generated header
names the die, whose width had grown by 0.96 um. The feed points themselves were unchanged, and
``make sp-power-sources`` wrote the file again. Every other group passed.
