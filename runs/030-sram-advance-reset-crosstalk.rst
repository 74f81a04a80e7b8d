SRAM clock advance and crosstalk on the reset trees
===================================================

Release 1.1 left two figures at the edge. The SRAM clock advance was 0.31 ns
at the slow corner against a band of 0.3 to 0.6 ns, and the router's
crosstalk estimate put reset-tree nets at 0.63 to 0.69 of the supply, which
no sign-off check covers.

SRAM clock advance
------------------

The routing stage now sets the advance again after detailed routing, on
extracted wires read as sign-off reads them (12% more capacitance at the
slow corner, 12% less at the fast one). Each round times the trunk and root
drivers at three sizes and the chain's stages as buffers or delay cells, and
keeps the mix whose worse corner lies nearest the middle of its band. On the
layout of run 031 it took two rounds::

   [INFO FLW-0716] extracted, set: SRAM clock 0.453 ns ahead of the launching registers at the slow corner, 0.196 ns at the fast one, chain of 5 sg13g2_buf_2, drivers sg13g2_buf_4 sg13g2_buf_8

The clock report on sign-off's extraction of run 031 gives the mean advance of each macro clock
pin over the registers that it captures from and launches to:

==========================  ==============  ==============  =============
Corner                      Band            Release 1.1     Release 1.2
==========================  ==============  ==============  =============
Slow                        0.3 to 0.6 ns   0.31 to 0.37    0.41 to 0.52
Fast                        0.1 to 0.3 ns   0.11 to 0.13    0.18 to 0.25
==========================  ==============  ==============  =============

Hold into the SRAMs keeps 0.304 ns at the slow corner and 0.117 ns at the
fast one (final stage).

Crosstalk on the reset trees
----------------------------

In release 1.1 the reset trees were clustered over the whole core, so
branches to the bank rows ran through the narrow gaps between the rows and
beside the read-data and scan nets there for hundreds of microns. The reset
stage now builds the trees region by region, each channel fed from its mouth
in the synchronizer's strip, so that no reset net crosses a bank row, and
the global route keeps 5% of Metal5 for the detailed router. The routing
stage lists every net ahead of a set or reset pin that the estimate flags
(``make reset-crosstalk``), and ``make reset-crosstalk-list`` gives the same
list on another routed layout. Release 1.1 was rebuilt to GDS from a fresh
clone of ``61cd303`` for this, and sign-off's extraction of it was taken
with ``signoff run --only parasitics``.

====================== ============ ============= ==========================
Net                    Layout       Router's      Coupling share, router /
                                    estimate      sign-off slow extraction
====================== ============ ============= ==========================
reset_tree_0_2_38_net  release 1.1  0.63          0.52 / 0.03 (3.5 of 130.6 fF)
reset_tree_0_3_6_net   release 1.1  0.63          0.53 / 0.00 (1.3 of 275.3 fF)
none                   release 1.2  0 nets flagged
====================== ============ ============= ==========================

The release 1.1 layout rebuilt here flags two nets, not the six that its
earlier builds reported, since the estimate names nets by their neighbours'
switching and the list varies with the routing. The router's extraction
with coupling pairs gives them about half their capacitance to neighbours,
while sign-off's extraction gives 1 to 3%. The two extractions differ in how
they split coupling from ground capacitance, and we have not traced which
one is right. Neither is a noise analysis, which no check of this project
or of sign-off makes. In release 1.2 no net is flagged, so no net is listed
in the README.

The trees now have 511 buffers, at most 12 deep, with a worst slew of
0.326 ns. Recovery keeps 4.602 ns at the slow corner and removal 0.347 ns at
the fast one (final stage of run 031).
