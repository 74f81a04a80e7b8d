==========================
Krefeld-HCM specification
==========================

Krefeld-HCM is the clone merger of a Level-1 track trigger. An r-phi Hough accumulator finds track
candidates in a 32 by 32 array of cells in q/pT and phi0, and one real track usually lights up
several neighbouring cells. The block fits and grades every candidate, stores it by its cell in one of four
SRAM banks, compares it with its neighbouring cells, and kills the worse of any two neighbours that
share stubs. The survivors of each event leave in arrival order towards the track fitter. The
processor ASIC carries two of these blocks, one per detector sector.

The block is implemented flat in IHP SG13G2 as the level ``hcm`` (top module ``hcm``). It runs at
120.24 MHz, three times the 40.08 MHz bunch clock. An event window is 54 cycles (18 bunch
crossings), and events follow each other without dead time. The accumulator can send up to 24
candidates per event, and the block as built, with two filter lanes, accepts up to 16 of them. The
derivative ``hcm_l3`` is built with three lanes and accepts all 24 (see `Three-lane derivative
hcm_l3`_), and the derivative ``hcm_sp`` has the function of ``hcm_l3`` with single-port memories
in a smaller outline (see `Single-port derivative hcm_sp`_). The ports, word formats and registers
are specified in the interface document.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module
     - Job
   * - Input stage
     - ``hcm_input``
     - Registers the 217-bit candidate bus at the west edge, keeps the event window, drops
       candidates that break the framing rules
   * - Chi-square filter
     - ``hcm_filter``, ``hcm_filter_lane``
     - Matches the layer pattern, fits curvature and phi0, grades the chi-square, checks the seed
       cell
   * - Register file
     - ``hcm_regfile``
     - Patterns, fit coefficients, weights, thresholds, merge threshold, status, counters
   * - Register port
     - ``hcm_reg_port``
     - Request and acknowledge port on ``sc_clk``, crossing into ``clk``
   * - Bank writer
     - ``hcm_bank_writer``
     - Packs the record, picks bank and address, keeps the arrival list of each event
   * - Banks (4)
     - ``hcm_bank``
     - Two 512x32 two-port macros each, read register at the macro pins
   * - Merge sequencer
     - ``hcm_merge_seq``
     - Orders the turns and reads each candidate and its four forward neighbours in two cycles
   * - Comparator array
     - ``hcm_compare``
     - Counts shared stubs against three neighbours at once and sets the kill vector
   * - Emitter
     - ``hcm_emit``
     - Emit buffers, releases survivors in arrival order, output register at the east edge
   * - Wrappers
     - ``hcm_sram_2p``, ``hcm_clock_gate``, ``hcm_sync``, ``hcm_reset_sync``
     - SRAM macro, clock gate, two-flop synchronizer, reset synchronizer

A candidate goes through the block in three stages. The front (input stage and filter) takes it
from the pins to the bank writer in a fixed number of cycles. The bank writer stores it while its
window is open. When the window closes, the merge sequencer gives every candidate of the event one
turn of two cycles, the comparator array records the kills, and the emitter sends the survivors
while the next event is being written into the other half of the banks.

The filter lane count ``LANES`` (stubs per cycle) is a parameter of ``hcm`` and the main lever on
the size. A fit pass covers six stubs, so it takes three cycles at 2 lanes, two at 3 lanes and one
at 6 lanes. Two lanes accept a candidate every third cycle, at most 16 per event. Three lanes
match the accumulator's rate of one candidate every second cycle, 24 per event. Six lanes save two
cycles of latency, but the merge cadence still sets the rate. Four or five lanes would still need
two cycles a pass, so they are not allowed.

The rule is to take the allowed lane count whose synthesized cell count comes nearest 30,000. The
first synthesis (slow corner, flip-flops of types that have a scan version, before scan insertion
and placement) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LANES``
     - Cells
     - Flip-flops
   * - 2
     - 40,480
     - 9,290
   * - 3
     - 46,172
     - 9,562
   * - 6
     - 61,578
     - 9,906

So ``LANES`` is 2. The table is kept as the record of the first synthesis. The frozen RTL derives
the entry count of the arrival lists, kill vectors and emit buffers from ``LANES`` (see
`Floorplan`_), and its synthesis gives 35,645 cells and 7,975 flip-flops at 2 lanes, 46,189 cells at
3 and 61,429 at 6 (run 015). The rule still gives 2 lanes.

The block takes a candidate every third cycle and at most 16 per event (SPACING 3 and CAP 16 in the
interface document). The specification's limits hold the throughput goal at 16 candidates per event
at two lanes, the lane count that the sizing rule chose. Three lanes take 24 per event at 10,544
more cells in that synthesis, and release 1.4 builds them as the derivative ``hcm_l3``. The routed base revision
of release 1.1 passes sign-off (SIGNOFF PASS, run 026), as release 1.0 did (run 020). The state of the
timing ECO revision is given in the integration notes.


Fit and grade
=============

The fit is a straight line in r-phi, phi = phi0 + curv * r / 16384, linearized so that both
parameters are weighted sums of the stub phi values. The curvature curv carries four fraction
bits, so curv / 16 is the change of phi over 1024 units of radius. For each of the eight patterns
the register file holds per layer a q/pT coefficient CQ, a phi0 coefficient CP (both signed 16
bits) and a chi-square weight W (unsigned 16 bits), and there are 15 thresholds T (unsigned 24
bits). Phi is a 13-bit and the radius a 12-bit unsigned number, and all arithmetic below is exact
integer arithmetic. ``>>>`` is an arithmetic shift, which rounds towards minus infinity.

For a candidate with mask M, stubs (id, r, phi) on layers k and seed cell (cq, cp):

1. The pattern i is the lowest i with PATTERN[i] equal to M. If there is none, the candidate is
   dropped (``drop_pattern``).
2. Only present layers take part, and absent layers add nothing to any sum.

   - SQ = sum of CQ[i][k] * phi_k, SP = sum of CP[i][k] * phi_k (fits in 32 bits, signed)
   - curv = SQ >>> 8, phi0 = SP >>> 12
   - term_k = (curv * r_k) >>> 14
   - res_k = phi_k - (phi0 + term_k)
   - rs_k = res_k clamped to the range -2047 to 2047
   - wsq_k = (W[i][k] * rs_k * rs_k) >> 16
   - chi2 = sum of wsq_k (at most 25 bits)

3. If chi2 is above T[14], the candidate is dropped (``drop_chi2``). Otherwise its grade is the
   number of thresholds T[0] to T[13] that chi2 exceeds, from 0 to 14.
4. The fitted cell is fq = (curv >>> 8) + 16 and fp = phi0 >>> 8. If fq differs from cq, or fp
   from cp, by more than one, the candidate is dropped (``drop_seed``). The revision ``hcm_fix``
   can keep such a candidate (see `Functional revision hcm_fix`_).

A candidate that fails several checks is counted once, for the first in the order pattern,
chi-square, seed. The values used are those in the register file while the candidate is in the
filter. The interface document gives the outcome of a write during that time.

We keep four fraction bits in curv because a whole-number curv is too coarse. One step of it
moves the fitted phi by r/1024, which is 3.5 LSB at the outer layer and close to the 4 LSB phi
resolution that the default weights assume. With it, ideal six-layer tracks without measurement
error graded 0 to 5, while their four-layer subsets graded mostly 0. With four fraction bits one
step moves phi by at most 0.22 LSB.


Reduced chi-square
------------------

Each pattern's weights are loaded already divided by its degrees of freedom, the number of layers
minus 2 (the fit has two parameters). The sum is then a reduced chi-square and a grade means the
same for every pattern. Without the division a four-layer clone, whose sum has fewer terms, would
usually grade better than the six-layer track it was cut from and kill it, which is the opposite
of what the merge should do. With it, the two grade alike and the tie rule keeps the track.

As an example, take a straight track through the middle of cell (11,12), phi = 3200 - 72 * r /
1024 (rounded down) at the nominal radii, with its stubs moved by 2, -3, 4, -1, 4 and -4 LSB on
layers 0 to 5. At a resolution of 4 LSB these are close to the weighted residuals of the design
review's case R5. Its clone sits in cell (11,13) with the same stubs on layers 0 to 3 only. Both
use the default register values.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 14 16 14 16

   * - Layer
     - r
     - phi
     - Track term
     - Track residual
     - Track wsq (W 16384)
     - Clone residual
     - Clone wsq (W 32768)
   * - 0
     - 767
     - 3148
     - -55
     - 3
     - 2
     - 3
     - 4
   * - 1
     - 1167
     - 3114
     - -84
     - -2
     - 1
     - -3
     - 4
   * - 2
     - 1667
     - 3086
     - -119
     - 5
     - 6
     - 5
     - 12
   * - 3
     - 2267
     - 3039
     - -162
     - 1
     - 0
     - 0
     - 0
   * - 4
     - 2867
     - 3002
     - -205
     - 7
     - 12
     -
     -
   * - 5
     - 3600
     - 2942
     - -257
     - -1
     - 0
     -
     -

The track (pattern 0) fits SQ = -298676 and SP = 13110648, so curv = -298676 >>> 8 = -1167 and phi0
= 13110648 >>> 12 = 3200. For layer 1, term = (-1167 * 1167) >>> 14 = -84 and the residual is 3114 -
(3200 - 84) = -2. Its chi2 is 21, which exceeds T[0] = 8 and T[1] = 16 but not T[2] = 24, so the
grade is 2. The fitted cell is ((-1167 >>> 8) + 16, 3200 >>> 8) = (11, 12), the seed cell itself.
The clone (pattern 7) fits curv = -1163 and phi0 = 3200, so its fitted cell is (11, 12), next to its
seed, and its chi2 is 20, also grade 2. The two cells are neighbours and share four stubs, so they
overlap. The grades are equal and the clone has fewer layers, so the clone is killed. Had the
clone's weights not been divided by its degrees of freedom (16384 instead of 32768), its wsq would
be 2, 2, 6 and 0, its chi2 10 and its grade 1, and the track would have been killed.

Note that the division removes the systematic advantage of fewer layers, but not the effect of
quantization on a single grade step (8, half a unit of reduced chi-square). With the same stub
offsets in cell (10,12), the track grades 2 (chi2 21) and its clone in (10,13) grades 1 (chi2 16),
so there the clone wins.


Default register values
=======================

The reset values of the register file are in ``rtl/hcm_defaults_pkg.sv``, which
``scripts/gen_defaults.py`` writes and which is not edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pattern
     - Mask
     - Layers
   * - 0
     - 0x3F
     - all six
   * - 1 to 6
     - 0x3E, 0x3D, 0x3B, 0x37, 0x2F, 0x1F
     - all but layer 0, 1, 2, 3, 4 and 5 in turn
   * - 7
     - 0x0F
     - layers 0 to 3

The coefficients are the least-squares line through the pattern's layers at the nominal radii 767,
1167, 1667, 2267, 2867 and 3600. For a pattern with n layers, mean radius rm and S = sum of (r_k -
rm)^2 over its layers:

- CQ[i][k] = round(4096 * 1024 * (r_k - rm) / S)
- CP[i][k] = round(4096 * (1/n - rm * (r_k - rm) / S))
- W[i][k] = round(65536 / (n - 2)), which is 16384 for six layers, 21845 for five and 32768 for
  four

All three are zero on an absent layer. With these weights each term is rs^2 / (n - 2), so for a
phi resolution of 4 LSB the sum is the reduced chi-square with four fractional bits. The
thresholds are T[j] = 8 * (j + 1), that is 8, 16, ..., 120, so grade g means a reduced chi-square
above g/2 and up to (g + 1)/2, and a candidate above 7.5 is dropped. The merge threshold S is 2
shared stubs.


Records and arrival lists
=========================

The bank of cell (q, p) is 2 * q[0] + p[0], and its address within the bank is {parity, q[4:1],
p[4:1]}. Each bank therefore holds two events, one per parity. The five cells of a turn are the
candidate (q, p) and its forward neighbours (q, p+1), (q+1, p-1), (q+1, p) and (q+1, p+1). They
fall one in each of three banks and two in the fourth, the bank with both low bits flipped, which
holds (q+1, p-1) and (q+1, p+1). One read port per bank therefore serves a turn in two cycles. For
example, the turn of (18, 11) reads bank 1 (the candidate), bank 0 (18, 12), bank 3 (19, 11) and
bank 2 (19, 10) in its first cycle and bank 2 (19, 12) in its second.

A bank is two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros side by side with one address, so a word
has 64 bits. Port A writes and port B reads. The BIST inputs are tied inactive, the bit masks to
ones, and ``A_DLY`` and ``B_DLY`` to 1 as the kit's datasheet requires. The datasheet also states
that the two ports have no conflict handling, so a read and a write of one address in one cycle
must never happen. The banks are never cleared.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Record field
   * - [47:0]
     - Stub identifiers, layer k on [8k+7:8k], zero for an absent layer
   * - [53:48]
     - Layer mask
   * - [57:54]
     - Grade
   * - [62:58]
     - Arrival index in the event (0 to CAP - 1)
   * - [63]
     - Zero

The low macro of a bank holds [31:0] and the high one [63:32]. The derivative ``hcm_sp`` builds
each bank from one single-port macro per event parity instead (see `Banks of two single-port
macros`_).

The bank writer keeps one arrival list per parity in flip-flops, with CAP entries (16 at 2 lanes, 24
at 3 or 6). An entry holds the cell and the 3-bit pattern index, and the list has a count. A
filtered candidate gets the current count as its arrival index, its record is written to its bank
and its entry appended. The pattern index is kept in the list because the record is full and because
deriving it again from the mask at emission would give a wrong index after a pattern register has
been rewritten.

Whether a cell is present in an event is decided only by comparing its address with the list
entries below the count, never from the SRAM word. Old words of earlier events, and words never
written (unknown in simulation), are therefore never used. The same comparison finds a second
candidate on a cell already in the event, which is dropped and counted. A list's count is cleared
by reset and once its event's last turn has been issued, which is long before the next event of
the same parity writes.


Merge
=====

Two present neighbouring candidates overlap when they share at least S stubs (the MERGE register),
where a shared stub is a layer present in both with the same identifier. Cells outside the 32 by
32 array do not exist, and phi0 does not wrap.

Of an overlapping pair, the worse candidate is killed. The worse one is the one with the higher
grade. On equal grades it is the one with fewer layers, and on equal layers the one with the
higher cell address (the 10-bit value {q, p}). The tie order follows the ghost-segment rule of the
BESIII trigger chapter (section 11.4.1). There, a hit combination that matches the track segments
of two neighbouring pivot cells is given to the pivot whose combination then has a hit in every
layer, and otherwise to a fixed one of the two.

Kills are decided pair by pair and do not depend on the turn order, and a killed candidate still
kills its worse neighbours. For example, if A, B and C lie in a row, each overlapping the next,
with A better than B and B better than C, then both B and C are killed. C is killed by B although
B is itself killed by A.


Turn order
----------

The merge of an event starts when the window-close marker, delayed through the filter with the
data, reaches the bank writer. The event's last record is written into its bank in that cycle at
the latest, two cycles before the first read. The sequencer copies the event's count to the
emitter and issues one turn every second cycle, and every candidate gets exactly one turn. In the
first cycle of a turn the candidate's own bank and the three banks of its first three forward
neighbours are read, and in the second the fifth cell. A neighbour's bank is read only when the
neighbour is present in the arrival list, which the sequencer decides in the cycle that issues the
turn, so a bank is idle in a turn whose neighbours are absent. The comparator array compares the
candidate's record with the three neighbours at once, and then with the fourth, and marks the
worse of each overlapping pair in the kill vector of the event's parity. A neighbour that is not
present in the arrival list is not compared.

A candidate is final when it and every present backward neighbour have had their turn. The first
turn is decided in the cycle in which the close marker reaches the bank writer, F cycles after the
close at the pins (13 at 2 lanes, 11 at 3 and 9 at 6), and one more every second cycle. The next
turn goes to the oldest present backward neighbour without a turn of the oldest candidate that is
not yet final, else to that candidate itself, else to the oldest candidate without a turn. The
choice depends only on the arrival list and the turn flags, not on kills. The kill, final and turn
flags are kept per parity, so the next event's turns can start while the last survivors of an
event are still leaving.

"The oldest candidate that is not yet final" is a pointer in the sequencer. In every cycle it
checks its candidate against the turns decided before that cycle and moves on by one candidate
when that one is final, so it moves by at most one candidate a cycle. The decision two cycles
after a turn uses the pointer as moved in the cycle between, so after a turn that finished the
pointed candidate it already sees the next one. For example, with the arrival order A (q,p),
B (q,p-1), C (q-1,p), Z (isolated) and D (q-2,p), the turns go to B, C, A, Z and D. After the turn
of A the pointer moves to B, which is final as well, so the decision after A takes the third
branch and gives the turn to Z, the oldest candidate without one.


Emission
--------

During its own turn each candidate's identifiers and grade are copied from the read register into
the emit buffer of its parity, at its arrival index, together with the cell and pattern from the
arrival list. There are two buffers of CAP entries. The emitter walks the oldest open event in
arrival order, at most one candidate a cycle, and only as far as the candidates are final. A
survivor is sent, a killed candidate is skipped and counted, and both take one cycle. After the
last candidate one end word closes the event. An event's half of the banks is thus read for the
last time by its final turn.

The number of final candidates that the sequencer knows in cycle x reaches the emitter in cycle
x + 7. A turn decided in cycle d has its last kill in the kill vector in cycle d + 7. The last
turn makes the whole event final in its own decision cycle, so its count arrives together with
its kills. Every other count is known one cycle after the decision and arrives in d + 8, one cycle
after that turn's last kills. Either way a candidate is never released before its last kill.

A word is at the output pins one cycle after the emitter passes its candidate, and the end word one
cycle after the last pass. The next event's first pass comes one cycle after the previous end word
at the earliest. An event with no stored candidate has its end word at the pins three cycles
after its close marker reaches the bank writer (F + 3 cycles after the close, F + 4 for the first
event after ``rst_n`` when its parity is 1), or one cycle after the previous event's end word if
that is later. The testbench holds this end word only between F + 1 and F + 9 cycles after the
close, the latter being the end word of a one-candidate event.


Drops and counters
==================

Every candidate that does not leave as a survivor is counted once. The rules at the input and
their order are in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Counter
     - Unit
     - Counted
   * - ``drop_parity``
     - input stage
     - ``cand_event`` differs from the window parity
   * - ``drop_close``
     - input stage
     - closer to the previous accepted candidate than the lanes accept
   * - ``drop_full``
     - input stage
     - window already holds CAP accepted candidates (16 at 2 lanes, 24 at 3 or 6)
   * - ``frame_error``
     - input stage
     - per cycle in which ``cand_frame`` disagrees with the window
   * - ``drop_pattern``
     - filter
     - mask matches no pattern
   * - ``drop_chi2``
     - filter
     - chi-square above the last threshold
   * - ``drop_seed``
     - filter
     - fitted cell more than one cell from the seed
   * - ``drop_same_cell``
     - bank writer
     - cell already in the event
   * - ``kill``
     - emitter
     - killed candidate, when the emitter passes it
   * - ``survivor``
     - emitter
     - survivor word sent
   * - ``event``
     - emitter
     - end word sent

The input limits also protect the merge. An event never has more than CAP turns, a write never
reaches the half being merged, and the merge of a full event (32 cycles of turns at 2 lanes, 48 at
3 or 6, and a few to drain) ends before the next window closes.


Latency
=======

The requirement is that an event's last word leaves at most 140 cycles after its first candidate
arrives. We count from the cycle in which the first accepted candidate is at the pins to the cycle
in which the end word is at the output pins. Because the merge starts at a fixed time after the
window closes, the latency is largest when the first candidate comes in window cycle 0 and when as
many survivors as possible wait for the last turn.

The worst case at 2 lanes is a full event of 16 whose first four candidates are isolated seeds and
whose other 12 are their later backward neighbours, none sharing stubs. A seed has at most four
backward neighbours, so four seeds is the fewest that can hold the other 12 back. For example, the
seeds are (10,2), (10,8), (10,14) and (10,20), followed by the cells (10,p-1), (9,p+1) and (9,p) of
each seed in turn. Each seed's turn comes right after the turns of its backward neighbours. The
fourth seed is final only at the 16th turn, so it and the 12 neighbours behind it in arrival
order, 13 survivors, leave after the last turn, one a cycle.

At 2 lanes the front takes 13 cycles from the pins to ``fit_valid`` at the bank writer, and the
record is written into the SRAM one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - First candidate at the pins (window cycle 0)
     - 0
   * - Last candidate of the window at the pins (window cycle 53 at the latest)
     - 53
   * - Next window's cycle 0 at the pins, the window closes
     - 54
   * - Last record written into the SRAM
     - 67
   * - Close marker at the bank writer, first turn issued
     - 67
   * - First read of the first turn at the macros
     - 69
   * - Last (16th) turn issued
     - 97
   * - Its kills in the kill vector and its final count at the emitter
     - 104
   * - First of the 13 waiting survivors at the output pins
     - 105
   * - Last survivor at the output pins
     - 117
   * - End word at the output pins
     - 118

In general the end word leaves at 54 + F + 2(N - 1) + 8 + W, where F is the front latency given
under `Turn order`_, N the number of turns and W the candidates waiting for the last turn. W counts
killed candidates too, because the emitter takes a cycle to skip each one. That gives 118 at 2
lanes, so 22 cycles of margin remain. For the alternative of 3 lanes, the worst case is the same
kind of event with five seeds and 19 neighbours (24 turns, 20 waiting), which gives 139 cycles and
one cycle of margin, worked through under `Latency at three lanes`_. Any stage added there between
the pins and the east edge would have to be paid for elsewhere. Six lanes give 137.

The workload run of the testbench contains this worst case, four seeds and twelve later
neighbours with the first candidate in window cycle 0. It measured a worst latency of 118 cycles at
2 lanes, as derived, with 54 cycles and 16 candidates per event (sign-off bench check, runs 020
and 026).
Each seed event is followed two windows later by one of the same parity on the same cells.

The merge of an event reads its half for the last time at cycle 100, and the event after next, of
the same parity, writes into that half from cycle 122 at the earliest (cycles 114 and 120 at 3
lanes).


Resets
======

Both resets assert asynchronously and are released through ``hcm_reset_sync``, two flip-flops that
``test_mode`` bypasses. The minimum lengths hold with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 100 ns
     - Every ``clk`` flip-flop with state is cleared. Events in flight are dropped without an end
       word. The arrival lists and the kill, final and emit state are cleared, the register file
       returns to its defaults and the counters to zero. The output goes idle and the input waits
       for the next ``cand_frame``. It also resets the ``sc_clk`` side of the register port at
       once, so ``reg_ack`` drops and a request waits until both domains are out of reset.
   * - ``sc_rst_n``
     - 50 ns
     - Resets the ``sc_clk`` side of the register port at once, so ``reg_ack`` drops and a
       pending request is cancelled. A request already crossing into ``clk`` can still be carried
       out, and an access that the main side has made stays made. Traffic and registers are not
       affected.

The ``sc_clk`` side of the port has its own ``hcm_reset_sync``, fed with ``rst_n`` and
``sc_rst_n`` together. Either reset asserts it at once, and it is released at the second
``sc_clk`` edge after both resets are high. A request is taken only from the second ``sc_clk``
edge after that release. The extra cycle is needed because the request registers (address, write
flag and write data) have no reset. They must not load new values from the pins while the ``clk``
side may still carry out a request that the reset cut off, which it can do for up to three ``clk``
cycles after the request falls.

Every flip-flop with state is cleared asynchronously when its reset asserts, and nothing has to be
clocked out while a reset is low, so neither minimum length is set by a pipeline that must drain.
The one piece of handshake state that can outlast a reset is the done flag of the register port,
when ``sc_rst_n`` asserts alone and the main side keeps running. The main side drops it at most
three ``clk`` cycles (about 25 ns) after the request falls, while the ``sc_clk`` side samples it
again no earlier than the third ``sc_clk`` edge after both resets are high, at least 50 ns after
the reset asserted. The minimum lengths, 100 ns for ``rst_n`` (four ``sc_clk`` periods,
just over 12 ``clk`` periods) and 50 ns for ``sc_rst_n`` (two ``sc_clk`` periods), therefore carry
margin, and they are the lengths at which the testbench applies each reset.

When both resets are asserted together, each for at least its own length, the whole block is
reset. They can be released in either order, and the register port acknowledges nothing until both
are released. The data registers of the port (the request fields, and the read data on both sides)
have no reset, so a reset of one domain can never leave a half-cleared word for the other.
Flip-flops that hold only data (the filter pipeline, read registers, emit buffer contents, SRAM
contents) have no reset either, because every use of them is qualified by a control flop that has
one. A reset acts on a flip-flop behind a closed clock gate as on any other, because it is
asynchronous.

Each released reset reaches its registers through a buffered tree that a stage of the flow builds
from the placed reset pins, before the clock tree (``flow/reset.tcl``). The pins are clustered by
location, eight loads a buffer at most, each buffer at the centre of its cluster, level by level
up to the synchronizer, with ``sg13g2_buf_2`` at the leaves and stronger buffers above. Later
repairs leave the trees alone. In release 1.0 timing repair had grown chains of about 30 small
buffers instead (run 019).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reset tree figure (final stage of the flow)
     - Release 1.1 (run 026)
     - Release 1.0 (run 019)
   * - Buffers, deepest path
     - 494, 11 deep
     - 581, about 30 deep
   * - Worst slew on the trees, slow corner
     - 0.348 ns
     -
   * - Recovery slack, slow and fast corner
     - +4.468 and +6.607 ns
     - +1.351 and +5.398 ns
   * - Removal slack, slow and fast corner, worst of both resets
     - +0.867 and +0.329 ns
     - +0.734 and +0.269 ns


Clocks and test
===============

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - south pin
     - 8.316 ns (120.24 MHz)
     - Main domain, all SRAMs
   * - ``sc_clk``
     - south pin
     - 25 ns (40 MHz)
     - Register port only, asynchronous to ``clk``
   * - both
     - tester
     - 40 ns (25 MHz)
     - Scan shift and capture

The sign-off modes are ``func``, ``shift`` (``test_mode`` and ``scan_en`` high) and ``capture``
(``test_mode`` high, ``scan_en`` low). In capture only one of the two clocks is pulsed in each
cycle, so the crossings between them need no hold check.

The register port crosses the clock domains with its request flag (into ``clk``) and its done
flag (into ``sc_clk``), each through a two-flop ``hcm_sync``, and with ``rst_n``, which enters the
``sc_clk`` reset synchronizer. Address, write flag and write data are registered on ``sc_clk`` in
the edge that takes a request and hold until the next one, and the ``clk`` side uses them only
after the request has passed its synchronizer. Read data is held in a register on the ``clk`` side
until the ``sc_clk`` side has taken it after done has passed its synchronizer. So both cross as
qualified data. All crossings are bounded to one ``clk`` period with ``set_max_delay
-ignore_clock_latency``, with their hold check removed. We do not use clock groups, so a crossing
that grows too long is still reported.

Clock gates (``sg13g2_slgcp_1`` behind ``hcm_clock_gate``, test enable on ``scan_en``) gate every
register group that holds in most cycles, each by its own load enable, so that a flip-flop takes
the clock only in the cycles in which it loads. In shift every gate is open, so every flip-flop
shifts and captures. Gate enables come from flip-flops or shallow logic behind them, except that
of the candidate register, which is the ``cand_valid`` pin. Each register word of the register
file is its own write group with its own gate (48 coefficient, 48 weight, 8 mask and 15 threshold
words and MERGE, 120 gates), so its flip-flops take the write data without a hold multiplexer.
The SRAM clock pins are never gated. Release 1.1 added the gates below, with the power report as
their reason (see `Power`_). At 2 lanes the block has 254 gates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Register group
     - Gates
     - Enable
     - Clocked on the workload
   * - Candidate register (214 flip-flops)
     - 8
     - ``cand_valid``
     - 22% of cycles
   * - SRAM read registers (62 a bank)
     - 1 per macro
     - the bank's read of the previous cycle
     - 10%
   * - Event counters (16 bits each)
     - 11
     - a write to the counter, or a count below saturation
     - 0 to 13%
   * - Fit stages of each lane (operands, products, second-pass operands, residual, square and
       weight, weighted square), partial sums, chi-square sum
     - 6 per lane and 2
     - the ``live`` taps of the stage's pass
     - 42 to 63%
   * - Bank writer's write address and record (73)
     - 1
     - ``append_valid``
     - 21%
   * - Merge sequencer: read addresses, issue, read, hold and turn stages, turn flags, backward
       search, final-count delay line
     - 13
     - the load condition of each stage
     - by stage
   * - Comparator: held record and lane results, fourth neighbour, kill vectors
     - 4
     - ``turn_valid``, ``held_valid``, a set or clear of the parity
     - by stage
   * - Emitter output register (68)
     - 1
     - a word sent, an end word, or a word to be cleared
     - by traffic

Each gated register holds, in every cycle in which it is used, the value that an ungated one would
hold, so the ports behave exactly as in release 1.0, cycle by cycle. The read registers rest on the
kit's SRAM model keeping ``B_DOUT`` between reads, and the assertions ``read_before_turn`` and
``read_before_fourth`` hold the comparator to reading a bank's register two cycles after its read.
The emit buffers' write bus is masked to each parity's buffer with the record's parity, so a buffer
sees the bus change only while turns of its own parity run.

Full scan has eight chains balanced to within 2%. A lockup latch (``sg13g2_dllrq_1``) sits where a
chain passes from ``sc_clk`` to ``clk`` flip-flops, and no chain ends on the first stage of a
synchronizer.


Floorplan
=========

The outline is derived from the synthesized netlist of release 1.1's RTL, which no later release
changes (see `RTL freeze`_).

The outline follows from the area at 52% starting utilization and a 1.4:1 rectangle with the long
side east-west. The eight macros are 685.49 by 219.77 um each, 1.205 mm² together. The floorplan
script measures the cell area in the synthesized netlist, counting every flip-flop as its scan
version, and sizes the core as (cells + macros) / 0.52. At 2 lanes the cells of release 1.1 take
0.774 mm², so the core is (0.774 + 1.205) / 0.52 = 3.81 mm², which is 2,308.32 by 1,648.08 um once
rounded to whole sites and rows. A site is 0.48 um wide and a row 3.78 um high, so the core is 436
rows of 4,809 sites. A margin of 20 sites east and west and two rows north and south holds the
pins, so the die is 2,327.52 by 1,663.20 um (3,871,131 um²), as the DEF of the floorplan stage
gives it. That lies inside the slot of 3,885,600 um² that the chip holds for the block since
release 1.0, whose die was 2,330.88 by 1,666.98 um (0.780 mm² of cells). For comparison, the
netlist of the first freeze gave a die of 2,400.96 by 1,716.12 um, and the 3-lane netlist one of
2,438.40 by 1,742.58 um.

The macros stand in four bank rows, each two macros wide (2 * 685.49 + 30 = 1,401 um with a 30 um
gap), set against the east strip. All signal pins of the macro are on one long edge (the south
edge in R0), on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bank
     - Orientation
     - Position
   * - 0
     - R0
     - flush with the north core edge, pins facing south into the north channel
   * - 1
     - MX
     - below the north channel, pins facing north into it
   * - 2
     - R0
     - above the south channel, pins facing south into it
   * - 3
     - MX
     - flush with the south core edge, pins facing north into the south channel

The two channels take what the core height H leaves after the four rows and a narrow gap between
banks 1 and 2 for the supply straps. Each is (H - 4 * 219.77 - gap) / 2, rounded down to whole
rows, with a gap of at least 15 um. At H = 1,648.08 um each channel is 374.22 um and the gap 20.56
um. The channels hold the tie cells, the hold buffers and the read registers, which must sit within
about 100 um of the ``B_DOUT`` pins. Routing does not set the width, because a 374 um channel has
891 tracks on each of the horizontal layers Metal3 and Metal5 (0.42 um pitch), against 128 read
data bits and about 100 write data, address and enable bits per channel.

Beside the rows, the width left over (2,308.32 - 1,400.98 = 907.34 um) is split in the proportion
550 to 370, which gives a west strip of 542.40 um and an east strip of 364.94 um. The west strip
holds the input stage, the filter, the register file and the bank writer, and the east strip the
merge sequencer, the comparator array and the emitter. Data enters at the west edge, runs east
through the filter into the two channels, and leaves the channels eastward into the merge logic and
the east edge. Candidate pins are on the west edge and survivor pins on the east edge. In the
layout of run 020 the 217 candidate pins lie between y = 254 and 1,352 um, a pitch near 5.1 um.
The register port, clocks, resets, test pins and scan chains 0 to 3 sit on the south edge below the
west strip, and scan chains 4 to 7 below the east strip, never below a macro.

Within the width of the bank rows, the only north-south passage between the two channels is the
30 um gap in the middle of each bank row, which has just two vertical layers. Placement and routing
therefore keep signals out of the gaps (run 016):

- Global placement fences the merge sequencer, the comparator array and the emitter into the east
  strip. Left free, this logic spreads into the south channel, and the read data of the north
  channel then crosses the gaps.
- Global placement holds the 77 write-port registers of the bank writer (write data, address and
  enables) west of the bank rows, between the north and south channels. Each write bit loads the
  macros of both channels and reaches them through the west strip.
- Scan chains walk the columns below the middle bank rows from west to east and then those above
  them from east to west, so each chain crosses the middle rows once.
- Metal5 over the macros is closed to signals and carries only their supply stripes, because nets
  drawn up the gaps to cross the rows there overflowed the mouths of the gaps.
- Global routing keeps 30% of the Metal2 tracks back for pin access, 45% of Metal3 and 10% of
  Metal4 and Metal5 for the detailed router. The routing stage stops before detailed routing when
  global routing leaves any gcell edge over that adjusted capacity, on the placed design and again
  after repair and antenna diodes.

The placed design of release 1.1 at 2 lanes has these figures, and the routed design of run 026
has the same outline:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Placed design
   * - Die
     - 2,327.52 by 1,663.20 um (1.40:1), 3,871,131 um²
   * - Core
     - 2,308.32 by 1,648.08 um
   * - Starting utilization
     - 52.0% (1,979,480 um² of cells and macros in 3,804,296 um² of core)
   * - Bank rows
     - x from 552.00 to 1,952.98 um, macro gap 30 um
   * - Channels
     - 374.22 um each, 20.56 um between banks 1 and 2
   * - Strips
     - 542.40 um west, 364.94 um east
   * - Pins
     - 217 west, 68 east, 97 south
   * - Read registers
     - within 28.9 um of their ``B_DOUT`` pins (final stage, run 026)
   * - Scan chains
     - eight, of 992 or 993 flip-flops (7,939 scan flip-flops in all)
   * - Cell area, routed (run 026)
     - 881,328 um²
   * - Utilization, routed (run 026)
     - 54.8% after the clock tree and the repairs
   * - Wire length, routed (run 026)
     - 3,268,254 um
   * - Router, DRC, LVS and antenna faults (run 026)
     - 0

The supply grid has Metal1 followpins, Metal5 stripes over the macro rows that cross the macros'
Metal4 supply pins (``VDD``, ``VDDARRAY`` and ``VSS``, all on the block's ``VDD`` and ``VSS``),
and TopMetal1 straps over the whole block, which are the block's supply pins. TopMetal2 belongs to
the chip. The static drop, at most 2% per rail, is computed with feed points where the chip's
TopMetal2 straps would cross the TopMetal1 straps, at a 100 um pitch along each strap. The feed
points are generated from the TopMetal1 straps of the routed layout, 680 for ``VDD`` and 649 for
``VSS`` on the outline of release 1.0 (run 018) and the same counts on that of release 1.1 (run
026). This is the block's own share of the drop, and the chip adds the
drop down to its TopMetal2 straps on top. Signals route on Metal1 to Metal5 only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Supply figure
     - Limit
     - Sign-off, run 026
   * - Static drop per rail
     - 2%
     - 0.040% (0.050% in release 1.0, run 020)
   * - Power on the workload
     - 24.2 mW
     - 17.96 mW (28.54 mW in release 1.0, run 022), see `Power`_

Spare cells
-----------

A functional change after the base layers are made is done in metal alone, so the base carries
clusters of spare cells that such a change can wire up. A cluster holds the cells below, 326.59 um²
in all by the kit's LEF. Every logic input is tied and every output is left open. Each instance is
named ``spare_<cluster>_<kind>`` (``spare_07_nand2_1``, ``spare_07_dff_0``, ``spare_07_tielo_2``)
and each net that the cluster adds ``spare_<cluster>_<use>`` (``spare_07_high_0``,
``spare_07_low_2``, ``spare_07_gclk``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 14 36

   * - Kind
     - Cell
     - Count
     - Area, um²
     - Inputs
   * - ``dff_0``, ``dff_1``
     - ``sg13g2_sdfrbp_1``
     - 2
     - 137.89
     - ``D`` low, ``RESET_B`` on the ``clk`` reset tree, ``SCD`` in a scan chain, ``SCE`` on
       ``scan_en``
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - 1
     - 30.84
     - ``CLK`` on ``clk``, ``GATE`` on ``test_mode``, ``SCE`` on ``scan_en``
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - 2
     - 14.52
     - high
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - 2
     - 14.52
     - low
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - 2
     - 10.89
     - low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - low
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - low
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - high
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - low
   * - ``buf_4``, ``buf_8``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 2
     - 38.10
     - low
   * - ``tiehi_0``, ``tielo_0`` to ``tielo_2``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 4
     - 29.04
     - the cluster's 7 high and 18 low inputs, at most eight on a tie

The cluster's tie cells hold all its tied inputs (finding S2 of the design review). A tie for each
of its 25 tied pins would add 152 um² to every cluster. The kit's Liberty gives every output a
fanout limit of 8, tie cells included, so the 18 low inputs take three ``sg13g2_tielo`` and the 7
high ones a ``sg13g2_tiehi`` (finding S6). The logic spares, the ties and the tie nets are
``dont_touch``, so the tie repair of the clock-tree stage and the later repairs leave them as they
are and buffer no tie net. The flip-flops and the gate stay free of ``dont_touch``, because the tree
builder stops at a ``dont_touch`` sink.

The spare flip-flops' reset pins are on the ``clk`` reset, the net of the MERGE register's reset
pin, so the reset stage builds them into the reset tree with the register file's flip-flops (finding
S5). A fix that makes a spare flip-flop a register of the register file then keeps its reset wire
and adds no load to a reset leaf, most of which drive eight pins. The spares take no part in the
``sc_clk`` reset. In function and in capture ``rst_n`` is high and the reset pins have no effect
on the tied data.

The clusters stand on a grid that the placement stage derives after global placement, from the
standard-cell regions that the core, the rows and the macros give. A region of w by h cut into nx
by ny boxes keeps each cell within half a box diagonal of its box centre. We want every standard
cell within 200 um of a cluster, and a cluster spreads a few microns around its grid point, so the
half diagonal must stay within 200 um less half the side of a square of the cluster's area (9.0
um), which is 191.0 um. The stage takes the smallest nx * ny for each region:

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 22 20

   * - Region
     - Size, um
     - Grid
     - Pitch, um
     - Half diagonal, um
   * - West strip
     - 542.4 by 1,648.1
     - 2 by 7
     - 271.2 by 235.4
     - 179.6
   * - East strip
     - 364.9 by 1,648.1
     - 2 by 5
     - 182.5 by 329.6
     - 188.4
   * - South channel
     - 1,401.0 by 374.2
     - 5 by 2
     - 280.2 by 187.1
     - 168.5
   * - North channel
     - 1,401.0 by 374.2
     - 5 by 2
     - 280.2 by 187.1
     - 168.5

In a channel, one row of points would need 21 columns, so two rows are cheaper. Each cell of a
cluster is put in the free sites nearest its grid point, where the globally placed cells leave
room, and held there. The placement stage saves ``3_1_spares`` and then stitches the chains, so
the spare flip-flops join the chains by location like any other. The stage reports its figures
and stops when a cell lies farther than 200 um from every cluster. ``make check-floorplan``
measures the same on the placed and the routed layout, leaving out the cells in the gaps between
macros (15 clock and repair cells in the routed base), and checks each cluster's contents, ties
and gate.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Placement stage
     - Routed base
   * - Clusters
     - 44
     - 44
   * - Spare cells
     - 836, 14,370 um²
     - 836, 14,370 um²
   * - Share of the other standard cells' area
     - 1.75% of 820,127 um²
     - 1.64% of 877,295 um²
   * - Farthest standard cell from its nearest cluster
     - 189.7 um
     - 188.8 um
   * - Placed cells without and with spares (no fill)
     - 41,782 and 42,618
     - 45,996 and 46,832
   * - Scan flip-flops in the chains
     - 8,027 (88 spares)
     - 8,027, chains of 1,003 or 1,004

The figures come from the build of the release 1.2 record run (run 031): the placement stage's log
and ``make check-floorplan`` on its routed layout. The plan's 40 clusters and 12,000 um² were an
estimate, and the grid rule gives 44 clusters. The outline is still derived from the synthesized
netlist at 52%, as above, and the spare cells are placed inside it like clock and repair buffers
(finding S1), so the die stays at 2,327.52 by 1,663.20 um, inside the slot. The routed cell area rises from
881,328 to 891,665 um² (run 031).

The gate's clock is ``clk``, so the tree is built through it, and its enable is ``test_mode``. In
function ``test_mode`` and ``scan_en`` are low, the gate is shut and the spare flip-flops take no
clock. The gates' own clock pins still switch every cycle (finding S13). Sign-off's instance power
gives the 44 gates 0.079 mW on the workload and the spare cells 0.088 mW in all, 0.49% of the
block's 17.98 mW (run 031), besides the clock wire that reaches the gates. In shift ``scan_en`` opens the gate, and in
capture ``test_mode`` does, so each spare flip-flop takes its tied 0 on every capture pulse like any
scan flip-flop. That tests its ``D`` pin, the data leg of its scan multiplexer and the gate's enable
on every base die, which are exactly what a later fix uses. An enable tied low would leave all three
untested (finding S3). ``make scan-shift`` checks this after the shift test. It shifts one pattern
in, with every spare loaded with 1, and captures it three times: with both clocks, with ``clk``
alone and with ``sc_clk`` alone. Each free spare must unload 0 after every ``clk`` pulse and hold
its 1 when only ``sc_clk`` pulses, and every other flip-flop must hold while its own clock rests
(0 wrong in the routed base and in ``hcm_fix``, run 033). ``make scan-capture-test`` sees the check
fail on a copy of the netlist whose spare gates have their enable tied low, and on one whose spare
gates are clocked by ``sc_clk``. The spares that a fix has used are found from the netlist and
judged as the fix wired them (findings S11 and T5).

Because the gate is shut in function, the spare flip-flops' clock pins take no clock in the
``func`` mode, and the scan links into and out of them are untimed there. The test modes time
them. ``test_mode`` now reaches 44 gates across the die, so the stages that repair time shift with
``test_mode`` free, as with ``scan_en``, and its net gets a buffer tree like any other.


Timing budgets
==============

The figures below come from the kit's Liberty views of the SRAM
(``RM_IHPSG13_2P_512x32_c2_bm_bist``, views slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C) and
of the standard cells. The Liberty is the only timing model of the macro in the kit, so every budget
that rests on it was an estimate until sign-off checked the routed block with extracted parasitics.
Sign-off of the base revision (run 026) did so, and its figures stand next to the budgets below.
(For function the kit also ships a behavioural Verilog model of the macro, in
``libs.ref/sg13g2_sram/verilog``, which the simulations use.) We read these values:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM arc (table range)
     - Slow
     - Typical
     - Fast
   * - Clock to ``B_DOUT``, rise
     - 6.56 to 6.86 ns
     - 3.90 to 4.10 ns
     - 2.39 to 2.51 ns
   * - Clock to ``B_DOUT``, fall
     - 6.45 to 6.73 ns
     - 3.84 to 4.02 ns
     - 2.35 to 2.47 ns
   * - ``A_DIN`` hold, sharpest edges
     - 1.03 ns
     - 0.63 ns
     - 0.40 ns
   * - ``A_DIN`` hold, table maximum
     - 1.20 ns
     - 0.74 ns
     - 0.46 ns
   * - ``A_ADDR``, ``B_ADDR`` hold, sharpest edges
     - 0.85 ns
     - 0.52 ns
     - 0.34 ns
   * - ``A_ADDR``, ``B_ADDR`` hold, table maximum
     - 1.38 ns
     - 0.93 ns
     - 0.64 ns
   * - ``A_DIN`` and address setup, table maximum
     - -0.07 ns
     - 0.06 ns
     - 0.11 ns
   * - Clock minimum pulse width
     - 0.40 ns
     - 0.21 ns
     - 0.12 ns

The delay tables run over a clock transition of 0.008 to 0.595 ns and an output load of 0.8 to 64
fF, and the largest delay sits at both maxima. Every SRAM input has a maximum transition of 0.595
ns, tighter than the block's 1.0 ns (0.75 ns in the ECO revision), and ``B_DOUT`` a maximum load
of 64 fF. The fast SRAM view is characterized at -55 C while the fast cell view is at -40 C. No
matching pair exists in the kit, so the fast corner combines the two.


SRAM read path
--------------

The SRAM read path sets the clock. Clock-to-``B_DOUT`` is at most 6.86 ns at the slow corner. With
the 5% late derate it becomes 7.20 ns, and with 250 ps of setup uncertainty 8.316 - 7.20 - 0.25 =
0.86 ns remains for the wire and the setup of the read register. The register's setup is about 0.2
ns for a sharp data edge, so about 0.65 ns is left for the wire, which is why the read registers sit
within about 100 um of the pins (28.9 um at most in the final layout of run 026). The macros are
placed on an early branch of the clock tree, about 0.4 ns ahead of the registers that launch into
them, which adds about the same to this margin. The write side gives it up without harm, because the
SRAM's input setup is negative at the slow corner. Each macro's read register sits behind its own
clock gate, which opens only in the cycle after a read, and no logic stands between ``B_DOUT`` and
the register. The clock tree balances the gated registers against the free ones (1.989 against
1.978 ns mean at the slow corner, run 026).

The early macro clock also pays part of the SRAM input hold (see `SRAM input hold and hold
buffers`_). With the least clock-to-output of a write register (0.3 ns) and one delay cell per input
(0.54 ns), the hold of ``A_DIN`` is met for an advance of 1.03 + 0.06 - 0.3 - 0.54 = 0.25 ns or
more at the slow corner, with the ECO revision's uncertainty. The advance is therefore held to
0.3 ns or more at the slow corner and 0.1 ns or more at the fast corner, where the tree is about
twice as fast. It is held below 0.6 and 0.3 ns, half as much again as planned, because the read
and hold budgets above rest on the planned tree. ``make clock-report`` checks this band at every
SRAM clock pin on the routed design, with sign-off's extraction, and reports the insertion delay
and skew of each clock. No limit is set on the skew itself, because the timing of every mode
reads each register's own arrival and sign-off holds the port registers near the mean arrival.

Sign-off and the clock report measured the routed base revision of release 1.1, both on
sign-off's extraction (run 026). The SRAM clock advance is measured against the registers that
launch into the SRAMs, which its lower bound serves. Release 1.0's figures (runs 017 and 020) are
given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 18 22 20

   * - Figure
     - Budget
     - Release 1.1 (run 026)
     - Release 1.0
   * - Setup slack, ``func``, slow corner
     - 0.83 ns or more
     - +0.920 ns
     - +1.051 ns
   * - Setup slack, ``shift`` and ``capture``
     - 0 or more
     - +1.788 ns
     - +1.627 ns
   * - SRAM clock ahead of the launching registers, slow corner (means per pin)
     - 0.3 to 0.6 ns
     - 0.31 to 0.37 ns, pin spread 14 ps
     - 0.41 to 0.50 ns
   * - SRAM clock ahead of the launching registers, fast corner (means per pin)
     - 0.1 to 0.3 ns
     - 0.11 to 0.13 ns, pin spread 7 ps
     - 0.17 to 0.22 ns
   * - Insertion delay of ``clk``, slow corner (least, mean, most)
     - none, reported
     - 1.913, 1.988, 2.070 ns
     - 1.661, 1.765, 1.895 ns
   * - Insertion delay of ``clk``, fast corner
     - none, reported
     - 0.820, 0.851, 0.885 ns
     - 0.738, 0.781, 0.820 ns
   * - Clock skew of ``clk``, slow and fast corner
     - none, reported
     - 0.157 and 0.065 ns
     - 0.234 and 0.082 ns
   * - Port skew of ``clk``, slow corner
     - 0.5 ns (sign-off's bar)
     - 0.075 ns
     - 0.104 ns


Candidate input and survivor output
-----------------------------------

Both port budgets count from the mean clock arrival at the block's registers. The candidate bus
arrives 5.41 ns after the clock edge, so 8.316 - 5.41 = 2.9 ns of the period are left, and 2.66 ns
after the setup uncertainty. That pays for the wire from the pin to the input register and its
setup, so the input register sits at the west edge and nothing computes on the bus before it. The
filter takes the bus from that register.

The track fitter needs the survivor word 3.74 ns before the edge, which leaves 4.33 ns (8.316 -
3.74 - 0.25) for the output register's clock arrival after the mean, its clock-to-output time and
the wire to the east edge. The output register therefore sits in the east strip next to the pins.


SRAM input hold and hold buffers
--------------------------------

The SRAM inputs need a long hold time, largest on ``A_DIN`` (1.03 ns at the slow corner and 0.40
ns at the fast, with sharp edges) against 0.85 and 0.34 ns on the address. With the hold
uncertainty of 40 ps (60 ps in the ECO revision) and the macro clock 0.4 ns early, the data must
arrive about 0.67 ns after the launching edge at the slow corner. The write register's
clock-to-output covers about 0.3 to 0.45 ns of that, so about 0.22 to 0.37 ns remains, and one
``sg13g2_dlygate4sd3_1`` (at least 0.54 ns at the slow corner) covers it. At the fast corner the
need is 0.44 ns less an early clock of roughly half the slow value and a clock-to-output of about
0.13 ns, near 0.1 ns, against at least 0.24 ns from the same cell. Both leave far more than the
ECO revision's extra 20 ps. Note that ``A_DIN`` is the worst pin only while the clock transition
at the macro stays below about 0.28 ns. Above that the address hold grows faster and reaches 1.38
ns at the table's limit, so the clock tree keeps the macro clock sharp.

One delay cell per hold-critical SRAM input is 4 * (64 + 9 + 9 + 2) = 336 cells, counting per bank
the 64 data bits, the write and read addresses (which both macros of a bank share) and two enables.
At 16.3 um² each that is about 5,500 um², under 1% of the 0.780 mm² of cells. The candidate inputs
have a minimum input delay of zero from the mean clock arrival at the registers, so each one also
needs hold delay of about the time by which its input register's clock arrives after the mean.
Both together stay under 2% of the cell area, well inside the limit of 8%. The hold-buffer area of
the routed block is measured by the project's own check (``make hold-area``).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Budget
     - Measured
   * - Hold slack, fast corner, every mode (sign-off)
     - above 20 ps
     - +0.059 ns (run 026)
   * - Hold slack at the SRAM inputs, slow corner (final stage of the flow)
     - above 20 ps
     - +0.296 ns (run 026)
   * - Hold slack at the SRAM inputs, fast corner (final stage of the flow)
     - above 20 ps
     - +0.059 ns (run 026)
   * - Hold cells, share of the cell area
     - under 2% (limit 8%)
     - 0.68%, 458 cells and 5,995 um² (run 026)


Power
=====

Power is measured by sign-off on the workload run of the testbench (``+test=workload``), at the
typical corner in ``func`` mode, with the activity of the final netlist and the extracted
parasitics. The specification's limit is 24.2 mW, 85% of release 1.0. ``make power-report`` breaks
sign-off's instance power of a run down by class, by unit and by register group, and gives for each
register group the share of workload cycles in which it takes the clock. It reads sign-off's figures
and judges none of them. Release 1.0 was measured in run 022 and release 1.1 in run 026, on the same
workload.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Change
   * - Clock network, with the clock gates
     - 7.008
     - 5.312
     - -24%
   * - Flip-flops behind a clock gate
     - 5.184 (6,435)
     - 5.918 (7,740)
     -
   * - Flip-flops on the free clock
     - 8.150 (1,540)
     - 1.036 (199)
     -
   * - Flip-flops and latches, together
     - 13.334
     - 6.956
     - -48%
   * - Combinational logic
     - 5.682
     - 5.023
     - -12%
   * - SRAM macros
     - 2.519
     - 0.672
     - -73%
   * - Total
     - 28.543
     - 17.962
     - -37%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Change
   * - Filter (``filter``)
     - 9.496
     - 9.125
     - -0.371
   * - Merge sequencer (``merge_seq``)
     - 3.511
     - 1.640
     - -1.871
   * - Emitter (``emit``)
     - 2.818
     - 1.450
     - -1.368
   * - Register file (``regfile``)
     - 2.215
     - 1.164
     - -1.051
   * - Input stage (``input_stage``)
     - 1.825
     - 0.905
     - -0.920
   * - Comparator array (``compare``)
     - 1.792
     - 0.637
     - -1.155
   * - Bank writer (``bank_writer``)
     - 1.358
     - 1.185
     - -0.173
   * - Banks, four (``gen_bank``), macros included
     - 5.419
     - 1.724
     - -3.695
   * - Register port and reset synchronizer
     - 0.110
     - 0.132
     - +0.022

Cells with a unit's hierarchical name belong to that unit. Clock buffers, logic and repair buffers,
whose names are flat, are shared among the units of the registers, macros and ports that their
outputs reach first, in proportion to their count.

The saving comes from activity. An ungated flip-flop costs 4.5 to 5.5 uW on this workload and an
idle gated one under 0.2 uW, so every register group that held in most cycles was put behind a
clock gate on its load enable (see `Clocks and test`_). The largest single items:

- The SRAM read registers (248 flip-flops) fell from 1.257 to 0.172 mW, because they now take the
  clock in 10% of the cycles.
- The banks are read only for present neighbours, in 9 to 11% of the cycles against 24 to 26%, and
  the macros fell from 2.519 to 0.672 mW.
- The emit buffers (2,080 gated flip-flops) fell from 1.481 to 0.447 mW. Their clocks ran in under
  1% of the cycles before too, but their D pins toggled in 13.6% of the cycles, driven by the
  comparator's held record, which loaded in every cycle. The D pin of the scan flip-flop costs
  about 39 fJ a transition, so that was 0.63 of each flip-flop's 0.71 uW. The held record now
  loads once a turn, and each parity's buffer sees the bus only while its own turns run.
- The candidate register (214) fell from about 1.0 to 0.329 mW, and the event counters (176) from
  0.888 to 0.021 mW.

The fit's stages stay busy, because at 2 lanes a full event occupies each stage in 48 of its 54
cycles, so the filter is now about half of the block's power. The figures leave out glitch power
(see `Known limitations`_).


Functional revision hcm_fix
===========================

The revision ``hcm_fix`` is the base with one small functional change, made in the metal layers
over the base's cells. It adds two register fields, SEED_KEEP in MERGE[8] and the revision number
in CONFIG[31:24], which the interface document specifies. The base RTL stays frozen. The change
is a patch, ``eco/rtl.patch``, beside the patches of the model and the testbench, and
``make fix-source`` applies every patch in ``eco/`` to a copy of ``rtl/``, ``model/``, ``tb/`` and
``design.json`` in ``build/hcm_fix/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``hcm_regfile``
     - One flip-flop ``seed_keep``, loaded with write data bit 8 behind MERGE's clock gate (the
       same enable, a write to 0x02) and cleared by ``rst_n``. It is read back on MERGE[8] and
       leaves on a new output port. CONFIG carries the revision 1 in bits 31 to 24.
   * - ``hcm_filter``
     - A new input ``seed_keep``. The seed drop that gates ``fit_valid`` and ``cnt_drop_seed``
       becomes ``seed_line[GRADE_CYCLE] & ~seed_keep``. The seed check and its delay line are
       unchanged.
   * - ``hcm``
     - Connects ``seed_keep`` from the register file to the filter. No port of ``hcm`` changes.

So the change needs one flip-flop on an existing clock gate, a gate or two where the filter loads
``fit_valid`` and ``cnt_drop_seed``, and two more bits in the read multiplexer (MERGE[8] and the
constant CONFIG[24]), which suits the spare cells that the base carries for metal changes.

SEED_KEEP acts where the filter makes its drop decision. At 2 lanes a candidate at the pins in
cycle t is accepted into the filter in cycle t + 1. The seed check compares the fitted cell with
the seed cell in cycle t + 6 (``SEED_CYCLE``, GROUPS + 2 after the accept), and its result is
delayed in ``seed_line`` to cycle t + 12 (``GRADE_CYCLE``, 2 * GROUPS + 5 after the accept), where
the chi-square is graded. The edge that ends cycle t + 12 loads ``fit_valid`` and
``cnt_drop_seed`` from the grade, the delayed seed result and SEED_KEEP. That is the only edge at
which a candidate reads SEED_KEEP, and both flip-flops take the same value, so a candidate is
either stored or counted. The fit itself does not depend on SEED_KEEP.

A write of MERGE is made in its access cycle a, and ``seed_keep`` takes the new value at the edge
that ends it. A candidate at the pins in cycle t therefore sees the old value when t + 12 <= a and
the new one when t + 12 > a. The interface gives the rule against ``reg_ack``, and it follows from
the register port. The port raises its done flag at the edge that ends the access cycle. Done
passes a two-flop ``hcm_sync`` into ``sc_clk``, and ``reg_ack`` rises at the next ``sc_clk``
edge. So ``reg_ack`` rises at the third ``sc_clk`` edge after done, or at the fourth when done
changes in the setup and hold window of the first synchronizer stage and is taken one edge late.
The access cycle thus ends more than 50 ns (2 * 25) and at most 100 ns (4 * 25) before
``reg_ack`` rises, which is 6.0 to 12.0 cycles of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Before ``reg_ack`` rises, in ``clk`` cycles
     - Derived
     - Interface
   * - End of the access cycle
     - 6.0 to 12.0
     -
   * - Candidate at the pins that sees the old value
     - 12 + 12.03 = 24.03 or more
     - 25 or more
   * - Candidate at the pins that sees the new value
     - 11 + 6.01 = 17.01 or fewer
     - 16 or fewer

The interface adds one cycle on each side for what the derivation leaves out: the insertion delays
of the two clock trees, which differ, and the wire of the crossing, which the constraints allow up
to one ``clk`` period. In a simulation without delays no synchronizer takes its input late. The
access cycle then ends at the third ``clk`` edge after the ``sc_clk`` edge that took the request,
always before the next ``sc_clk`` edge, so it ends 50.1 to 58.4 ns before ``reg_ack`` rises, and
the switch from the old to the new value falls 17 to 19 cycles before it.
Candidates at 25 and at 16 cycles before ``reg_ack`` are therefore judged the same way in
simulation and on silicon.

``make fix-synth`` synthesizes the patched RTL with the base's script and settings into
``build/hcm_fix/1_synth.v``, and ``make fix-equivalence`` proves that netlist equal to the patched
RTL with the base's equivalence flow. The netlist is the reference of the revision's sign-off and
is never placed, because the layout of ``hcm_fix`` starts from the base's signed-off layout with
every cell in its place. ``make fix-function`` runs the patched testbench, its coverage and its
mutants under ``signoff/hcm_fix.toml``.

``make fix`` makes the layout. The metal fix stage reads the base's final database and maps the
patch onto the nearest free spares, found by their names: a spare flip-flop holds SEED_KEEP, with
its data from a copy of ``request_wdata[8]`` and its spare gate's enable moved to the MERGE gate's
enable, so it takes the same write and keeps its place in its chain and on the ``clk`` reset tree.
A spare MUX2 with a tied-low leg gives ``seed_line[11] & ~SEED_KEEP`` to the two loads of the seed
check, and two more multiplexers pass SEED_KEEP and a constant 1 into ``read_data_main[8]`` and
``[24]`` where two spare NOR2 decode the addresses 0x02 and 0x01 from the read multiplexer's own
decode nets. A new net whose slew is over half the limit gets a spare buffer beside its driver.
Only the changed nets are routed, with every other wire kept, and the stage stops when the
incremental global route overflows or the detailed route leaves a fault it cannot clear by taking
another spare. Sign-off's ``frozen``, ``equiv`` and ``rtl`` checks of ``hcm_fix`` then show that no
cell changed and that the netlist matches the patched synthesis and RTL, and ``make fix-checks``
compares the scan chains and the slow-corner setup of every endpoint with the base's.


Revisions and RTL freeze
========================

The block is delivered in four revisions, all with the pins and outline of the base, so any of them
goes into the same slot. ``hcm`` is first silicon (A0), and ``hcm_fix`` is a metal change of its
masks (A1), both with the base's clock tree and scan chains. The next stepping (B0) is
``hcm_fix_eco``, which carries SEED_KEEP, the ECO figures and the register port mend. ``hcm_eco``
is the ECO revision of the base's RTL with the register port mend. The mend adds one flip-flop to
the scan chains and one sink to an ``sc_clk`` leaf of the clock tree in both.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Revision
     - Built from
     - Limits
   * - ``hcm``
     - The RTL, by the flow from synthesis to GDS, with the spare cells
     - the base's
   * - ``hcm_eco``
     - The ECO stage on the routed database of ``hcm``, with the logic frozen, then the register
       port mend (see `Register port mend`_)
     - the ECO's
   * - ``hcm_fix``
     - The metal fix stage on the routed database of ``hcm``, with the patched copy of the RTL (see
       `Functional revision hcm_fix`_)
     - the base's
   * - ``hcm_fix_eco``
     - The ECO stage of ``hcm_eco`` on the routed database of ``hcm_fix``, with SEED_KEEP, then the
       register port mend
     - the ECO's

The base's limits are in ``signoff/hcm.limits.toml``. The ECO's are in
``signoff/hcm_eco.limits.toml``, which holds the base's limits with 60 ps of hold uncertainty in
every mode and a 0.75 ns transition limit, so sign-off judges each revision at its own figures.
Both files are locked. A released commit keeps its own copies of the limits that it was signed
off with. A0 and A1 are taped out, so no later change may alter ``hcm`` or ``hcm_fix``, and when
they are rebuilt at a later commit both must equal the DEFs of release 1.2 cell by cell and wire
by wire. From release 1.4 on, ``hcm_eco`` and ``hcm_fix_eco`` are held to the DEFs of release 1.3
in the same way, which from release 1.7 are the DEFs of their timing ECO before the mend.

The three-lane derivative ``hcm_l3`` of release 1.4 is not a revision of this block. It is a
block of its own with its own outline and views (see `Three-lane derivative hcm_l3`_).


RTL freeze
----------

The RTL of release 1.0 was frozen at commit d252d4c, which derives the entry count of the arrival
lists, kill vectors and emit buffers from ``LANES`` (finding C4 of the design review, run 015),
after a first freeze at commit 923cb1c. Release 1.1 changed the RTL for power alone, with the power
report and the design review of its clock-gating plan as the reason (findings P1 to P7, run 026),
and the ports behave as before, cycle by cycle. Release 1.2 leaves the RTL, the testbench and the
model as they are. Its functional change is the three patches in ``eco/``, which make applies to a
copy under ``build/hcm_fix/src`` (design review, section "Release 1.2", findings S1 to S15).
Release 1.3 changes no RTL. ``hcm`` and ``hcm_eco`` are built from the same RTL, and
``hcm_fix`` and ``hcm_fix_eco`` from the patched copy. Release 1.4 leaves ``rtl/``, ``eco/``, the
testbench and the model as they are, and the derivative's own sources sit in ``hcm_l3/rtl/``.
Release 1.7 mends the register port by the patches in ``eco/reg_port/``, for the four revisions
not yet taped out (see `Register port mend`_). A later change to the RTL needs a reason from a
report, a review or a failing test.


Register port mend
==================

A request that the master holds across a reset is taken again once the port is out of reset. Its
master already saw it acknowledged before the reset, so it may drop ``reg_req`` before the new
acknowledge. The port then has to carry that request to its end without acknowledging it and
without letting its done count for the next request. The interface gives the behaviour at the
pins (section "Register port"), and the mend is ``eco/reg_port/rtl.patch`` on ``hcm_reg_port``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Next state, on ``sc_clk``
   * - ``request``
     - ``take | request & ~done_sc | request & reg_req & ~dropped``: a request stays up until its
       done has come back, even when ``reg_req`` falls first
   * - ``dropped`` (new)
     - ``request & (dropped | ~reg_req)``: set when ``reg_req`` falls while the request is up,
       cleared with it
   * - ``acknowledge``
     - ``request & done_sc & ~dropped & (reg_req | acknowledge)``
   * - read data gate
     - Opens with ``request & done_sc & ~dropped & reg_req & ~acknowledge & ~request_write``

``take`` is unchanged. A request that is dropped early can be as short as one ``sc_clk`` cycle.
Its done pulse is then about three ``clk`` cycles long (24.9 ns) and can pass between two edges of
the 25 ns ``sc_clk``, so the port holds the request until done is seen rather than wait for a done
that may not come. In the four-phase handshake ``reg_req`` stays high until ``reg_ack``, so
``dropped`` is set only for the cycle after the request ends, and every pin moves in the same cycle
as before. After a dropped request the next take waits until done has fallen again. The held
request is taken at edge T, the earliest drop is sampled at T + 1, and the first edge N that
samples a new ``reg_req`` high is T + 2 at the earliest. Done is seen at T + 3 or T + 4, where
``request`` falls, and seen low again three or four edges later, by T + 8, where the new request is
taken. So a new ``reg_req`` waits up to six cycles from N, and its ``reg_ack`` rises three or four
edges after the take, up to ten cycles after N. In a simulation without delays no synchronizer
takes its input late, and the two are four and seven.

The four revisions not yet taped out carry the mend, each on its own copy of the sources (the
interface gives what ``hcm`` and ``hcm_fix`` do, section "Revisions"):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Revision
     - How the mend is made
   * - ``hcm_eco``
     - ``rtl/``, ``model/``, ``tb/`` and ``design.json`` with ``eco/reg_port/*.patch`` in
       ``build/hcm_eco/src``, synthesized into ``build/hcm_eco/1_synth.v``, and the mend stage on
       the routed database of the timing ECO
   * - ``hcm_fix_eco``
     - The same after ``eco/*.patch``, in ``build/hcm_fix_eco/src``, and the mend stage on the
       routed database of the stepping's timing ECO
   * - ``hcm_l3``
     - ``eco/reg_port/*.patch`` after the derivative's own patches, and its layout flow from the
       patched copy's RTL
   * - ``hcm_sp``
     - The same after ``hcm_sp``'s patch

The mend stage (``flow/mend.tcl``, ``make mend``) works on the routed database of each timing ECO,
which stays as released in ``final/`` and is still compared with its release. It finds the port's
flip-flops, clock gates and the buffered ``reg_req`` by name and adds ``dropped`` as a scan
flip-flop (``sg13g2_sdfrbpq_1``) on the ``sc_clk`` leaf and reset net of ``request``, stitched into
the chain between ``request`` and ``acknowledge`` on the nearest scan-enable leaf with room. Eight
gates make the three next states and the read data gate's enable, and the two old next-state gates
are removed. The new cells are legalized with every other cell locked, and the changed nets, the
``sc_clk`` leaf among them, are routed again over the global routes of all the others. The stage
stops when its global route overflows, and it repairs hold if the new paths need it. The mended
layout goes to ``mended/``, from which the fill, sign-off and the hand-off views start.



Three-lane derivative hcm_l3
============================

``hcm_l3`` is the block at three filter lanes, for a sector whose occupancy needs all 24 candidates
that the accumulator can send in an event. It is a tape-out of its own, in its own outline, beside
the four revisions, which stay as they are. Its RTL top module is ``hcm`` at ``LANES = 3``, with the
function of ``hcm_fix`` written into its sources (SEED_KEEP in MERGE[8], revision 1 in
CONFIG[31:24]), because a block taped out after the fix is in use must carry it. Ports, pin edges,
clocks, modes, resets, the register map and the eight macros are those of the base, and every rule
of this specification that names no lane count applies to it unchanged.

A chip may carry a two-lane block in one sector and ``hcm_l3`` in the other, so every hand-off view
of the derivative names the block ``hcm_l3``: the LEF macro, the Liberty cell, the GDS top
structure, the netlist top module and the design of the SPEF and SDC. No GDS structure of it
shares a name with a structure of ``hcm``'s views that differs in content. Only the RTL top keeps
the name ``hcm``, because the locked testbench instantiates it.


Sources
-------

The derivative reads three modules of its own from ``hcm_l3/rtl/`` and takes every other module
from ``rtl/``. Nothing in ``rtl/`` or ``eco/`` changes, so the released revisions rebuild as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Difference from ``rtl/``
   * - ``hcm_l3/rtl/hcm.sv``
     - ``LANES`` defaults to 3, and ``seed_keep`` runs from the register file to the filter
   * - ``hcm_l3/rtl/hcm_filter.sv``
     - The seed drop that gates ``fit_valid`` and ``cnt_drop_seed`` is
       ``seed_line[GRADE_CYCLE] & ~seed_keep``
   * - ``hcm_l3/rtl/hcm_regfile.sv``
     - The ``seed_keep`` flip-flop in the MERGE write group, cleared by ``rst_n`` and read back on
       MERGE[8], and revision 1 in CONFIG[31:24]

These are the changes of ``eco/rtl.patch`` (see `Functional revision hcm_fix`_), written into
copies of the three files. The simulations take the lane count from the default in
``hcm_l3/rtl/hcm.sv``, because the locked testbench overrides no parameter, and make passes
``LANES=3`` to synthesis, which otherwise sets 2.

The testbench and model are the locked ``tb/`` and ``model/`` with the fix's changes in a form
that follows the lane count, in ``hcm_l3/tb.patch`` and ``hcm_l3/model.patch``. The patched
testbench takes the expected CONFIG and the SEED_KEEP window from the lane count that it reads in
CONFIG, and sign-off's bench of ``hcm_l3`` runs the eleven runs of the base and ``+test=seed_keep``
on the patched copies. The patch also adds two checks to existing runs. After ``pattern_rewrite``, one candidate
for each layer and each of bits 19 to 21 of the squared residual is graded against thresholds set
one below and at its chi-square, so a wrong high bit of the square changes its grade. After
``resets``, ``rst_n`` is pulsed twice in test mode with ``clk`` stopped right after a kill is
counted, and every counter must read 0 afterwards. The patches in ``eco/`` stay as ``hcm_fix`` and ``hcm_fix_eco`` were signed
off with them.


Rate and registers
------------------

A fit pass takes two cycles at 3 lanes, so the input stage accepts a candidate every second cycle,
which is the accumulator's full rate, and up to 24 per event. A candidate one cycle after an
accepted one is dropped in ``drop_close``, and one two cycles after it is accepted. A window holds
27 candidates at that spacing, so an accumulator that sends one every second cycle from window
cycle 0 has its last three dropped in ``drop_full``. The arrival lists, turn and final flags, kill
vectors and both emit buffers have 24 entries, with 5-bit indices and counts. CONFIG reads
0x01021803:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - CONFIG field
     - ``hcm_fix``
     - ``hcm_l3``
     - Note
   * - [3:0] lanes
     - 2
     - 3
     -
   * - [12:8] CAP
     - 16
     - 24
     - candidates per event
   * - [17:16] SPACING
     - 3
     - 2
     - cycles between accepted candidates
   * - [31:24] revision
     - 1
     - 1
     - the function of ``hcm_fix``
   * - Whole word
     - 0x01031002
     - 0x01021803
     -


Front at three lanes
--------------------

The front latency F is the number of cycles from the pins to ``fit_valid`` at the bank writer. The
filter's schedule is set by GROUPS = 6 / ``LANES``, the cycles of one fit pass, and counted from the
accept, the cycle after the pins, in which the input stage decides on the candidate. The window's
close marker runs through the same stages, so it reaches the bank writer F cycles after the close
at the pins.

.. list-table::
   :header-rows: 1
   :widths: 52 18 15 15

   * - Step (``hcm_filter`` parameter)
     - After the accept
     - 2 lanes
     - 3 lanes
   * - Candidate at the pins
     -
     - t
     - t
   * - Input register, accept, pattern match, first operands
     - 0
     - t + 1
     - t + 1
   * - Last products added, curvature and phi0 loaded (``SUM_CYCLE``)
     - GROUPS + 1
     - t + 5
     - t + 4
   * - Seed check (``SEED_CYCLE``)
     - GROUPS + 2
     - t + 6
     - t + 5
   * - First weighted squares summed (``CHI_FIRST``)
     - GROUPS + 5
     - t + 9
     - t + 8
   * - Grade, SEED_KEEP taken, ``fit_valid`` loaded (``GRADE_CYCLE``)
     - 2 * GROUPS + 5
     - t + 12
     - t + 10
   * - ``fit_valid`` at the bank writer (``DEPTH``)
     - 2 * GROUPS + 6
     - t + 13
     - t + 11
   * - Record written into its bank
     - 2 * GROUPS + 7
     - t + 14
     - t + 12

So F is 11 at 3 lanes, the value that the locked testbench takes for 3 lanes. The merge and the
emitter do not depend on the lane count, so the rules of `Turn order`_ and `Emission`_ hold with
F = 11. The end word of an event with no stored candidate is at the pins 14 cycles after the close
(F + 3; 15, F + 4, for the first event after ``rst_n`` when its parity is 1), or later while the
previous event's words are still leaving, and the testbench holds it between 12 and 20 cycles
after the close.


Latency at three lanes
----------------------

The worst case is a full event of 24 whose first five candidates are isolated seeds and whose other
19 are their later backward neighbours, none sharing stubs. A seed has at most four backward
neighbours, so five seeds is the fewest that can hold the other 19 back. For example, the workload
run's seeds are (10,2), (10,8), (10,14), (10,20) and (10,26), followed by the cells (10,p-1),
(9,p+1), (9,p) and (9,p-1) of each of the first four seeds in turn and the first three of these for
the fifth. Each seed's turn comes
right after the turns of its backward neighbours, so the fifth seed takes the 24th turn and is
final only then. It and the 19 neighbours behind it in arrival order, 20 survivors, leave after
the last turn, one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - First candidate at the pins (window cycle 0)
     - 0
   * - Last candidate of the window at the pins (window cycle 53 at the latest)
     - 53
   * - Next window's cycle 0 at the pins, the window closes
     - 54
   * - Last record written into the SRAM
     - 65
   * - Close marker at the bank writer, first turn issued
     - 65
   * - First read of the first turn at the macros
     - 67
   * - Last (24th) turn issued
     - 111
   * - Its kills in the kill vector and its final count at the emitter
     - 118
   * - First of the 20 waiting survivors at the output pins
     - 119
   * - Last survivor at the output pins
     - 138
   * - End word at the output pins
     - 139

With the formula of `Latency`_ this is 54 + 11 + 2 * 23 + 8 + 20 = 139 cycles, one under the
requirement of 140. No stage can be added between the pins and the east edge of the derivative.
The workload run requires its worst-case windows to take exactly 139 cycles, so it fails on any
change of the front or merge timing, and it reports 139 as the latency figure. The merge reads the
event's half for the last time in cycle 114, and the event after next writes into that half from
cycle 120 at the earliest.


SEED_KEEP at three lanes
------------------------

The filter takes SEED_KEEP at ``GRADE_CYCLE`` = 2 * (6 / ``LANES``) + 5 cycles after the accept,
as under `Functional revision hcm_fix`_. At 3 lanes a candidate at the pins in cycle t is accepted
in t + 1, its seed check is in t + 5 and its grade in t + 10. The edge that ends cycle t + 10 loads
``fit_valid`` and ``cnt_drop_seed`` and is the only edge at which the candidate reads SEED_KEEP,
two cycles sooner than the t + 12 of two lanes.

A write of MERGE made in access cycle a reaches a candidate at the pins in cycle t when t + 10 > a,
and the candidate sees the old value when t + 10 <= a. The register port times an acknowledged
access as the base's does, so the access cycle still ends more than 50 ns and at most 100 ns before
``reg_ack`` rises, 6.0 to 12.0 cycles of ``clk``. Against ``reg_ack``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Before ``reg_ack`` rises, in ``clk`` cycles (3 lanes)
     - Derived
     - Interface
   * - End of the access cycle
     - 6.0 to 12.0
     -
   * - Candidate at the pins that sees the old value
     - 10 + 12.03 = 22.03 or more
     - 23 or more
   * - Candidate at the pins that sees the new value
     - 9 + 6.01 = 15.01 or fewer
     - 14 or fewer

The interface keeps the margin of the two-lane window for the clock trees and the wire of the
crossing. Counted in whole cycles from the cycle in which ``reg_ack`` rises, as the testbench
counts, 23 is the register port's worst case itself. A candidate 22 cycles before can see the new
value when the synchronizer takes done one edge late and ``reg_ack`` then rises within about
0.2 ns after a ``clk`` edge. Between 15 and 22 cycles before ``reg_ack`` a candidate sees one
value or the other, and it is either stored or counted in ``drop_seed``, never both.

In a simulation without delays the access cycle ends 50.1 to 58.4 ns before ``reg_ack`` rises, as
at 2 lanes, so the switch from the old to the new value falls 15 to 17 cycles before it. Counted
from the cycle in which ``reg_ack`` rises, the last candidate with the old value is at the pins 17
cycles before it (18 for a ``clk`` phase within about 0.16 ns after the ``sc_clk`` edge that takes
the request), and the first with the new value one cycle later. Candidates at 23 and at 14 cycles
before ``reg_ack`` are therefore judged the same way in simulation and on silicon. The in-flight
case of the patched testbench writes SEED_KEEP at every phase of ``sc_clk`` against ``clk`` while
seed misses pass the filter at the full rate, 24 an event, and needs a candidate on each edge of
the window.

The windows of the other registers need no change at 3 lanes. The last register that a candidate
reads is THRESHOLD, in the same cycle as SEED_KEEP, so 23 cycles before ``reg_ack`` would do for
the old values, and the 24 of the interface keeps a cycle to spare. The first is PATTERN, in the
accept, at every lane count. The last turn of a full event takes the merge threshold 63 cycles
after its window closes at the pins, inside the 90 of the interface.


Limits and implementation
-------------------------

The derivative is taped out after the review of the irradiation results, so it is signed off at the
ECO figures from the start, with the base's clocks, port budgets, static drop and routing layers.
Its limits are locked in ``signoff/hcm_l3.limits.toml`` and its configuration is
``signoff/hcm_l3.toml``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Limit
   * - Hold uncertainty, every mode
     - 60 ps
   * - Transition, core nets
     - 0.75 ns
   * - Setup slack, ``func``, slow corner
     - 0.83 ns or more (own goal, the margin for the driver slowing)
   * - Standard cells
     - 92,000 at most, twice the estimate of about 46,000
   * - Workload: candidates per event, cycles per event, latency
     - 24 or more, 54 or fewer, 140 or fewer
   * - Die width, height and area
     - 2,440 um, 1,745 um and 4,250,000 um² at most
   * - Static drop
     - 2% per rail
   * - Power on the workload
     - none, measured and reported

The die goals are the chip's slot for a three-lane block, just above the outline that 52% starting
utilization gave the three-lane netlist of the first freeze (2,438.40 by 1,742.58 um, see
`Floorplan`_). Width and height are bounded as well as the area, so the die must lie inside the slot
on both sides. The 24.2 mW of the base was release 1.1's recovery and sets no limit here.

The first synthesis of the derivative (run 042) gave 45,217 cells and 9,527 flip-flops, and the
synthesis with the register port mend (run 061) gives 45,131 cells and 9,528 flip-flops. The
outline follows from the netlist by the base's rule, 52% starting utilization and 1.4:1, and both
give a die of 2,432.64 by 1,738.80 um (4,229,874 um²), so about 1.2% of area is left in the slot.
The third lane adds about a third to the filter in the west strip, and the 24-entry lists, kill
vectors and emit buffers add about 5,000 cells, mostly in the east strip. The split of the width
beside the bank rows is therefore derived again from the cell area of each strip's units. Counted
with scan twins, the west strip's units take 599,465 um² and the east strip's (merge sequencer,
comparator and emitter with the gates that feed only them) 342,996 um² in the layout of run 061.
Each strip is sized for the density at which the base's strip routed (57.2% west and 41.1% east in
release 1.3), and both are scaled to fill the 1,012.32 um beside the rows. That gives 563.52 um
west and 448.80 um east, against the base's 542.40 and 364.80 um, so the east share rises from 0.40
to 0.44. The east strip stays the sparser, because the read data of both channels and the kill
vectors converge on it. A placed trial with the base's share instead (605.28 and 407.04 um)
overflowed the global route at the corners of the bank rows (run 043). The bank rows, channels,
pins by edge, the closed Metal5 over the macros, the supply grid and its feed points follow the new
outline by the base's rules. The two channel mouths at the west end of the rows, where the write
port's buses turn past banks 1 and 2 into the channels, are held to 40% of cells over 40 by 80 um.

The third lane adds a fourth operand to each of the fit's sums in the same cycle (``sum_q``,
``sum_p`` and the chi-square sum). At 2 lanes these paths are the block's worst (+0.921 ns at the
slow corner, run 032, 91 ps above the margin), and the front can take no further stage. Timing at
3 lanes was therefore measured first, on a placed trial of the derivative at the slow corner with
scan, clock gates, OCV and uncertainty, before the floorplan was finished. The trial gave +0.744 ns
after the placement stage's repair, with ideal clocks (run 042). Its worst paths lie inside the
lanes' multipliers, as at 2 lanes, and the sums read +0.894 ns or more, because synthesis builds
each four-operand sum as one adder tree. No path failed the margin once the clock-tree stage had
repaired it (+0.965 ns), so no RTL was changed and the long paths are left to placement and
sizing. A carry-save form of the sums would have added about 89 flip-flops to an outline with
little room in the slot.

The layout stages repair transition to 0.61 ns rather than to the limit. The routing stage repairs
last, on the kit's nominal extraction, and sign-off's slow-corner extraction reads up to 18% more
transition on the same pins (run 041), so 0.61 ns becomes at most about 0.72 ns in sign-off.

The flow is the base's with the derivative's design file, constraints (the ECO figures in every
mode), floorplan figures, spare clusters and eight scan chains within 2%, run as its own level in
``build/hcm_l3``. A flow change for the derivative goes only into files that the released revisions
do not run, and the four released layouts are compared with their checksums before every sign-off.


Single-port derivative hcm_sp
=============================

``hcm_sp`` is the three-lane block built with single-port memories, for a chip that needs the
function of ``hcm_l3`` in a smaller slot. No bank ever reads and writes one half in the same
cycle, because an event is written into one half of the banks while the other half is merged. A
bank can therefore be two single-port macros, one for each event parity, each of them either
written or read in a cycle. Everything else is ``hcm_l3``'s, cycle for cycle: the ports, pin
edges, clocks, modes, resets, the register map, CONFIG (0x01021803, revision 1), the front latency
of 11 cycles and the latency of 139. It is a tape-out of its own in its own outline, and every
hand-off view names the block ``hcm_sp``.

The design file ``hcm_sp/design.json`` reads two modules of its own, the bank
``hcm_sp/rtl/hcm_bank.sv`` and the macro wrapper ``hcm_sp/rtl/hcm_sram_1p.sv``, takes ``hcm``,
``hcm_filter`` and ``hcm_regfile`` from ``hcm_l3/rtl/`` and every other module from ``rtl/``.
Nothing that a released revision reads changes. The testbench and model are ``hcm_l3``'s with its
patches as they are, and ``hcm_sp/tb.patch`` adds one case to the ``turns`` run, which puts the
one-port schedule's limit on every bank (see `One port per cycle`_). The flow runs the base's stages
with a floorplan, grid, placement, clock tree, routing and final stage of its own in
``flow/hcm_sp/``, into ``build/hcm_sp``.


Single-port macro
-----------------

A bank uses two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros of 256 words of 64 bits, where the other
revisions use two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` of 512 words of 32 bits. The single-port
macro is 784.48 by 118.78 um (93,181 um²) against 685.49 by 219.77 um (150,650 um²), so the eight
macros take 745,444 um² instead of 1,205,201 um². Its one port has the same pins as port A of the
two-port macro, and its read data leaves on ``A_DOUT``. The figures below are read from the
kit's Liberty views (slow_1p08V_125C and fast_1p32V_m55C), with the same table axes as the
two-port macro's (clock transition 0.008 to 0.595 ns, load 0.8 to 64 fF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc (table range)
     - Slow
     - Fast
     - Two-port macro, slow and fast
   * - Clock to ``A_DOUT``, rise
     - 5.15 to 5.46 ns
     - 1.88 to 2.01 ns
     - 6.56 to 6.86 and 2.39 to 2.51 ns
   * - Clock to ``A_DOUT``, fall
     - 5.04 to 5.32 ns
     - 1.85 to 1.96 ns
     - 6.45 to 6.73 and 2.35 to 2.47 ns
   * - ``A_DIN`` and ``A_BM`` hold, sharpest edges
     - 1.051 ns
     - 0.411 ns
     - 1.034 and 0.396 ns
   * - ``A_DIN`` and ``A_BM`` hold, table maximum
     - 1.219 ns
     - 0.479 ns
     - 1.201 and 0.464 ns
   * - ``A_DIN`` and ``A_BM`` setup, table maximum
     - -0.308 ns
     - 0.025 ns
     - -0.340 and 0.024 ns
   * - ``A_ADDR`` hold, sharpest edges and table maximum
     - 0.85 and 1.38 ns
     - 0.34 and 0.64 ns
     - the same
   * - ``A_ADDR`` setup, table maximum
     - -0.07 ns
     - 0.11 ns
     - the same
   * - ``A_MEN`` and ``A_WEN`` hold, sharpest edges and table maximum
     - 0.38 and 0.91 ns
     - 0.18 and 0.48 ns
     - the same
   * - ``A_MEN`` and ``A_WEN`` setup, sharpest edges and table maximum
     - 0.46 and 0.97 ns
     - 0.21 and 0.51 ns
     - the same
   * - ``A_REN`` hold, sharpest edges and table maximum
     - 0.42 and 0.94 ns
     - 0.19 and 0.49 ns
     - the same (``B_REN``)
   * - ``A_REN`` setup, sharpest edges and table maximum
     - 0.13 and 0.65 ns
     - 0.08 and 0.38 ns
     - the same (``B_REN``)
   * - Clock minimum pulse width
     - 0.40 ns
     - 0.12 ns
     - the same

The clock-to-output is 1.40 ns shorter at the slow corner and 0.50 ns at the fast one. The input
tables of address and enables are those of the two-port macro, but the data and mask tables are
not. ``A_DIN`` needs 17 ps more hold at the slow corner and 15 ps more at the fast one, which the
clock advance below takes into account. Every input allows at most 0.595 ns of transition and
``A_DOUT`` at most 64 fF, as on the two-port macro. The enables' setup is positive, up to 0.97
ns at the slow corner, where data and address have negative setup.

The datasheet's operation table gives a read (``A_MEN`` and ``A_REN``), a write (``A_MEN`` and
``A_WEN``) and a write-through (all three), in which the word is written and ``A_DOUT`` shows the
new word. It does not say what ``A_DOUT`` holds after a write without ``A_REN``. The kit's
behavioural model keeps the word of the last read there. The Liberty view has one
clock-to-``A_DOUT`` arc without a condition, so timing treats ``A_DOUT`` as changing after every
clock edge. The bank
below never uses ``A_DOUT`` after a cycle without a read of that macro, so neither reading matters.


Banks of two single-port macros
-------------------------------

A bank of ``hcm_sp`` keeps the ports of ``hcm_bank`` and its 64-bit word (see `Records and arrival
lists`_), so nothing outside the bank changes. Bit 8 of an address, the event parity, chooses the
macro, and bits 7:0 ({q[4:1], p[4:1]}) address the word in it. The record is no longer split
between two macros, so each macro holds whole records of one parity.

Each macro is chosen by bit 8 of the address of the port that accesses it. Macro m (0 or 1) has a
write hit in a cycle with ``write_en`` high and ``write_addr[8]`` equal to m, and a read hit in a
cycle with ``read_en`` high and ``read_addr[8]`` equal to m. The wrapper ``hcm_sram_1p`` drives the
macro's pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro pin
     - Driven by
   * - ``A_CLK``
     - ``clk``, on the early SRAM branch of the clock tree, never gated
   * - ``A_ADDR[7:0]``
     - ``write_addr[7:0]`` in a cycle with a write hit, else ``read_addr[7:0]``
   * - ``A_DIN[63:0]``
     - ``write_data``, shared by both macros of the bank
   * - ``A_WEN``
     - the write hit
   * - ``A_REN``
     - the read hit
   * - ``A_MEN``
     - the OR of the write hit and the read hit
   * - ``A_BM[63:0]``, ``A_DLY``
     - ones, as the datasheet recommends for ``A_DLY``
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - zeros, so BIST stays inactive
   * - ``A_DOUT[63:0]``
     - read by the parity multiplexer in front of the read register. Bit 63, the record's spare
       bit, has no load

Taking the read macro as the other of the write port's would not do. At three lanes the write
port is idle in every second cycle, so a read would then follow whatever the idle select held, and
a merge could read the wrong half without any write meeting it (design review, row W1). With the
rule above each port reaches only the macro of its own parity. ``A_REN`` is the read hit alone. A
term that also held it off during a write hit would never change an operation in function mode,
where the schedule keeps the two apart (row X3).

The read register loads in the cycle after a read, from the macro that was read. ``read_parity``
takes ``read_addr[8]`` in every cycle with ``read_en``, and ``read_done`` marks the cycle after a
read. In that cycle a multiplexer on ``read_parity`` passes ``A_DOUT`` of that macro, and the read
register takes it at the edge that ends the cycle. The multiplexer is the only logic between
``A_DOUT`` and the register. The register is split into ``[31:0]`` and ``[63:32]``, each behind an
``hcm_clock_gate`` enabled by ``read_done``, as in the two-port bank. The macro's ``A_DOUT`` pins
of bits 0 to 31 lie in its west half and those of bits 32 to 63 in its east half, so each gate
drives the registers of one half of the channel. The comparator still reads a bank's register two
cycles after its read, so ``read_before_turn`` and ``read_before_fourth`` hold as before.

A write into the macro that was read, in the cycle after the read, would change ``A_DOUT`` only
after the edge that loads the register, at least 1.85 ns after it. The schedule keeps such writes at
least two cycles away in any case.


One port per cycle
------------------

A macro must never see a write hit and a read hit in the same cycle. The single-port macro takes
the pair as a write-through at the write's address, so the read would return the word just
written instead of the record that the merge asked for. The rule follows from the start of the
window, the front latency and the merge's fixed two-cycle turns.

We count cycles from cycle 0 of event N's window at the pins. The window counter runs without
stopping, so event N+1's window starts in cycle 54 and that of N+2, the next event of N's parity,
in cycle 108. F is the front latency, 11 at three lanes (see `Front at three lanes`_), and CAP the
largest number of candidates in a window, 24 at three lanes.

- Writes. A candidate at the pins in window cycle t (0 to 53) is written into its bank in cycle
  t + F + 1. Event N writes only in cycles F + 1 to 54 + F, and event N+2 writes from cycle
  108 + F + 1 at the earliest.
- Reads. N's window closes at the pins in cycle 54, and its close marker reaches the bank writer F
  cycles later, in cycle 54 + F, where the first turn is issued. Turn k (counted from 0) reads in
  cycles 56 + F + 2k and 57 + F + 2k. N has at most CAP turns, so it reads only in cycles
  56 + F to 55 + F + 2 * CAP.

At three lanes this gives the schedule below. Every event of one parity uses one macro of each
bank, and the two events in flight use different macros, so both ports can be busy in the same
cycle without meeting (in cycles 67 to 114, for example, N+1 writes parity 1 while N reads parity
0).

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Event
     - Parity
     - Writes (cycles)
     - Reads (cycles)
   * - N
     - 0
     - 12 to 65
     - 67 to 114
   * - N+1
     - 1
     - 66 to 119
     - 121 to 168
   * - N+2
     - 0
     - 120 to 173
     - 175 to 222

On one macro the last write of an event comes two cycles before its first read (65 and 67), and
its last read six cycles before the first write of the event after next (114 and 120). In general
the second gap is (109 + F) - (55 + F + 2 * CAP) = 54 - 2 * CAP cycles. F cancels, and neither the
bank nor the arrival times enter, so the gap holds on every bank for any traffic. It is 6 cycles at
CAP 24 and 22 at CAP 16 (cycles 100 and 122 at two lanes, see `Latency`_), and it stays positive up
to 26 candidates an event.

No stall can hold a merge back past these cycles. The front is a pipeline of fixed length without a
stall. The input stage accepts a candidate no closer than SPACING cycles to the previous one and
drops the rest, and the close marker runs through the same stages as the data, so it reaches the
bank writer exactly F cycles after the close. The sequencer issues the first turn in that cycle and
one more every second cycle, and every candidate gets exactly one turn (see `Turn order`_). The
choice of the next turn reads only the arrival list and the turn flags, never the kills, the emitter
or the output, and nothing downstream can stop the sequencer. The emit buffers are filled in each
candidate's own turn, and the survivor output has no ready signal. The input stage's rules hold the
rest. No window accepts more than CAP candidates, and a candidate of the wrong parity is dropped, so
no write reaches the half being merged (see `Drops and counters`_). ``rst_n`` clears the arrival
lists and the merge, and the input then waits for a frame, so no event outlives a reset.

``hcm_bank`` states the rule for each macro as the assertion ``one_port``, which requires that the
write hit and the read hit are never high together at a ``clk`` edge. It is disabled while the
bank's ``rst_n`` is low or ``scan_en`` is high, because the rule holds in function mode once the
bank is out of reset, and only there. While ``rst_n`` is low the rule says nothing, and a simulation
from random flip-flop states saw the assertion fire at the first ``clk`` edge of a reset, before any
traffic (row X2). In scan shift the registers that drive the addresses and enables carry scan data,
so any macro can be written, read or both in a cycle. A write-through there only changes the macro's
contents, which no event reads before writing them, because presence comes from the arrival lists
(row W4). Capture mode (``test_mode`` high, ``scan_en`` low) can load a state in which a write meets
a read as well. The assertion does not exclude capture, because the bank has no ``test_mode`` input
and the top is shared with ``hcm_l3``, and no RTL simulation runs capture.

Every run of the testbench checks ``one_port`` on all eight macros. The case that
``hcm_sp/tb.patch`` adds to the ``turns`` run sends full events whose last read falls in cycle 114
on the bank that the event after next writes first in cycle 120, on every bank and in both halves,
so the six-cycle gap is used exactly. A copy of the bank that holds its reads back by six cycles
must make ``one_port`` fire there (``make sp-one-port-test``), and a copy that takes the read
macro as the other of the write port's must fail the same run (``make sp-bank-other-test``).


Column floorplan
----------------

Two single-port macros side by side, with the base's 30 um gap, make a row of 1,599 um, which
would leave about 550 um beside the rows for both strips. The eight macros therefore stand in one
column near the middle of the core, each bank's two macros facing each other across a channel of
their own. The data flow stays west to east, with the input stage, filter, register file and bank
writer west of the column and the merge sequencer, comparator array and emitter east of it.

The outline follows from the synthesized netlist by the base's rule, with the macros' area, 52%
starting utilization and a 1.4:1 rectangle. The column adds a second rule. Eight macros take 8 *
118.78 = 950.24 um of height, three supply gaps at least 3 * 10 um and four channels at least 4 *
100 um, so the core must be at least 1,380.24 um high. The floorplan takes the larger of the two
rules, so a smaller netlist cannot squeeze the channels (design review, row W2). The column rule
governs below about 641,000 um² of cells (1.4 * 1,380.24² * 0.52 - 745,444). The netlist of the
layout with the register port mend (run 061, rebuilt by the release run of 1.7, run 063) has 967,014 um² of cells, counting
every flip-flop as its scan version, so the area rule governs:

- core area (967,014 + 745,444) / 0.52 = 3,293,189 um², a height of 1,533.71 um at 1.4:1
- core width 1,533.71 * 1.4 = 2,147.20 um, rounded to 4,473 sites of 0.48 um, 2,147.04 um
- core height 3,293,189 / 2,147.04 = 1,533.83 um, rounded to 406 rows of 3.78 um, 1,534.68 um
- die 2,166.24 by 1,549.80 um (3,357,239 um²), with the base's margin of 20 sites and two rows

The global router counts capacity in cells of 15 Metal2 tracks, 7.2 um square, and a cell that a
macro's edge cuts keeps only the few tracks beside the edge. The channels' edges and the column's
east edge, where most nets leave the channels, therefore lie on that grid. Bank 0's channel top
is the highest grid line that leaves bank 0's parity-0 macro inside the core. The banks follow at
a pitch of two macros, one channel and a supply gap of at least 10 um, rounded up to the grid, and
the channels take the largest multiple of 7.2 um with which bank 3 stays inside the core. The
floorplan stops with an error when a channel comes out under 100 um. At this outline the pitch is
381.60 um, the channels 129.60 um and the supply gaps 14.44 um. Bank 0's parity-0 macro ends 5.06
um below the core's north edge, and bank 3's parity-1 macro starts 17.66 um above its south edge.
A channel of 129.60 um has 308 tracks on each of the horizontal layers Metal3 and Metal5, against
the 63 read data bits that leave it eastward, the 74 bits of write data, address and enable that
enter it from the west and the 10 bits of read address and enable from the east.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bank
     - Parity 0 (R0), y
     - Channel, y
     - Parity 1 (MX), y
     - Supply gap below
   * - 0
     - 1,418.40 um
     - 1,288.80 to 1,418.40 um
     - 1,170.02 um
     - 14.44 um
   * - 1
     - 1,036.80 um
     - 907.20 to 1,036.80 um
     - 788.42 um
     - 14.44 um
   * - 2
     - 655.20 um
     - 525.60 to 655.20 um
     - 406.82 um
     - 14.44 um
   * - 3
     - 273.60 um
     - 144.00 to 273.60 um
     - 25.22 um
     - (core edge 17.66 um below)

Each bank's parity-0 macro (``half[0]``) stands above its channel in R0, with its pins on its south
edge facing into the channel, and its parity-1 macro (``half[1]``) below in MX, with its pins on its
north edge. All 346 signal pins of the macro lie on its south edge in R0, on Metal2, and MX mirrors
about the x axis, so bit i of ``A_DOUT`` sits at the same x on both sides of the channel (from 10.62
um for bit 0 to 773.60 um for bit 63 from the macro's west edge, 11.24 um apart within each half).
Each read register and its multiplexer cells are placed at that x in the middle of the channel and
held there through global placement. A register is wider than the pin pitch, so neighbouring bits
take alternate rows. The write data of the bank reaches both macros from the same channel, and
global placement holds the bank writer's write-port registers in a band 60 um wide along the west
side of the column.

The column is 784.48 um wide, and 2,147.04 - 784.48 = 1,362.56 um remain for the strips. They are
split by each strip's cell area as ``hcm_l3`` derives it (see `Limits and implementation`_), each
sized for the density at which the base's strips routed (57.2% west, 41.1% east) and both scaled to
fill the width. The east strip holds the merge sequencer, the comparator array, the emitter and the
gates that feed only them, the channels hold the read registers with their multiplexers, and the
west strip the rest, every flip-flop counted as its scan version. In the layout of run 061:

- west 602,321 / 0.572 = 1,053,009 um², east 344,536 / 0.411 = 838,287 um², so the east share is
  0.443 and the east strip 603.84 um on the site grid
- the column's east edge goes onto the router's grid at x = 1,548.00 um, so the column starts at
  x = 763.52 um, which gives a west strip of 753.92 um and an east strip of 608.64 um
- over the core height the strips start at 52.1% and 36.9% of cells

The candidate pins are on the west edge and the survivor pins on the east edge. The register port,
clocks, resets, test pins and scan chains 0 to 3 sit on the south edge below the west strip, and
scan chains 4 to 7 below the east strip, at least 10 um clear of the column and never below it.

The supply grid has the base's Metal1 followpins and TopMetal1 straps, which are the block's
supply pins, and Metal5 stripes over each macro that cross its Metal4 supply pins. Those pins
cover different bands of the macro's height. ``VSS`` runs the full height. ``VDD`` has 64 short
shapes in y 0 to 38.825 um of the macro in R0 and four full-height shapes near its middle.
``VDDARRAY`` lies in y 45.465 to 118.78 um in R0 and in 0 to 73.315 um in MX (the short ``VDD``
shapes in 79.955 to 118.78 um), so a uniform pitch above about 73 um could miss the array supply
of some macros (row W3). The grid stage therefore reads the bands from one placed macro of each
orientation, found by query. VDD and VSS stripes 1.8 um wide alternate 10.5 um apart, 21 um apart
for each net. The stage takes the offset on the 0.42 um track grid that puts the most stripes into
the band that gets the fewest, and then the one that keeps them furthest inside their bands.
Offsets are centre lines above the macro's lower edge, and the counts follow from them:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Orientation
     - ``VDD`` from
     - ``VSS`` from
     - Stripes in each band
   * - R0
     - 8.82 um
     - 19.32 um
     - ``VDD`` short band 2, ``VDDARRAY`` 4, ``VSS`` 5
   * - MX
     - 5.04 um
     - 15.54 um
     - ``VDD`` short band 2, ``VDDARRAY`` 4, ``VSS`` 5

The stage then counts, on every macro of the layout, the stripes of each net that cross each of its
supply bands over the macro's width, and stops when any band has fewer than two.

Every net between the strips crosses the column, and the arrival lists, which the bank writer in the
west and the merge sequencer and emitter in the east all read, are the most of them. Global
placement holds each channel to 30% of cells, or it fills the channels' east halves with the
arrival lists and their rows run 10 to 12 tracks over the horizontal capacity. The read cells take
under 5% of the channels, and the limit is lifted after global placement so that spare clusters,
repair and hold cells may use the free sites. The 40 um of each strip in front of a channel are
held to 40% of cells. Metal5 over the column is open to signals between the supply stripes, about
230 horizontal tracks over each macro, and the routing stage keeps 10% of Metal2, 30% of Metal3 and
5% of Metal4 and Metal5 back, with the global route of the placed design by congestion alone. The
run record of the layout (run 055) gives the attempts that led there. The merge sequencer,
comparator array and emitter are fenced into the east strip during global placement, as in the
base.

The layout with the register port mend (run 061, rebuilt to the same checksum by the release run
of 1.7, run 063) gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Layout (run 061)
   * - Synthesis
     - 46,030 cells, 9,532 flip-flops
   * - Cells and macros, scan versions counted
     - 967,014 um² and 745,444 um²
   * - Core and die (area rule)
     - 2,147.04 by 1,534.68 um and 2,166.24 by 1,549.80 um
   * - Cells by strip
     - west 602,321 um², east 344,536 um², channels 20,156 um², east share 0.443
   * - Column, channels, supply gaps
     - column from x = 763.52 to 1,548.00 um, channels 129.60 um, gaps 14.44 um
   * - Strips
     - west 753.92 um, east 608.64 um
   * - Metal5 stripes, centre lines from each macro's lower edge
     - R0: ``VDD`` from 8.82 um, ``VSS`` from 19.32 um. MX: ``VDD`` from 5.04 um, ``VSS`` from
       15.54 um. 21 um per net, 1.8 um wide, at least two in every supply band
   * - Read cells held between the ``A_DOUT`` pins
     - 252 read registers (63 a bank, bit 63 being unused) and 504 multiplexer cells
   * - Scan chains and spare cells
     - 8 chains of 1,202 to 1,203 flip-flops; 44 clusters, 836 cells, 14,370 um²


SRAM clock advance of hcm_sp
----------------------------

The macros of the two-port block see the clock on an early branch, for two reasons (see `SRAM read
path`_): the read path, which left only 0.86 ns for wire and setup, and the hold into the macro
inputs. The single-port macro removes the first reason and changes the second a little. We derive
the band again from the figures under `Single-port macro`_, with the ECO figures (250 ps of setup
and 60 ps of hold uncertainty) and 5% OCV.

The read path needs no advance. Without one, the slow corner leaves

  8.316 - 0.25 - 1.05 * (5.46 + 0.30) - 0.30 = 1.72 ns

with 5.46 ns of clock-to-``A_DOUT`` at the table's maximum, about 0.30 ns for the parity
multiplexer and its wire, and about 0.30 ns of setup at the read register. That is 0.89 ns more
than the 0.83 ns margin, against 0.86 ns for wire and setup on the two-port macro. Any advance adds
to it.

The lower bound comes from the input hold, as before. With the least clock-to-output of a write
register (0.3 ns at the slow corner) and one ``sg13g2_dlygate4sd3_1`` per input (at least 0.54 ns),
``A_DIN``'s hold with the sharpest edges needs an advance of

  1.051 + 0.06 - 0.3 - 0.54 = 0.27 ns at the slow corner (0.25 ns on the two-port macro)

  0.411 + 0.06 - 0.13 - 0.24 = 0.10 ns at the fast corner (0.09 ns on the two-port macro)

with 0.13 and 0.24 ns for the register and the delay cell at the fast corner. Taken edge by edge
from the cells' tables, a rising data edge (0.29 ns from ``sg13g2_sdfrbp_1``, 0.54 ns through the
delay cell) gives 0.28 ns at the slow corner, and a falling edge needs far less, since its hold is
0.93 ns. ``A_DIN`` is the worst pin while the clock transition at the macro stays below about
0.34 ns. Above that the
address hold grows faster (to 1.38 ns at the table's limit), but the address also passes the
write and read multiplexer, and the routing stage keeps the branch's slew to 0.25 ns at the slow
corner. The enables need at most 0.42 ns with sharp edges and come through the decode gates.

The upper bound comes from the paths that the advance shortens:

- Hold at the read register. ``A_DOUT`` changes at least 1.85 ns after the macro's clock at the fast
  corner (the falling arc), 1.76 ns after the 5% early derate. With 60 ps of hold uncertainty the
  advance must stay under 1.76 - 0.06 = 1.70 ns. The register's own hold is negative at the fast
  corner, and the multiplexer only adds delay. At the slow corner the same gives
  5.04 * 0.95 - 0.06 = 4.73 ns.
- Setup at the macro inputs. The enables need up to 0.97 ns of setup at the slow corner, so a path
  into ``A_MEN`` has 8.316 - 0.25 - 0.97 - a = 7.09 - a ns for its register, the decode gates and
  the wire with their 5% derate, or 6.26 - a ns with the 0.83 ns margin. At an advance of 0.6 ns
  that is still 5.66 ns. Data
  and address have negative setup.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Bound on the advance
     - Slow
     - Fast
     - Set by
   * - Least, one delay cell per input
     - 0.27 ns
     - 0.10 ns
     - ``A_DIN`` hold, sharpest edges
   * - Most
     - 4.73 ns
     - 1.70 ns
     - hold at the read register
   * - Band that the flow holds
     - 0.3 to 0.6 ns
     - 0.1 to 0.3 ns
     - the routing stage, after extraction

The flow keeps ``hcm_l3``'s band, and the routing stage stops when the extracted advance lies
outside it at either corner. At the slow corner the band lies inside what the single-port macro
allows, with 30 ps above the lower bound (50 ps on the two-port macro). At the fast corner its
floor of 0.1 ns is the lower bound itself, so an advance at the floor leaves no margin there for
the sharpest ``A_DIN`` edges. The figures above take each cell's least delay into the least load,
so the wire and the macro pin's load add to them, and the hold repair adds a cell where they do
not cover the rest. Sign-off's hold at the SRAM inputs at both corners decides. The band's top is
kept because a larger advance buys nothing here. The read path needs none, and every further
stage in the branch lengthens the clock path that the macros do not share with their registers,
which OCV scales at both corners.

One delay cell per hold-critical SRAM input is at most 4 * (64 + 2 * 8 + 2 * 3) = 344 cells,
counting per bank the 64 data bits, which both macros share, and the address and three enables of
each macro, which the decode makes separate. At 16.33 um² each that is 5,618 um², 0.58% of the
967,014 um² of cells. With the candidate inputs' hold cells (see `SRAM input hold and hold
buffers`_) the hold cells stay under 2% of the cell area, well inside the limit of 8%.


Fill and density of hcm_sp
--------------------------

``hcm_sp`` is filled by the fill stage of release 1.5 (see `The fill stage`_), with its 3 um band
along the outline, its decap cells and its wider clearance around clock nets and nets with little
margin, on settings of its own (``flow/hcm_sp/fill.settings``). The derivative puts the same wiring
into a fifth less area: its cells take 44.5% of the area outside the macros, against 37.3% in
``hcm_l3`` (run 061), and the cell area's own Metal2 and Metal3 are split into short gaps by the
wires and the cells' pin access. With the base's settings the fill reached 29.96% on Metal2, 30.16%
on Metal3 and 33.09% on Metal4 (run 056). Six attempts followed, the first three on the same routed
layout:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Settings
     - Metal2
     - Metal3
     - Metal4
   * - The base's
     - 29.96%
     - 30.16%
     - 33.09%
   * - Nets with little setup margin kept at the distance of other metal
     - 30.04%
     - 30.20%
     - 33.12%
   * - The kit's least fill-to-metal spacing (0.42 um) on Metal3 and Metal4, two more phases of
       the Metal4 bars
     - 29.96%
     - 30.69%
     - 35.88%
   * - As the last, with four more phases of the Metal2 and Metal3 bars along their length
     - 30.31%
     - 30.74%
     - 35.84%
   * - As the last, with squares of 1 um² on nine phases of a 0.48 um grid on Metal2 and
       Metal3, on the final layout
     - 30.23%
     - 30.03%
     - 36.38%
   * - Bars as in the fourth row, then the room that they leave, on a 5 um grid (run 059)
     - 35.11%
     - 34.78%
     - 36.38%
   * - No bars on Metal2 and Metal3, their whole room on a 3 um grid (run 059)
     - 40.73%
     - 38.36%
     - 36.38%

The first four attempts placed shapes of a fixed size on fixed grids. Run 059 measured where the
room was. In a 100 um window over the west strip of cells, Metal2's wiring takes 9.0% of the area,
and fill of the kit's least width (1.0 um, at 0.42 um from the wiring) fits in 48.2% of it, but the
bars filled 16.0%: the pin access and the short wires cut the room into pieces shorter than a bar
or off its grid. In tiles of 100 um, Metal2 with wiring and bars read 15 to 34% over the cell
strips, most tiles 19 to 25%, and 43 to 58% over the free ends of the east strip. Metal3 read
about the same.

So Metal2 and Metal3 of ``hcm_sp`` take a *room fill* in place of bars. Its room is the bars': at
least the layer's spacing from the wiring (0.42 um), the macros, the block's pins and the clock
nets' wider clearance, inside the 3 um band. The room is drawn in by half the fill spacing, cut by
slots of 0.42 um on a grid of 3 um from the die's corner, so that no shape is wider than 2.58 um
(the kit allows 5 um), and opened by the kit's least fill width of 1.0 um. Every shape is then held
to the kit's least fill width and spacing, to the 5 nm grid and to right angles by the same
geometry engine as the kit's deck, and left out if it breaks one: on the layout of run 061, 392 of
Metal2's 211,074 shapes and 126 of Metal3's 140,469 were. Each shape lies at the spacing of the
bars from the wiring, so a wire meets fill at the same distance as before, along more of its
length. Where a layer is empty, the room fill covers at most 74% of it (squares of 2.58 um on a 3
um grid; bars 62%), under the kit's 75% for a window, and the highest window of 800 um reads
44.39%. The DEF carries each shape as rectangles, and the fill stage of the other revisions, whose
settings name no room fill, gives their released layouts as before. The last row is the
derivative's settings. On the layout with the register port mend (run 061), where 720 nets have
less than 1.08 ns of setup slack and keep the wider clearance, they give these densities with fill
(``make density-report``, run 063), against the kit's global bounds:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - With fill
     - Bounds
     - Margin
   * - Activ
     - 36.22%
     - 35 to 55
     - +1.22 points
   * - Metal1
     - 36.19%
     - 35 to 60
     - +1.19 points
   * - Metal2
     - 40.15%
     - 35 to 60
     - +5.15 points
   * - Metal3
     - 37.91%
     - 35 to 60
     - +2.91 points
   * - Metal4
     - 36.26%
     - 35 to 60
     - +1.26 points
   * - Metal5
     - 38.19%
     - 35 to 60
     - +3.19 points
   * - TopMetal1
     - 28.19%
     - 25 to 70
     - +3.19 points

Every window of 800 um lies inside its bounds; the lowest margin is Metal4's, 1.65 points over the
kit's 25% (26.65%), and Metal2's and Metal3's lowest windows read 33.70% and 32.73%. With the
base's share of 35% of the clean filler cells as decap cells, Activ of this layout read 35.98%,
0.98 points over its global minimum and under the aim of one point (run 061). The derivative
therefore exchanges 45% of them (``decap_share`` in its settings): 20,509 of the 45,728 clean
filler cells become 41,018 decap cells, and Activ reads 36.22%. Metal1, whose fill keeps its
spacing from the decap cells' plates, falls from 36.49 to 36.19%, and the routed layout is the
same. On the layout of release 1.6 (run
059) the same settings gave 36.06% of Activ and 40.73% and 38.36% of Metal2 and Metal3, and the
derivative's density configuration was open on TopMetal2's global minimum alone, as the other
filled revisions' were (run 060). On the layout with the register port mend and its fill of 45%
decap cells the release run of 1.7 ran it with the same result (run 063, see `Density
sign-off`_).

The room fill adds coupling where the bars left a wire bare. On the layout of release 1.6, ``make
fill-timing-hcm_sp`` read +1.136 ns of setup at the slow corner (router, grounded fill), +0.056 ns
of hold at 60 ps and 0.582 ns of core-net transition, against +1.193 ns, +0.055 ns and 0.575 ns
with the bars (runs 056 and 059), so the room fill cost 57 ps of setup and 7 ps of transition more
than the bars. On the layout with the register port mend (run 061) it reads +0.864 ns of setup,
+0.040 ns of hold (shift) and 0.673 ns of transition, each the worst with grounded fill on
sign-off's engine, against +0.973 ns, +0.044 ns and 0.598 ns without fill. There the fill costs
109 ps of setup, where the long wires of the merge sequencer and the bank writer lose up to 281 ps
and become the worst paths (``next_backward`` and ``oldest_backward``), and 75 ps of transition.
Every state stays within its limits (see `Timing with fill`_), the setup by 34 ps.

Limits of hcm_sp
----------------

``hcm_sp`` is taped out after the review of the irradiation results, like ``hcm_l3``, so it is
signed off at the ECO figures from the start. Its limits are locked in
``signoff/hcm_sp.limits.toml`` and its configuration is ``signoff/hcm_sp.toml``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Limit
   * - Hold uncertainty, every mode
     - 60 ps
   * - Transition, core nets
     - 0.75 ns
   * - Setup slack, ``func``, slow corner
     - 0.83 ns or more (own goal, the margin for the driver slowing)
   * - Standard cells
     - 92,000 at most, twice the estimate of about 46,000
   * - Workload: candidates per event, cycles per event, latency
     - 24 or more, 54 or fewer, 140 or fewer
   * - Die width, height and area
     - 2,200 um, 1,575 um and 3,450,000 um² at most
   * - Static drop
     - 2% per rail
   * - Power on the workload
     - none, measured and reported against ``hcm_l3``'s

The die goals are the chip's slot for the block. The first synthesis of the derivative (run 054)
gave 46,023 cells and 9,531 flip-flops. The synthesis with the register port mend (run 061) gives
46,030 cells and 9,532 flip-flops, four flip-flops more than ``hcm_l3``'s, one ``read_parity`` a
bank. Its die of 2,166.24 by 1,549.80 um lies 33.76 um inside the slot's width, 25.20 um inside its
height and 92,761 um² (2.7%) under its area. That is about 21% less area than ``hcm_l3``'s die
(4,229,874 um²). By the outline rule, about 48,600 um² more cells (5%) would give a die of
2,196.48 by 1,572.48 um, over the area goal.

The flow is ``hcm_l3``'s where its scripts serve unchanged, with the derivative's design file,
constraints, spare clusters and eight scan chains within 2%, and with its own floorplan, grid,
placement, clock tree, routing and final stages. Fill, the density configuration
(``signoff/hcm_sp_density.toml``) and every own check of ``hcm_l3`` run on it too. Its
hand-off GDS merges with ``hcm``'s, the filled ``hcm_fix_eco``'s and the filled ``hcm_l3``'s with
no structure of one name and two contents. The macro's GDS shares 36 structure names with the
two-port macro's, and 35 of them differ only in the justification of their labels, so the
hand-off GDS gives them names of the derivative (prefix ``hcm_sp_``), as it does the fill (design
review, row X1).
The released layouts are compared with their checksums before every sign-off.


Fill and density
================

Release 1.4's layouts carry no fill. The rows are closed with filler cells and nothing else is
drawn, and the kit's density deck finds every owned layer but GatPoly under its minimum. On
``hcm`` it reads Activ 34.3%, Metal1 26.6%, Metal2 17.1%, Metal3 20.5%, Metal4 19.0%, Metal5 8.5%
and TopMetal1 11.1%, and 67 of the 800 um windows of Metal1 to Metal5 lie under 25% (run 046). A
chip that carries such a block would have to fill inside it after its timing was signed off. From
release 1.5 the three revisions still to be taped out, ``hcm_eco``, ``hcm_fix_eco`` (B0) and
``hcm_l3``, are delivered filled, and their timing is signed off on the filled layout. ``hcm``
(A0) and ``hcm_fix`` (A1) are taped out and stay as released.

The block owns Activ, GatPoly, Metal1 to Metal5 and TopMetal1 inside its outline. TopMetal2 belongs
to the chip, which draws its straps and fill over the block, so the block leaves it empty.

.. list-table:: Density bounds of the kit, in percent of the die
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Global
     - 800 um windows
     - Aim of the fill
   * - Activ
     - 35 to 55
     - 25 to 65
     - 36 or more
   * - GatPoly
     - 15 or more
     - none
     - no fill needed (24.5% drawn)
   * - Metal1 to Metal5
     - 35 to 60
     - 25 to 75
     - 36 or more, windows 26 or more
   * - TopMetal1
     - 25 to 70
     - none
     - 26 or more
   * - TopMetal2
     - 25 to 70
     - none
     - the chip's


Where the fill lives
--------------------

Sign-off's extraction and the router's both read the DEF. A small experiment on ``hcm_eco``
(run 047) put squares of Metal4 and Metal5 beside and under ``net4404`` into the DEF's FILLS
section. Sign-off's extraction wrote the same SPEF as without them, while the router's
extraction read them as floating metal (0.0925 to 0.0986 pF on that net). The same squares drawn
as VSS wiring raised the net to 0.1014 pF in sign-off's extraction and to 0.1151 pF in the
router's. Fill drawn into the GDS alone is read by neither.

So the metal fill is kept in the database, in the DEF's FILLS section, and in the GDS, where
sign-off's DRC and LVS read it. Sign-off's routing check then traces every fill shape for shorts,
and its DRC holds the GDS's fill to the database's. Activ has no layer in the technology LEF, so
its fill is drawn in the GDS alone. In the GDS the fill of each layer lies in a structure named
by the revision (``hcm_eco_fill_Metal2``, ``hcm_l3_fill_Activ`` and so on), placed once by the top
structure, so that a chip that carries two blocks finds no structure of one name with two
contents. Since sign-off's extraction does not read the fill, the project extracts the filled
layouts itself (see `Timing with fill`_).


The fill stage
--------------

Fill is the last stage of each filled revision, a script on the routed database (``make fill``,
``flow/fill_nets.tcl``, ``flow/fill.py`` and ``flow/fill_merge.py`` with the settings in
``flow/fill.settings``). The ECO and metal-fix stages keep working on the database without fill,
and the fill stage runs again after them. Every fill shape lies on a grid fixed to the die's
corner, and a shape is drawn wherever its place is clear of the keep-outs. A later change of the
wires therefore redraws fill only where the keep-outs change.

The stage first asks the router's timer, on the routed database with the kit's extraction read
as sign-off reads it, for the nets that get a wider clearance. These are the clock nets, the nets
on a setup path of any mode with less than 1.08 ns of slack at the slow corner, and the nets with
a transition over 0.65 ns there. The router's timer reads setup 0.107 ns lower and transition up to
9 ps higher than sign-off does on the same layout (run 049), so these thresholds take in every net
within about 0.35 ns of the 0.83 ns setup margin and within 0.1 ns of the 0.75 ns limit in
sign-off's terms. On ``hcm_eco`` that gives 2,162 clock nets, 496 setup nets and 4 transition
nets (``net4404``, ``net3517``, ``_05548_`` and ``_06266_``).

The keep-outs are found by query, from the GDS's shapes and the DEF's nets, rows and pins:

.. list-table:: Keep-outs of the fill
   :header-rows: 1
   :widths: 40 60

   * - Object
     - Distance from the fill, um
   * - Outline (all layers)
     - 3.0, TopMetal1's fill-to-metal spacing, the largest of the owned layers
   * - Cell outlines, filler cells included (Activ)
     - 1.1 (the kit's Activ fill spacing to GatPoly and contacts; the outlines hold the wells)
   * - SRAM macros (Metal1 to Metal4, which they use)
     - 1.0 from the outline
   * - Other metal on the layer, signal or supply
     - Metal1 0.6 (rails 0.5), Metal2 0.42, Metal3 0.5, Metal4 0.6, Metal5 1.0, TopMetal1 3.5
   * - Clock nets, on their layer
     - Metal1 1.2, Metal2 0.42, Metal3 1.1, Metal4 1.2, Metal5 1.6
   * - Setup nets
     - 2.0 on their layer, 0.6 around their footprint on the layers above and below
   * - Transition nets
     - 3.0 around their footprint on every layer
   * - Block signal pins
     - 2.0 on their layer and the layers above and below

The spacings come from the coupling that they allow. In the kit's extraction rules a Metal2 wire
of 0.2 um over the substrate has 0.041 fF/um with no neighbour, 0.134 fF/um beside a grounded
neighbour at the minimum spacing of 0.21 um, 0.084 at 0.42 um, 0.067 at 0.63 um and 0.052 at
1.05 um. We allow the fill to add to a wire at most what a signal on a nearer track would add,
which every routed wire may already have and the repairs allow for. On Metal2 that permits the
kit's 0.42 um, and no more can be given: with 0.6 um Metal2 of ``hcm_eco`` reaches only 34.5%
(run 048). Metal3 and Metal4, whose free room is larger, keep 0.5 and 0.6 um, Metal5, which is
mostly free, 1.0 um, and TopMetal1, which holds only the grid, 3.5 um. Clock nets keep about one
track more, so a clock wire beside fill carries at most a fifth more load than beside a signal.
On Metal2 the clock leaves reach the flip-flops' clock pins in short stubs, and a wider distance
there left Metal2 of the derivative under its bound (34.5% with 0.6 um more, run 048), so they
keep the distance of other metal. Setup nets keep 2.0 um, where the extraction rules give 0.042
fF/um, within 3% of a wire with no neighbour, and no fill lies within 0.6 um of their footprint on
the next layers. Transition nets have almost no margin (``net4404`` of B0 meets 0.75 ns by 9
ps), and any fill near them takes it, so no fill lies within 3 um of them on any layer (run 049).

The patterns are bars along each layer's routing direction, which fit the channels between the
wires: 1.0 by 4.0 um on Metal2 and Metal4, 4.0 by 1.0 um on Metal3 and Metal5, 2.7 by 1.8 um on
Metal1, centred between the rails of each row, 5 by 5 um on TopMetal1 and 1.2 by 1.2 um on Activ.
Each layer is filled on one to four grids offset from each other, every shape keeps the kit's
fill-to-fill space (0.42 um, TopMetal1 3.0 um) from every other, and every metal shape has at
least 4 um². No GatPoly is drawn as fill, so no fill forms a device. A layer's settings may name a
room fill instead of or after its pattern, which fills the room that the pattern leaves with shapes
of the kit's least width and more; only ``hcm_sp`` uses it (see `Fill and density of hcm_sp`_).

Activ is the hard layer. Activ fill may not lie on any cell, filler cells included, so outside the
cells only the core margin and the corners of the macro rows are free. In the two-lane revisions
that room is 99,425 um² inside the band and 1.1 um from the cells, and the pattern fills 37,145 um²
of it, which brings Activ from 34.25% to 35.21% (``hcm_eco`` with the register port mend, run 061).
Not enough for the aim, so filler cells give way to decap cells, whose Activ is larger: a 4-site
``sg13g2_fill_4`` becomes one ``sg13g2_decap_4`` (+1.05 um² of Activ) and an 8-site
``sg13g2_fill_8`` becomes two (+1.75 um²). A decap cell's Metal1 plates reach its edges, so only a
filler cell whose two neighbours in the row are filler cells, and which no routed Metal1 or via
comes within 0.3 um of, may be exchanged. In ``hcm_eco`` 79,519 filler cells qualify, and 35% of
them, chosen by a hash of their place, are exchanged for 55,242 decap cells (+48,337 um²), which
brings Activ to 36.46%. The decap cells are part of the fill. They are cells of the database
without a signal pin, so sign-off's count of cells that the ECO changed leaves them out (0.0021% in
``hcm_eco`` before the register port mend, run 050, and 0.026% with the mend's cells, run 061), and
the fill stage reports them apart (``fill.rpt``).

The stage writes the filled database (``build/<revision>/fill/<name>.def``, the routed DEF with
the exchanged cells and the metal fill), the same without FILLS for streaming, and the filled GDS
(the database streamed as the final GDS is, with the fill structures added). The GDS is written
without time stamps, so that a rebuild gives the same bytes.


Timing with fill
----------------

Floating fill adds capacitance to the wires beside, above and below it. Since sign-off's
extraction does not read the fill, each filled layout is extracted by the project in five states
(``make fill-timing``, ``flow/fill_timing.tcl``): the router's extraction without fill, with the
fill floating (the DEF's FILLS) and with the fill tied to ground (each fill shape made VSS wiring
in a copy of the DEF, ``scripts/fill_grounded.py``), and OpenROAD's, the engine that sign-off
runs, without fill and with the fill tied to ground. Each is read 12% higher at the slow corner
and 12% lower at the fast one, as sign-off reads it, and timed in every mode with the revision's
sign-off constraints. OpenROAD's timing without fill equals sign-off's figures (run 049). The
router's timing reads setup 0.107 ns lower and transition 9 ps higher on the same layout, so its
states with fill are judged by the change that the fill makes in the router's timing, added to
OpenROAD's figure without fill, endpoint by endpoint for setup, pin by pin for transition and
by the worst slack of each mode for hold. Its own figures are reported beside. ``make
fill-timing`` fails when any state misses 0.83 ns of setup at the slow corner, hold at the fast
corner with 60 ps of uncertainty, or the 0.75 ns transition limit.

The table gives the worst figure of each revision in each state, judged as described, on the
layouts with the register port mend (run 061), against sign-off's figure without fill. Transition is
the worst core-net pin at the slow corner, ``net4404``'s load pin ``_55149_/A`` in the two-lane
revisions. In shift and capture the reference engine reads hold lower than sign-off does on the
derivatives (``hcm_l3`` +0.021 against +0.049 ns, ``hcm_sp`` +0.044 against +0.048 ns), and the
table gives its own figures.

.. list-table:: Timing with fill, project's extraction (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure and state
     - ``hcm_eco``
     - ``hcm_fix_eco``
     - ``hcm_l3``
     - ``hcm_sp``
   * - Setup, ``func``, slow, no fill (sign-off's engine)
     - +1.004
     - +1.004
     - +1.071
     - +0.973
   * - Setup, fill floating (router's change)
     - +0.990
     - +0.990
     - +1.073
     - +0.969
   * - Setup, fill grounded (sign-off's engine)
     - +0.970
     - +0.970
     - +1.063
     - +0.864
   * - Hold, fast, 60 ps, no fill
     - +0.038
     - +0.038
     - +0.021
     - +0.044
   * - Hold, fill floating / grounded
     - +0.040 / +0.040
     - +0.039 / +0.040
     - +0.020 / +0.025
     - +0.045 / +0.040
   * - Transition, no fill
     - 0.738
     - 0.741
     - 0.558
     - 0.598
   * - Transition, fill floating / grounded
     - 0.739 / 0.740
     - 0.742 / 0.742
     - 0.566 / 0.571
     - 0.640 / 0.673

Fill tied to ground takes 109 ps from the worst setup slack of ``hcm_sp``, where the long wires of
the merge sequencer and the bank writer lose up to 281 ps and become the worst paths, and adds 75
ps of transition there (see `Fill and density of hcm_sp`_). In the other revisions it takes at most
35 ps and adds at most 15 ps. Floating fill takes less. Every figure keeps room to its limit, the
least being 8 ps of transition on ``hcm_fix_eco`` and 34 ps of setup on ``hcm_sp``. Hold changes by
a few picoseconds either way, because the clock nets move with the data. The fill of the two ECO
revisions changed with the mend only around its cells and nets, and their figures equal release
1.6's. On the layout of release 1.6 grounded fill took 60 ps from ``hcm_l3``, whose merge
sequencer's wires then lost up to 133 ps (run 050).

The static drop is judged by sign-off on the filled database, whose decap cells it reads.


Density sign-off
----------------

Sign-off's density option runs every rule of the kit's density deck. Among them is TopMetal2's
global minimum of 25% (``TM2.c``), which no block can meet while TopMetal2 is the chip's. The
locked limits therefore do not set it, and each filled revision's main configuration stays as it
is. Each filled revision has a density configuration of its own
(``signoff/<revision>_density.toml``), which includes the main one, sets ``decks.density`` and
adds an own deck of the kit's fill widths and spacings (``signoff/rules/fill.drc``), since
sign-off runs the kit's fill-to-fill rules only among its extra rules, which a release of this
size leaves out. ``make signoff`` runs it with DRC alone into a folder of its own, without the
release bars. Its one open item is ``TM2.c``, in a pending row whose reason starts with 'tool:'.
Every other density rule passes there. Run 052 tried the three rows again with the same
sign-off version on release 1.5's filled layouts, with the same result, and the release run of 1.6
(run 060) ran the four density configurations, ``hcm_sp``'s included, with sign-off 1.6d: each was
open on ``TM2.c`` alone. The release run of 1.7 (run 063) ran the four on the layouts with the
register port mend, with sign-off 1.6d, and each was again open on ``TM2.c`` alone. On those
layouts ``make density-report`` gives the densities below. On the two-lane revisions, whose fill the mend changed only around its cells,
this report and sign-off's deck of run 050 differ by 0.03 points at most.

.. list-table:: Density with fill, ``make density-report`` (percent of the die, runs 061 and 063)
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Layer
     - ``hcm_eco``
     - ``hcm_fix_eco``
     - ``hcm_l3``
     - ``hcm_sp``
     - Bounds
   * - Activ
     - 36.46
     - 36.46
     - 36.71
     - 36.22
     - 35 to 55
   * - GatPoly
     - 24.39
     - 24.39
     - 24.08
     - 23.26
     - 15 or more
   * - Metal1
     - 37.09
     - 37.09
     - 37.11
     - 36.19
     - 35 to 60
   * - Metal2
     - 36.86
     - 36.87
     - 35.62
     - 40.15
     - 35 to 60
   * - Metal3
     - 37.60
     - 37.60
     - 35.94
     - 37.91
     - 35 to 60
   * - Metal4
     - 37.45
     - 37.44
     - 36.22
     - 36.26
     - 35 to 60
   * - Metal5
     - 39.68
     - 39.68
     - 39.58
     - 38.19
     - 35 to 60
   * - TopMetal1
     - 28.03
     - 28.04
     - 28.21
     - 28.19
     - 25 to 70

Every window lies inside its bounds. The lowest is Metal2's in the two-lane revisions and in
``hcm_l3`` (28.6% and 27.7%, against 25%) and Metal4's in ``hcm_sp`` (26.65%). Metal2 of ``hcm_l3``
(0.62 points) is under the aim of one point inside the bound. Activ of ``hcm_sp`` was too with the
base's decap share (0.98 points, run 061) and meets it with the derivative's 45% (1.22 points, run
063), where Metal1 is its lowest layer (1.19 points).

``make density-report`` gives each owned layer's density over the die and its lowest and highest
800 um window for all five revisions (``scripts/density_windows.py``), with the margin to each
bound, which the deck does not print for a rule that passes.


Masks and hand-off of the filled revisions
------------------------------------------

``signoff/masks.txt`` keeps the DEF checksums of ``hcm`` and ``hcm_fix``. Each filled revision has
the checksum of its routed DEF before the fill, equal to release 1.4's, and the md5 of its filled
GDS, which covers the fill, the exchanged cells and every other shape. ``make masks-check``
compares both before every sign-off. ``make fill-band-check`` fails where a fill shape lies within
3 um of the outline, or on TopMetal2. The hand-off GDS of each filled revision is its filled GDS,
and its SPEF and the Liberty views timed from it come from the router's extraction of the filled
database, with the fill floating.


Verification
============

The reference model (``model/``) implements this specification without timing and predicts the
words and counters of every event. The self-checking testbench ``tb/hcm_tb.sv`` compares the block
with it in eleven runs, selected with ``+test=``: ``workload``, ``random`` (with seeds 1 and 2),
``errors``, ``stale``, ``pattern_rewrite``, ``subset_clone``, ``chain``, ``turns``, ``resets`` and
``regs``. The workload run is the sustained full-rate run with the worst-case events described
under `Latency`_, and prints the latency, the cycles per event and the candidates per event. The
``turns`` run covers the turn order, including the third branch, and the kills read in the second
cycle of a turn. In every run the testbench predicts the cycle of every survivor word and end word
from the close of its window with the rules of `Turn order`_ and `Emission`_, and checks it, except
for windows within 30 cycles of a register write. The SRAM macros are
simulated with the kit's behavioural model. Model tests of the fit, the merge and the event stream
are in ``tests/cases/``.

The project's own checks cover what sign-off does not measure. ``make check-floorplan`` holds the
placed design to the floorplan and scan targets and the spare clusters to their contents, ties,
gates and reach, ``make scan-shift`` shifts a pattern through every chain of the netlist and then
captures with both clocks and with each clock alone, ``make four-state`` runs the register
test on the RTL and on the synthesized netlist and fails on any unknown control output after reset,
``make hold-area`` measures the hold-buffer area, and ``make clock-report`` reads the routed design
with sign-off's extraction and reports insertion delay, skew and the early SRAM clock at both
corners (run 017). ``make equivalence`` proves the placed netlist equal to the RTL with the unknowns
of the reference kept free, so that an unknown which the RTL leaves open cannot pass as a don't-care
(run 013). ``make power-sources-check`` generates the feed points of the static drop from the
TopMetal1 straps of the layout and fails when they differ from the committed ones (run 018). ``make
power-report`` writes the power tables of a sign-off run, and ``make power-report-test`` sees it
refuse a malformed power row. ``make check-spares-test`` and ``make scan-capture-test`` see the
spare checks fail on a layout with a broken cluster and on a netlist whose spare gates are held
shut. The findings of the design review, and the test or run that covers each, are in the design
review document.

``make signoff`` first compares the rebuilt routed DEFs of the released revisions with the
checksums of their release (``make masks-check``), then runs sign-off and the own checks on every
revision, the derivative ``hcm_l3`` included. The base gets the floorplan, scan and spare-cell targets, scan shift and capture through
every chain of the routed netlist, the four-state run, the hold-buffer area, the clock report and
the reset crosstalk table. The ECO revision gets the change count, the setup comparison with the
base, the scan chains, the hold-buffer area and the proof of the ECO netlist against the RTL.
``hcm_fix`` gets the check that no cell changed (fill counted), the setup comparison, the scan
chains against the base, scan shift and capture on its routed netlist and the check that the
incremental route is clean. ``hcm_fix_eco`` gets the change count, the setup comparison, the
hold-buffer area and the scan chains against ``hcm_fix``, scan shift and capture on its routed
netlist, the check that every spare that ``hcm_fix`` left free is unchanged, the check of its
complete and incremental global routes, and the proof of its routed netlist against that of
``hcm_fix``. The setup comparisons fail where an endpoint falls newly below 0.83 ns, and where one
already below it gets worse. The ECO, fix and stepping stages stop when their global route leaves
a gcell edge over the adjusted capacity. ``hcm_l3`` gets the feed-point check against its own
routed grid, the floorplan, scan and spare-cell targets with the strip share that its floorplan
derived, scan shift and capture on its routed netlist, the hold-buffer area, the clock report, the
reset crosstalk table, the four-state run with its patched testbench, and the hand-off check of its
views (names, the merge with ``hcm``'s GDS, the Liberty corners, the LEF against the layout and the
renamed GDS against the signed-off one). Last, ``make check-tests`` sees each of these checks
refuse its bad case (``masks-check-test``, ``eco-check-tests``, ``fix-check-tests``,
``stepping-check-tests``, ``l3-handoff-check-test``, ``fill-band-check-test``,
``fill-timing-check-test`` and ``fill-rules-test``).

From release 1.7 the benches of the four revisions that carry the register port mend have the
patch ``eco/reg_port/tb.patch`` on top of their own. It adds a monitor to every run that fails
when ``reg_ack`` rises at an ``sc_clk`` edge that sampled ``reg_req`` low, and a test at the end
of the ``resets`` run: a request held across ``rst_n``, ``sc_rst_n`` or both and dropped so that
each edge from the fourth to the ninth after the release is the first to sample it low, followed
by accesses raised as soon as ``reg_ack`` is sampled low. Each must be acknowledged once, three to
ten cycles after its first high sample, with the model's read data. ``make mend-test-unmended``
runs each of the four benches on its copy with the old port and requires the ``resets`` run to
fail and every other run to pass. ``make mend-function`` runs the function checks of the two ECO
revisions. The two ECO revisions also get the proof of the mended netlist against the mended RTL
(``hcm_eco``, ``make mend-equivalence``) and the scan targets of the floorplan check on their
mended layout, and their change count, setup comparison, hold-buffer area and scan chains are
taken on the mended layout, the chains against the start's with the mend's flip-flop after
``request``.

From release 1.5 ``make signoff`` first fills ``hcm_eco``, ``hcm_fix_eco`` and ``hcm_l3`` (``make
fill``), and the masks check covers their filled GDS as well as their DEF before the fill. Their
main configurations judge the filled layouts, and their density configurations run the kit's
density rules and the own fill deck. After sign-off, ``make fill-timing`` times each filled layout
on the project's extraction with the fill floating and tied to ground, ``make fill-band-check``
holds each filled GDS to the band inside the outline and keeps it off TopMetal2, and ``make
density-report`` writes each owned layer's density over the die, in its windows and along each
edge for all five revisions.


Known limitations
=================

These are the limits of the design and of its checks that we know of, with the run that shows
each. Unless an item says otherwise, no check fails on it.


Layout and timing
-----------------

- Every layout stage reads the via resistance of the technology LEF, where the platform gives a
  tenth of it (run 023). The final stage reads its extraction with 12% more capacitance at the
  slow corner, as sign-off does, and still reads setup lower than sign-off (+0.808 against +0.921
  ns, run 031). The last setup repair of the routing stage works on nominal wires, so it aims at
  0.95 ns (run 029). The repairs before routing aim at 0.85 ns.
- Setup at the slow corner is +0.921 ns, 91 ps above the 0.83 ns held back for the ECO stepping
  (run 032). The worst paths are the fit's sums and the SRAM reads.
- The SRAM clock advance is set on extracted wires after routing (run 030). It reads 0.41 to
  0.52 ns at the slow corner and 0.18 to 0.25 ns at the fast one per macro pin (run 032), inside
  its bands (see `SRAM read path`_). Hold into the SRAMs is met by 117 ps at the fast corner (run
  030).
- The reset trees are planned from the placed registers, region by region so that no reset net
  crosses a bank row, at most twelve buffers deep, and recovery is met by 4.60 ns (run 030). The
  router's crosstalk estimate flags no net ahead of a reset pin (run 032). On release 1.1's layout
  it flagged two at 0.63 of the supply (run 030), with about half of their capacitance coupled in
  the router's extraction and 0 to 3% in sign-off's. The two extractions disagree on coupling, and
  neither sign-off nor any check of ours analyses noise.
- The clock skew is reported without a limit, because no requirement sets one (run 017). The SRAM
  clock advance is checked against its band.


Fill and density
----------------

- Metal2 of ``hcm_l3`` is the layer nearest its bound after fill. Its room is set by the wiring,
  and the Metal2 fill keeps the kit's least distance from it. Clock nets keep no wider distance
  there than other metal (design review, row V6).
- The decap cells that give Activ its last point are placed after routing in the filler gaps that
  no routed Metal1 reaches. A later change in metal of a filled revision, made on the database
  without fill, must keep these sites and the list of nets with a wider clearance as released, or
  it changes the front-end layers (design review, row V9). No such change is planned.
- The nets that keep a wider clearance are chosen on the router's timing, which reads setup about
  0.1 ns lower than sign-off. The thresholds allow for that (run 049), and a net whose margin
  changes across them moves its clearance.
- The router's extraction of the fill is judged by its change on sign-off's figure, not by its own
  figures, because the two engines differ on the same unfilled layout (run 049). Neither engine
  models floating fill between two switching nets.
- The hand-off SPEF and Liberty views of the filled revisions come from the router's extraction,
  those of ``hcm`` and ``hcm_fix`` from sign-off's, so the two sets differ by the engines' gap
  (about 2% of wire capacitance on ``hcm_eco``).
- The density configurations leave the kit's extra rules out, as a release does. The own fill
  deck runs the kit's fill widths and spacings in their place.

Checks and sign-off
-------------------

- The power figures leave out glitch power, because sign-off's activity comes from a simulation
  without cell delays. A fit of sign-off's instance power over the scan flip-flops gives about 39
  fJ per transition of the ``D`` pin (runs 026 and 027), while the kit's Liberty lists about 20 fJ
  in each of two entries, so sign-off may count both. That would read idle flip-flops with a busy
  ``D`` pin high (see `Power`_). We did not check it further, and the limit is met either way.
- Sign-off's DRC runs without the density rules (runs 020 and 032). Its RTL check rests 193 of
  26,414 compare points (193 of 26,417 in ``hcm_fix``), the fit's negated residuals, on random
  cycles (run 032). Run 031 left 225 there, so the count varies between runs.
- One mutant survives, and it is equivalent to the design (runs 015, 026 and 031, in ``hcm_fix``
  too): bit 3 of ``current_count`` in ``current_count >= 16`` of the input stage, which no input
  can reach.
- The reference writer of the equivalence check turns four if/else-if chains whose conditions
  exclude each other (``since`` in the input stage, ``oldest_backward`` and ``next_backward`` in
  the merge sequencer, ``position`` in the emitter) into multiplexers with an unknown default arm
  that is never selected. No RTL line leaves a value open (run 013). The check keeps those
  unknowns free, so the netlist is proved whatever they hold. Sign-off's own checks cover the
  rest: ``equiv`` compares the final netlist with the synthesis netlist register by register, and
  ``rtl`` compares it with the RTL, taking an X of the RTL as either value. The tool notes in
  ``tools/`` give the details.
- The scan test captures with both clocks, with ``clk`` alone and with ``sc_clk`` alone (run
  033). With both clocks only the spare flip-flops are judged, because there is no model of the
  logic, and the single-clock cases are compared with that capture. The 248 SRAM read registers
  are judged only while they hold, since 35 of them load differently with ``clk`` alone. A
  stuck-at-0 on a spare's ``D`` pin looks like its tied 0 and stays untested. A used spare whose
  gate enable stays on a tie or on ``test_mode`` is judged like any ``clk`` flip-flop, so a gate
  held shut there would be missed.
- In capture mode a gated flip-flop captures only when its load enable is high, so test patterns
  must set the enables (integration notes, section "Test").


Revisions, testbench and model
------------------------------

- The metal fix stage's first detailed route of ``hcm_fix`` leaves a short at ``spare_03_nor2_0``
  on every build. The base's Metal2 (``_01918_`` and the tie net ``spare_03_low_1``) takes every
  track over its B and Y pins, so both pins leave sideways in Metal1 to the same via, and no freed
  neighbour can clear that (run 034). The stage then sets the spare aside and the second attempt
  routes clean. Later fixes set ``FIX_PIN_ACCESS=1``, which passes over a spare with two or more
  connectable pins under taken Metal2 tracks, and their first attempt then routes clean. ``hcm_fix``
  is built without it, so its masks stay as released. The rule looks at Metal2 only, has met no
  second fix, and also passes over spares that the router could have reached (``spare_24_mux2``
  among them).
- The fix's setup comparison reads 7,088 of 19,938 ``func`` endpoints worse than the base. 124 sit
  behind the fix's new loads (up to 614 ps at ``read_data_main[8]``, all with 1.99 ns of slack or
  more), and the rest behind nets whose coupling changed next to the 37 routed nets, mostly by
  under 10 ps, 3,114 of them recovery checks of the ``clk`` reset tree (run 034). No endpoint
  under 0.83 ns changed. ``make fix-setup-spread`` gives the distribution beside the check.
- ``hcm_fix_eco`` meets the 0.75 ns transition limit by 9 ps (0.741 ns at ``_55149_/A``, run
  037), as ``hcm_eco`` does (0.738 ns). Its ECO changed one cell, so its own netlist proof against
  ``hcm_fix`` has met a real ECO of one resized buffer, and generated edits stand for larger ones
  (run 035). The proof pairs registers by name, and whether they stayed as they were is left to
  sign-off's frozen check.
- The stepping's ECO stage reads ``hcm_fix``'s database, which its routing stage wrote from DEF.
  The stage gives it the base's global-route guides, its supply rules and the do-not-touch marks
  of the free spares again (findings T2, T6 and T7), but not those of the reset trees, which no
  repair reaches (run 037).
- The fix's netlist is proved against the patched synthesis and the patched RTL by sign-off
  (``equiv`` and ``rtl``). An own proof with the equivalence tool, guided by the patched synthesis
  or by the base's synthesis stages with the patch written in, stayed undecided at its 900 s
  budget, so none is run for ``hcm_fix`` (run 031). ``hcm_fix_eco`` has an own proof against
  ``hcm_fix``'s routed netlist instead, which does not need the RTL (run 035).
- ``hcm_fix`` keeps the base's figures (40 ps of hold uncertainty, 1.0 ns transition limit),
  because it is a metal change of first silicon. The next stepping ``hcm_fix_eco`` carries both
  the fix and the ECO figures (release 1.3).
- The register port mend's own proof with the equivalence tool decides ``hcm_eco`` in about 30 s,
  but on ``hcm_fix_eco`` it ends undecided, because the fix's spare flip-flop of SEED_KEEP has no
  partner in the RTL, as for ``hcm_fix`` (run 061). Sign-off's ``equiv`` and ``rtl`` prove the
  mended netlist of both, and ``hcm_fix_eco``'s own proof against ``hcm_fix`` applies to its timing
  ECO before the mend.
- The mend's test drives the port's pins 1 ns after an ``sc_clk`` edge, because the simulator lets
  a change that the bench makes at an edge reach the flip-flops of that same edge. The locked
  register master drives its pins at the edge, so elsewhere in the bench a request can be taken one
  edge earlier than a master on silicon would have it taken.
- The testbench and model are frozen with the base. Reading them for ``hcm_fix`` found the limits
  below. None of them hides a fault that the patched runs showed, and no run record covers the
  reading.

  - The model counts write windows from the bench's notice of ``reg_ack``, about three cycles
    late.
  - No run writes PATTERN at the edges of its window.
  - The base model cannot hold a new SEED_KEEP before ``reg_ack``, so the patch marks the
    candidates in the window uncertain and the checks skip them.
  - The random runs set SEED_KEEP on ``hcm_fix`` about half the time, so they cover both values,
    but not by design.
  - STATUS bit 1 is never checked.
  - An ``$error`` ends a run at its first fault.
  - A reset asserted on a clock edge races the bench's sampling.
  - CONFIG is compared with the model only, not with a constant.


Three-lane derivative
---------------------

- The outline leaves about 1.2% of area inside the slot (design review, row U6). About 166 more
  scan flip-flops in the netlist would push the die over the area goal, so an RTL change to the
  derivative must be weighed against the slot.
- Setup at the slow corner is +1.071 ns, 241 ps above the 0.83 ns margin, on the SRAM reads of bank
  0, with the lanes' weighted squares next at +1.079 ns (run 061). The worst placed paths are inside
  the lanes' multipliers and the SRAM reads, as at two lanes (run 042).
- The layout stages repair transition to 0.61 ns from the gap that run 041 measured on release
  1.3's layouts, and sign-off reads 0.558 ns on the derivative (run 061). The gap was not measured
  again on the derivative's own layout.
- The routing stage's SRAM clock tuning alternated between two chains for four rounds and stopped
  at 0.488 and 0.225 ns, inside its bands (run 043). On the layout with the register port mend it
  settled after one change at 0.452 and 0.195 ns (run 061). The alternation is left as it is.
- The global route is clean only with the two west channel mouths held to 40% of cells (run 043).
  The mouths' size (40 by 80 um) was chosen once and not varied. With the register port mend, the
  routing stage's repair left one vertical gcell edge beside the east strip (at x 1,973 um, y 634
  um) a track over its adjusted capacity while Metal4 kept 10% of its tracks, and the stage
  stopped. Metal4 now keeps 5%, and the global route ends with no edge over (run 061).
- A second draw of mutants on the derivative (sign-off's mutant seed 2) leaves three survivors
  that no test at the ports or registers can catch (29 of 30 and 18 of 20): ``read_done`` in
  ``hcm_bank`` stuck at 1 or never reset, which only reloads the word that the read register
  already holds, and ``!drain`` in ``hcm_merge_seq`` stuck at 1, which moves ``merge_parity`` two
  cycles early while nothing that it selects is loaded. The two other survivors of that draw are
  caught by the derivative's added checks. The default draw catches 30 of 30 and 20 of 20.
- The derivative's RTL repeats three modules of ``rtl/`` under the same names. A chip-level
  simulation that compiles a two-lane revision's RTL beside it must rename them (integration
  notes), and this was not tried.


Single-port derivative
----------------------

- Capture is not simulated at RTL. The bank has no ``test_mode`` input and the top is shared with
  ``hcm_l3``, so ``one_port`` is disabled only by ``rst_n`` and ``scan_en``, and in capture a
  scan-loaded state can make a write meet a read on one macro, which the macro takes as a
  write-through (design review, rows W4 and X2).
- The floor of the SRAM clock advance at the fast corner (0.1 ns) equals the advance that one delay
  cell per input needs for ``A_DIN``'s sharpest edges there (0.10 ns), so an advance at the floor
  leaves that hold to the wire and the hold repair (see `SRAM clock advance of hcm_sp`_). At the slow
  corner the floor keeps 30 ps, where the two-port macro gave 50 ps.
- The one-port rule rests on the gap of 54 - 2 * CAP cycles between an event's last read and the
  first write of the event after next (see `One port per cycle`_). It holds up to 26 candidates an
  event in windows of 54 cycles, and any other window or CAP must be proved again.
- The outline leaves 2.7% of area inside the slot. About 48,600 um² more cells (5%) would take the
  die over the area goal (see `Limits of hcm_sp`_), so an RTL change to the derivative must be
  weighed against the slot.
- The derivative's layout figures in this specification come from its layout, fill and sign-off
  with the register port mend in the working build (run 061), which the release run of 1.7
  rebuilt to the same checksum and signed off (run 063). The derivations rest on its placement trial (run 054), its first layout (run 055), its room
  fill (run 059) and the kit's Liberty views.
- The room fill of ``hcm_sp``'s Metal2 and Metal3 lies along more of each wire's length than the
  bars of the other revisions. Timing with fill on the project's own extraction judges it (109 ps
  of setup on the layout of run 061, 34 ps above the 0.83 ns margin); sign-off's extraction leaves
  the fill out, as for every filled revision.
