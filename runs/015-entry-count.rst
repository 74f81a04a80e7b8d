Entry count from the lane count
===============================

At two lanes the input stage caps an event at 16 candidates, but the bank
writer, merge sequencer, comparator array and emitter each kept 24 entries.
Slots 16 to 23 of both arrival lists, their valid and turn flags, both kill
vectors, the comparator entries and both emit buffers could never be
written. Two mutants of run 012 survived there for that reason. The entry
count is now derived once in ``hcm`` (16 at two lanes, 24 at three and
six) and passed down, with 4-bit indices and 5-bit counts at two lanes. The
bank record keeps its 5-bit arrival index, zero-extended on write. The
change is row C4 of the design review.

Synthesis at two lanes, counted as the ``lanes`` target counts::

   before  LANES=2 cells 40748 flip-flops 9290
   after   LANES=2 cells 35645 flip-flops 7975

=====================================  ============  ============
figure                                 before        after
=====================================  ============  ============
cells after synthesis                  40,748        35,645
flip-flops                             9,290         7,975
clock gates                            228           196
standard-cell area, synthesis (um2)    766,835       663,735
die at 52% starting utilization (um)   2400.96 x     2330.88 x
                                       1716.12       1666.98
die area (um2)                         4,120,335     3,885,530
=====================================  ============  ============

Of the 1,315 flip-flops, 1,040 were in the emit buffers, 208 in the cells
and patterns of the arrival lists and 16 each in the valid flags, turn flags
and kill vectors. The netlists at three and six lanes are unchanged (46,189
and 61,429 cells). The testbench passed all eleven runs unchanged, with
the same logs as before, and also at three and six lanes in a copy with the
default changed. Coverage stayed at 100% of lines and 99.4% of branches.

Mutants: 29 of 30 and 20 of 20 are caught. The one survivor sticks bit 3 of
``current_count`` at 1 in ``current_count >= 16`` of the input stage. The
count never exceeds 16, and every value from 0 to 15 stays below 16 with
bit 3 set, so the mutant is equivalent to the design and no test can catch
it. It is listed here rather than given a test.

The floorplan derives the outline from the synthesized area, so the die
shrank with the cells. The outline goal (at most 4,121,000 um2) holds.
