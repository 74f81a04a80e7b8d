Via resistance in every stage
=============================

The platform's ``setRC.tcl`` gives every via from Metal1 up 2 ohm, a tenth
of the 20 ohm in the technology LEF, and both the estimates and the flow's
own extraction take the value from there. Run 014 found a net that the flow
read at 0.486 ns and sign-off at 0.864 ns for that reason, and only the ECO
stage set the LEF's values back. That code now lives in ``flow/rc.tcl``,
which every stage sources in place of ``setRC.tcl`` (floorplan to final, the
ECO stage and the hand-off views), and the ECO stage has no copy of its own.

The base was built with it from synthesis (``make final gds``, 8 threads),
and ``signoff run signoff/hcm.toml --only slack,electrical --out
build/signoff/flow-slack`` passed (28 and 57 items, 111 s). The final
stage now also prints its worst slew at each corner::

   [INFO FLW-0502] final func_slow    setup   0.759 ns TNS     0.000 ns, hold   0.220 ns TNS     0.000 ns
   [INFO FLW-0502] final func_fast    setup   2.181 ns TNS     0.000 ns, hold   0.065 ns TNS     0.000 ns
   [INFO FLW-0806] func_slow worst slew 0.310 ns (limit 0.595) at gen_bank[1].bank.high_half.sram/B_ADDR[4]
   figures: period_ns=8.316 setup_slack_ns=0.86461 hold_slack_ns=0.061604

To see the change alone, the final stage was also run on the routed
database of release 1.0 (run 022), once with the old scripts and once with
``flow/rc.tcl``, and set against that release's sign-off. Worst slew is the
pin with the least slew slack, as both report it.

============================================  =========  =========  =========  =========  =========
figure, func mode                             release    release    release    new        new
                                              old flow   new flow   sign-off   flow       sign-off
============================================  =========  =========  =========  =========  =========
setup WNS, slow (ns)                          +0.963     +0.954     +1.051     +0.759     +0.865
hold WNS, slow (ns)                           +0.233     +0.229     +0.219     +0.220     +0.213
hold WNS, fast (ns)                           +0.047     +0.028     +0.035     +0.065     +0.062
worst slew, slow (ns)                         0.777      0.779      0.775      0.310      0.314
============================================  =========  =========  =========  =========  =========

On the new layout the final stage is within 3 ps of sign-off on hold at
the fast corner, 7 ps at the slow one, and 4 ps on the worst slew. Hold at
the fast corner was 12 ps optimistic with the old via values and is now
slightly pessimistic. Setup stays about 0.1 ns pessimistic on both layouts,
with or without the change. On the worst path (``filter.gen_lane[0].lane``
to ``weighted_square[21]``) clock arrivals agree within 10 ps, and the data
path reads 6.95 ns in the flow against 6.80 ns at sign-off, which points at
the final stage's own extraction and its 12% capacitance scaling rather than
at the vias. That offset is not resolved here.

The via values matter most for the estimates before routing, which steer
repair, the clock trees and the SRAM branch: with them the SRAM clock
advance read 0.444 ns on global routes and 0.507 ns in the final stage, and
sign-off's extraction gives 0.47 to 0.56 ns (run 025).
