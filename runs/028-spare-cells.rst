Spare cells in the base
=======================

Release 1.2 puts clusters of spare cells into the base so that a later
functional change can be made in metal alone. The placement stage places
them after global placement, on a grid that it derives from the
standard-cell regions, and then stitches the chains, so the spare
flip-flops join the chains by location. The plan was reviewed first
(findings S1 to S15 of the design review, section "Release 1.2").

The first version (commit ``c9127bf``) tied every input of a
cluster to one tiehi and one tielo, the spare flip-flops' reset pins
included. Reading it against the review found two faults that no check had
caught yet:

- The tielo drove 18 pins and the tiehi 9, against the kit's fanout limit of
  8 on every output (finding S6).
- A fix that turns a spare flip-flop into a register of the register file
  needs the ``clk`` reset, and the reset tree's leaves near the register
  port already drive eight pins each (finding S5).

Commit ``bfb76ef`` puts both spare flip-flops of every cluster on the
``clk`` reset (the net of the MERGE register's reset pin), so the reset
stage builds them into the reset tree, and gives each level as many tie
cells as eight pins a tie need: one tiehi for the 7 high inputs and three
tielo for the 18 low ones. The spare check counts the tie cells, refuses a
tie net over eight pins or reaching outside its cluster, and refuses a spare
flip-flop whose reset is tied. ``make check-spares-test`` still sees every
spare target missed on its bad layout.

Placement stage of the build that the record run used (run 031)::

   [INFO FLW-0442] spare flip-flops reset by _12944_, driven by _39929_
   [INFO FLW-0435] 44 spare clusters of 19 cells, 326.59 um2 each
   [INFO FLW-0436] 836 spare cells, 14370 um2, 1.75% of 820127 um2 of standard cells
   [INFO FLW-0437] farthest standard cell from its nearest cluster: 189.7 um (_55688_), limit 200.0 um
   [INFO FLW-0438] placed cells: 41782 without spares, 42618 with them

``make check-floorplan`` on the routed layout::

   ok    full scan              8027 of 8027 scan flip-flops in chains (88 spares), 0 flip-flops without scan
   ok    chain balance          1003 to 1004, 0.10%, limit 2%
   ok    spare ties             each tied input on a tie cell of its cluster, at most 8 pins a tie
   ok    spare gates            clk, test_mode and scan_en at every gate, its two flip-flops behind it, on scan_en and a reset tree
   ok    spare reach            farthest cell 188.8 um from a cluster (_40757_), limit 200.0 um, 11 cells in the gaps between macros left out
         spare share            45996 cells without spares, 46832 with them; spares 1.64% of 877295 um2 of other cells

The reset tree of ``clk`` now has 3,409 reset pins, 511 buffers and is at
most 12 deep, with a worst slew of 0.326 ns. Sign-off's structure check
found nothing in the spares to allow, so no configuration lists them
(finding S14). The scan capture case of ``make scan-shift`` found 0 of 88
spare flip-flops wrong.

=====================================  ==================  ==================
Figure                                 Release 1.1         With spares
=====================================  ==================  ==================
Clusters, cells                        none                44, 836
Spare area                             none                14,370 um2
Farthest cell from a cluster           none                188.8 um
Placed cells, routed, no fill          46,230              46,832
Scan flip-flops, chains                7,939, 992 to 993   8,027, 1,003 to 1,004
Cell area, routed                      881,328 um2         891,665 um2
=====================================  ==================  ==================

The capture case pulses ``clk`` and ``sc_clk`` together, because the
testbench drives both from one signal, while finding S11 asks for ``clk``
alone. That case was not written and is listed as open.
