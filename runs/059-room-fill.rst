Room fill on Metal2 and Metal3 of hcm_sp
========================================

After four attempts with bars and squares (run 056), Metal2 and Metal3 of ``hcm_sp`` stayed at
30.87% and 31.37% with fill, under the kit's global minimum of 35%, and two windows of Metal2 under
25%. This run measured where the room lay on the filled layout of run 056, changed the fill of
those two layers, and judged the result in the working build at commit ``c0c9b70``.

Where the room lay
------------------

Metal2 and Metal3 of the filled GDS were measured in tiles of 100 um with KLayout (wiring, pins
and fill merged). Over the cell strips the tiles read 15 to 34%, most of them 19 to 25%; over the
macro column 25 to 48%; over the free ends of the east strip 43 to 58%. The macros' own layouts
carry 37.1% of Metal2 and 40.5% of Metal3, so the shortfall lay over the cells. In two windows of
100 um over the cells, the room where fill of the kit's least width fits (1.0 um wide, 0.42 um
from the wiring, found by opening the free area) was far larger than what the bars filled:

==========================  ==========  ==================  ===============  ==================
Window (lower left, um)     Layer       Wiring and pins     Room for fill    Bars (run 056)
==========================  ==========  ==================  ===============  ==================
(300, 700), west strip      Metal2      9.0%                48.2%            16.0%
(300, 700), west strip      Metal3      10.3%               50.5%            17.7%
(1800, 700), east strip     Metal2      7.8%                56.2%            24.0%
(1800, 700), east strip     Metal3      12.3%               40.6%            14.4%
==========================  ==========  ==================  ===============  ==================

Over the cells the wiring leaves room, but the pin access and the short wires cut it into pieces
shorter than a 4 um bar or off the pattern's grid, and a 1 um square of the fourth attempt keeps
the fill spacing on all four sides.

The room fill
-------------

``flow/fill.py`` gained a room fill that a layer's settings may name (``room_fill_<layer>
PITCH``), after its pattern or, with ``pattern_<layer> none``, in its place: the room that the
pattern leaves, drawn in by half the fill spacing, cut by slots of 0.42 um on a grid of PITCH from
the die's corner, and opened by 1.0 um. Each shape is held to the kit's least fill width (1.0 um)
and spacing (0.42 um), the 5 nm grid and right angles by KLayout's own checks, and left out if it
breaks one. No other revision's settings name a room fill, so their fill takes the same path as
before.

Trials on the same windows, then on the whole layout:

=========================================================  =========  =========  ===========
Metal2 and Metal3                                          Metal2     Metal3     Where
=========================================================  =========  =========  ===========
Bars of the fourth attempt (run 056)                       30.87%     31.37%     die
Bars, then KLayout's fill of the left room with tiles of   +4.8       +5.0       window
1 x 3, 1 x 2 and 1 x 1 um, origin per polygon                                    (300, 700)
Bars, then the room fill on a 5 um grid                    35.11%     34.78%     die
Room fill alone on a 3 um grid                             40.73%     38.36%     die
=========================================================  =========  =========  ===========

Room fill alone on a 5 um grid gave 43.9% and 51.1% in the west window but 78% on an empty tile,
over the kit's 75% for a window; on a 3 um grid it took 68.6% there, and an empty area takes at
most 74% (squares of 2.58 um on a 3 um grid; bars 62%). The last row
became the derivative's settings (``flow/hcm_sp/fill.settings``). ``make fill-hcm_sp`` on the
final layout of run 056 drew 863,525 um² of Metal2 in 174,323 shapes and 654,702 um² of Metal3 in
129,474, and left out 357 and 164 shapes that broke the width or spacing check, which shows the
check acting on the fill that it filters. The stage took 9 min 39 s at one core and gave the same
``fill.gds`` and DEF (md5 ``7dd65b80...`` and ``10138f0a...``) in two runs.

Judged
------

``make hcm_sp-density`` (sign-off's DRC with the kit's density rules and the own fill deck, four
cores, 1,005 s) passed every rule but ``TM2.c`` and found nothing under the three pending rows of
Metal2 and Metal3, which were removed::

   hcm_sp_density: FAIL  drc          4 of 8 items passed, 1005 s
   hcm_sp_density:         fail pending/rule/M2.j: nothing fails under the pending row hcm_sp_density:drc:rule/M2.j: remove the row
   hcm_sp_density:         fail pending/rule/M2Fil.h: nothing fails under the pending row hcm_sp_density:drc:rule/M2Fil.h: remove the row
   hcm_sp_density:         fail pending/rule/M3.j: nothing fails under the pending row hcm_sp_density:drc:rule/M3.j: remove the row
   hcm_sp_density:         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]

``scripts/density_windows.py`` on the filled layout::

   Metal2     40.73  35-60  34.84  45.20  25-75  +5.73  +9.84
   Metal3     38.36  35-60  33.79  42.66  25-75  +3.36  +8.79
   lowest margin to a bound: +1.06 points globally (Activ), +1.57 points in the windows (Metal4)

``make fill-band-check``: ``hcm_sp: PASS 809699 fill shapes, none within 3.00 um of the outline
and none on TopMetal2``. ``make fill-timing-hcm_sp``, five states, as judged:

=============================  ==============  ===============  ===============  ==========
Figure                         Without fill    Router,          Router,          Limit
                                               floating fill    grounded fill
=============================  ==============  ===============  ===============  ==========
Setup ``func``, slow           +1.2069 ns      +1.2096 ns       +1.1357 ns       +0.83 ns
Hold, fast, 60 ps (worst       +0.0535 ns      +0.0570 ns       +0.0593 ns       0
mode)
Core-net transition, slow      0.5555 ns       0.5727 ns        0.5823 ns        0.75 ns
=============================  ==============  ===============  ===============  ==========

Sign-off's engine with grounded fill read +1.1514 ns, +0.0559 ns (shift) and 0.5821 ns. Against
the bars (run 056: +1.193 ns, +0.055 ns, 0.575 ns) the room fill costs 57 ps of setup and 7 ps of
transition; every state is within its limits.

The kit's extra rules, among them the least fill width and fill-to-fill spacing (``M2Fil.a1``,
``M2Fil.b``, ``M3Fil.a1``, ``M3Fil.b``), were run once more on the new filled layout, as in run 057,
beside the fill timing and the release run::

   signoff run signoff/hcm_sp.toml -D sp=build/hcm_sp --only drc --out build/signoff/hcm_sp_extra2 -j 2
   PASS  drc          3 of 3 items passed, 5148 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Sign-off's routing and LVS checks were run on it too, since the DEF now carries the room fill as
abutting rectangles (``--only routing,lvs``, four cores): routing PASS, 6 of 6 items, 620 s, and
LVS PASS, 10 of 10 items, 744 s.

What was not run here
---------------------

The main sign-off of ``hcm_sp`` on the new fill, its hand-off views and the check tests ran in the
release run of 1.6 (run 060), not in this one.
