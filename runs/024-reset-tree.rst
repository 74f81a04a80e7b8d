Reset trees from the synchronizers
==================================

Run 019 found the main reset reaching the emitter's counters through about
30 buffers that timing repair had placed, ending in ``sg13g2_buf_1`` at a
fan-out of 6 to 8. The tree stage rebuilt each reset net with the resizer's
rebuffering, and every later repair added to it. On the layout of release
1.0 the reset pins hung from 581 buffers, 534 of them ``sg13g2_buf_1``.

The reset trees are now planned by a stage of their own, ``3_2_reset``
(``flow/reset.tcl``), between placement and the clock trees. It traces each
``RESET_B`` pin back through buffers and inverters to the cell that drives
it, and keeps the roots whose driver is fed by a register, which are the
outputs of ``main_reset`` and of the register port's ``sc_reset_sync``. Tie
cells and the pins that the reset ports drive directly (the synchronizers'
own flops) are left as they are. The old buffers are removed, the pins are
clustered by place at most eight to a buffer (``sg13g2_buf_2``), those
buffers are clustered again (``sg13g2_buf_4``, then ``sg13g2_buf_8``) until
one is left, and a ``sg13g2_buf_8`` beside the synchronizer drives it.
Branches over 500 um get ``sg13g2_buf_8`` repeaters, and any buffer whose net
reads over 0.4 ns at the slow corner takes the next size up. Cells and nets
of the trees are ``dont_touch``, so no later repair rebuffers them::

   [INFO FLW-0302] reset net _10244_: 3316 reset pins, 4 levels below the synchronizer's buffer, 476 buffers
   [INFO FLW-0302] reset net _29056_: 5 reset pins, 1 levels below the synchronizer's buffer, 2 buffers
   [INFO FLW-0304] 17 repeaters on reset branches longer than 500.0 um
   [INFO FLW-0305] reset tree of _37710_: 3316 reset pins, at most 10 buffers deep
   [INFO FLW-0306] reset trees: 495 buffers, worst slew 0.366 ns at the slow corner on estimates

The figures below come from the same build and sign-off run as run 023.
Recovery and removal were read from sign-off's reports and, split by
synchronizer, with sign-off's parasitics of each corner on the final DEF.
The release 1.0 column is the layout of run 022 with its hand-off
extraction.

=============================================  ============  ============
figure                                         release 1.0   this run
=============================================  ============  ============
main reset, recovery, slow (ns)                +1.351        +4.690
main reset, recovery, fast (ns)                +5.398        +6.735
main reset, removal, slow (ns)                 +1.038        +1.600
main reset, removal, fast (ns)                 +0.405        +0.609
``sc_clk`` reset, removal, slow (ns)           +0.734        +0.890
``sc_clk`` reset, removal, fast (ns)           +0.269        +0.333
``sc_clk`` reset, recovery, slow (ns)          +23.880       +23.612
buffers on the reset nets                      581           495
buffers from synchronizer to farthest pin      about 30      10
worst slew on the trees, slow (ns)             --            0.326
=============================================  ============  ============

The deepest path runs from the synchronizer to ``emit.cnt_event`` in the
east strip through ten buffers: the one at the synchronizer, the four tree
levels and five repeaters. The worst slew on the
trees is 0.326 ns at the slow corner with sign-off's parasitics, against
0.75 ns in the ECO revision, which leaves the trees alone. Hold buffers are
0.45% of the cell area (``make hold-area``, 316 cells).

Several refinements were tried on copies of the build and dropped: clusters
not drawn across gaps of more than 100 um, buffer places moved off the
macros and their gaps, ``sg13g2_buf_16`` and repeaters every 250 or 400 um on
the upper levels, splitting nets that the largest buffer could not hold to
the aim, and twice the spacing on nets over 100 um. Each changed the
placement enough that the first global route ended one track over on a
single gcell edge (in the south channel at x 742 um, in the gap of the
bank 2 row, or at the east end of bank 2), where the routing stage stops.
With the tree nets left free instead of ``dont_touch``, the repairs added 143
buffers to them, up to 9 on one path, which is the chain this stage
replaces.

Not solved: the layout tool's crosstalk estimate reports that switching
neighbours could move ``reset_tree_0_2_46_net``, a level-2 net whose buffer
stands between the two middle bank rows, by 0.64 of the supply. The repairs would
buffer it, but the net is ``dont_touch``. Sign-off has no noise check. The
same warning named other long reset nets in every variant above, with
stronger drivers and shorter repeater spacing too, so a cure probably needs
the crossings of the bank rows led through the strips.
