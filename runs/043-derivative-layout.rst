The derivative's floorplan and first routed layout
==================================================

``hcm_l3`` was taken from its netlist (run 042) to GDS in four attempts.
Each stopped at the first failed check of the layout stages, and each
failure was traced to its cause before the next run. All runs used four
threads.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - #
     - Floorplan and stages
     - What happened
     - What followed
   * - 1
     - The base's rule for the strips (east share 370 of 920: 605.28 and 407.04 um); repair to 0.66 ns
     - Placed, +0.744 ns (run 042); clock tree +0.965 ns; global route after the tree 5 gcell edges over the adjusted capacity, at the north-west corner of bank 1 (597.6 to 612.0, 1087.2 to 1101.6 um), and the east strip at (2001.6, 676.8) um at 114% of what detailed routing can fill
     - The strips were sized from their cell area. The east strip held its logic at 48.9%, against the base's 41.1%
   * - 2
     - Strips from cell area at the base's densities (563.52 and 448.80 um)
     - Clock tree +1.085 ns; global route after the tree 1 edge over: Metal4, capacity 23, usage 24, at (561.6, 1094.4) um, the north-west corner of bank 1
     - The write port's buses and their repeaters turn north past bank 1 there. Its 24 nets are write data and the inverters that repair put in a column beside the macro
   * - 3
     - Channel mouths held to 40% of cells (40 x 80 um at banks 1 and 2); repair to 0.61 ns (run 041)
     - Global route 0 edges over, after repair 0 over; routed +0.993 ns after repair; detailed route 0 violations. The SRAM clock tuning's second round stopped: "insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'sram_clock_drive/A'"
     - The stage's fault: the driver of the chain is kept as built, and the stage could not put a stage in front of it. The derivative's routing stage lifts that mark while the stage goes in
   * - 4
     - As 3, with the derivative's routing stage
     - Complete to GDS
     - Sign-off (run 044)

The base's routing stage is run by the four released revisions and must
route them as released, so the fix went into the derivative's own copy of
the stage (``flow/hcm_l3/route.tcl``). The base never reaches that branch:
its chain only shortens.

Figures of attempt 4
--------------------

From the stages' logs, on the flow's own extraction::

   [INFO FLW-0001] cells 958426 um2, macros 1205201 um2, core 2413.44 x 1723.68 um, die 2432.64 x 1738.80 um
   [INFO FLW-0008] strip cells: west 599363 um2, east 343059 um2, channels 16003 um2; east share 0.443
   [INFO FLW-0007] bank rows from x 573.12 um, channels 412.02 um, west strip 563.52 um, east strip 448.80 um
   [INFO FLW-0403] 14041 merge, compare and emit cells, 343059 um2 in an east strip of 773829 um2
   [INFO FLW-0606] hold repair added 36 cells, 396 um2, 0.04% of 1117161 um2 of cells
   [INFO FLW-0701] global route, placed: 0 gcell edges over the adjusted capacity, 0 short of tracks
   [INFO FLW-0716] extracted, set: SRAM clock 0.488 ns ahead of the launching registers at the slow corner, 0.225 ns at the fast one
   [INFO FLW-0502] final func_slow    setup   0.884 ns TNS     0.000 ns, hold   0.216 ns TNS     0.000 ns
   [INFO FLW-0502] final func_fast    setup   2.161 ns TNS     0.000 ns, hold   0.050 ns TNS     0.000 ns
   [INFO FLW-0806] func_slow worst slew 0.536 ns (limit 0.610) at _39377_/B1
   [INFO FLW-0801] cell area 1121787 um2

The east strip now holds its logic at 44.3% of its area. The SRAM clock
tuning alternated between two chains (one ``sg13g2_buf_2`` and one
``sg13g2_dlygate4sd2_1``, or three ``sg13g2_buf_2``) for four rounds and
stopped on the second, at 0.488 and 0.225 ns, inside the bands of 0.3 to
0.6 ns and 0.1 to 0.3 ns. Detailed routing ended with 0 violations and the
antenna check with 0.

The floorplan check on the placed layout (``make l3-check-floorplan``):
52.01% starting utilization, 1.400 aspect, channels 412.02 um, strips
563.52 and 448.94 um (east share 0.44 against the derived 0.44), eight
chains of 1,202 to 1,203 flip-flops (0.08%), 9,619 scan flip-flops of
which 92 are spares, 46 spare clusters of 874 cells (15,023 um²), farthest
cell 186.8 um from a cluster.

Not checked here: the congestion map was read from the router's report,
not as a picture.
