Density of release 1.4
======================

Release 1.4's five routed layouts (``build/<revision>/final``, as the release run 045 built them
from ``f635da8``) were given to sign-off's DRC with the kit's density rules, each through a
configuration that includes the revision's own and sets ``decks.density``
(``signoff/<revision>_density.toml``), run as ``signoff run ... --only drc --out
build/signoff/measure/<revision> -j 3``, all five side by side.

The density deck ran to its end on all five (926 to 1,183 s). The deck's global figures, in
percent of the die:

===========  =====  =======  ======  ======  ======  ======  ======  =========  =========
Revision     Activ  GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
===========  =====  =======  ======  ======  ======  ======  ======  =========  =========
hcm          34.29  24.46    26.56   17.08   20.52   19.00   8.51    11.07      0.00
hcm_fix      34.29  24.46    26.56   17.08   20.53   19.01   8.51    11.07      0.00
hcm_eco      34.29  24.46    26.56   17.08   20.51   19.00   8.52    11.07      0.00
hcm_fix_eco  34.29  24.46    26.56   17.08   20.51   19.01   8.52    11.07      0.00
hcm_l3       34.50  24.17    26.96   16.64   19.94   18.29   8.24    11.12      0.00
Bounds       35-55  15 min   35-60   35-60   35-60   35-60   35-60   25-70      25-70
===========  =====  =======  ======  ======  ======  ======  ======  =========  =========

Every revision breaks ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c`` and ``TM2.c`` (the global
minimums) and the window minimum of Metal1 to Metal5. The deck lists the 800 um windows under 25%:

==========================  ====  ====  ====  ====  ====  =====
Revision                    M1    M2    M3    M4    M5    Total
==========================  ====  ====  ====  ====  ====  =====
hcm, hcm_fix, hcm_eco,      2     20    11    14    20    67
hcm_fix_eco
hcm_l3                      3     24    17    21    24    89
==========================  ====  ====  ====  ====  ====  =====

The deck prints windows only where they break a rule, so the lowest window of every layer comes
from ``scripts/density_windows.py`` on the same GDS files, with the deck's window placement (800
um, stepping by 400 um, last row and column on the top and right edges):

=========  ======================  ======================
Layer      ``hcm`` (and the other  ``hcm_l3``
           two-lane revisions)
=========  ======================  ======================
Activ      33.16 to 37.21          32.87 to 36.61
GatPoly    21.39 to 26.37          21.43 to 26.30
Metal1     24.04 to 32.19          24.06 to 31.11
Metal2     11.79 to 23.71          12.38 to 23.40
Metal3     13.93 to 28.94          14.36 to 28.32
Metal4     11.73 to 26.91          11.73 to 26.63
Metal5     5.32 to 12.55           5.17 to 12.08
TopMetal1  10.80 to 11.43          10.80 to 11.43
=========  ======================  ======================

The own figures agree with the deck's global ones within 0.04 points. Worst window, and worst
margin, is Metal5 in every revision (5.3% against 25%).

What failed or was not judged
-----------------------------

These runs were not releases, so sign-off also ran the kit's extra rules. On ``hcm`` and
``hcm_fix_eco`` one part of them (``extra0``) was killed for memory after about 53 minutes, while
five runs and two timing runs shared the machine, and their DRC ended in an error. Their density
deck had finished before. The other three DRC runs failed on the density rules alone. The extra
rules were not run again, since the release run does not run them, and the density
configurations since leave them out (``decks.extra_rules = false``).

