Timing with fill
================

``make fill-timing`` extracts each filled layout in five states and times it in every mode with the
revision's sign-off constraints (specification, section "Timing with fill"). It was first run on
``hcm_eco`` with the test fill of run 047, then with the fill stage's own fill, in three rounds.

Engines
-------

On the same unfilled layout of ``hcm_eco`` the script gave, with OpenROAD, sign-off's figures to
the digit (setup +1.0041 ns, hold +0.0375 ns, transition 0.7382 ns at ``_55149_/A``). With the
router it gave setup +0.8967 ns (0.107 ns lower), hold +0.0351 ns and transition 0.7471 ns (9 ps
higher). The router's figures equal the ECO stage's own final figures, so the gap lies in the two
extractions and timers. Only the router reads floating fill, and its pre-fill transition already
lies 2.9 ps from the limit, so its states with fill are judged by their change added to OpenROAD's
figure without fill.

Rounds
------

The test fill of run 047 put squares 0.6 um beside and under ``net4404``. The router then read
0.7894 ns on its load pins with the fill floating, and OpenROAD 0.8097 ns with it grounded: the
fill that V2 of the design review warned of.

The first fill of the stage kept 2.0 um from ``net4404`` on its layer and 0.6 um around its
footprint on the next layers, as for every net with little margin:

============================  =========  =========  =========
``_55149_/A``, slow corner    No fill    Floating   Grounded
============================  =========  =========  =========
Router                        0.7471     0.7649     0.8087
As judged / OpenROAD          0.7382     0.7560     0.7932
============================  =========  =========  =========

The fill beside and above the net, though 0.6 um off its edges, still added 4.7% of capacitance
grounded, against 1.6% of margin. The nets near the transition limit (four in each two-lane
revision) then got a corridor free of fill, 3 um around their footprint on every layer. The same
net read 0.7482 and 0.7483 ns on the router, 0.7393 ns as judged floating and 0.7395 ns grounded
in OpenROAD. The corridor costs each layer less than 0.01 points of density.

Results
-------

With the fill of run 048 every state of every revision meets its limits (``make fill-timing``,
worst of the three modes):

=================================  ===========  ===============  ==========
Figure and state                   ``hcm_eco``  ``hcm_fix_eco``  ``hcm_l3``
=================================  ===========  ===============  ==========
Setup, no fill                     +1.0041      +1.0041          +0.9850
Setup, floating (judged)           +0.9903      +0.9903          +0.9725
Setup, grounded                    +0.9696      +0.9696          +0.9246
Hold at 60 ps, no fill             +0.0375      +0.0375          +0.0425
Hold, floating (judged)            +0.0399      +0.0394          +0.0434
Hold, grounded                     +0.0398      +0.0395          +0.0430
Transition, no fill                0.7382       0.7406           0.5318
Transition, floating (judged)      0.7393       0.7417           0.5406
Transition, grounded               0.7395       0.7418           0.5447
=================================  ===========  ===============  ==========

In the two-lane revisions the worst setup endpoints stay those of release 1.4 in every state
(``filter.gen_lane[0].lane.negated_residual[21]``, ``filter.fit_grade[3]`` and the lanes'
``weighted_square`` bits), and grounded fill takes about 35 ps from them. In ``hcm_l3`` grounded
fill moves the worst endpoint to the merge sequencer: ``merge_seq.oldest_backward[19]`` falls from
+1.058 to +0.925 ns (133 ps), where the floating fill takes 28 ps. Its path crosses the east strip
in long wires, which the fill beside and above them loads. The lanes' ``negated_residual`` bits,
worst without fill, lose about 20 ps. The worst transition pins are the loads of ``net4404`` in the
two-lane revisions and ``_39377_/B1`` in ``hcm_l3``, as without fill. The full tables, with the ten worst
endpoints and pins of each state before and after fill, are written to
``build/<revision>/fill/timing/table.txt`` by each run.

What was not checked
--------------------

Neither engine models floating fill that couples two switching nets, and the router's floating
model is its own. The grounded state bounds both from above for setup and transition. Hold is
judged in both states and moves by less than 5 ps. The static drop is sign-off's on the filled
database (run 050).
