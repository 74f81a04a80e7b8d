Placement trial of the single-port derivative
=============================================

The derivative ``hcm_sp`` was synthesized and placed at the slow corner with scan, clock gates,
OCV and uncertainty (``make sp-synth sp-place sp-paths``, four threads), before its routing was
settled, to see whether the column of single-port macros moves the worst paths.

Synthesis and outline
---------------------

The first synthesis gave 46,023 cells and 9,531 flip-flops (``hcm_l3``: 45,217 and 9,527, run
042); the bank as released, whose read enable is the read's own parity match, gave 45,934 cells.
The floorplan took the outline from the netlist by the base's rule::

   [INFO FLW-0001] cells 966504 um2, macros 745444 um2, core 2147.04 x 1534.68 um, die 2166.24 x 1549.80 um (area rule)
   [INFO FLW-0008] strip cells: west 602265 um2, east 343990 um2, channels 20249 um2; east share 0.443
   [INFO FLW-0007] column at x 768.48 um, channels 132.30 um, supply gaps 18.41 um, west strip 758.88 um, east strip 603.68 um

The die lies within the slot of 2,200 x 1,575 um and 3,450,000 um², 21% under ``hcm_l3``'s die. The
grid stage found every supply band of every macro crossed by at least two Metal5 stripes of its
net (FLW-0235), with offsets of 8.82 um (R0) and 5.04 um (MX) for ``VDD``.

Worst paths by unit
-------------------

Placed, ideal clocks, slow corner, worst setup slack of each unit's endpoints (``make sp-paths``
and ``make l3-paths`` on the released placement of ``hcm_l3``). The SRAM rows are the worst path
from a macro's data output and into a macro's input:

=========================  ===============  ================  ======================================
Unit or path               ``hcm_l3``       ``hcm_sp``        ``hcm_sp`` worst endpoint
=========================  ===============  ================  ======================================
filter                     +0.767 ns        +0.751 ns         ``lane[2].weighted_square[21]``
merge sequencer            +0.876 ns        +0.891 ns
emitter                    +1.186 ns        +1.001 ns
comparator                 +1.409 ns        +1.165 ns
bank writer                +1.386 ns        +1.373 ns
SRAM read path             +0.832 ns        +1.966 ns         ``A_DOUT[21]`` of bank 2 to its register
into the SRAMs             +5.145 ns        +4.874 ns         ``bank_write_addr[8]`` to ``A_MEN``
=========================  ===============  ================  ======================================

The read path gains 1.13 ns: the single-port macro's clock-to-``A_DOUT`` is 1.4 ns shorter at the
slow corner, less the parity multiplexer between the pins and the register. The fit's sums in the
filter lanes stay the worst paths, as in ``hcm_l3``, and the column moves them by 16 ps. No RTL
change followed.

Placed timing is reached before the clock tree; the clock-tree stage's repair lifted setup to
+1.18 ns on the layout that followed (run 055). The aim of 0.83 ns at placement was missed by 79
ps, as ``hcm_l3``'s trial missed it by 86 ps (run 042).

Not checked here: the congestion of the placed design, which the first routes then showed (run
055).
