Global route without overflow
=============================

Run 011 left one gcell edge over the adjusted capacity with the east-strip
fence, and the routing stage went on to detailed routing. The fence is now
the default, and the routing stage stops before detailed routing whenever
global routing leaves an edge over the adjusted capacity, once on the placed
design and again after repair and antenna diodes. The layout of run 011 is
gone with the entry-count change of run 015, so the causes were read again
on the new layout, each from the congestion report and the nets on its
edges.

1. The first route of the new RTL stopped on 4 edges over, on Metal4 at the
   south mouth of the gap in the row of bank 2 (x 1245 to 1267 um, y 605 to
   619 um). Tracing the nets of those edges back through their buffers gave
   14 write-port registers of the bank writer, an SRAM clock trunk, filter
   logic and a scan link. The write address, data and enables load the
   macros of both channels, and placement had put most of them in the north
   channel, so every bit for banks 2 and 3 crossed the gap.
2. A region holds the 77 write-port registers west of the bank rows, between
   the channels, during global placement (``flow/place.tcl``). Each bit now
   reaches both channels through the west strip. 5 edges over, of which 3 at
   the same mouth and 2 at the east end of bank 2.
3. Of the remaining nets through the gap, 12 were scan links. The chains
   were walked in 60 um columns over the full height, so each column crossed
   the middle rows once. They now walk the columns below the middle rows from
   west to east and then those above from east to west (``flow/scan.tcl``),
   and cross the middle rows once each. 1 edge over, at the corner of the
   east macro of bank 2 beside the gap.
4. The macros block Metal1 to Metal4 only. Read data of bank 2 bound for the
   east strip climbed the gap to cross the rows on Metal5 over the macros.
   Metal5 over the macros is now closed to signals (``flow/route.tcl``), and
   the mouth of the gap is clear. 2 edges over, horizontal, in the south
   channel west of the gap, where filter and register-file logic stands at
   68% of the area.

Other measures were tried on the way and dropped: a region for the filter
(4,160 edges over), routability-driven placement (9), wider gaps of 36 and
40 um (1 and 4) and target densities of 0.45, 0.5 and 0.55 (2 each). The
router's rounds end when no edge is short of real tracks, and two more
rounds change nothing.

The last two edges went with the router's reserve. Metal3 now keeps 45% of
its tracks for the detailed router (was 50%), and Metal4 and Metal5 keep 10%
(was 15%). Run 010 routed clean in detail with 112 edges over the old
reserve, so the detailed router needs less than that. The run also showed
that the project's overflow count read the router's message of its last round, which
it prints only while a round leaves overflow. A route that ended clean in a
later round was reported with the count of the round before it. The count
now comes from the closing message and the final congestion table.

::

   [INFO FLW-0701] global route, placed: 0 gcell edges over the adjusted capacity, 0 short of tracks
   [INFO FLW-0701] global route, repaired: 0 gcell edges over the adjusted capacity, 0 short of tracks
   [INFO FLW-0703] detailed route: 0 violations

=====================================  ==========  ==========
figure                                 run 011     this run
=====================================  ==========  ==========
global route, edges over (tracks)      1 (1)       0
edges over at the first route, new RTL    --       4
wire length, global route (um)         4,578,577   4,103,862
wire length, detailed route (um)       3,522,966   3,178,897
detailed route violations              0           0
setup WNS, routed stage, slow (ns)     +0.891      +1.019
hold WNS, routed stage, fast (ns)      +0.051      +0.052
=====================================  ==========  ==========

The tightest area of the final global route is in the east strip beside the
east end of bank 2 (1944 to 1973 um, 662 to 691 um), at 109% of what
detailed routing can fill with 0.2% of the die above 100%. Detailed routing
there ended clean. The two run 011 columns are from the previous RTL.
