The 'tool:' rows tried again
============================

The three rows of ``signoff/pending`` whose reason starts with 'tool:' (``rule/TM2.c`` under
``hcm_eco_density``, ``hcm_fix_eco_density`` and ``hcm_l3_density``) were tried again on main at
``fcfc2f9``, whose layouts are release 1.5's. The sign-off command was version 1.6d, as in runs
050 and 051.

What was run
------------

Each density configuration was run with DRC alone, at four threads, the three side by side, each
into its own folder under ``build/signoff/retry/``::

   signoff run signoff/hcm_eco_density.toml -D base=build/hcm -D eco=build/hcm_eco \
     --only drc --out build/signoff/retry/hcm_eco_density -j 4

and the same for ``hcm_fix_eco_density`` (``-D fix=... -D step=...``) and ``hcm_l3_density``
(``-D l3=...``). The filled GDS files that they read carry release 1.5's checksums
(``b215a7ff...``, ``853f7c70...`` and ``ac9629cf...`` in ``signoff/masks.txt``).

Result
------

===========================  =======================================  ==========
Configuration                DRC                                      Time
===========================  =======================================  ==========
``hcm_eco_density``          OPEN, 4 of 5 items passed, ``TM2.c``     766 s
``hcm_fix_eco_density``      OPEN, 4 of 5 items passed, ``TM2.c``     766 s
``hcm_l3_density``           OPEN, 4 of 5 items passed, ``TM2.c``     885 s
===========================  =======================================  ==========

In each, the kit's main and density decks (590 rules) and the own fill deck (21 rules) passed,
the GDS held the database's cells and wires, and the one failing item was the deck's global
minimum on TopMetal2::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at
   (1163.76, 831.60) in hcm [open: tool: the kit's density deck holds TopMetal2 ...]

So the command still holds a block to the chip's minimum on a layer that the chip owns, and the
three rows stay as they are. The times are about half of run 050's, since nothing else ran on the
machine.

What was not run
----------------

The main configurations were not run again; their verdicts stand from run 051. The kit's extra
rules were not run, as in every run at this size.
