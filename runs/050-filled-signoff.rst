Sign-off of the filled revisions
================================

The filled layouts of run 048 were given to sign-off in the working build, at four threads each,
with the release bars on the main configurations and, for each filled revision, its density
configuration with DRC alone (``--only drc``, its own ``--out``, no release bars).

Density configurations
----------------------

All three ran the kit's main deck, the density deck and the own fill deck (21 rules), and left one
item open, ``TM2.c``, under its 'tool:' row::

   OPEN  drc          4 of 5 items passed, 1278 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at
           (1163.76, 831.60) in hcm [open: tool: the kit's density deck holds TopMetal2 ...]
   SIGNOFF PARTIAL hcm_eco_density (not signed off): 0 passed; open: drc; ...

``hcm_fix_eco_density`` took 1,244 s and ``hcm_l3_density`` 2,008 s, most of it in the density
deck's window rules on the filled layout. The GDS held the database's cells and wires
(``gds/cells``, ``gds/wires``), and every other density rule passed. The deck's global figures:

=========  ============  ===============  ============
Layer      ``hcm_eco``   ``hcm_fix_eco``  ``hcm_l3``
=========  ============  ===============  ============
Activ      36.49         36.49            36.68
GatPoly    24.39         24.39            24.11
Metal1     37.11         37.11            36.98
Metal2     36.86         36.87            35.42
Metal3     37.60         37.60            36.22
Metal4     37.45         37.45            36.09
Metal5     39.68         39.68            38.67
TopMetal1  28.03         28.04            28.20
TopMetal2  0.00          0.00             0.00
=========  ============  ===============  ============

``make density-report`` gives the same figures within 0.03 points, its lowest windows (all on
Metal2) at 28.59, 28.60 and 27.65%, and each layer's density along each edge (integration notes).

Main configurations
-------------------

=================================  ===========  ===============  ===================
Figure                             ``hcm_eco``  ``hcm_fix_eco``  ``hcm_l3``
=================================  ===========  ===============  ===================
Verdict, with the release bars     PASS (31)    PASS (31)        PASS (30)
Setup, ``func``, slow corner       +1.004 ns    +1.004 ns        +0.985 ns
Hold at 60 ps, fast corner         +0.037 ns    +0.037 ns        +0.052 ns
Power on the workload              18.00 mW     18.00 mW         26.45 mW
Static drop                        0.047%       0.047%           0.045%
Changed cells of the ECO           0.0021%      0.0021%          (not an ECO)
DRC, LVS, routing                  pass         pass             pass
=================================  ===========  ===============  ===================

Sign-off's timing does not read the fill, so its setup, hold and transition equal release 1.4's.
The decap cells add 0.02 mW to the power of the two-lane revisions (17.98 mW before, 26.43 mW of
``hcm_l3``) and leave their static drop as it was. That of ``hcm_l3`` fell from 0.053% to 0.045%.
A decap cell's Metal1 plates join the rails of its row, which is the likely cause; it was not
analysed further. Sign-off counts no decap cell among the ECO's changed cells, since they
carry no signal pin. LVS passed with the 55,250 decap cells of the database and with the Activ
fill, drawn outside every cell, left floating. The routing check traced every metal fill shape of
the DEF for shorts.

The ``hcm_eco`` run here judged the fill of an earlier round, before the Metal3 bars were spaced
and before the corridor of the transition nets, and the release run (051) judges the final fill
of all three.
