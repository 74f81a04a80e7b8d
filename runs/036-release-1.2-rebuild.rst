Release 1.2 rebuilt from its own commit
=======================================

Release 1.3 must leave ``hcm`` (A0) and ``hcm_fix`` (A1) as they were taped
out, and a released commit must be provable from a clone of its own, with
the limits that it carries. We cloned commit ``37b3b8c`` into a folder with
no lock beside it, linked ``build/`` nowhere (the build stayed inside the
clone) and ran ``make signoff SIGNOFF_FLAGS=--release THREADS=4``, as run
032 did. The machine was shared with the first builds and sign-off runs of
the stepping, so the run took 44 minutes.

The layouts
-----------

Both released layouts came out as in run 032. The checksums are md5 sums of
the routed DEF with any DATE line left out (the flow writes none)::

   8842eaf9e8a8ce82711724dd57d72838  build/hcm/final/hcm.def          (run 032: the same)
   2b1b8d4cc608ebd5be3edf60f0072067  build/hcm_fix/final/hcm_fix.def  (run 032: the same)

The metal fix stage behaved as before: its first attempt failed at the
short by ``spare_03_nor2_0`` (run 034 gives the cause), and the second
routed clean. These checksums now stand in ``signoff/masks.txt``, which
``make masks-check`` holds every later build to.

Sign-off
--------

With no lock folder beside the clone, the lock check reads N/A (its note
says that nothing was compared), and the release bars accept that. ``hcm`` and ``hcm_eco`` passed::

   hcm: SIGNOFF PASS hcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The sign-off run of ``hcm_fix`` was killed by the kernel's out-of-memory
killer after its second ``equiv`` step (a 7.0 GB process), because the
stepping's and the ECO's sign-off runs of release 1.3 were running beside
the three of this rebuild. We ran ``make fix-signoff
SIGNOFF_FLAGS=--release THREADS=4`` again in the same clone on its own
build, which stamps left untouched::

   SIGNOFF PASS hcm_fix: 30 passed; not applicable: lock, rebuilt, levels, faults

That run ended with exit 0 in 24 min 9 s, its own checks of the fix
included.

The own checks of all three passed, and the hand-off views of all three
were written. Release 1.3's ``make signoff`` now runs three sign-off runs
side by side, not four.

Not checked here
----------------

The release 1.1 and 1.0 commits were not rebuilt in this release.
