Transition on the flow's extraction against sign-off's
=======================================================

The stepping ``hcm_fix_eco`` (B0) of release 1.3 passed the 0.75 ns
transition limit with 9 ps to spare: sign-off read 0.741 ns at
``_55149_/A`` at the slow corner. The three-lane derivative repairs to a
tighter target in its layout stages, so we measured, pin by pin, how far
sign-off's slew lies from the flow's on the same layout. All figures are
from run 041, on the layouts and sign-off folders of run 039's release
build.

Method
------

For ``hcm_fix_eco``, ``hcm_eco`` and ``hcm`` we timed the ``func`` mode at
the slow corner in openroad, one session each, on sign-off's own database
(``layout/final.odb``) and constraints, with clocks propagated. Each
layout was timed three times with a different SPEF:

- sign-off's extraction (``parasitics/slow_1p08V_125C.spef``);
- the flow's extraction as the ECO stage and ``flow/final.tcl`` judge it,
  the kit's rules read 12% higher (``final/<name>_slow.spef``);
- the same extraction before the 12% (``final/<name>.spef``), which is
  what a stage that extracts with the nominal rules sees.

Every pin's slew came from ``report_check_types -max_slew``, and for pins
at 0.4 ns and above the net's wire capacitance and the driver's slew came
from ``report_net``. On sign-off's SPEF the session gives sign-off's own
figure (0.74057 ns at ``_55149_/A``, sign-off 0.7406). As a cross-check the
ECO's database was extracted again in the layout tool with
``flow/rc.tcl`` and timed there. Its worst slew came to 0.7470 ns, and on
every switching pin at 0.5 ns and above it stayed within +3.0/-1.2 ps of
openroad's slew on the stored SPEF.

Result
------

The stepping's flow did not keep every net under 0.675 ns. Its own final
extraction read 0.747 ns, above sign-off's 0.741::

   [INFO FLW-0902] final func_slow    0 pins over a limit, worst slew 0.747 ns (limit 0.750) at _55149_/A

In round 1 the ECO stage found four nets within 10% of the limit on the
base and moved them to Metal4 and Metal5. A round either moves nets or runs
``repair_design``, so no driver was repaired. The stage then stopped,
because its exit test counts pins over the limit itself, not over 90% of
it. Three of the nets got faster. ``net4404`` (driven by ``rebuffer4404``,
an ``sg13g2_inv_1``) carried more capacitance on its new route and got
slower, and nothing repaired it afterwards. So the 66 ps
between the 0.675 ns threshold and sign-off's 0.741 ns came from the
stage's last reroute, not from extraction:

===========  =====================  =====================
Net          ``hcm`` flow /         ``hcm_eco`` flow /
             sign-off (ns)          sign-off (ns)
===========  =====================  =====================
net22055     0.727 / 0.716          0.614 / 0.606
net4404      0.682 / 0.669          0.748 / 0.738
net4406      0.672 / 0.680          0.528 / 0.517
net4408      0.679 / 0.669          0.540 / 0.533
===========  =====================  =====================

``net4404``'s wire capacitance in sign-off's extraction went from 90.7
to 102.0 fF. On ``hcm_fix_eco`` the same net reads 0.748 / 0.741 ns.

Between the flow's slow-corner extraction and sign-off's, the gap is
proportional with no bias. Sign-off reads from 4.7% less to 6.1% more
than the flow, and the median difference is -0.4 ps. The spread stays at
about ±6% from 0.3 to 0.6 ns while the largest difference in ps grows with
the slew, so a ratio describes it and a constant does not. It comes
entirely from the two extractions' net capacitance. Per pin, the ratio of
the slews follows the ratio of the total net capacitance (correlation 0.99,
capacitance ratio 0.947 to 1.057). The layout tool's timer agrees with
openroad's to 3 ps, and both sessions read the same constraints, derates
included, so propagation adds nothing to the gap.
Against the nominal extraction, sign-off reads up to 17.8% more slew
(median 9.4%).

Pins at 0.5 ns and above in either reading, sign-off's slew against the
flow's:

=============  ======  ===============  ============================  ==========================  ======================
Revision       Pins    Worst, flow /    Sign-off minus flow (ps),     Sign-off / flow, max,       Sign-off / nominal,
                       sign-off (ns)    max, 99th pct., median, min   99th pct., min              max, 99th pct., median
=============  ======  ===============  ============================  ==========================  ======================
hcm_fix_eco    1,044   0.7475 / 0.7406  +29.9, +26.1, -0.4, -26.8     1.061, 1.051, 0.953         1.178, 1.168, 1.094
hcm_eco        1,034   0.7476 / 0.7382  +29.9, +26.1, -0.4, -26.7     1.061, 1.051, 0.953         1.178, 1.168, 1.094
hcm            1,040   0.7272 / 0.7160  +30.0, +26.1, -0.4, -26.7     1.061, 1.051, 0.953         1.178, 1.168, 1.094
=============  ======  ===============  ============================  ==========================  ======================

The three layouts share nearly every net, so their figures are close to
one another and are not three independent samples. ``hcm_fix``, timed on
sign-off's and the flow's slow SPEF only, gives figures within 0.1 ps and
0.0002 of ``hcm``'s.

Repair target of the derivative
-------------------------------

A target ``T`` holds sign-off's worst slew to the largest ratio times
``T``. How large that ratio is depends on the parasitics on which the target
is last enforced:

- on the flow's slow-corner extraction, sign-off reads at most
  1.061 ``T``, and 0.66 ns gives 0.700 ns, 50 ps under the limit;
- on the nominal extraction, as the routing stage's repair on extracted
  parasitics reads it (``flow/route.tcl`` says so, and its 0.866 ns of
  setup is the figure given there for nominal wires), sign-off reads at
  most 1.178 ``T``. Then 0.66 ns gives 0.777 ns, 27 ps over the limit.

The derivative runs the base's stages, and ``flow/final.tcl`` reports
without repairing, so the second case applies. With 25 ps kept in hand,
``T`` = (0.75 - 0.025) / 1.178 = 0.615 ns. We propose 0.61 ns, which
sign-off reads as at most 0.719 ns, 31 ps under the limit. The derivative's
``FLW-0806`` line (worst slew on the slow extraction) should then read at
most 0.683 ns, since 0.725 / 1.061 = 0.683. The comment in the repair
constraints ("up to about 10%") holds for the median but not for the
worst pins.

Not checked
-----------

- The gap between global-route or placement estimates and sign-off. The
  routing stage repairs on global routes before it repairs on extracted
  parasitics, and no estimate was timed here.
- How many buffers and how much area a 0.61 ns target costs at three lanes.
- The shift and capture modes and the typical and fast corners. In
  ``func`` at the slow corner, 11,338 pins on the scan-enable and
  test-mode trees read about 0 in the layout tool's timer (a constant
  net), and sign-off times them at up to 0.519 ns. The ECO stage does not
  free ``scan_en`` (``flow/corners.tcl``), so it never judged those nets.
  The routing and clock-tree stages do, in ``shift``.
- Whether a later stage or ECO reroute can again undo a target reached
  earlier, as on ``net4404``. Only the stage that runs last can hold it.
