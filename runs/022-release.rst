Release 1.0
===========

Release 1.0 is commit ``bcbb00a``. From a fresh clone of it,
with an empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` rebuilt both revisions to GDS, ran the
sign-off command with the release bars on ``hcm`` and ``hcm_eco`` side by
side, ran the project's own checks of both and built the hand-off views of
both. It took 19 minutes 55 seconds and ended with exit status 0::

   hcm: SIGNOFF PASS hcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hcm_eco: 31 passed; not applicable: rebuilt, levels, faults

Both report files mark the run as a release. The ``record`` check passed on
both (18 of 18 and 17 figures within 2% of ``runs/signoff.csv``), since the
flow rebuilt the layouts of runs 020 and 021 exactly: the final DEFs of the
clone and of the working build have the same checksum, for both revisions.

The own checks of the same run::

   power-sources-check: signoff/hcm_power.toml matches
   check_floorplan: all targets met
   scan shift: 0 of 8 chains wrong after 1253 cycles at 40 ns
   hold buffers: 327 cells, 4090 um2 of 878785 um2 standard-cell area, 0.47%, limit 8%
   clock_report: slow corner, every figure within its bounds
   clock_report: fast corner, every figure within its bounds
   four-state netlist: 0 unknown control outputs in 40347 clk and 13421 sc_clk cycles after reset
   changed       0  0.00% of the base's standard cells
   func: 20011 endpoints, worst 0.954 ns in the base and 0.954 ns in the ECO, 425 worse, 0 newly failing
   chain 0: 997 elements, as in the base   (and the same for chains 1 to 7)
   build/hcm_eco/final/hcm_eco_func.sdc: hold uncertainty clk 0.06 ns, sc_clk 0.06 ns; transition limit 0.75 ns
   eco-equivalence: proved

The ECO's change count by class is 0 added, 0 resized, 0 moved and 0
removed of 46,594 standard cells, with 9 nets rewired in sign-off's count.

================================  ============  ============
figure (release run)              ``hcm``       ``hcm_eco``
================================  ============  ============
setup WNS, func, slow (ns)        +1.051        +1.051
setup WNS, shift, capture (ns)    +1.627        +1.627
hold WNS, fast (ns)               +0.035        +0.015
hold uncertainty                  40 ps         60 ps
worst transition, slow (ns)       0.775         0.659
clock latency, skew (ns)          1.765, 0.234  1.765, 0.234
port skew (ns)                    0.104         0.104
static drop                       0.050%        0.050%
power, workload (mW)              28.5          28.5
DRC, LVS, antenna, router         0, 0, 0, 0    0, 0, 0, 0
cell area (um2)                   878,785       878,785
die (um)                          2330.88 x     2330.88 x
                                  1666.98       1666.98
latency, cycles per event,        118, 54, 16   118, 54, 16
candidates per event
================================  ============  ============

The hand-off views of both revisions were built in the same run, under
``build/hcm/handoff/`` and ``build/hcm_eco/handoff/``: GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF at each corner and SDC for
each mode. The six SDC files were read: none sources another file, and the ECO
revision's carry 60 ps of hold uncertainty and a 0.75 ns transition limit.
The Liberty, LEF and netlist name the cell ``hcm``. Nothing is listed in
``signoff/pending``. The weaknesses that stay are listed in the README.
