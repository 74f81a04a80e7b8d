Netlist proof of a timing ECO against its starting netlist
==========================================================

The ECO revision of release 1.3 runs the timing ECO on the routed database of
``hcm_fix``, and its netlist has to be proved against the final netlist of
``hcm_fix``, from which it may differ only by sizing and buffers. The ECO's
proof against the RTL cannot do this. Under the base's synthesis hints it
fails on SEED_KEEP, and against the patched RTL it is the proof that stayed
undecided at 900 s in run 031.

``make netlist-equivalence REFERENCE=... NETLIST=...`` compares the two
netlists directly. Both are read with the slow-corner Liberty, the SRAM
macros are compared at their pins, and every flip-flop, latch and clock gate
of one is paired with the instance of the same name in the other, with all
of its pins compared (D, scan data and enable, clock, reset). Since the claim
holds from any state, no reset is named, and scan and ``test_mode`` stay free
so that the chains are part of the proof. The routed netlists hold no fill,
decap, tap or antenna cells (checked on all three), so nothing is taken out.

Runs
----

All runs used the netlists of the release 1.2 build on commit ``b466a8a``,
with 4 threads and the 900 s budget. Each compares 43,646 points: 109
outputs, 2,496 SRAM pins and 41,041 pins of 8,329 paired flip-flops,
latches and clock gates. Time and memory are the checker's own figures.

=================================  ============  ==============  ======  ======  =======
Netlist                            Against       Verdict         Status  Time    Memory
=================================  ============  ==============  ======  ======  =======
``hcm_eco``                        ``hcm``       equivalent      0       1.4 s   227 MB
``hcm_fix``                        ``hcm_fix``   equivalent      0       1.5 s   235 MB
``hcm_eco``, 1,985 cells edited    ``hcm``       equivalent      0       1.2 s   241 MB
``hcm_eco``, one NAND2 a NOR2      ``hcm``       not equivalent  1       2.8 s   210 MB
``hcm_fix``                        ``hcm``       not equivalent  1       2.2 s   252 MB
=================================  ============  ==============  ======  ======  =======

The first row is the pair that exists with the same relation as the new
revision, but it proves little about sizing: the release 1.2 ECO changed no
cell, and ``hcm_eco.v`` is byte for byte ``hcm.v``. The third row stands in
for a real ECO. ``tests/cases/netlist_resize_buffer.py`` gives 1,191 gates
another drive strength, puts 595 buffers on driver outputs and 199 delay
cells ahead of flip-flop D pins, about 4% of the 46,832 cells, and the proof
passed as quickly.

The last row is a check of the check. The metal fix is a real change of
function, and the proof finds it at six points, all of them in the fix's
logic::

   points that differ, with registers paired by name or behaviour (6): filter.cnt_drop_seed$_DFF_PP0_:data,
     filter.fit_valid$_DFF_PP0_:data, reg_port.read_data_main[24]$_DFF_P_:data,
     reg_port.read_data_main[8]$_DFF_P_:data, spare_29_dff_1:data, spare_29_gate:input

The bad case
------------

``make netlist-equivalence-test`` runs the third and fourth rows. The fourth
is a copy of the ECO netlist in which ``tests/cases/netlist_one_gate.awk``
makes the first NAND2 outside the spare clusters (``_28705_``, driving
``_01720_``) a NOR2 on the same pins. The proof ended with a counterexample in
one frame, 98 differing points, the first 16 of them D pins of
``reg_port.read_data_main``, and named the changed cell first::

   diagnosis: suspect: _28705_ (sg13g2_nor2_1) net _01720_, should be the golden's _01720_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)
   netlist proof: NOT-EQUIVALENT, 43646 points, 3 s, 210 MB
   netlist-equivalence-test: proved with the ECO edits, and the changed gate found

The target passes only when the bad copy ends with status 1, which the
script gives only for a difference whose report holds the values of the
counterexample. A run that is undecided, over its budget, refused or stopped
ends with status 2, and the target then fails. With the budget set to 1 s the
same bad copy ended undecided with status 2, as it should.

Three more copies were run by hand and are not kept in make. Swapping the
scan data inputs of two flip-flops failed at both flip-flops, moving one
flip-flop to the leaf of another clock gate failed on its clock pin, and
moving one to another leaf buffer of the same clock was proved equal.

Not checked
-----------

The ECO of release 1.3 does not exist yet, so the proof has not run on it.
The memory and time above come from a netlist that differs from its reference
by generated edits, and the real ECO's edits may be spread differently. The
counterexample was not replayed in the simulator. The control rule is a
best-effort guard and no clock-crossing check, and timing is not part of the
claim.
