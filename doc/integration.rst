===============================
Krefeld-HCM integration notes
===============================

Krefeld-HCM is a hard block (level ``hcm``) with eight SRAM macros. The processor ASIC places two
of them, one per detector sector. Each takes candidates from its Hough accumulator on the west
edge and sends survivors to its track fitter on the east edge. The ports and their behaviour are
specified in the interface document.

The block is built with two filter lanes. It accepts a candidate every third cycle and at most 16
per event, which the specification's limits ask for at two lanes. The accumulator can send one
every second cycle and 24 per event. Candidates beyond the block's rate are dropped and counted
(``drop_close`` and ``drop_full``), so the accumulator should keep to that rate.

Two revisions are delivered, the base revision and the timing ECO revision, with the same pins,
outline, clock tree and logic. These notes describe release 1.1, whose sign-off runs and release
state the README gives. Release 1.1 recovers power by clock gating: the block draws 17.96 mW on
the workload instead of the 28.54 mW of release 1.0, with the same pins, port timing and
behaviour at the ports, cycle by cycle. The outline is 2,327.52 by 1,663.20 um, inside release
1.0's slot of 2,330.88 by 1,666.98 um, with the pins in the same order on the same edges.


Placement of the two blocks
===========================

The blocks have pins on the west, east and south edges and none on the north edge. The suggested
placement puts the second block above the first, mirrored about the x axis (``MX``), so that the two
north edges face each other. The two blocks then share one gap without pins, and each keeps its
register port, clocks, resets and scan pins on the edge away from the other. The gap only has to
hold the chip's TopMetal2 straps and a ring if the chip wants one, because no signal leaves a
block there. The candidate pins stay on the west edge and the survivor pins on the east edge in
either orientation.

The block uses Metal1 to Metal5 and TopMetal1 everywhere inside its outline, so the chip routes
nothing across it below TopMetal2. Metal5 over the macros carries only their supply stripes.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Pins
     - Layer
   * - West
     - ``cand_*`` (217 pins)
     - Metal3
   * - East
     - ``surv_*`` (68 pins)
     - Metal3
   * - South, below the west strip
     - ``reg_*``, ``clk``, ``rst_n``, ``sc_clk``, ``sc_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - Metal2
   * - South, below the east strip
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - Metal2
   * - North
     - none
     -

No pin sits below a macro. The candidate bus arrives with 5.41 ns of the period used, because the
accumulator sits across the die, and the block needs the rest. The chip must not add delay on that
bus beyond what the 5.41 ns covers. The survivor outputs are budgeted with 3.74 ns for the fitter
side. Every input is timed with a ``sg13g2_buf_4`` driving it and every output with 8 fF of load.


Supply
======

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``), 3.2 um wide, which run
north-south over the whole block at a pitch of 57.6 um for each net. The chip's TopMetal2 straps
cross them and connect to them at the crossings. TopMetal2 belongs to the chip and the block uses
none of it. The SRAM supplies (``VDD!`` and ``VDDARRAY!``) are both tied to the block's ``VDD``.

The static IR drop was analysed with feed points where the chip's TopMetal2 straps would cross the
TopMetal1 straps. The analysis assumes chip straps that alternate VDD and VSS every 50 um, the first
VDD strap 50 um above the block's south edge, so that each rail is fed every 100 um along each of
its straps (680 VDD and 649 VSS points, generated from the routed layout). The drop came to 0.040%
(0.48 mV) on the worst rail in both revisions (run 026; 0.050% in release 1.0). The chip's straps must have that pitch or less over
the block. The specification's limit of 2% per rail is the block's own share of the drop, and the
drop from the chip's supply pads down to the TopMetal2 crossings must be budgeted at the chip level
on top of it. The block draws 17.96 mW on the workload of the testbench at the typical corner
(run 026): 5.31 mW in the clock network, 6.96 mW in the flip-flops, 5.02 mW in the logic and 0.67
mW in the SRAMs. Release 1.0 drew 28.54 mW (7.01, 13.33, 5.68 and 2.52 mW). The current follows the
traffic more closely than before, because most registers take the clock only when they load.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pin
     - Requirement
     - Notes
   * - ``clk``
     - 120.24 MHz (8.316 ns)
     - Main clock, three times the bunch clock
   * - ``sc_clk``
     - 40 MHz (25 ns)
     - Asynchronous to ``clk``, register port only

Both clocks have their own trees inside the block, and the Liberty views give timing against the
clock at the pin. The table gives the insertion delay on sign-off's extraction, as the mean over
the registers with the earliest and latest, and the SRAM clock advance, which is how much earlier
the macros see ``clk`` than the registers that read them and drive their inputs. The figures are
the same in both revisions, because the ECO does not touch the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ns)
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk`` insertion delay
     - 1.988 (1.913 to 2.070)
     - 1.265 (1.219 to 1.313)
     - 0.851 (0.820 to 0.885)
   * - ``sc_clk`` insertion delay
     - 0.556 (0.498 to 0.566)
     - 0.351 (0.316 to 0.357)
     - 0.232 (0.209 to 0.237)
   * - SRAM clock advance, per macro pin
     - 0.31 to 0.37
     - 0.19 to 0.22
     - 0.11 to 0.13

The figures come from the clock report on sign-off's extraction of run 026. Release 1.0's
insertion delay of ``clk`` was 0.22 ns shorter at the slow corner (1.765 ns), because the tree now
runs through 254 clock gates, most of them placed at the centre of their registers. The registers at
the ports sit near the mean arrival, so a chip that balances its own clock to the mean insertion
delay sees the port budgets as specified. The clock skew inside the block is 0.157 ns at the slow
corner (0.234 ns in release 1.0) and is part of the block's own timing. The SRAM clock advance is
measured against the registers that drive the SRAM inputs.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pin
     - Requirement
     - Notes
   * - ``rst_n``
     - Low for at least 100 ns
     - Asserted asynchronously, with both clocks running
   * - ``sc_rst_n``
     - Low for at least 50 ns
     - Asserted asynchronously, with both clocks running

Both resets are released inside through synchronizers, so their release needs no timing relation to
the clocks. ``rst_n`` resets the whole block and its registers, the ``sc_clk`` side of the register
port included, and ``sc_rst_n`` only that side. Either may be released first. The port drops
``reg_ack`` at once when either reset asserts and takes no request until both are released. After
``rst_n`` the block waits for the next frame from the accumulator, so the accumulator may start at
any time after the release. A reset reaches the registers through a buffered tree, with 4.47 ns of
recovery slack at the slow corner (run 026).


Test
====

``test_mode`` is high for the whole scan test and low in functional use. It bypasses the two reset
synchronizers so that the tester controls the resets directly. ``scan_en`` selects the scan path and
enables every clock gate. Full scan has eight chains, from ``scan_in[n]`` to ``scan_out[n]``,
balanced to within 2%. They hold 992 or 993 flip-flops each (996 or 997 in release 1.0). In a
capture cycle ``scan_en`` is low, so a flip-flop behind a clock gate captures only when its own
load enable is high. Release 1.1 gates most registers, so the test patterns must set those
enables, which all come from scan flip-flops or the ``cand_valid`` pin. A lockup latch sits wherever a chain
passes from ``sc_clk`` to ``clk`` flip-flops. Shift and capture run at 25 MHz on both clocks.

During shift both clocks may pulse together, because the lockup latches absorb the skew between
the two trees. During capture, only one of ``clk`` and ``sc_clk`` may be pulsed in each capture
cycle. The paths that cross between the two domains have a maximum-delay bound in capture mode but
no hold check, because the two trees are not balanced against each other. Pulsing both clocks in
one capture cycle can therefore capture wrong data across a crossing. The pattern generator must
be set up to pulse one clock per capture cycle.

The spare flip-flops described below are in the chains like any other. Their clock gate opens
with ``test_mode``, so in every capture cycle of ``clk`` they take their tied ``D`` of 0.


Spare cells
===========

The base revision carries 44 clusters of spare cells for a later fix in metal. Each cluster
holds two scan flip-flops behind their own clock gate, two NAND2, two NOR2, two inverters, a MUX2,
an AOI21, an OAI21, an XOR2, a buffer of drive 4 and one of drive 8, and a tiehi and a tielo that
hold all its inputs. The clusters are numbered by region and in each region row by row from the
south-west. The table gives the cluster centres in the routed base, from the die's lower left
corner. A cluster spans at most about 50 by 35 um, and every standard cell lies within 189 um of
a cluster centre.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Region
     - Clusters
     - x, um
     - y, um
   * - West strip
     - 00 to 13
     - 145, 415
     - 126, 361, 596, 832, 1067, 1303, 1538
   * - East strip
     - 14 to 23
     - 2044, 2227
     - 173, 502, 832, 1161, 1492
   * - South channel
     - 24 to 33
     - 692, 972, 1252, 1532, 1813
     - 320, 508
   * - North channel
     - 34 to 43
     - 692, 972, 1252, 1532, 1813
     - 1155, 1343

A fix finds the spares by name. The instances are ``spare_<cluster>_<kind>``, with the kinds
``dff_0``, ``dff_1``, ``gate``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
``inv_1``, ``mux2``, ``a21oi``, ``o21ai``, ``xor2``, ``buf_4``, ``buf_8``, ``tiehi`` and ``tielo``,
and the cluster's nets are ``spare_<cluster>_high``, ``spare_<cluster>_low`` and
``spare_<cluster>_gclk``. To use a logic spare, the fix moves its inputs from the tie nets to its
own nets and gives its open output a net. The inputs that it leaves tied stay on the cluster's
ties. A spare flip-flop stays in its scan chain (``SCD``, ``SCE`` and ``Q`` keep their nets), and
its ``Q`` may drive the fix's logic as well. In function its gate is shut by ``test_mode``, so a
fix that needs the flip-flop in function also moves the gate's ``GATE`` pin, to the cluster's
``spare_<cluster>_high`` net for a free-running clock or to an enable of its own. ``RESET_B`` may
move from the tie to a reset net. The clock tree reaches the gate, and in 9 clusters a buffer
of the tree stands between the gate and its flip-flops.


ECO revision
============

The ECO revision is the base revision's routed database, repaired by a script under the
specification's ECO figures: 60 ps of hold uncertainty instead of 40 ps and a transition limit of
0.75 ns instead of 1.0 ns on every net. Macros, pins, clock tree, scan chains and logic are frozen.
In release 1.1 the ECO added 24 cells and resized 5 (0.06% of the base's 46,230 cells, run 026),
mostly hold buffers for the extra 20 ps, and routed the nets near the transition limit again on
Metal4 and Metal5. Its worst transition is 0.665 ns at the slow corner and its hold slack 49 ps at
the fast corner with 60 ps of uncertainty. In release 1.0 it changed no cell (run 021). Setup slack,
power and the IR drop are those of the base. Its pins, outline, LEF abstract, clock insertion delays and scan chains are those of the
base revision, so either can be placed in the same slot.


Hand-off views
==============

``make handoff`` builds these views of each revision from its final routed database, under
``build/hcm/handoff/`` and ``build/hcm_eco/handoff/``. None of them is kept in the repository.
Every view names the block ``hcm``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the block with the macros and cells merged in
   * - LEF
     - Abstract with the outline, the pins, the TopMetal1 supply straps and the blockages on
       Metal1 to Metal5 and TopMetal1
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners, each written in a session
       of its own with that corner's parasitics and with no driving cell on the inputs
   * - Netlist
     - Verilog netlist after scan insertion and routing, fill cells left out
   * - SPEF
     - Sign-off's extraction of the routed block at each corner
   * - SDC
     - The block's constraints for the ``func``, ``shift`` and ``capture`` modes, written from the
       final database so that they source no other file. The ECO revision's carry its 60 ps of hold
       uncertainty and its 0.75 ns transition limit.

The views of both revisions come from the layouts of run 026, and the README names the release run
that built them again from a clean checkout. The two sets differ only in the wiring of the nets that the ECO routed again, and
in the SDC's hold uncertainty and transition limit. The Liberty views of the ECO revision are written
from its own constraints.
