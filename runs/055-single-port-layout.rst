The single-port derivative's layout
===================================

``hcm_sp`` was taken from its netlist to GDS (``make sp-gds``, eight threads). The first global
route of the clock-tree database overflowed, and every attempt below stopped at the routing
stage's check that the global route ends with no edge over the adjusted capacity. Each was traced
in the router's congestion report (``build/hcm_sp/reports/route_congestion_placed.rpt``) before the
next. Placement, clock tree and global route of an attempt take about six minutes.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - #
     - Floorplan, placement and routing
     - Global route of the placed design
     - Cause and what followed
   * - 1
     - Column from run 054, channels free in placement, Metal5 over the column closed to
       signals as over the other revisions' rows, reserves of ``hcm_l3``
     - Placement's estimate 801 gcells over; the stage's route 41 edges over, one to six tracks,
       along the east mouths of the channels of banks 1 and 2
     - The arrival lists sat in the channels' east halves, between the writer and their readers.
       Channels held to 30% of cells in global placement; Metal5 over the column opened to
       signals
   * - 2
     - As 1, channels at 30%, Metal5 open
     - 24 edges over by one to three tracks, all at the east mouth of bank 2's channel (read
       addresses in, read data and crossing nets out)
     - Strips in front of each channel held to 40% over 40 um, as ``hcm_l3`` holds its mouths;
       Metal3 reserve 35% (from 43%)
   * - 3 to 5
     - Mouths at 40%; mouths taller by 40 um; Metal4 reserve 5%
     - 1, 3 and 3 edges over by one track, at the corners of the mouths where a macro's edge cuts
       a gcell (capacity 4 tracks)
     - The channels' edges and the column's east edge put on the router's 7.2 um grid, supply
       gaps of at least 10 um; pitch of the banks 381.60 um, channels 129.60 um
   * - 6
     - Grid-aligned column
     - 2 edges over by one track at bank 2's mouth
     - Arrival lists fenced into the east strip with their readers
   * - 7
     - Arrival lists in the east strip
     - 102 edges over, up to four tracks, under the column's south end: the writer's comparison of
       a new cell with every entry drew the lists' bits back west
     - Fence taken back. Mouths 60 um at 30%, then a band of 60 um at 30% along the whole column
   * - 8 to 13
     - Mouths 60 um at 30%; then 100 router rounds; Metal2 reserve 20%; a band of 60 um at 30%
       along the whole column; Metal2 15% and Metal3 30%; Metal2 10%
     - 3, 3, 1, 8, 3 and 1 edges over by one track. The cells that a mouth keeps out are packed
       just beyond its edge, and the overflow moves there. The router's rounds stopped at three
       edges while the overflow still fell (965, 362 ... 3 tracks)
     - Mouths back to 40 um at 40%, with Metal2 10% and Metal3 30%
   * - 14
     - As 13, mouths at 40%, global route by timing
     - 2 edges over by one track, each with a net that the timing-driven route takes by the
       shortest way round a mouth's corner
     - The placed design's global route by congestion alone
   * - 15
     - As 14, by congestion alone
     - 0 edges over, 0 short; after repair 0; detailed route 0 violations, antennas 0, wiring 0
     - To GDS and fill. Sign-off's timing read +0.829 ns of setup on the merge sequencer's read
       enables, and the column check found a list register placed under the column's south end,
       236 um from the nearest spare cluster. The repair on extracted wires aimed at 1.10 ns (from
       0.95 ns), and the rows at the column's ends closed to cells
   * - 16
     - Ends of the column closed
     - 1 edge over by one track, Metal4 at the corner of bank 1's mouth, Metal4 a quarter used
     - Metal4 kept whole for global routing
   * - 17
     - Metal4 reserve 0
     - 0 edges over, 0 short; after repair 0; detailed route 0 violations; flow's setup +1.207 ns
     - The layout of the release

Global route of attempt 17 (the router's final table)::

   Metal1          149296          8765            5.87%             0 /  0 /  0
   Metal2          573587        124378           21.68%             0 /  0 /  0
   Metal3          549700        181773           33.07%             0 /  0 /  0
   Metal4          657640        149810           22.78%             0 /  0 /  0
   Metal5          915540        129403           14.13%             0 /  0 /  0

Every setting that the attempts kept is written with its reason in ``flow/hcm_sp/place.tcl``,
``flow/hcm_sp/floorplan.tcl`` and ``flow/hcm_sp/route.tcl``. The released revisions run none of
these files, and their layouts were found as released (run 053).

Figures of attempt 17
---------------------

From the stages' logs, on the flow's own extraction::

   [INFO FLW-0001] cells 965453 um2, macros 745444 um2, core 2146.08 x 1534.68 um, die 2165.28 x 1549.80 um (area rule)
   [INFO FLW-0007] column at x 763.52 um, channels 129.60 um, supply gaps of at least 14.44 um, west strip 753.92 um, east strip 607.68 um
   [INFO FLW-0012] rows at the column's ends closed to cells: 17.66 um at the south end, 5.06 um at the north end
   [INFO FLW-0401] 252 read registers and 504 multiplexer cells held between the A_DOUT pins
   [INFO FLW-0320] 9619 scan flip-flops in 8 chains of 1202 1202 1203 1202 1202 1203 1202 1203
   [INFO FLW-0435] 44 spare clusters of 19 cells, 326.59 um2 each
   [INFO FLW-0603] SRAM clock 1.530 ns, registers launching into them 1.963 ns (slow corner, mean): 0.433 ns early, 5 delay stages
   [INFO FLW-0606] hold repair added 77 cells, 829 um2, 0.07% of 1137030 um2 of cells
   [INFO FLW-0502] cts func_slow    setup   1.147 ns TNS     0.000 ns, hold   0.121 ns TNS     0.000 ns
   [INFO FLW-0716] extracted, set: SRAM clock 0.456 ns ahead of the launching registers at the slow corner, 0.206 ns at the fast one
   [INFO FLW-0502] final func_slow    setup   1.207 ns TNS     0.000 ns, hold   0.231 ns TNS     0.000 ns
   [INFO FLW-0502] final func_fast    setup   2.143 ns TNS     0.000 ns, hold   0.059 ns TNS     0.000 ns
   [INFO FLW-0806] func_slow worst slew 0.555 ns (limit 0.610) at _70135_/B1
   [INFO FLW-0807] read registers at most 93.9 um from their A_DOUT pins (gen_bank\[3\].bank.half\[1\].sram.sram/A_DOUT[27])
   [INFO FLW-0801] cell area 1144589 um2

``make sp-check-floorplan`` then met every target of the column (eight macros at one x, each
bank's parity-0 macro in R0 above its channel and parity-1 macro in MX below, channels and gaps,
pins, utilization, chains within 0.08%, spare reach).

{SIGNOFF}
