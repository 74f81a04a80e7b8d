Corners of the hand-off timing views
====================================

A timing view written with several corners loaded can carry the slow
corner's clock-to-output in the fast view, which hides hold misses at the
chip's top level. The hand-off stage writes each Liberty view in a session
of its own, with only that corner's cell libraries and parasitics loaded
(since release 1.0). This run (commit ``d4d7902``) adds a check that holds each view to its
corner, ``scripts/liberty_corners.py``, which ``make handoff`` now runs for
every revision, and read it on the views that release 1.3's run wrote
(run 039, fresh clone of ``c7c085b``) and on the working build of run 038.

What the check asks: each view's nominal voltage and temperature are those of
its file name's corner; the three views hold the same clock-to-output arcs;
every arc's delay, at its table's first entry and at its largest, grows
strictly from fast to typical to slow.

Run 039's views, largest clock-to-output of 218 arcs (rise and fall of 109
output pins from ``clk`` or ``sc_clk``), ns:

.. list-table::
   :header-rows: 1

   * - Revision
     - fast
     - typical
     - slow
     - Check
   * - ``hcm``
     - 2.7983
     - 3.7161
     - 5.3029
     - PASS
   * - ``hcm_eco``
     - 2.7750
     - 3.6833
     - 5.2571
     - PASS
   * - ``hcm_fix``
     - 2.7980
     - 3.7157
     - 5.3023
     - PASS
   * - ``hcm_fix_eco``
     - 2.7748
     - 3.6829
     - 5.2565
     - PASS

The views of run 038's working build gave the same figures to the digits
shown. So no view of release 1.3 carries another corner's delays.

``make handoff-corners-test`` (in continuous integration) runs the check on
three small views in ``tests/cases/liberty``: the good set passes; a fast
view that carries the slow view's delays under the fast corner's name fails
with four arcs out of order; a missing view fails as unreadable::

   FAIL 4 arc delays not growing from fast to typical to slow, first: reg_ack from clk (cell_fall, first entry): fast 0.74 typ 0.52 slow 0.74
   FAIL cannot read: .../missing_fast_1p32V_m40C.lib: No such file or directory

Not done here: the views were not loaded into a chip-level timing run, and
the check reads only clock-to-output arcs, not the setup and hold arcs of
the inputs. No layout, constraint or sign-off figure changed; release 1.3
stays ``c7c085b``.
