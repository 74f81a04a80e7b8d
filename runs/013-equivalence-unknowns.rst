Unknowns in the equivalence reference
=====================================

The equivalence check of the placed netlist (``make equivalence``) takes the
unknowns of the reference as don't-care whenever the reference writer
reports a finding of kind x, undriven, full_case or parallel_case. On the
frozen RTL of commit ``923cb1c``, and again on ``d252d4c``, which derives the
entry count from ``LANES``, the findings hold exactly one such entry. It is of
kind x and points at constants in the flattened top ``hcm``. The reference
holds four all-x constants, and each is the default arm of a parallel
multiplexer with a hold multiplexer behind it::

   \$pmux #(.S_WIDTH(32'd2), .WIDTH(32'd2)) _4300_ (
     .A(2'bxx), .B({ 2'h1, _55_ }),
     .S({ acc_valid, \input_stage.too_close }), .Y(_56_));
   \$mux #(.WIDTH(32'd2)) _4301_ (
     .A(\input_stage.since ), .B(_56_), .S(_54_), .Y(_57_));

Here ``_54_`` is the OR of ``acc_valid`` and ``input_stage.too_close``, so
the x arm is never selected. The four constants come from three if/else-if
chains that hold a register when neither condition is true and whose two
conditions exclude each other. The writer builds such a chain as one
parallel multiplexer with an x default and selects the hold value behind it
by the OR of the same two conditions. Chains whose conditions can overlap,
such as ``oldest`` and ``issued`` in the merge sequencer, come out as nested
multiplexers with no x.

=============================  ===============================  ==============================  ====
Register in the reference      RTL lines at ``d252d4c``         Conditions                      Bits
=============================  ===============================  ==============================  ====
``input_stage.since``          ``hcm_input.sv`` 123 to 127      ``accept``, ``too_close``       2
``merge_seq.oldest_backward``  ``hcm_merge_seq.sv`` 263 to 269  ``!running``, ``oldest_final``  44
``merge_seq.next_backward``    ``hcm_merge_seq.sv`` 263 to 269  ``!running``, ``oldest_final``  44
``emit.position``              ``hcm_emit.sv`` 142 to 146       ``at_end``, ``pass``            5
=============================  ===============================  ==============================  ====

At ``923cb1c`` the same chains start at lines 122, 261 and 139. The
conditions exclude each other because ``accept`` needs ``!too_close``,
``oldest_final`` needs ``running``, and ``at_end`` needs
``position == count_now`` where ``pass`` needs the opposite. No RTL line
leaves a value open. The RTL assigns no x, both of its case statements have
a default, the findings name no undriven net, and the 25 indexed
part-selects of the reference stay within their vectors at two lanes.
Written on its own, each unit gives the x finding only for the input stage,
the merge sequencer and the emitter. A copy of the RTL with the three chains
written as nested conditional expressions gives no x finding at all.

The check then ran with the unknowns of the reference kept free, so that
the netlist has to agree whatever an x holds, on 4 threads. The compare
points are the 101 outputs, the 2,496 macro pins and the next state of 684
registers of the reference (588 at ``d252d4c``).

=======================================  ==========  ==========  ======  =====
Reference and netlist                    Unknowns    Verdict     Points  Time
=======================================  ==========  ==========  ======  =====
``923cb1c``, its placed netlist          free        equivalent  3,281   17 s
``d252d4c``, its placed netlist          free        equivalent  3,185   14 s
``d252d4c``, its placed netlist          don't-care  equivalent  3,185   14 s
``d252d4c``, a later placement           free        equivalent  3,185   16 s
``923cb1c`` with the chains rewritten    free        equivalent  3,281   18 s
``923cb1c``, x put into a reachable arm  don't-care  equivalent  3,281   16 s
``923cb1c``, x put into a reachable arm  free        no answer   none    851 s
=======================================  ==========  ==========  ======  =====

The last two rows are a check of the check. In a copy of the reference the
arm of the ``since`` chain that adds one was replaced by x, so the x is read
whenever a candidate comes too close. Don't-care passed it. With free
unknowns the run did not pass. It ended without an answer at the budget and
named the data pins of ``input_stage.since`` and an open bit of the
reference as the likely cause.

No RTL change is needed, and the limit of the reference writer is described
in the tool notes. Don't-care lets nothing through today, but it would hide
an x that a later RTL change leaves open, and the sign-off command does not
cover that case either. Its netlist check compares the final netlist with
the synthesis netlist register by register, and its RTL check matches an X
of the RTL with either value. Since the proof holds with the unknowns free,
the equivalence script now keeps them free in every run.

Not checked here: registers are compared free, not paired, and the reference
holds 8,179 stores against 8,174 or 8,175 in the netlist (9,522 against
9,521 at ``923cb1c``), which was not looked into. The netlists at
``d252d4c`` are placements of the main build with the east-strip fence and
with flow changes that were not yet committed. The routed netlist was not
run.
