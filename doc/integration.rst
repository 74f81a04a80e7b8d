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

Four revisions are delivered, all with the same pins and outline: the base revision ``hcm``, the
timing ECO revision ``hcm_eco``, the functional revision ``hcm_fix`` and the stepping
``hcm_fix_eco``, which carries both the fix and the ECO figures. Release 1.4 adds a fifth block,
the three-lane derivative ``hcm_l3``, in its own outline (see `Three-lane derivative hcm_l3`_).
Release 1.5 delivers ``hcm_eco``, ``hcm_fix_eco`` and ``hcm_l3`` filled. Release 1.6 adds a sixth
block, the single-port derivative ``hcm_sp``, which has the function of ``hcm_l3`` in a smaller
outline and is filled as well (see `Single-port derivative hcm_sp`_). Release 1.7 mends the
register port of the four revisions not yet taped out, ``hcm_eco``, ``hcm_fix_eco``, ``hcm_l3`` and
``hcm_sp`` (see `Register port mend`_). These notes describe release 1.7, whose sign-off runs and
release state the README gives. Releases are named by commit: release
1.0 is ``bcbb00a``, release 1.1 is ``61cd303``, release 1.2 is ``37b3b8c``, release 1.3 is
``c7c085b``, release 1.4 is ``f635da8``, release 1.5 is ``4e40028``, release 1.6 is ``c0c9b70``,
release 1.7 is ``310ba3e``, and a release is rebuilt from a fresh clone with ``git checkout <commit>`` and ``make signoff
SIGNOFF_FLAGS=--release THREADS=4``.

Release 1.2 added 44 clusters of spare cells to the base, so that a functional change can be made
in metal alone, and ``hcm_fix`` is the first such change. Release 1.3 leaves ``hcm`` and ``hcm_fix``
as released, wire for wire, and adds ``hcm_fix_eco``. The base and ``hcm_eco`` behave at the ports
as in release 1.1, cycle by cycle. Release 1.1 recovered power by clock gating: 17.96 mW on the
workload instead of the 28.54 mW of release 1.0. The outline is 2,327.52 by 1,663.20 um from
release 1.1 on, inside release 1.0's slot of 2,330.88 by 1,666.98 um, with the pins in the same
order on the same edges.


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
nothing across it below TopMetal2. ``hcm_eco``, ``hcm_fix_eco`` and ``hcm_l3`` carry the kit's fill
inside their outline, Metal5 over the macros included. The block owns Activ, GatPoly, Metal1 to
Metal5 and TopMetal1 there, and the chip must not add fill of its own on them inside the outline.
The fill keeps at least 3.0 um from the outline on every layer, which is TopMetal1's fill-to-metal
spacing and the largest of them, so a chip wire at minimum spacing beside the block's edge stays
legal. ``make fill-band-check`` holds each filled GDS to that band. TopMetal2 carries no fill in
any revision, and the chip draws and fills it over the block at the chip's density (25 to 70%).
``hcm`` and ``hcm_fix`` (A0 and A1) were taped out without fill and stay so.

The chip's density windows straddle the block's edges, so the table gives each owned layer's
density in the 100 um strip inside each edge of the filled revisions (``make density-report`` on
the layouts with the register port mend, run 061), in percent. ``hcm_fix_eco`` equals ``hcm_eco``
within 0.05 points. Over the whole die every owned layer is inside the kit's bounds, Metal2 of
``hcm_l3`` nearest (35.62% against 35%).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - West
     - East
     - South
     - North
   * - Activ
     - 33.79 (``hcm_l3`` 34.09)
     - 33.92 (``hcm_l3`` 35.07)
     - 34.66 (``hcm_l3`` 34.85)
     - 34.49 (``hcm_l3`` 34.93)
   * - GatPoly
     - 26.11 (``hcm_l3`` 25.70)
     - 24.39 (``hcm_l3`` 23.05)
     - 22.77 (``hcm_l3`` 22.64)
     - 23.19 (``hcm_l3`` 23.61)
   * - Metal1
     - 36.97 (``hcm_l3`` 36.91)
     - 36.82 (``hcm_l3`` 36.37)
     - 35.54 (``hcm_l3`` 35.49)
     - 36.75 (``hcm_l3`` 36.69)
   * - Metal2
     - 39.78 (``hcm_l3`` 39.28)
     - 34.90 (``hcm_l3`` 30.40)
     - 43.54 (``hcm_l3`` 42.87)
     - 44.99 (``hcm_l3`` 45.63)
   * - Metal3
     - 38.10 (``hcm_l3`` 36.91)
     - 34.11 (``hcm_l3`` 29.34)
     - 47.76 (``hcm_l3`` 46.52)
     - 49.36 (``hcm_l3`` 49.51)
   * - Metal4
     - 39.62 (``hcm_l3`` 41.67)
     - 33.48 (``hcm_l3`` 30.26)
     - 44.20 (``hcm_l3`` 44.67)
     - 46.18 (``hcm_l3`` 46.44)
   * - Metal5
     - 44.31 (``hcm_l3`` 46.02)
     - 41.89 (``hcm_l3`` 39.62)
     - 48.26 (``hcm_l3`` 48.79)
     - 49.33 (``hcm_l3`` 45.54)
   * - TopMetal1
     - 27.43 (``hcm_l3`` 27.48)
     - 26.13 (``hcm_l3`` 28.23)
     - 27.29 (``hcm_l3`` 27.24)
     - 26.80 (``hcm_l3`` 27.57)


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
its straps (680 VDD and 649 VSS points, generated from the routed layout). The drop came to 0.047%
(0.56 mV) on the worst rail in all three revisions (run 032; 0.040% in release 1.1). The chip's straps must have that pitch or less over
the block. The specification's limit of 2% per rail is the block's own share of the drop, and the
drop from the chip's supply pads down to the TopMetal2 crossings must be budgeted at the chip level
on top of it. The block draws 17.98 mW on the workload of the testbench at the typical corner
(run 032): 5.36 mW in the clock network, 6.92 mW in the flip-flops, 5.02 mW in the logic and 0.67
mW in the SRAMs, of which the spare cells take 0.088 mW. Release 1.1 drew 17.96 mW and release
1.0 28.54 mW (7.01, 13.33, 5.68 and 2.52 mW). The current follows the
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
the same in all four two-lane revisions, because neither the ECO nor the fix touches the clock
tree, and the register port mend adds one flip-flop to an ``sc_clk`` leaf of the two ECO revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ns)
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk`` insertion delay
     - 2.044 (1.917 to 2.144)
     - 1.308
     - 0.884 (0.827 to 0.942)
   * - ``sc_clk`` insertion delay
     - 0.558 (0.536 to 0.564)
     - 0.351
     - 0.233 (0.226 to 0.237)
   * - SRAM clock advance, per macro pin
     - 0.41 to 0.52
     - not reported
     - 0.18 to 0.25

The figures come from the clock report on sign-off's extraction of run 031, and the typical
means from sign-off's own clock arrivals. The 88 spare flip-flops take no clock in function and
are left out. Release 1.1's insertion delay of ``clk`` was 1.988 ns at the slow corner and release
1.0's 1.765 ns; the tree runs through 254 clock gates and, since release 1.2, the 44 spare gates. The registers at
the ports sit near the mean arrival, so a chip that balances its own clock to the mean insertion
delay sees the port budgets as specified. The clock skew inside the block is 0.226 ns at the slow
corner (0.157 ns in release 1.1) and is part of the block's own timing. The SRAM clock advance is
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
``rst_n`` the block waits for the next frame from the accumulator, so the accumulator may send its
first frame from the fifth cycle after the release. A reset reaches the registers through a buffered
tree, with 4.60 ns of recovery slack at the slow corner (run 031). The spare flip-flops are on the
``rst_n`` tree.


Test
====

``test_mode`` is high for the whole scan test and low in functional use. It bypasses the two reset
synchronizers so that the tester controls the resets directly. ``scan_en`` selects the scan path and
enables every clock gate. Full scan has eight chains, from ``scan_in[n]`` to ``scan_out[n]``,
balanced to within 2%. They hold 1,003 or 1,004 flip-flops each, the 88 spare flip-flops
included (992 or 993 in release 1.1), and chain 2 of the two ECO revisions holds 1,005 with the
register port mend's flip-flop. In a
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
with ``test_mode``, so in every capture cycle of ``clk`` the free ones take their tied ``D`` of 0.
In ``hcm_fix`` and ``hcm_fix_eco`` the gate of cluster 29 opens with the MERGE word's write enable
instead, so its two flip-flops capture only in a cycle that writes MERGE. A pattern that leaves the
register port's request idle sees them hold their shifted value.


Spare cells
===========

The base revision carries 44 clusters of spare cells for a later fix in metal. Each cluster
holds two scan flip-flops behind their own clock gate, two NAND2, two NOR2, two inverters, a MUX2,
an AOI21, an OAI21, an XOR2, a buffer of drive 4 and one of drive 8, and the tie cells that hold
its inputs: one tiehi for its 7 high inputs and three tielo for its 18 low ones, at most eight pins
a tie. The clusters are numbered by region and in each region row by row from the south-west.
The table gives the cluster centres in the routed base of release 1.2, from the die's lower left
corner. A cluster spans at most about 42 by 34 um, and every standard cell lies within 189 um of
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
     - 142, 414
     - 124, 358, 595, 831, 1065, 1301, 1536
   * - East strip
     - 14 to 23
     - 2042, 2226
     - 172, 501, 830, 1160, 1490
   * - South channel
     - 24 to 33
     - 690, 971, 1251, 1530, 1812
     - 320, 507
   * - North channel
     - 34 to 43
     - 690, 971, 1251, 1530, 1812
     - 1154, 1341

A fix finds the spares by name. The instances are ``spare_<cluster>_<kind>``, with the kinds
``dff_0``, ``dff_1``, ``gate``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
``inv_1``, ``mux2``, ``a21oi``, ``o21ai``, ``xor2``, ``buf_4``, ``buf_8``, ``tiehi_0`` and
``tielo_0`` to ``tielo_2``, and the cluster's nets are ``spare_<cluster>_high_0``,
``spare_<cluster>_low_0`` to ``spare_<cluster>_low_2`` and ``spare_<cluster>_gclk``. To use a
logic spare, the fix moves its inputs from the tie nets to its own nets and gives its open output
a net. The inputs that it leaves tied stay on the cluster's ties. A spare flip-flop stays in its
scan chain (``SCD``, ``SCE`` and ``Q`` keep their nets), and its ``Q`` may drive the fix's logic
as well. Its ``RESET_B`` is already on the ``clk`` reset tree, the reset of the register file. In
function its gate is shut by ``test_mode``, so a fix that needs the flip-flop in function also
moves the gate's ``GATE`` pin, to the cluster's ``spare_<cluster>_high_0`` net for a free-running
clock or to an enable of its own. Both flip-flops of a cluster share the gate. The clock tree
reaches the gate, and no new clock-tree sink is needed.

``hcm_fix`` and ``hcm_fix_eco`` use 12 spare cells, listed in the table. The other 824 are free
in both, 86 flip-flops and 43 gates among them, with their inputs on the cluster's ties. Cluster
29's second flip-flop is not used by the fix, but it shares the gate of SEED_KEEP and counts as
used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare cells
     - Use in ``hcm_fix`` and ``hcm_fix_eco``
   * - ``spare_29_dff_1``, ``spare_29_gate``
     - SEED_KEEP and its gate, opened by the MERGE write enable
   * - ``spare_29_dff_0``
     - unused, but clocked only on MERGE writes
   * - ``spare_05_mux2``
     - seed check masked while SEED_KEEP is 1
   * - ``spare_24_mux2``, ``spare_00_mux2``
     - MERGE[8] and CONFIG[24] into the read data
   * - ``spare_03_nor2_1``, ``spare_05_nor2_1``
     - decodes of register addresses 0x02 and 0x01
   * - ``spare_03_buf_4``, ``spare_03_buf_8``, ``spare_05_buf_4``, ``spare_29_buf_4``
     - repeaters on the long new nets

``hcm_fix`` below is such a fix, and ``flow/fix.tcl`` shows the steps: it picks the free spares
nearest to where each is wanted, reconnects their pins, puts a spare buffer on a new net whose
slew is over half the limit, routes only the changed nets with every other wire kept, and sets a
spare aside and maps again where the router cannot reach it clean.


Functional revision hcm_fix
===========================

``hcm_fix`` is the base revision with SEED_KEEP (MERGE[8]) and the revision field (CONFIG[31:24])
added, made in Metal1 and above on the base's masks. The interface document gives the fields and
the write window of SEED_KEEP. Every cell of the base keeps its master and place, fill included,
and the pins, outline, clock tree and scan chains are those of the base, so ``hcm_fix`` goes into
the same slot with the same LEF abstract and pin timing. SEED_KEEP is ``spare_29_dff_1``, whose
gate ``spare_29_gate`` takes the MERGE write enable. Three MUX2 (clusters 00, 05 and 24) mask the
seed check and carry MERGE[8] and CONFIG[24] into the read data, two NOR2 (clusters 03 and 05)
decode the two register addresses, and four spare buffers (clusters 03, 05 and 29) drive the long
new nets. The stage routes 37 nets again, 8 of them neighbours of the changed ones (run 031).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - What changes
     - Base, ``hcm`` and ``hcm_eco``
     - ``hcm_fix``
   * - MERGE[8], SEED_KEEP
     - reads 0, writes ignored
     - read-write, reset 0 by ``rst_n``
   * - CONFIG[31:24], revision
     - 0 (0x00031002)
     - 1 (0x01031002)
   * - Candidate more than one cell from its seed cell
     - dropped and counted in ``drop_seed``
     - kept and stored while SEED_KEEP is 1, not counted
   * - Ports, pins, timing views
     - as specified
     - the same

``hcm_eco`` carries no SEED_KEEP, and ``hcm_fix`` carries the base's 40 ps hold uncertainty and
1.0 ns transition limit. The stepping below carries both the fix and the ECO figures.


Steppings
=========

First silicon is ``hcm`` (A0). ``hcm_fix`` (A1) is a metal change of A0's masks and the first
fix in use. The next stepping is ``hcm_fix_eco`` (B0): the timing ECO stage of ``hcm_eco`` run on
A1's routed database as released, under 60 ps of hold uncertainty and a 0.75 ns transition limit,
with the fix's constraints, and then the register port mend. ``hcm_eco`` is the timing ECO of A0
with the register port mend, for a stepping without the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 46

   * - Stepping
     - Revision
     - Starts from
     - Function and limits
   * - A0
     - ``hcm``
     - the RTL
     - base function, 40 ps hold uncertainty, 1.0 ns transition
   * - A1
     - ``hcm_fix``
     - A0's routed database
     - SEED_KEEP and the revision field, A0's limits, Metal1 and above only
   * - B0
     - ``hcm_fix_eco``
     - A1's routed database
     - as A1 with the mended register port, 60 ps hold uncertainty and a 0.75 ns transition limit
   * - (none)
     - ``hcm_eco``
     - A0's routed database
     - base function with the mended register port, 60 ps and 0.75 ns

B0's timing ECO keeps A1's macros, pins, pin order, outline, clock tree, scan chains and function.
Against A1 it resizes one buffer on the chi-square sum's path (``rebuffer22271``, ``sg13g2_buf_1``
to ``sg13g2_buf_2``) to bring the flow's worst setup from +0.808 to +0.898 ns, routes the nets of
that buffer and four nets near the transition limit again on Metal4 and Metal5, and adds, moves
or removes no cell (run 037). Every spare cell that A1 left free is unchanged in B0, so a later
fix of B0 can be made in metal as A1 was made on A0. B0 reads CONFIG[31:24] as 1, like A1,
because the revision field names the function, not the stepping.


Register port mend
------------------

The four revisions not yet taped out carry the mended register port, and the interface gives what
A0 and A1 do (section "Revisions"). In ``hcm_eco`` and ``hcm_fix_eco`` the mend is a scripted stage on the
routed database of each timing ECO, which stays as released in 1.3. It adds nine cells and removes
two, and routes 21 nets again, so both have base layers of their own:

- one scan flip-flop, ``reg_port.dropped$_DFF_PP0_`` (``sg13g2_sdfrbpq_1``), on the ``sc_clk``
  leaf and the ``sc_clk`` reset net of the port's ``request`` flip-flop, stitched into scan chain
  2 between ``request`` and ``acknowledge``, which then holds 1,005 flip-flops;
- eight gates for the next states of ``request``, ``dropped`` and ``acknowledge`` and the enable
  of the read data's clock gate, named ``mend_*_gate``;
- the two old next-state gates of ``request`` and ``acknowledge`` removed.

Timing and transition are those of the timing ECO to the digits of the README, since the new paths
start at ``reg_req`` and the port's own ``sc_clk`` flip-flops, and the workload power is 18.00 mW in
``hcm_eco`` and 18.01 mW in ``hcm_fix_eco`` (18.00 before the mend). ``hcm_l3`` and ``hcm_sp`` are
laid out again from their mended RTL, with the new flip-flop in a chain as any other.


Masks
=====

``hcm`` and ``hcm_fix`` are taped out, and every later release rebuilds them cell by cell and wire
by wire. The two ECO revisions are released in 1.3 and are held the same way from release 1.4 on.
``make masks-check`` compares each rebuilt routed DEF of the four, with any DATE line left out,
with the checksum of its release in ``signoff/masks.txt`` before every sign-off. For the two ECO
revisions that is the DEF of the timing ECO before the register port mend. The checksums of
``hcm`` and ``hcm_fix`` are those of the release 1.2 procedure, built from commit ``37b3b8c`` in
runs 032 and 036, and the release run of 1.3 rebuilt both to the same checksums (run 039). Those of
``hcm_eco`` and ``hcm_fix_eco`` are the release run's of 1.3 (run 039), which the working build
before it had given as well. The release run of 1.4 rebuilt all four to these checksums (run 045),
and its checksum of ``hcm_l3``, the same as the working build's of run 043, joined the list after
that run.

From release 1.5 the three filled revisions are held by their fill as well. Fill drawn into the
GDS alone, such as the Activ fill, never reaches the DEF, so ``signoff/masks.txt`` lists for each
of them the md5 of its filled GDS (``build/<revision>/fill/<stem>.gds``) beside its pre-fill DEF.
The fill stage writes that stream without time stamps, so ``make masks-check`` compares it byte for
byte. A listed file that is missing, or an entry without a released checksum, fails the check.
``make masks-check-test`` copies every listed file, moves one wire point of ``hcm``'s DEF by one
grid step and one fill box of ``hcm_fix_eco``'s GDS by 5 nm, and sees the check refuse those two
and pass the others. The checksums of the filled streams are those of the working build of run
050, which the release run of 1.5 (run 051) rebuilt byte for byte. ``hcm_sp`` joined the list with
release 1.6: its routed DEF and its filled GDS carry the checksums of the release run of 1.6 (run
060), which equal those of the working build of run 059. Release 1.7 lists the mended DEFs of the
two ECO revisions and the routed DEFs of the two derivatives, laid out again, with the filled GDS
of all four, from the working build of run 061 at four threads (``hcm_sp``'s filled GDS from its
fill of 45% decap cells on the same routed layout), and the release run of 1.7 rebuilt all twelve
listed files to these checksums (run 063). The earlier checksums of the four stay in the commits
of their releases.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Revision
     - Masks
     - Routed DEF, md5 without DATE
   * - ``hcm``
     - First silicon (A0), every layer.
     - ``8842eaf9e8a8ce82711724dd57d72838``
   * - ``hcm_fix``
     - A metal change of A0's masks (A1): the base layers up to contact are those of ``hcm``, and
       only Metal1 and above with their vias change.
     - ``2b1b8d4cc608ebd5be3edf60f0072067``
   * - ``hcm_fix_eco``
     - The next stepping (B0), with a mask set of its own. It resizes one cell of A1, so its base
       layers differ from A1's at that cell only, but a timing ECO may add and resize cells in
       general.
     - ``18f0cefd946d7f003726a593dc95a44c`` in release 1.3 (the timing ECO), not taped out;
       with the register port mend ``447b7d885c314232f82c99361484221e`` and filled GDS
       ``74224f7120a9d0cdcac6394b328b3355`` from release 1.7
   * - ``hcm_eco``
     - The ECO of A0 without the fix, with a mask set of its own if it is ever built.
     - ``bf53d57dc6216c7db1a63d735dffb235`` in release 1.3 (the timing ECO), not taped out;
       with the register port mend ``fc8430540733f920638a37e254a95fb1`` and filled GDS
       ``41940c1c07bed9433359892288ac050a`` from release 1.7
   * - ``hcm_l3``
     - The three-lane derivative, a mask set of its own. Its routed DEF names the block ``hcm``;
       the hand-off renames it.
     - ``a7f3e1d3f3f5bf0ab755a10ec0caeaa3`` from release 1.7, not taped out; filled GDS
       ``913e4916c3146ac92ad7204a47035919``
   * - ``hcm_sp``
     - The single-port derivative, a mask set of its own. Its routed DEF names the block ``hcm``;
       the hand-off renames it.
     - ``344e85383720f33468b6d0ab0aff0380`` from release 1.7, not taped out; filled GDS
       ``29079b3e21f139e8cf773264a962d1f5``


Three-lane derivative hcm_l3
============================

``hcm_l3`` is a second block for a sector whose occupancy needs the accumulator's full rate. It has
three filter lanes, so it takes a candidate every second cycle and 24 an event, and it carries the
fix's function (SEED_KEEP and revision 1) in its own RTL. It is a new tape-out in its own outline,
signed off at the ECO figures from the start. A chip may carry a two-lane block in one sector and
``hcm_l3`` in the other, and every hand-off view of the derivative names the block ``hcm_l3`` (see
`Hand-off views`_). The picture shows its routed layout of release 1.7, with the register port mend (``make
l3-picture-doc``): the bank rows stand against the wider east strip, and the west strip holds the
three lanes.

.. image:: hcm_l3_layout.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``hcm``, ``hcm_eco``, ``hcm_fix``, ``hcm_fix_eco``
     - ``hcm_l3``
   * - Filter lanes, spacing, candidates an event
     - 2, every third cycle, 16
     - 3, every second cycle, 24
   * - CONFIG
     - 0x00031002 (``hcm``, ``hcm_eco``), 0x01031002 (fix revisions)
     - 0x01021803
   * - SEED_KEEP (MERGE[8])
     - in ``hcm_fix`` and ``hcm_fix_eco``
     - yes
   * - Worst-case latency, first candidate to end word
     - 118 cycles
     - 139 cycles
   * - Die
     - 2,327.52 x 1,663.20 um
     - 2,432.64 x 1,738.80 um
   * - Hold uncertainty, transition limit
     - 40 ps and 1.0 ns (``hcm_eco`` and ``hcm_fix_eco``: 60 ps and 0.75 ns)
     - 60 ps and 0.75 ns
   * - Scan chains
     - 8 chains of 1,003 to 1,004 flip-flops (chain 2 of ``hcm_eco`` and ``hcm_fix_eco``: 1,005)
     - 8 chains of 1,202 to 1,203 flip-flops
   * - Spare cells
     - 44 clusters, 836 cells
     - 46 clusters, 874 cells
   * - Feed points of the static drop
     - ``signoff/hcm_power.toml``
     - ``signoff/hcm_l3_power.toml``

The pins are those of the base, with the same names, layers, edges and order: 217 candidate pins
on the west edge, 68 survivor pins on the east edge and 97 pins on the south edge below the strips.
Their positions follow the larger outline. The register map is the base's, with MERGE[8] and
CONFIG[31:24] as in ``hcm_fix``, and the interface document gives SEED_KEEP's window against
``reg_ack`` at three lanes (23 and 14 cycles). The clocks, resets, modes, port budgets and the
placement of two blocks described above hold for the derivative too. Its TopMetal1 straps keep the
base's width and pitch, so the chip's TopMetal2 straps at a 50 um pitch feed it as they feed the
base.

In a chip-level simulation the derivative should be taken from its hand-off netlist, whose top
module is ``hcm_l3``. Its RTL defines ``hcm``, ``hcm_filter`` and ``hcm_regfile`` again, so it
cannot be compiled beside the RTL of a two-lane revision without renaming those modules. This was
not tried in a chip-level simulation here.


Single-port derivative hcm_sp
=============================

``hcm_sp`` is the three-lane block built with single-port memories, for a chip that needs the
function of ``hcm_l3`` in a smaller slot. An event is written into one half of the banks while the
other half is merged, so each bank can be two single-port macros, one for each event parity, each
of them either written or read in a cycle. Everything else is ``hcm_l3``'s, cycle for cycle: the
function, the pin names and edges, the clocks, resets, modes and port budgets, the register map,
CONFIG (0x01021803) and the worst-case latency of 139 cycles. The specification derives the banks
and their one-port schedule in its section "Single-port derivative hcm_sp". Like ``hcm_l3`` it is
a new tape-out in its own outline, signed off at the ECO figures from the start, and every hand-off
view names the block ``hcm_sp``. The figures in this section come from its routed and filled
layout with the register port mend and the logs of its layout stages, in the working build of run
061, which the release run of 1.7 rebuilt to the same checksum (run 063); its sign-off figures are
those of the README.

The picture shows its routed layout of release 1.7, with the register port mend (``make
sp-picture-doc``), whose floorplan is release 1.6's but for an east strip 0.96 um wider: the eight
macros stand in one column between the west and east strips, and the wiring of the four channels
crosses the column.

.. image:: hcm_sp_layout.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``hcm_l3``
     - ``hcm_sp``
   * - Die
     - 2,432.64 x 1,738.80 um
     - 2,166.24 x 1,549.80 um
   * - Macros
     - 8 ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 1,205,201 um²
     - 8 ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 745,444 um²
   * - Macro placement
     - four bank rows of two macros, x 573.12 to 1,974.10 um, against the east strip
     - one column, x 763.52 to 1,548.00 um, between the strips
   * - Channels
     - two of 412.02 um, each between two bank rows
     - four of 129.60 um, one inside each bank
   * - Scan chains
     - 8 chains of 1,202 to 1,203 flip-flops
     - 8 chains of 1,202 to 1,203 flip-flops
   * - Spare cells
     - 46 clusters, 874 cells
     - 44 clusters, 836 cells
   * - Feed points of the static drop
     - ``signoff/hcm_l3_power.toml``
     - ``signoff/hcm_sp_power.toml``

The die of ``hcm_sp`` is 3,357,239 um², about 21% less than that of ``hcm_l3``, and lies inside
the chip's slot of 2,200 by 1,575 um and 3,450,000 um² that the specification's limits of
``hcm_sp`` give. Its die, macros, column and channels are those of the routed DEF and the
floorplan stage's log, and its scan chains and spare cells those of the placement stage's log.
The macro rows and channels of ``hcm_l3`` come from its own floorplan stage's log. The spare cells
of ``hcm_sp`` keep the names described under `Spare cells`_, in clusters of their own.


Outline and pins of hcm_sp
--------------------------

The pins have ``hcm_l3``'s names, layers and edges, and none sits on the north edge, so two blocks
are placed as described under `Placement of the two blocks`_. Their positions and their
order along each edge are the derivative's own, so the chip's wiring to ``hcm_sp`` differs from
that to ``hcm_l3``. The table gives the range of the pin centres in the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Edge and layer
     - Pins
     - Pin centres, um
   * - West, Metal3
     - ``cand_*`` (217 pins)
     - y 497.28 to 1,333.08
   * - East, Metal3
     - ``surv_*`` (68 pins)
     - y 530.88 to 709.38
   * - South, Metal2, below the west strip
     - ``reg_*``, ``clk``, ``rst_n``, ``sc_clk``, ``sc_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]`` (89 pins)
     - x 20.64 to 752.64
   * - South, Metal2, below the east strip
     - ``scan_in[7:4]``, ``scan_out[7:4]`` (8 pins)
     - x 1,559.04 to 2,144.64

The column spans x 763.52 to 1,548.00 um, so none of the 97 south pins lies below it. The nearest
pin shapes keep 10.78 um from its west edge and 10.94 um from its east edge.


Column of macros
----------------

The column stands between a west strip 753.92 um wide, which holds the input stage, the filter,
the register file and the bank writer, and an east strip 608.64 um wide, which holds the merge
sequencer, the comparator array and the emitter, so the data still flows from west to east. Each
bank's two macros face each other across a channel of their own. The parity-0 macro
(``gen_bank[n].bank.half[0].sram.sram``) stands above the channel in R0, with its pins on its south
edge, and the parity-1 macro (``half[1]``) below it in MX, with its pins on its north edge. Every
macro's west edge is at x 763.52 um. The banks meet back to back across supply gaps of 14.44 um.
The channels carry the write data in from the west strip and the read data out to the east strip.
The figures come from the floorplan stage's log (``build/hcm_sp/logs/2_1_floorplan.log``), and the
routed DEF has the macros in the same places.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Bank
     - Parity 0, R0, y in um
     - Channel, y in um
     - Parity 1, MX, y in um
   * - 0
     - 1,418.40 to 1,537.18
     - 1,288.80 to 1,418.40
     - 1,170.02 to 1,288.80
   * - 1
     - 1,036.80 to 1,155.58
     - 907.20 to 1,036.80
     - 788.42 to 907.20
   * - 2
     - 655.20 to 773.98
     - 525.60 to 655.20
     - 406.82 to 525.60
   * - 3
     - 273.60 to 392.38
     - 144.00 to 273.60
     - 25.22 to 144.00

The macros block Metal1 to Metal4, so the column is a wall of 784 um between the strips. In the
other revisions Metal5 over the macros carries only their supply stripes and, where the revision
is filled, fill. In ``hcm_sp`` it also carries signals between the supply stripes, because the
channels and supply gaps alone left the global route over its capacity at the channels' east
mouths. The supply stripes are 1.8 um wide, ``VDD`` and ``VSS`` alternating 10.5 um apart, and
are placed for each orientation from the macro's supply pins as oriented. In the routed DEF 53
signal nets have Metal5 wire over the macros, 18.4 mm of it, and the fill takes what the stripes
and those wires leave free there at its usual distances. The chip routes nothing over the column below TopMetal2,
as over the rest of the block.


Supply and fill of hcm_sp
-------------------------

The TopMetal1 straps keep the base's width and pitch (3.2 um, 57.6 um for each net), 37 of ``VDD``
and 38 of ``VSS``, and the SRAM supplies are tied to ``VDD`` as in the base. So the chip's
TopMetal2 straps at a 50 um pitch feed ``hcm_sp`` as they feed the base. The feed points in
``signoff/hcm_sp_power.toml`` are generated by ``make sp-power-sources`` from the TopMetal1 straps
of the routed DEF, with a feed pitch of 100 um on each net, ``VDD`` from 50 um above the south edge
and ``VSS`` 50 um above each ``VDD`` row. That gives 555 ``VDD`` and 570 ``VSS`` points. Before
every sign-off of ``hcm_sp``, ``make sp-power-sources-check`` compares the file with what the
routed DEF gives.

``hcm_sp`` carries the kit's fill with the keep-outs of the other filled revisions, in structures
named ``hcm_sp_fill_<layer>`` and, on Metal2 and Metal3, ``hcm_sp_fill_<layer>_room``. The fill
keeps 3.0 um from the outline on every layer and none lies on TopMetal2, and ``make
fill-band-check`` holds its filled GDS to that band as it holds the others. The chip must not add
fill of its own inside the outline on the owned layers. The table gives each owned layer's density
in the 100 um strip inside each edge of the filled layout, in percent, from the density report of
``scripts/density_windows.py``, which ``make density-report`` runs (run 063).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - West
     - East
     - South
     - North
   * - Activ
     - 36.13
     - 33.92
     - 33.94
     - 34.33
   * - GatPoly
     - 20.65
     - 25.48
     - 22.45
     - 23.74
   * - Metal1
     - 35.49
     - 36.92
     - 36.96
     - 36.27
   * - Metal2
     - 39.56
     - 49.91
     - 50.61
     - 50.60
   * - Metal3
     - 37.72
     - 50.86
     - 48.75
     - 50.16
   * - Metal4
     - 32.74
     - 41.04
     - 45.22
     - 47.57
   * - Metal5
     - 43.17
     - 42.89
     - 43.82
     - 46.94
   * - TopMetal1
     - 27.43
     - 28.29
     - 27.36
     - 27.26

The same report reads every owned layer inside the kit's bounds over the whole die and in every
window, with Metal1 nearest its global minimum (36.19%, 1.19 points inside; Activ 36.22%) and
Metal4 nearest its window minimum (26.65% against 25%). Metal2 and Metal3 carry a room fill of shapes of 1.0 to 2.58
um, cut on a 3 um grid from the die's corner, in place of the other revisions' bars, and reach
40.15 and 37.91% over the die; the specification, section "Fill and density of hcm_sp", gives the
cause and the attempts. The fill keeps the same distances from the block's wiring and pins as the
bars of the other revisions, so the chip's wiring beside the outline sees the same band.


Hand-off views of hcm_sp
------------------------

``make sp-handoff`` builds the views under ``build/hcm_sp/handoff/`` as ``make l3-handoff`` builds
those of ``hcm_l3`` (see `Hand-off views`_). The layout keeps the RTL top's name ``hcm``, the views
are written under that name into ``build/hcm_sp/handoff/as_built/`` and then renamed, and only the
names in the table change.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Name of the block in ``hcm_sp``'s views
   * - GDS
     - Top structure ``hcm_sp``. The kit's standard cells keep their names. Every other
       structure is prefixed ``hcm_sp_``, the SRAM macro and its own structures included
       (``hcm_sp_RM_IHPSG13_1P_256x64_c2_bm_bist``), because the kit's layouts of the
       single-port and the two-port macro share 36 structure names, and 35 of them differ in the
       justification of their labels. The fill structures keep their names.
   * - LEF
     - ``MACRO hcm_sp`` with ``FOREIGN hcm_sp``
   * - Liberty
     - Library ``hcm_sp_<corner>`` with the cell ``hcm_sp``
   * - Netlist
     - ``module hcm_sp``
   * - SPEF
     - ``*DESIGN "hcm_sp"``
   * - SDC
     - ``current_design hcm_sp``, written from sign-off's constraints with 60 ps of hold
       uncertainty and the 0.75 ns transition limit

The hand-off netlist instantiates the macro as ``RM_IHPSG13_1P_256x64_c2_bm_bist``, so a chip-level
LVS must map the GDS structure ``hcm_sp_RM_IHPSG13_1P_256x64_c2_bm_bist`` to that cell.
``make sp-handoff`` checks the views as ``make l3-handoff`` checks those of ``hcm_l3``, and the
merge check runs against ``hcm``'s GDS, the filled ``hcm_fix_eco``'s and the filled ``hcm_l3``'s,
since a chip may carry ``hcm_sp`` beside any of them. Among the bad cases of ``make
sp-handoff-check-test``, a GDS that leaves the macro's structures under the kit's names must fail
the merge.

In a chip-level simulation the derivative should be taken from its hand-off netlist, whose top
module is ``hcm_sp``, with the kit's cell models and the single-port macro's model. Its RTL
defines ``hcm``, ``hcm_filter``, ``hcm_regfile``, ``hcm_bank`` and ``hcm_sram_1p``. The first four
are modules of the other revisions' RTL as well, ``hcm_bank`` with other contents in every one of
them, so it cannot be compiled beside the RTL of another revision, ``hcm_l3``'s included, without
renaming them. This was not tried in a chip-level simulation here.


ECO revision
============

The ECO revision is the base revision's routed database, repaired by a script under the
specification's ECO figures: 60 ps of hold uncertainty instead of 40 ps and a transition limit of
0.75 ns instead of 1.0 ns on every net. Macros, pins, clock tree, scan chains and logic are frozen.
Sign-off judges it at these figures, from their own locked limits file. From release 1.3 the
script also repairs setup that the flow reads under 0.83 ns, so it resizes one buffer on the
chi-square sum's path (``rebuffer22271``) and routes the nets near the transition limit again on
Metal4 and Metal5, as ``hcm_fix_eco`` does on the fix (run 037). Its worst transition is 0.738 ns
at the slow corner, its setup slack +1.004 ns and its hold slack 37 ps at the fast corner with
60 ps of uncertainty. In release 1.2 it changed no cell, and in release 1.1 it added 24 cells and
resized 5 (run 026). From release 1.7 the register port mend follows it (see `Register port
mend`_), and the mended layout keeps these figures. Its pins, outline, LEF abstract and clock
insertion delays are those of the base revision, and so are its scan chains but for the mend's
flip-flop in chain 2, so any of the four revisions can be placed in the same slot.


Hand-off views
==============

``make handoff`` builds these views of each revision from its final routed database, under
``build/hcm/handoff/``, ``build/hcm_eco/handoff/``, ``build/hcm_fix/handoff/`` and
``build/hcm_fix_eco/handoff/``. None of them is kept in the repository.
Every view of these four revisions names the block ``hcm``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the block with the macros and cells merged in. That of a filled revision is its
       filled GDS, with the fill in structures named ``<revision>_fill_<layer>``
   * - LEF
     - Abstract with the outline, the pins, the TopMetal1 supply straps and the blockages on
       Metal1 to Metal5 and TopMetal1
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners, each written in a session
       of its own with that corner's parasitics and with no driving cell on the inputs. With
       several corners loaded the fast view would take the slow clock-to-output and hide hold
       misses at the top, so ``make handoff`` holds each view to its corner: voltage and
       temperature as named, and every clock-to-output arc growing from fast to typical to slow
       (218 arcs; largest 2.798, 3.716 and 5.303 ns in ``hcm``, run 040 on run 039's views)
   * - Netlist
     - Verilog netlist after scan insertion and routing, fill cells left out
   * - SPEF
     - Sign-off's extraction of the routed block at each corner. Sign-off's extraction leaves out
       the fill in the DEF, so that of a filled revision is the router's extraction of the filled
       DEF with the fill as floating metal, its capacitance scaled to the corners as sign-off
       scales its own. Its Liberty views are timed from it
   * - SDC
     - The block's constraints for the ``func``, ``shift`` and ``capture`` modes, written from the
       final database so that they source no other file. Those of ``hcm_eco`` and ``hcm_fix_eco``
       carry their 60 ps of hold uncertainty and their 0.75 ns transition limit.

The views of release 1.3 come from its release run from a clean checkout (run 039). The base's and
the fix's are those of release 1.2. The ECO revisions differ from the layout that each starts from
in one resized buffer, in the wiring of the nets that they routed again and in the SDC's hold
uncertainty and transition limit, and from release 1.7 also in the register port mend's nine added
and two removed cells and the 21 nets that it routed again. The fix's differ from the base's in the
wiring of its 37 nets and in the timing of the paths through them. The Liberty views of each
revision are written from its own constraints.

The three-lane derivative's views are built by ``make l3-handoff`` under ``build/hcm_l3/handoff/``
and name the block ``hcm_l3``, so that a chip can carry it beside a two-lane block. Its layout
keeps the RTL top's name ``hcm``, because the testbench instantiates ``hcm`` and sign-off runs it
on the final netlist, so the signed-off DEF, GDS and netlist name ``hcm``. We write the views from
them as for the other revisions, into ``build/hcm_l3/handoff/as_built/``, and then rename the
block in each. Only the names in the table change. Every other identifier, nets and instances
included, stays as signed off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Name of the block in ``hcm_l3``'s views
   * - GDS
     - Top structure ``hcm_l3``. The kit's cells and the SRAM keep their names, and the via
       structures that the DEF import makes are prefixed ``hcm_l3_``, so that none shares a name
       with a structure of ``hcm.gds`` drawn otherwise. The fill structures are named
       ``hcm_l3_fill_<layer>`` by the fill stage and keep their names.
   * - LEF
     - ``MACRO hcm_l3`` with ``FOREIGN hcm_l3``
   * - Liberty
     - Library ``hcm_l3_<corner>`` with the cell ``hcm_l3``
   * - Netlist
     - ``module hcm_l3``
   * - SPEF
     - ``*DESIGN "hcm_l3"``
   * - SDC
     - ``current_design hcm_l3``. The views are written from sign-off's constraints with 60 ps of
       hold uncertainty and the 0.75 ns transition limit, not from the final stage's, which carry
       the tighter transition target that the layout stages repair to.

``make l3-handoff`` then checks the views. Every view must name ``hcm_l3`` and none ``hcm``. A
merge of ``hcm_l3.gds`` with ``build/hcm/handoff/hcm.gds``, and another with the filled
``build/hcm_fix_eco/handoff/hcm_fix_eco.gds``, since a chip may carry B0 beside the derivative, must
each hold no structure name that the two files draw differently, judged cell by cell on each
layer's geometry, labels and instances.
Each Liberty view must hold its own corner, as for the other revisions. The LEF must have the DEF's
die as its size and origin, and every pin of the DEF with the same direction and the same
rectangles on the same layers. Finally ``hcm_l3.gds`` must equal the filled
``build/hcm_l3/fill/hcm.gds`` apart from the names above. ``make l3-handoff-check-test`` sees each
check refuse a bad copy: the views before the rename, a kit cell drawn otherwise, a fast view with
slow delays, a LEF with four faults and a top structure with one box changed.
