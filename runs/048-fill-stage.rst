Fill stage: patterns, clearances and Activ
==========================================

The fill stage (``flow/fill.py``) was developed on release 1.4's routed ``hcm_eco`` and then run on
``hcm_fix_eco`` and ``hcm_l3``. Each idea was judged by its density on the layer, computed by the
stage and then by ``scripts/density_windows.py`` on the merged GDS. A fill of one revision takes
12 to 16 minutes, most of it in Metal1 and Metal2.

Activ
-----

Outside the cells, inside the 3 um band and 1.1 um from every cell outline, ``hcm_eco`` has 82,796
um² of room when via structures count as cells and 99,425 um² when they do not (design review, row
V9). Squares of 2.0 um at a pitch of 2.6 um filled 22,800 um² of the first, and squares of 1.2 um on
two grids 37,145 um² of the second, which brings Activ from 34.25% to 35.2%, short of the aim. Of
the filler cells, 79,539 have filler neighbours on both sides and no routed Metal1 within 0.3 um.
An exchange of 30% of them gave 35.92%, of 35% (27,625 cells, 55,250 decap cells) 36.46%.

=========================  ============  ===============  ============
Activ                      ``hcm_eco``   ``hcm_fix_eco``  ``hcm_l3``
=========================  ============  ===============  ============
Drawn                      34.25%        34.25%           34.47%
Fill outside the cells     37,145 um²    37,145 um²       43,040 um²
Decap cells (exchanges)    55,250        55,252           56,202
                           (27,625)      (27,626)         (28,101)
With fill                  36.46%        36.46%           36.65%
=========================  ============  ===============  ============

Metal
-----

The first patterns were squares of 2.0 um at a pitch of 3.0 um with 1.0 um from all other metal,
which gave Metal2 25.0%, Metal4 26.7% and Metal5 22.7% on ``hcm_eco``. Metal5 was held down by
the block's supply pins on TopMetal1, which cover the straps end to end and had been taken as
signal pins on every layer. With only the signal pins kept out, Metal5 reached 44%.

Metal2 is the limit. Its room is narrow channels between vertical wires. With the kit's least
spacing (0.42 um), squares of 2.0 um reached 33.5% (without the clearances of the listed nets),
bars of 1.0 by 3.0 um along the routing direction 35.7%, and the same bars on five grids offset by
one or two tracks 36.7%. With 0.6 um the bars on five grids gave 34.5%, under the bound. So Metal2
keeps 0.42 um, and the bars are 1.0 by 4.0 um, which keep every shape at 4 um² or more and filled
better than 1.0 by 3.0 (35.21% against 34.89% with the clearances).

The clearances of the listed nets cost Metal2 most on ``hcm_l3``, which has 2,848 clock nets. With
clock nets 0.6 um further off, Metal2 of ``hcm_l3`` was 34.54%, under the bound. Without the setup
nets' clearance it was 34.64%, with clock nets at the distance of other metal 35.41%. Nine grids in
place of four gave 34.47% and 34.36%, since the later grids then find less room. Clock nets on
Metal2 therefore keep the distance of other metal, and Metal2 of ``hcm_l3`` stays 0.41 points
above its bound and 0.59 under the aim, which is listed in ``signoff/pending``.

On Metal3 the first bars, 4.0 by 1.0 um at a pitch of 1.26 um, stood 0.26 um apart, under the kit's
0.42 um (design review, row V5). At a pitch of 1.42 um with 0.6 um from other metal, Metal3 of
``hcm_l3`` reached 35.28% on two grids, 35.39% on four and 35.59% with bars of 4.5 by 1.5 um. With
0.5 um from other metal on four grids it reached 36.22%, which was kept.

Metal1 fill lies between the rails of each row, over the filler cells and the core margin. Bars of
2.7 by 1.5 um gave ``hcm_eco`` 35.97%, and 2.7 by 1.8 um, 0.77 um from the rails, 37.09%.

Results
-------

Global density with fill, in percent, from ``scripts/density_windows.py`` on the filled GDS:

=========  ============  ===============  ============  ==========
Layer      ``hcm_eco``   ``hcm_fix_eco``  ``hcm_l3``    Bounds
=========  ============  ===============  ============  ==========
Activ      36.46         36.46            36.65         35 to 55
GatPoly    24.39         24.39            24.11         15 or more
Metal1     37.09         37.09            36.96         35 to 60
Metal2     36.86         36.87            35.41         35 to 60
Metal3     37.60         37.60            36.22         35 to 60
Metal4     37.45         37.45            36.09         35 to 60
Metal5     39.68         39.68            38.67         35 to 60
TopMetal1  28.03         28.04            28.20         25 to 70
=========  ============  ===============  ============  ==========

The lowest 800 um window is Metal2's in all three (28.59, 28.60 and 27.65%), 25% being the bound.
The fill band check passes on all three (943,710, 943,606 and 996,806 fill shapes). Each filled
GDS rebuilt from the same inputs gave the same bytes.

Not done
--------

GatPoly is not filled, since it is 9 points above its bound. The windows' upper bounds were not
approached (46% at most). Metal4 of ``hcm_l3`` is 0.09 points above the aim, and more grids were
not tried there.
