Content stamps updated by several makes at once
===============================================

Release 1.5's procedure, repeated from a fresh clone of ``d9bea10`` with the lock beside it and an
empty ``HOME`` (``make signoff SIGNOFF_FLAGS=--release THREADS=4``), stopped after 53 minutes in
the fill step::

   mv: cannot stat 'build/hcm/stamps/build/hcm/5_route.odb.md5.new': No such file or directory
   make[2]: *** [Makefile:56: build/hcm/stamps/build/hcm/5_route.odb.md5] Error 1
   make[1]: *** [mk/fill.mk:80: fill-hcm_fix_eco] Error 2

Started again in the same checkout, it went on from the built stages and passed. Run 051 had
passed at the first attempt because its makes happened to run in another order, so the release
did not repeat.

Cause
-----

``make -j3 fill`` runs the three ``fill-<revision>`` targets side by side, and each starts a make
of its own whose graph reaches the base's content stamps (``$(STAMPS)/%.md5: % FORCE``). Every
stamp rule wrote its checksum to ``$@.new`` and then, in a second shell, compared it with the
stamp and moved or removed it. Two makes that update one stamp at once share that file: one
moves it away before the other's ``mv``, which fails as above, or one make compares a file that
the other has only half written, finds it changed, and moves the half-written checksum into
place. The sign-off step's ``-j3`` makes and the sub-makes of the ECO, fix and derivative targets
share the same stamps, and the copies of the patched sources (``build/hcm_fix/src``,
``build/hcm_l3/src``) were rebuilt through a fixed ``.new`` folder in the same way.

The second outcome is the worse one. Three makes of one stamp at once, in a checkout of
``d9bea10`` beside a complete build of the five revisions, were started in rounds to reproduce
the failure. Within the first rounds they had written half-finished checksums into stamps
upstream of the base's routed database, found those stamps changed, and started the base's
stages again from synthesis, three makes into the same files. The rounds were stopped and the
base was rebuilt by one make; the masks check then found its routed DEF as released (below).

Fix
---

- Each make names its temporary stamp file by its own process (``$(STAMP_NEW)``, which is
  ``$@.<pid>.new``), and the rename into place is atomic. No make moves or reads another's file,
  and a stamp always holds a whole checksum, the old one or the new one. Every stamp rule of the
  Makefile and of ``mk/`` uses it.
- ``make signoff`` copies the patched sources of the fix and of both derivatives in one make
  (``fix-source l3-source sp-source``) before any makes run side by side, so that later makes find
  them current and never rebuild them.
- Each step of ``make signoff`` writes its time to ``build/hcm/logs/signoff_steps.txt``, so that a
  release run shows where its time goes.

The change touches no stage's inputs: the released layouts are rebuilt as before, and a stage
runs again only when the content of an input changes.

Check
-----

After the base had been rebuilt, ``make masks-check`` found all five routed DEFs and the three
filled GDS files as released. Then, with the fix, ten rounds of three makes of the base's
routed-database stamp at once on the working checkout gave no error in 30 makes, started no
stage and left no temporary file in the stamp folder.

What was not run
----------------

A release run from a fresh clone with the fix is recorded with the release of 1.6.
