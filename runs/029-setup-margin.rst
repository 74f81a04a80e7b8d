Setup of the base with spare cells
==================================

The first full layout with the spare cells and the new reset trees (commit
``bfb76ef``) reached GDS, but its final stage read +0.691 ns of setup at the
slow corner on the flow's extraction scaled by 1.12, and sign-off's timing
(``signoff run --only timing``) read +0.803 ns, under the specification's
+0.83 ns. Release 1.1 had +0.920 ns on the same path group.

The worst path is the chi-square sum of the filter, as in release 1.1, but
it starts with a chain of three repair buffers, the last a ``sg13g2_buf_1``
that drives 66 fF at a slew of 0.42 ns::

   0.070    0.347    2.549 ^ filter.chi_square[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.160    0.173    2.721 v rebuffer22264/Y (sg13g2_inv_2)
   0.135    0.173    2.894 ^ rebuffer22263/Y (sg13g2_inv_2)
   0.421    0.437    3.331 ^ rebuffer3563/X (sg13g2_buf_1)
   ...
   0.089    0.184    9.197 ^ filter.chi_square[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                     0.691   slack (MET)

The routing stage's last repair works on extracted wires with the kit's
nominal rules and aimed at 0.85 ns. It read +0.866 ns there, and sign-off,
which takes the capacitance 12% higher at the slow corner, read 0.063 ns
less. The margin of that repair is now 0.95 ns (commit ``3026ede``). The
repair at global route keeps 0.85 ns, since 0.95 ns there overflowed the
first global route in run 026.

===============================  ===============  ===============
Figure, slow corner, ``func``    Margin 0.85 ns   Margin 0.95 ns
===============================  ===============  ===============
Repair on nominal extraction     +0.866 ns        +0.967 ns
Final stage, scaled by 1.12      +0.691 ns        +0.808 ns
Sign-off                         +0.803 ns        +0.921 ns
Hold, fast corner, sign-off      +0.057 ns        +0.057 ns
Cell area, routed                891,658 um2      891,665 um2
===============================  ===============  ===============

The detailed route stayed clean (0 violations, 0 antenna violations) and the
SRAM clock advance came out the same. The sign-off figures of the second
column are those of the full run of ``hcm`` on commit ``3026ede``'s layout,
which passed every check but the record, and of run 031.
