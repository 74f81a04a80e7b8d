Scan capture with each clock, and the used spares of hcm_fix
=============================================================

Release 1.2's scan test captured once, with ``clk`` and ``sc_clk`` pulsed
together because the testbench drove both from one signal, and judged only
the spare flip-flops (finding S11 of the design review). It also expected
the tied 0 from every ``spare_*`` flip-flop, which is wrong on ``hcm_fix``:
SEED_KEEP is ``spare_29_dff_1``, and ``spare_29_gate`` now takes the MERGE
write enable in place of ``test_mode``, so cluster 29 captures only on a
MERGE write (finding T5).

The test now shifts one pattern in three times and captures it with both
clocks, with ``clk`` alone (``sc_clk`` held low) and with ``sc_clk`` alone.
The chain query gives every chain place its clock and sorts the spares from
the netlist. A spare is free while its D is tied and no net of the design
reaches its gate's enable, and used once a fix has moved either. Then every
place is judged after each capture:

==========================  ================  ================  ================
Place                       Both clocks       ``clk`` alone     ``sc_clk`` alone
==========================  ================  ================  ================
Free spare (D tied to v)    v                 v                 holds
Used spare, gate shut       holds             holds             holds
Flip-flop on ``clk``        reference         as with both      holds
Flip-flop on ``sc_clk``     reference         holds             as with both
SRAM read register          not judged        not judged        holds
==========================  ================  ================  ================

Each spare is shifted in as the complement of what it would load, so a load
and a hold always differ. For a used spare behind a gate with a design
enable, the query loads 0 into the flip-flops that set the enable, so no
register request is pending and the capture makes no write. On ``hcm_fix``
that cone is the register port's ``request_sync.q``, ``done``,
``request_write`` and ``request_addr[7:0]``, 11 flip-flops. The D of
``spare_29_dff_1`` comes through inverters from
``reg_port.request_wdata[8]``, which is loaded so that the spare's bit is
the complement of its D. A lockup latch holds no place of its own. It is
open while ``sc_clk`` is low, so with ``sc_clk`` held it passes the held bit
of the last ``sc_clk`` flip-flop to a scan input that ``scan_en`` low
ignores, and the shift test shows that no chain is longer than its
flip-flops.

The SRAM read registers (248, found as the flip-flops that a macro output
reaches through logic or a clock gate's enable) are judged only while they
hold. The macros are no scan elements, and their outputs at a capture
depend on every access made during the shift before it. Judged like the
other ``clk`` flip-flops on the base, 35 of the 248 unloaded a different
value with ``clk`` alone than with both clocks.

Results
-------

``make scan-shift NETLIST=build/hcm/final/hcm.v`` on the routed base of
release 1.2 (A0), about 6 s::

   scan chains: 8 chains of 1003 1003 1004 1003 1003 1004 1003 1004 flip-flops, 8027 in all, 4 lockup latches
   scan places: 7947 on clk, 80 on sc_clk, 248 fed by an SRAM macro
   spare flip-flops: 88, 88 free, 0 used
   scan shift: 0 of 8 chains wrong after 1260 cycles at 40 ns
   scan capture clk+sc_clk: 0 of 88 places wrong, 0 of 88 spare flip-flops wrong, 7939 unjudged, 0 unknown in the reference
   scan capture clk: 0 of 7779 places wrong, 0 of 88 spare flip-flops wrong, 248 unjudged, 0 unknown in the reference
   scan capture sc_clk: 0 of 8027 places wrong, 0 of 88 spare flip-flops wrong, 0 unjudged, 0 unknown in the reference

``make fix-scan-shift``, part of ``make fix-checks``, on the routed
``hcm_fix`` of release 1.2 (A1)::

   spare flip-flops: 88, 86 free, 2 used
   spare_29_dff_0: used, held by spare_29_gate whose enable it shares with regfile.merge_gate.gate_cell, D tied 0
   spare_29_dff_1: used, held by spare_29_gate whose enable it shares with regfile.merge_gate.gate_cell, D from reg_port.request_wdata\[8\]$_DFF_P_
   scan capture clk+sc_clk: 0 of 88 places wrong, 0 of 88 spare flip-flops wrong, 7939 unjudged, 0 unknown in the reference
   scan capture clk: 0 of 7779 places wrong, 0 of 88 spare flip-flops wrong, 248 unjudged, 0 unknown in the reference
   scan capture sc_clk: 0 of 8027 places wrong, 0 of 88 spare flip-flops wrong, 0 unjudged, 0 unknown in the reference

The chains and their places are the same in both. Seeds 2 to 7 of the
testbench gave 0 places wrong in every case on both netlists.

=================================  ======================  ======================
Figure                             A0, ``hcm``             A1, ``hcm_fix``
=================================  ======================  ======================
Chains, flip-flops                 8, 1,003 to 1,004       8, 1,003 to 1,004
Places on ``clk``, ``sc_clk``      7,947, 80               7,947, 80
Lockup latches                     4, on ``sc_clk``        4, on ``sc_clk``
Spare flip-flops free, used        88, 0                   86, 2
Judged: both, clk, sc_clk          88, 7,779, 8,027        88, 7,779, 8,027
Places wrong                       0, 0, 0                 0, 0, 0
=================================  ======================  ======================

Before this run the base gave ``scan capture: 0 of 88 spare flip-flops
wrong`` from one capture with both clocks, and the same test would have
reported both flip-flops of cluster 29 on ``hcm_fix``.

Bad cases
---------

``make scan-capture-test``, which ``make ci-checks`` runs on the placed
netlist, writes two copies that the check must refuse, each with exactly
the free spares wrong and no other place. On ``build/hcm/3_place.v``::

   gate_low: scan capture clk+sc_clk: 88 of 88 places wrong, 88 of 88 spare flip-flops wrong, 7939 unjudged, 0 unknown in the reference
   gate_low: scan capture clk: 88 of 7779 places wrong, 88 of 88 spare flip-flops wrong, 248 unjudged, 0 unknown in the reference
   gate_low: scan capture sc_clk: 0 of 8027 places wrong, 0 of 88 spare flip-flops wrong, 0 unjudged, 0 unknown in the reference
   gate_sc_clk: scan capture clk+sc_clk: 0 of 88 places wrong, 0 of 88 spare flip-flops wrong, 7939 unjudged, 0 unknown in the reference
   gate_sc_clk: scan capture clk: 88 of 7779 places wrong, 88 of 88 spare flip-flops wrong, 248 unjudged, 0 unknown in the reference
   gate_sc_clk: scan capture sc_clk: 88 of 8027 places wrong, 88 of 88 spare flip-flops wrong, 0 unjudged, 0 unknown in the reference

``gate_low`` puts every spare gate's enable on its cluster's tie-low net,
which fails the two cases that pulse ``clk``. ``gate_sc_clk`` moves every
spare gate's clock pin to ``sc_clk``, which the capture with both clocks
cannot see and both single-clock cases fail. Copies of the routed A0 and A1
netlists are refused alike. On A1, ``gate_low`` leaves 87 free spares, all
wrong, because ``spare_29_dff_1`` keeps its design D, and ``gate_sc_clk``
finds the 86 free spares wrong while the used two hold either way.

``make scan-used-test`` on A1, run by ``make fix-check-tests``, inverts the
enable of the gates that the query reports as used (``spare_29_gate``). The
gate then opens in capture, and the check finds ``spare_29_dff_0`` and
``spare_29_dff_1`` loaded, 2 of 88 spares wrong with ``clk``, none with
``sc_clk`` alone. On A0 the target fails, as it must, because no spare is
used.

Release 1.2's bad copy wrote each gate's enable as ``spare_NN_low``, a net
that does not exist, so its enables were floating rather than tied low. It
still failed, and ``gate_low`` now ties them to ``spare_NN_low_0``.

What was not checked
--------------------

B0 (``hcm_fix_eco``) is not built yet. ``make scan-shift
NETLIST=build/hcm_fix_eco/final/hcm_fix_eco.v
CHECKS=build/hcm_fix_eco/checks`` or ``make fix-scan-shift FIX_NETLIST=...``
runs it, and today fails because the netlist is missing.

A flip-flop's clock is read from the netlist, so a functional flip-flop
moved to the other clock is judged by its new clock. Only the spares are
held to the design's ``clk``. The capture with both clocks judges nothing
but the spares, since the test has no model of the logic, and the
single-clock cases compare against it. A used spare whose D comes from the
design while its gate's enable stays on a tie or on ``test_mode`` is judged
like any ``clk`` flip-flop, so a gate tied shut there is not seen. A stuck-at-0 on a free spare's D
still reads as a good tied 0. The scan-used bad case needs a netlist with a
used spare, so continuous integration, which has only the placed base, does
not run it.
