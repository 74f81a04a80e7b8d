========================
Krefeld-HCM interface
========================

Krefeld-HCM takes one candidate at a time from the r-phi Hough accumulator on its west edge and
sends the surviving candidates of each event to the track fitter on its east edge. A slow register
port on the south edge sets the fit and merge parameters and reads the counters. Everything below
can be observed at the pins, and the testbench and the reference model are written from it. How
the block works inside is in the specification.

A "cycle" is one period of ``clk`` (8.316 ns). A signal "at the pins in cycle t" is sampled by the
rising edge of ``clk`` that ends cycle t.


Ports
=====

Every output is driven straight from a flip-flop. Bit 0 of every bus is its least significant bit.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 8 55

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Main clock, 120.24 MHz (8.316 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Main reset, active low, asserted asynchronously, released through a synchronizer
   * - ``sc_clk``
     - in
     - 1
     -
     - south
     - Slow-control clock, 40 MHz (25 ns), asynchronous to ``clk``
   * - ``sc_rst_n``
     - in
     - 1
     - async
     - south
     - Register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Scan test, bypasses the reset synchronizers. Low in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - Scan shift enable, also the test enable of every clock gate. Low in functional use
   * - ``scan_in[7:0]``
     - in
     - 8
     - test
     - south
     - Scan chain inputs, chain n on bit n
   * - ``scan_out[7:0]``
     - out
     - 8
     - test
     - south
     - Scan chain outputs. Meaningful only with ``test_mode`` high
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - west
     - A candidate is on the bus in this cycle
   * - ``cand_frame``
     - in
     - 1
     - ``clk``
     - west
     - High in cycle 0 of every event window
   * - ``cand_event``
     - in
     - 1
     - ``clk``
     - west
     - Event parity of the candidate, or of the window when ``cand_frame`` is high
   * - ``cand_cell[9:0]``
     - in
     - 10
     - ``clk``
     - west
     - Seed cell {q[4:0], p[4:0]}: q (q/pT index) on [9:5], p (phi0 index) on [4:0]
   * - ``cand_mask[5:0]``
     - in
     - 6
     - ``clk``
     - west
     - Layer pattern, bit k set when layer k has a stub
   * - ``cand_stub[197:0]``
     - in
     - 198
     - ``clk``
     - west
     - Six stubs, see `Candidate word`_
   * - ``surv_valid``
     - out
     - 1
     - ``clk``
     - east
     - A survivor is on the bus in this cycle
   * - ``surv_last``
     - out
     - 1
     - ``clk``
     - east
     - End word of an event
   * - ``surv_event``
     - out
     - 1
     - ``clk``
     - east
     - Event parity of the word
   * - ``surv_cell[9:0]``
     - out
     - 10
     - ``clk``
     - east
     - Seed cell of the survivor, same order as ``cand_cell``
   * - ``surv_pattern[2:0]``
     - out
     - 3
     - ``clk``
     - east
     - Index of the layer pattern that matched
   * - ``surv_grade[3:0]``
     - out
     - 4
     - ``clk``
     - east
     - Chi-square grade, 0 (best) to 14
   * - ``surv_stub_id[47:0]``
     - out
     - 48
     - ``clk``
     - east
     - Stub identifiers, see `Survivor word`_
   * - ``reg_req``
     - in
     - 1
     - ``sc_clk``
     - south
     - Register request
   * - ``reg_write``
     - in
     - 1
     - ``sc_clk``
     - south
     - High for a write, low for a read
   * - ``reg_addr[7:0]``
     - in
     - 8
     - ``sc_clk``
     - south
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - ``sc_clk``
     - south
     - Write data
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - ``sc_clk``
     - south
     - Read data
   * - ``reg_ack``
     - out
     - 1
     - ``sc_clk``
     - south
     - Register acknowledge

The candidate bus has 217 bits and the survivor bus 68. Boundary timing is given against the mean
clock arrival at the block's registers (integration notes, section "Clocks"):

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Clock
     - Budget
   * - ``cand_*``
     - ``clk``
     - Valid at most 5.41 ns after the clock edge, and may change from 0 ns after it
   * - ``surv_*``
     - ``clk``
     - The receiver needs the data 3.74 ns before the next edge
   * - ``reg_*`` inputs
     - ``sc_clk``
     - Valid 12.5 ns after the edge at the latest
   * - ``reg_rdata``, ``reg_ack``
     - ``sc_clk``
     - The master needs them 12.5 ns before the next edge


Candidate word
==============

Stub k, for k from 0 to 5, is ``cand_stub[33*k+32 : 33*k]`` and belongs to layer k. It is counted
only when ``cand_mask[k]`` is set, and the fields of an absent stub are ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Bits of stub k
     - Field
     - Meaning
   * - ``[33*k+32 : 33*k+25]``
     - id
     - Stub identifier, 8 bits
   * - ``[33*k+24 : 33*k+13]``
     - radius
     - Radius, 12 bits unsigned
   * - ``[33*k+12 : 33*k]``
     - phi
     - Azimuth, 13 bits unsigned

For example, stub 2 occupies ``cand_stub[98:66]``, with its identifier on ``[98:91]``, radius on
``[90:79]`` and phi on ``[78:66]``.


Survivor word
=============

A survivor word has ``surv_valid`` high and ``surv_last`` low. ``surv_stub_id[8*k+7 : 8*k]`` holds
the identifier of layer k, and zero when layer k is absent from the candidate's mask. An
identifier of zero on a present layer is legal, so the layers of a survivor are found from
``surv_pattern`` and the pattern register, not from the identifiers.

Each event ends with one end word: ``surv_valid`` low, ``surv_last`` high, ``surv_event`` set to
the event parity and every other bit zero. ``surv_last`` is never high together with
``surv_valid``. In every other cycle the bus is idle and all 68 bits are zero.

The words of an event are its survivors in arrival order, then its end word. Events leave in
window order, every word of one event before any word of the next. At most one word leaves per
cycle, and gaps between the words of an event are allowed. The end word of an event is at the pins
at most 140 cycles after the event's first accepted candidate was at the pins. A window without an
accepted candidate, or with none that survives, still sends its end word.


Event windows
=============

The accumulator marks cycle 0 of every 54-cycle event window with ``cand_frame``. The block keeps
its own window counter and uses the frames only to start it and to count errors.

After ``rst_n`` is released, the input is idle until the first cycle with ``cand_frame`` high.
That cycle is cycle 0 of the first window and its ``cand_event`` is the first window's parity.
From then on the window counter runs from 0 to 53 without stopping, and the parity toggles with
each new window. Until the first frame, candidates are ignored and not counted, and a candidate in
the cycle of the first frame belongs to the first window. The pins sampled in the first two cycles
after ``rst_n`` is released are ignored, so a frame there does not start the first window. (When
``rst_n`` rises within the setup or hold window of a ``clk`` edge, a third cycle may be lost. Keep
``cand_frame`` low for four cycles after the release.)

Once the window counter runs, ``frame_error`` is incremented in every cycle in which
``cand_frame`` differs from "window cycle is 0", so a missing frame and a frame out of place each
count once. Frames are otherwise ignored and never move the window.

A cycle with ``cand_valid`` high belongs to the window in which it arrives. It is dropped by the
first of these rules that applies, and otherwise accepted:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Order
     - Counter
     - Rule
   * - 1
     - ``drop_parity``
     - ``cand_event`` differs from the window parity
   * - 2
     - ``drop_close``
     - Fewer than SPACING cycles after the previous accepted candidate, in any window. A dropped
       candidate does not count as the previous one
   * - 3
     - ``drop_full``
     - The window has already accepted CAP candidates

The block is built with 2 lanes, where SPACING is 3 and CAP is 16. A candidate one or two cycles
after an accepted one is dropped, and one three cycles after it is accepted. The three-lane
derivative ``hcm_l3`` has SPACING 2 and CAP 24, so there a candidate one cycle after an accepted
one is dropped and one two cycles after it is accepted (6 lanes would have the same values). The
lane count is fixed at synthesis and is readable in CONFIG.

An accepted candidate is then fitted and can still be dropped by the filter and the bank writer,
in this order, with one count per candidate:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Rule
   * - ``drop_pattern``
     - The mask equals no PATTERN register
   * - ``drop_chi2``
     - The chi-square sum is above THRESHOLD 14
   * - ``drop_seed``
     - The fitted cell is more than one cell from the seed cell in q or in p, and SEED_KEEP is
       clear (see `Revisions`_)
   * - ``drop_same_cell``
     - An earlier candidate of the same event, which passed the filter, has the same cell

The fit and the grade are defined exactly in the specification (section "Fit and grade"). The
remaining candidates of a window are merged and the survivors sent as above.


Register port
=============

The port is a four-phase handshake on ``sc_clk``:

1. The master drives ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises
   ``reg_req`` in the same cycle or later.
2. The block makes the access and raises ``reg_ack``. The master holds every input stable until it
   sees ``reg_ack`` high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master waits for ``reg_ack`` low before its next request.

The block takes a request at an ``sc_clk`` edge that samples ``reg_req`` high, and in that edge it
registers ``reg_write``, ``reg_addr`` and ``reg_wdata``. It does not read them again for that
request. ``reg_ack`` rises three or four ``sc_clk`` cycles after the edge that takes the request,
and falls one cycle after the first edge that samples ``reg_req`` low. The block takes the next
request only after the previous one has cleared inside, which can hold a new ``reg_req`` for up to
three more cycles. A request whose ``reg_req`` falls before ``reg_ack`` rises is still made but is
never acknowledged, and the block holds the next request until that access has cleared inside. That
can hold a new ``reg_req`` for up to six more cycles, so that its ``reg_ack`` rises up to ten
cycles after the first edge that samples it high. ``reg_rdata`` is valid while ``reg_ack`` is high after a read and keeps that
value until the next read is acknowledged. A write does not change it. ``reg_rdata`` has no reset
and is unknown until the first read after power-up.

The access itself takes one ``clk`` cycle, somewhere between ``reg_req`` rising and ``reg_ack``
rising for an acknowledged request. A read returns the register's value in that cycle.

After a reset the port takes no request until both domains are out of reset. Its ``sc_clk`` side
leaves reset at the second ``sc_clk`` edge after both ``rst_n`` and ``sc_rst_n`` are high, and
takes a request from the second ``sc_clk`` edge after that, so at the fourth edge after the later
of the two releases at the earliest. A ``reg_req`` raised before then waits.


Register map
------------

Registers are 32 bits wide at word addresses. Unused bits read as zero. Writes to read-only or
unmapped addresses are ignored, and reads of unmapped addresses return zero. The reset values of
MERGE, PATTERN, THRESHOLD, COEF and WEIGHT are the defaults listed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x48434D31
     - "HCM1"
   * - 0x01
     - CONFIG
     - RO
     - see text
     - [3:0] lanes, [12:8] CAP, [17:16] SPACING, [31:24] revision
   * - 0x02
     - MERGE
     - RW
     - 2
     - [2:0] shared-stub threshold S, [8] SEED_KEEP
   * - 0x03
     - STATUS
     - RO
     - 0
     - [0] window counter started, [1] current window parity
   * - 0x08 to 0x12
     - counters
     - RW
     - 0
     - [15:0] count, see `Counters`_
   * - 0x20 + i
     - PATTERN[i]
     - RW
     - default
     - [5:0] layer mask of pattern i, i from 0 to 7
   * - 0x30 + j
     - THRESHOLD[j]
     - RW
     - default
     - [23:0] grade threshold j, j from 0 to 14
   * - 0x40 + 8i + k
     - COEF[i][k]
     - RW
     - default
     - [31:16] CP, [15:0] CQ, both signed, for pattern i and layer k (0 to 5)
   * - 0x80 + 8i + k
     - WEIGHT[i][k]
     - RW
     - default
     - [15:0] W, unsigned, for pattern i and layer k (0 to 5)

CONFIG reads 0x00031002 in the block as built (2 lanes). The value of each revision and of the
derivative is given under `Revisions`_. At 6 lanes, with which nothing is built, lanes, CAP and
SPACING would read 6, 24 and 2. Addresses 0x40 + 8i + 6 and + 7, and 0x80 + 8i + 6 and + 7, are
unmapped. A value of S above 6 means that no pair ever overlaps, and S of 0 makes every pair of
present neighbours overlap.


Revisions
---------

The functional revision ``hcm_fix`` adds two register fields and changes nothing else at the ports,
and its stepping ``hcm_fix_eco`` has the same function but for the register port (see below). The base revision ``hcm`` and its timing ECO
``hcm_eco`` have neither field, and software tells the revisions apart by CONFIG[31:24]. The
derivative ``hcm_l3`` is a block of its own with three lanes and the function of ``hcm_fix``. Its
views name the block ``hcm_l3``. At the ports it differs from ``hcm_fix`` only in CONFIG, in SPACING
and CAP (see `Event windows`_), in the cycles at which its words leave, which stay within the same
140 cycles, in the write windows of SEED_KEEP and of the fit registers (see `Requests that
meet`_), and in the register port (see below). The derivative ``hcm_sp`` has the function of ``hcm_l3`` cycle for cycle, with single-port
memories inside, and its views name the block ``hcm_sp``. Everything that this document says of
``hcm_l3`` holds for it, and only the banks inside differ (see `Requests that meet`_).

``hcm`` and ``hcm_fix`` are taped out with an older register port, and this document describes the
port of the other four revisions. In ``hcm`` and ``hcm_fix``, when the master drops ``reg_req`` of
a request that the port has taken again after a reset before its acknowledge, the port can raise
``reg_ack`` at an edge that samples ``reg_req`` low, or let that request's done acknowledge the
master's next request before its own access. One of the master's next accesses can then be
acknowledged without being made, and a read can return the previous read's data. A master of these
two revisions that holds ``reg_req`` across a reset must therefore keep it high until it sees
``reg_ack`` high again. CONFIG does not tell them from ``hcm_eco`` and ``hcm_fix_eco``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Field
     - ``hcm`` and ``hcm_eco``
     - ``hcm_fix`` and ``hcm_fix_eco``
     - ``hcm_l3``
     - ``hcm_sp``
   * - CONFIG[3:0], lanes
     - 2
     - 2
     - 3
     - 3
   * - CONFIG[31:24], revision
     - 0, so CONFIG reads 0x00031002
     - 1, so CONFIG reads 0x01031002
     - 1, so CONFIG reads 0x01021803
     - 1, so CONFIG reads 0x01021803
   * - MERGE[8], SEED_KEEP
     - Not implemented. A write ignores the bit and a read returns 0
     - Read-write, reset 0
     - Read-write, reset 0
     - Read-write, reset 0

With SEED_KEEP set, a candidate whose fitted cell lies more than one cell from its seed cell in q or
in p is kept, graded and stored like any other, and ``drop_seed`` does not count it. It is still
stored at its seed cell and merged with the seed cell's neighbours. With SEED_KEEP clear,
``hcm_fix`` behaves exactly as the base, and ``hcm_l3`` exactly as the base would at 3 lanes. MERGE
is written as a whole word, so a write that changes S or SEED_KEEP must carry the value of the other
field too. For example, 0x00000102 sets SEED_KEEP and keeps the default S of 2.


Counters
--------

Each counter is 16 bits wide, stops at 0xFFFF and is cleared by any write to its address, whatever
the data.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Name
     - Incremented
   * - 0x08
     - ``drop_parity``
     - per candidate dropped for its parity
   * - 0x09
     - ``drop_close``
     - per candidate dropped for its spacing
   * - 0x0A
     - ``drop_full``
     - per candidate dropped because its window was full
   * - 0x0B
     - ``frame_error``
     - per cycle in which ``cand_frame`` disagrees with the window
   * - 0x0C
     - ``drop_pattern``
     - per candidate whose mask matched no pattern
   * - 0x0D
     - ``drop_chi2``
     - per candidate above the last threshold
   * - 0x0E
     - ``drop_seed``
     - per candidate whose fit left its seed cell and its neighbours while SEED_KEEP is clear
       (always, in the base)
   * - 0x0F
     - ``drop_same_cell``
     - per candidate on a cell already in its event
   * - 0x10
     - ``kill``
     - per killed candidate, once, when the emitter passes it
   * - 0x11
     - ``survivor``
     - per survivor word sent
   * - 0x12
     - ``event``
     - per end word sent

The counters are exact once the block is quiet, that is when every end word of the accepted
candidates has left.


Requests that meet
==================

These are the cases in which two requests can meet on one address or resource, with their outcome.

Register write while candidates are in flight
   A write to PATTERN, THRESHOLD, COEF or WEIGHT changes the fit of later candidates only. A
   candidate at the pins 25 or more cycles before ``reg_ack`` rises (24 in ``hcm_l3``) is fitted
   with the old values, and one at the pins 16 or more cycles after ``reg_ack`` rises with the new
   values. A candidate in between can be fitted with the old values, the new ones or a mixture, so
   its grade and its filter drop are not specified. A candidate already stored keeps its grade, and
   ``surv_pattern`` is the index found at its fit, whatever PATTERN holds when it leaves.

Register write to MERGE during a merge
   An event whose window closes after ``reg_ack`` rises is merged with the new threshold, and an
   event whose window closed 90 or more cycles before ``reg_ack`` rises with the old one. An event
   in between can see either value, pair by pair. The same bounds hold in ``hcm_l3``.

Register write of SEED_KEEP while candidates are in flight (``hcm_fix`` and ``hcm_l3``)
   Each candidate takes SEED_KEEP once, in one cycle of its fit, and that value decides both whether
   the filter keeps it and whether ``drop_seed`` counts it. In ``hcm_fix`` and ``hcm_fix_eco`` a
   candidate at the pins 25 or more cycles before ``reg_ack`` rises is judged with the old value,
   and one at the pins 16 or fewer cycles before ``reg_ack`` rises, or at any time after, with the
   new value. ``hcm_l3`` takes the bit two cycles sooner in the fit, so there a candidate at the
   pins 23 or more cycles before ``reg_ack`` rises is judged with the old value, and one at the pins
   14 or fewer cycles before it, or at any time after, with the new value. A candidate in between
   sees one value or the other, so of the candidates whose fit leaves the seed cell each one is
   either kept or counted, never both and never neither. The S field of the same write follows the
   rule for MERGE above. In the base the same write sets S alone, every candidate whose fit leaves
   the seed cell is dropped and counted whatever bit 8 held, and MERGE reads back with bit 8 clear.

Counter clear in the same cycle as an increment
   The clear wins and the counter reads zero, so that increment is lost. Increments before the
   access cycle are cleared and later ones are counted. Because the access cycle lies somewhere
   between ``reg_req`` rising and ``reg_ack`` rising, a counter cleared during traffic is exact
   only for events whose first candidate comes after ``reg_ack``.

Register access during ``rst_n``
   ``rst_n`` resets the ``sc_clk`` side of the port at once, so ``reg_ack`` drops at once if it was
   high and stays low, and a request waits until both domains are out of reset. A request that the
   master holds at that point is then taken, again if the reset cut it off, carried out against the
   reset values and acknowledged once. If the master drops ``reg_req`` after the port has taken it
   again but before that acknowledge, the access is still made once and ``reg_ack`` stays low for
   it, and the next request is taken once that access has cleared inside (see `Register port`_).
   A reset that asserts in the cycle in which ``reg_ack`` rises for a read leaves ``reg_rdata``
   holding that read, though the master may not see the acknowledge. Every register returns to its
   default, so a
   write made before the reset is lost even if it was acknowledged. The master should read a
   register back after a reset.

Register access during ``sc_rst_n``
   ``sc_rst_n`` drops ``reg_ack`` at once and cancels the request on the ``sc_clk`` side. A request
   already crossing into ``clk`` can still be carried out by the main side in the next three
   ``clk`` cycles. It uses the address and data registered when the request was taken, so it is
   made whole or not at all, and an access that the main side has made stays made. If the master
   still holds ``reg_req`` high when the port is out of reset, the request is taken again and
   acknowledged, so a write can be made twice with the same data (for a counter, increments
   between the two clears are lost) and a read returns current data. If the master drops
   ``reg_req`` after the port has taken it again but before that acknowledge, the access is still
   made and ``reg_ack`` stays low for it, and the next request is taken once that access has
   cleared inside (see `Register port`_). Register contents and traffic are not affected.

Register access in the first cycle after a reset
   A request raised in the first ``sc_clk`` cycle after either reset is released waits until the
   port takes requests again (see `Register port`_) and then completes normally. After ``rst_n``
   the first read returns the reset values.

Candidate in the first cycles after ``rst_n``
   Ignored, as given in `Event windows`_.

Output word in the cycle after a reset ends
   The output is idle (all zero) from the assertion of ``rst_n`` until the end word of the first
   window, which cannot leave before that window has closed. Events in flight when ``rst_n``
   asserts are dropped without an end word. ``sc_rst_n`` alone has no effect on the output.

Second candidate on one cell
   Within one event, the first candidate on a cell that passes the filter is stored. A later one
   on the same cell is dropped and counted in ``drop_same_cell``. If the first was dropped by the
   filter, the later one is stored. Both count towards CAP, since CAP counts at the input.

Two ports of a bank (every block but ``hcm_sp``)
   Inside, each bank is written on port A and read on port B. Writes go to the half of the window
   being filled and reads to the half of the event being merged, and the two differ in the top
   address bit. An event's last read comes before the next event of the same parity writes, so a
   read and a write never meet on one address in one cycle. The macro has no conflict handling
   between its ports, so this is required, and an assertion in every bank checks it in
   simulation.

One port of a bank's macro (``hcm_sp``)
   Inside, each bank is two single-port macros, one for each event parity, and a macro is either
   written or read in a cycle. A write goes to the macro of the window being filled and a read to
   the macro of the event being merged, each chosen by the top bit of its own address, so both
   can happen in one cycle on the two macros of a bank. On one macro an event's last write comes
   at least two cycles before its first read, and its last read at least six cycles before the
   event after next writes there. A write and a read of one macro in one cycle would be a write-through, and the
   read would return the word just written, so this is required. An assertion on every macro
   checks it in simulation in function mode, out of reset.

Both resets together
   Both domains are reset. The register port acknowledges nothing until both are released, in
   either order, and the input waits for a frame as after ``rst_n``.
