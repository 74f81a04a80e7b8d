The stepping hcm_fix_eco, first builds
======================================

``hcm_fix_eco`` (B0) is the ECO stage of ``hcm_eco`` run on the routed
database of ``hcm_fix`` (A1), under the fix's constraints with 60 ps of hold
uncertainty and a 0.75 ns transition limit. It was built four times on the
release 1.2 databases of A0 and A1 before it ran clean. Each attempt found
a trap of A1's database, which its routing stage writes from DEF.

Attempts
--------

==  ================================  ==============================================  ====================================
#   What the stage did                What happened                                   What followed
==  ================================  ==============================================  ====================================
1   ``global_route`` of every net     "Routed nets: 0", zero demand on every layer,   The router passes over nets that
    before the rounds                 overflow check passed; round 1 warned that      have wires (finding T6). A check
                                      43,861 nets had wires and no global route;      that passes by construction is no
                                      fill stopped at ``FILLER_0_0/VDD``              check.
2   Every wire taken off its net,     46,833 nets routed, one Metal2 gcell edge at    A fresh route ignores the wires and
    ``global_route``, wires put back  (540.0, 1051.2) um one track over the           would stop every round; the wires
                                      capacity (``bank_writer.bank_write_data[8]``    there are clean. Dropped.
                                      and 12 more)
3   The base's guides read for the    36 nets left without a guide: reading guides    Write the database's own guides
    46,797 nets without one           replaces those of every net                     first and read both together
4   Own and base guides together,     0 nets without a guide, complete route and      Clean
    supply rules given again          round 1 within the capacity
==  ================================  ==============================================  ====================================

The lost supply rules (attempt 1) and the lost do-not-touch marks are
finding T7. A1's database has no global connection rule, so the stage gives
the grid stage's five rules again before fill. It also has no do-not-touch
mark, so the stage marks the 826 spare cells whose inputs all sit on ties,
with their tie nets (``FLW-0917``). The reset trees stay unmarked. No repair
reaches them: the worst reset net's slew is 0.326 ns, and a net is moved up
only above 0.675 ns.

The guides come from ``flow/guides.tcl``, which writes the guides of A0's
``6_final.odb``, and ``flow/eco_guides.tcl``, which the stage and the
overflow bad case both read. Lines of attempt 4::

   [INFO FLW-0916] 46797 routed nets have no global route
   [INFO FLW-0918] 46797 nets take their guides from build/hcm_fix_eco/base.guide, 0 are left without
   [INFO FLW-0701] global route, every net, before the repair: 0 gcell edges over the adjusted capacity, 0 short of tracks
   [INFO FLW-0915] round 1: 4 nets near a limit kept on Metal4 and Metal5
   [INFO FLW-0907] round 1: 6 nets routed again
   [INFO FLW-0701] global route, ECO round 1: 0 gcell edges over the adjusted capacity, 0 short of tracks
   [INFO FLW-0913] resized: 1 cells (0.00% of 46832)

On A0 the stage finds every routed net guided ("0 routed nets have no
global route"), so ``hcm_eco`` takes no guides from elsewhere.

Setup below the margin
----------------------

The repair now starts when a mode's slow-corner setup on the flow's
extraction is under 0.83 ns, and aims at 0.88 ns (finding T3). On both ECO
revisions the flow reads +0.808 ns at ``filter.chi_square[24]``, so one
round resized ``rebuffer22271`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` on
the chi-square sum's path. No round warned of setup left under the margin
(``FLW-0920``).

================================  ===============  ===============
Figure                            A1 under the     B0
                                  ECO figures
================================  ===============  ===============
Flow setup, ``func``, slow        +0.808 ns        +0.898 ns
Sign-off setup, ``func``, slow    +0.921 ns        +1.004 ns
Sign-off hold, fast, 60 ps        (not run)        +0.037 ns
Worst transition, slow corner     0.727 ns (flow)  0.741 ns (sign-off)
Cells added, resized, moved       --               0, 1, 0
Nets routed again (sign-off)      --               15
Hold buffers                      0.63%            0.63%
Power on the workload             17.981 mW        17.981 mW
================================  ===============  ===============

The setup comparison against A1 (``make stepping-setup``) reads 1,951
``func`` endpoints worse, none newly under 0.83 ns and none under it and
worse. The largest loss is 63 ps, at the scan data pin of
``gen_bank[3].bank.read_data[35]``, and the SRAMs' ``A_DIN[31]`` pins lose
31 to 34 ps. 410 endpoints lose under 0.1 ps, 752 under 1 ps, 778 under
10 ps and 11 more.

Sign-off and own checks
-----------------------

Sign-off of ``hcm_fix_eco`` at the ECO limits passed every check but the
record, which had no row yet for the new configuration (finding T8)::

   SIGNOFF FAIL hcm_fix_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``hcm_eco`` failed the record too, on ``eco_changed_cells_percent``: 0.0021
against 0 recorded, with a tolerance of 2% of 0. Both are recorded in run
038. The own checks of B0 passed: no cell added or moved and one resized
against the 5% limit, the setup comparison, hold buffers at 0.63%, the
chains element by element as in A1, the free spares (824 of 836 unchanged,
12 used), the route check, scan shift and the three captures on B0's
netlist (0 wrong, cluster 29 found used), and the netlist proof of B0
against A1.

What is thin
------------

The worst transition is 0.741 ns against the 0.75 ns limit, at
``_55149_/A`` in both ECO revisions, so the stepping has 9 ps to spare.
The ECO changed one cell, so the netlist proof has met a real ECO of one
resized buffer only, and the generated edits of run 035 stand for larger
ones.
