Release 1.5
===========

Release 1.5 is commit ``4e40028``. It was cloned afresh into an empty folder with the lock beside
it and an empty ``HOME``, and built and signed off by ``make signoff SIGNOFF_FLAGS=--release
THREADS=4``, which ended with exit 0 in 2 h 34 min (9,217 s).

Rebuilt layouts
---------------

``make masks-check`` found the five routed DEFs equal to their release (``hcm`` and ``hcm_fix`` as
taped out, ``hcm_eco`` and ``hcm_fix_eco`` as in release 1.3, ``hcm_l3`` as in release 1.4), and the
three filled GDS files byte for byte equal to those of the working build (run 050)::

   masks-check: hcm_eco: ./build/hcm_eco/fill/hcm_eco.gds is the released layout (b215a7ff...)
   masks-check: hcm_fix_eco: ./build/hcm_fix_eco/fill/hcm_fix_eco.gds is the released layout (853f7c70...)
   masks-check: hcm_l3: ./build/hcm_l3/fill/hcm.gds is the released layout (ac9629cf...)

So the fill stage, from the same routed databases, repeats exactly, nets list and decap choice
included.

Sign-off
--------

=======================  ======================================  =========================
Configuration            Verdict                                 Figures
=======================  ======================================  =========================
``hcm``                  SIGNOFF PASS, 30 checks                 setup +0.921 ns, 17.98 mW
``hcm_fix``              SIGNOFF PASS, 31 checks                 setup +0.921 ns, 17.98 mW
``hcm_eco``              SIGNOFF PASS, 31 checks, filled         setup +1.004 ns, 18.00 mW
``hcm_fix_eco``          SIGNOFF PASS, 31 checks, filled         setup +1.004 ns, 18.00 mW
``hcm_l3``               SIGNOFF PASS, 30 checks, filled         setup +0.985 ns, 26.45 mW
``hcm_eco_density``      PARTIAL, ``TM2.c`` alone open, 1,502 s  own fill deck clean
``hcm_fix_eco_density``  PARTIAL, ``TM2.c`` alone open, 1,478 s  own fill deck clean
``hcm_l3_density``       PARTIAL, ``TM2.c`` alone open, 1,405 s  own fill deck clean
=======================  ======================================  =========================

Hold, transition, static drop, coverage and mutants read as in run 050 and release 1.4, to the
digits of the README.

Own checks
----------

``make fill-timing`` passed on all three filled revisions, and its tables equal those of run 049
line for line. ``make fill-band-check`` passed (943,710, 943,606 and 996,806 fill shapes, none in
the band or on TopMetal2). ``make density-report`` gave the same figures as run 050: least margin
+1.46 points globally (Activ) and +3.59 in the windows (Metal2) in the two-lane filled revisions,
+0.41 and +2.65 (both Metal2) in ``hcm_l3``, and 26.49 points under on Metal5 in ``hcm`` and
``hcm_fix``. Every other own check passed on all five revisions, the hand-off views of all five
were written, and the derivative's hand-off check passed, with its merge against ``hcm``'s GDS
(236 structures in both) and against the filled ``hcm_fix_eco``'s (237), each drawn alike. Every
check test saw its check refuse its bad case, the masks check a moved wire and a moved fill bar,
the band check a shape in the band, one on TopMetal2 and a GDS without fill, the timing check a
transition over its limit and a missing report, and the own fill deck three broken rules.

The metal fix's first route attempt failed and its next, passing over two spare cells, completed,
as in the release run of 1.4 (run 045). A1's DEF is the released one either way.

What was not run
----------------

Releases 1.0 to 1.4 were not rebuilt from their own commits here; the masks check holds the five
routed DEFs to their releases. The kit's extra rules were not run, as in every release of this
size; the own fill deck ran in their place on the fill.
