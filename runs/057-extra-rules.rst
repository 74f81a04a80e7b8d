The kit's extra DRC rules on the filled layouts
===============================================

Sign-off leaves the kit's extra DRC rules out of a ``--release`` of over 10,000 cells, so releases
1.5 and earlier never ran them on a filled layout; the own fill deck ran in their place on the fill.
Sign-off's DRC was run once on each filled layout with them, outside ``make signoff``, each run
into its own folder and at two cores, without the release bars, which is how a run keeps them::

   signoff run signoff/hcm_eco.toml -D base=build/hcm -D eco=build/hcm_eco --only drc \
     --out build/signoff/hcm_eco_extra -j 2

and the same for ``hcm_fix_eco`` (``-D fix=... -D step=...``), ``hcm_l3`` (``-D l3=...``) and
``hcm_sp`` (``-D sp=...``). The filled GDS files of ``hcm_eco``, ``hcm_fix_eco`` and ``hcm_l3``
carry release 1.5's checksums (``signoff/masks.txt``); ``hcm_sp``'s is the layout of run 056.

Result
------

=================  ======================================  ===========  ==============  ==========
Revision           DRC with the extra rules                DRC time     Wall time       Peak memory
=================  ======================================  ===========  ==============  ==========
``hcm_eco``        PASS, 3 of 3 items                      5,688 s      1 h 35 min      10.5 GB
``hcm_fix_eco``    PASS, 3 of 3 items                      5,798 s      1 h 37 min      10.6 GB
``hcm_l3``         PASS, 3 of 3 items                      6,577 s      1 h 50 min      12.4 GB
``hcm_sp``         PASS, 3 of 3 items                      5,615 s      (not timed)     (not read)
=================  ======================================  ===========  ==============  ==========

Each run printed the same two notes::

   PASS  drc          3 of 3 items passed, 5615 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The extra rules (292 of the deck's 862) run on one core and took most of each run's time (5,302
to 6,292 s). To see that they read the fill, the extra deck was run alone on four crops of the
filled ``hcm_eco``: it found nothing inside the crops, flagged the fill that the crop's edge cut,
and gave one ``M2Fil.b`` marker for a Metal2 fill bar copied 0.30 um from another. No rule of the kit, extra rules
included, found anything on the four filled layouts, so no fix followed, and the fill checksums
of the three released filled revisions stay as released. The macros are black boxes to the deck, as in every sign-off run.

What was not run
----------------

The density rules are not part of these runs; the density configurations run them (runs 051 and
056).
