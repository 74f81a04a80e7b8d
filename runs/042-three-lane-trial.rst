The three-lane trial: cells and setup before the floorplan
==========================================================

The derivative ``hcm_l3`` was synthesized from its own sources at three
lanes and placed on an outline drawn by the base's rule, with the base's
split of the strips (370 of 920 um east), before its floorplan was
derived. The question was whether the fit's sums, which take a fourth
operand at three lanes, or anything else, keep the slow-corner setup under
the 0.83 ns margin that the specification holds back for driver slowing.

Synthesis
---------

``make l3-synth`` at ``LANES=3``, SEED_KEEP and revision 1 written in::

   l3-synth: 45217 cells, 9527 flip-flops

against the plan's estimate of about 46,000 cells and the cell ceiling of
92,000. The base (35,186 cells, 7,939 flip-flops) grows by 10,031 cells
and 1,588 flip-flops. The third lane's multipliers and the 24-entry
arrival lists, kill vectors and emit buffers take most of it.

Setup of the placed trial
-------------------------

The placement stage's report times the ``func`` mode at the slow corner
with ideal clocks, scan flip-flops, clock gates, 5% OCV and 250 ps of
setup uncertainty, after the stage's own setup repair. ``make l3-paths``
lists the worst endpoints of the ``clk`` group and each unit's worst
slack. The same report on the base's placed layout of release 1.3 is
given beside it.

=================  ==============  =========================  ==========================
Unit               Base, placed    Trial (strips 605 / 407    Derivative floorplan
                                   um, run 042)               (563 / 449 um, run 043)
=================  ==============  =========================  ==========================
filter             +0.803 ns       +0.744 ns                  +0.767 ns
bank read data     +0.830 ns       +0.830 ns                  +0.832 ns
merge_seq          +0.946 ns       +0.860 ns                  +0.876 ns
emit               +1.301 ns       +0.954 ns                  +1.186 ns
input_stage        +1.757 ns       +1.292 ns                  +1.339 ns
bank_writer        +1.774 ns       +1.848 ns                  +1.386 ns
compare            +1.445 ns       +2.062 ns                  +1.409 ns
=================  ==============  =========================  ==========================

The worst paths of the trial are not the sums. They lie inside the lanes'
multipliers, the same stages as at two lanes::

   filter.gen_lane[1].lane.square_weight[2]  ->  weighted_square[21]   49 cells   +0.744
   filter.gen_lane[1].lane.operand_phi[1]    ->  product_p[28]         42 cells   +0.761
   filter.gen_lane[1].lane.operand_radius[2] ->  negated_residual[22]  47 cells   +0.781
   filter.gen_lane[2].lane.operand_phi[1]    ->  product_q[27]         43 cells   +0.781

The sums with their fourth operand read +0.894 ns (``partial_q`` and
``curvature``) and +0.981 ns (``partial_p`` and ``phi0``), and the grade
after the chi-square sum +0.910 ns. In the base, the sums were the worst
paths at this stage (``partial_p[31]`` at +0.803 ns). Synthesis builds the
four-operand sums as one adder tree, so the fourth operand costs them
little, while the three lanes spread the multipliers over a wider part of
the west strip.

The trial went on through the clock tree. The clock-tree stage repaired
setup to +0.965 ns (base +0.988 ns at the same stage), and its global route
then overflowed at the corners of the bank rows (run 043).

Decision
--------

No path fails the margin after repair, so no RTL was changed: no
carry-save partial sums and no logic moved across a register. Such a
change would also add about 89 flip-flops to an outline that has about
1.2% of area left in the slot (design review, row U6). The long paths are
left to placement and sizing, and the floorplan was derived next. The
final figures are sign-off's (run 044).

Not checked: the trial's hold and transition, since its outline and strips
were replaced.
