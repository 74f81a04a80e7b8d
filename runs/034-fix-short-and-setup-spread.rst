The metal fix's first-route short, and the spread of its setup table
======================================================================

Two findings of release 1.2 stayed open after runs 031 and 032. The metal
fix stage's first detailed route leaves a short at the pins of
``spare_03_nor2_0`` on every build, and the fix's setup comparison reads
7,088 of 19,938 ``func`` endpoints worse than the base. Both were traced on
the release 1.2 build, copied into a build folder of its own, with the
stage's first attempt run again there (``make fix-attempt`` with an empty
avoid file, as the first round of the stage does).

The short at spare_03_nor2_0
----------------------------

The first mapping decodes address 0x01 with ``spare_03_nor2_0`` (placed at
413.28, 355.32 um, R0), a NOR of the base nets ``_08420_`` and
``net5430``. Its detailed route leaves three markers, all between the NOR's
own input and output nets, in the same 0.2 um square::

   violation type: Cut Short
   	srcs: net:fix_address_01 net:net5430
   	bbox = (415.1050, 356.9050) - (415.2950, 357.0950) on Layer Via1
   violation type: Short
   	srcs: net:fix_address_01 net:net5430
   	bbox = (415.0550, 356.8950) - (415.3450, 357.1050) on Layer Metal1
   violation type: Short
   	srcs: net:fix_address_01 net:net5430
   	bbox = (415.1000, 356.8550) - (415.3000, 357.1450) on Layer Metal2

We read the wires around the cell from the failed route, after putting the
kept wires back on their nets. Metal2 tracks lie every 0.48 um. The B pin
(414.525 to 414.860 um in x) has one track above it and the Y pin two, and
the base's Metal2 takes all three:

==========  ==================  ==========================================
Track x     Above               Taken by
==========  ==================  ==========================================
414.24 um   Y (lower leg)       ``spare_03_low_1``, the tie net of
                                ``spare_03_mux2``, Metal2 from y 355.22 to
                                362.56 um
414.72 um   B and Y             ``_01918_`` (``_28903_/X`` to three
                                gates), Metal2 from y 356.06 to 361.30 um,
                                with a Via2 at y 356.16 onto its Metal3 run
                                west
415.20 um   cell edge           free
415.68 um   the NAND2 beside    ``spare_03_high_0``, Via1 onto the B pin
                                of ``spare_03_nand2_1``, and its Metal3
                                strap along y 357.0 um over both cells
==========  ==================  ==========================================

So neither pin can be left upward on its own track. The router left both
sideways in Metal1 to the one free track at x = 415.20 um. ``net5430``
runs from B east along y 357.0 um to a ``Via1_XY`` at (415.20, 357.00) and
up in Metal2. ``fix_address_01`` runs from Y east along y 357.84 um, down
in Metal1 to the same ``Via1_XY`` at (415.20, 357.00), and down in Metal2.
Both off-pin accesses end on one via, which is the short on Metal1, Via1 and
Metal2.

None of the stage's measures reaches it. The kept nets are made special,
which holds ``_01918_`` and ``spare_03_low_1`` exactly where they block. The
neighbourhood of each used pin is freed only of nets with a Metal1 shape or
a via from Metal1 within 400 DBU of it, and both blockers have only Metal2
(and Metal3) there, so neither is freed. A kept neighbour is freed after a
pass only when a violation names it, and every marker names the two routed
nets, so passes 2 and 3 freed nothing. The release's second attempt shows
the contrast: ``spare_05_mux2`` has one closed pin (A0 under ``net13692``),
the router named ``net13692`` in a violation, it was freed and pass 2 routed
clean.

The stage now has a setting for later fixes, ``FIX_PIN_ACCESS=1``. Before
any spare is taken, it collects the Metal2 tracks above every pin that the
fix may connect (tied inputs and open outputs), marks those that another
net's Metal2 wire or via covers, and passes over a spare with two or more
pins that have no free track. A spare with one closed pin is left to the
route stage's freed neighbours. On the base, 67 spares have a closed pin and
9 have two::

   7_1_map: spare_03_nor2_0: every Metal2 track is taken above B (_01918_), Y (_01918_ spare_03_low_1)
   7_1_map: spare_24_mux2: every Metal2 track is taken above A0 (_27565_), X (net23438)
   7_1_map: 9 spares passed over for pin access, 67 with a closed pin

The others are four O21AI, two NAND2 (clusters 06 and 19) and
``spare_24_mux2``, which the release routed after freeing ``_27565_``. With
the setting, ``make build/scratch_pa/7_fix.odb FIX_BUILD=build/scratch_pa
FIX_PIN_ACCESS=1`` took ``spare_05_nor2_1`` for 0x01 and ``spare_03_mux2``
for read data bit 8, and its first attempt routed clean::

   7_2_route: pass 1, detailed route of 34 nets: 2 violations
   7_2_route: pass 2, detailed route of 35 nets: 0 violations
   7_2_route: 35 nets routed again, 7 of them neighbours: _00814_ net21754 net2483 net2508 net2589 net2594 net13692

=====================================  ===================  ===================
Metal fix stage                        ``hcm_fix``,         scratch,
                                       setting off          ``FIX_PIN_ACCESS=1``
=====================================  ===================  ===================
Attempts                               2                    1
Markers left by the first attempt      3                    0
Spare cells used, pins connected       12, 37               11, 34
Nets routed again, neighbours among    37, 8                35, 7
them
Read data bit 8 multiplexer            ``spare_24_mux2``,   ``spare_03_mux2``,
                                       105.8 um away        194.1 um away
Spare buffers                          4                    3
Worst setup on a fix net, slow corner  +1.990 ns            +2.077 ns
Worst slew on a fix net, slow corner   0.586 ns             0.586 ns
Wiring faults, antenna violations      0, 0                 0, 0
=====================================  ===================  ===================

``hcm_fix`` leaves the setting off, because its masks are released. Rebuilt
with ``make fix`` at commit ``56f0531``, which has the stage of ``3b52406``,
it failed the first attempt as before and its second attempt routed the same
37 nets. The routed
database came out byte for byte as release 1.2's (md5 ``cf30a88a``), and
the final DEF, written again by the final stage, has the md5 ``2b1b8d4c``
without its DATE line, as in release 1.2. Its setup tables, change list and
net report are the same files too.

The spread of the fix's setup table
-----------------------------------

``make fix-setup-spread`` (``scripts/setup_spread.py``) bins the slack change
of every endpoint of ``setup_base.tsv`` (the base, timed in the fix stage)
and ``setup_fix.tsv`` (the fix, timed in its final stage). The tables give
slack to 0.1 ps, so the first bin is one step of the table:

=========  =========  =====  ======  ===========  ============  ==========  ======  ======
Mode       Endpoints  Worse  0.1 ps  0.2 to 1 ps  1.1 to 10 ps  Over 10 ps  Better  Same
=========  =========  =====  ======  ===========  ============  ==========  ======  ======
func       19,938     7,088  1,626   2,694        2,481         287         2,010   10,840
shift      20,176     7,486  1,486   3,584        2,047         369         1,831   10,859
capture    20,176     7,477  1,503   3,559        2,046         369         1,870   10,829
=========  =========  =====  ======  ===========  ============  ==========  ======  ======

The losses lie in the register file and around the register port, where
the fix's nets run, and on the ``clk`` reset tree. In ``func``:

=============================  =========  =====  =================  ==========
Unit                           Endpoints  Worse  Over 10 ps         Worst
=============================  =========  =====  =================  ==========
``regfile``                    5,893      2,673  217                -533.7 ps
``regfile``, recovery          2,891      2,684  27                 -13.3 ps
``filter``                     2,513      421    23                 -172.7 ps
``gen_bank``                   937        272    5                  -78.7 ps
``input_stage``                479        250    0                  -3.6 ps
``bank_writer``                1,103      223    1                  -34.7 ps
``reg_port``                   229        56     8                  -613.9 ps
recovery in the other units    439        430    6                  -13.9 ps
the rest                       5,454      79     0                  -8.9 ps
=============================  =========  =====  =================  ==========

We found the cause by timing both layouts again with the stage's own
extraction and reading the worst path of every ``func`` endpoint in each.
Both tables were reproduced byte for byte first, so the comparison is the
one the check made. The DEFs differ in the 37 routed nets alone, wire for
wire, and a layout read back from the base's DEF gives the same per-net
capacitance as the base and moves 15 endpoints by 0.1 ps, so neither the
database round trip nor the number format explains the spread. What changed
is the extracted capacitance of 3,161 nets that the fix did not touch. Every
one of them has a wire within 5 um of one of the 37 routed nets, old or new
(3,133 within 1 um), and 535 carry a coupling capacitor to one. 335 are clock
nets. Sorting each worse endpoint by what its worst path passes, in this
order, accounts for all but two:

=================================================  =====  ================================
Worst path passes                                  Worse  Largest loss
=================================================  =====  ================================
a net whose connections the fix changed            124    -613.9 ps
a neighbour net that the fix routed again          13     -26.1 ps
an untouched net whose capacitance changed         5,403  -78.7 ps
(3,114 of them recovery checks behind the reset
tree)
only clock nets whose capacitance changed          1,546  -31.9 ps
none of these                                      2      -0.1 ps
=================================================  =====  ================================

The large losses are the fix's own loads. ``reg_port.read_data_main[8]``
now takes its data through the new multiplexer (+2.604 to +1.990 ns) and
``read_data_main[24]`` likewise (+3.056 to +2.705 ns). ``_01731_``, the
address decode that a ``sg13g2_nand3_1`` drives, gained the input of
``spare_03_buf_4`` 130 um away, and the 98 endpoints behind it lost up to
0.42 ns: the counters of groups 5 to 7 (for example ``regfile.counter[5][6]``,
+5.067 to +4.643 ns on the bounded crossing from ``request_addr[6]``) and
the MERGE clock gate's enable (+6.034 to +5.500 ns). ``_08420_`` costs
``read_data_main[18]`` 0.25 ns, ``filter.seed_line[11]`` costs one scan path
0.17 ns, and ``net5387``, the copy of write data bit 8 that now feeds
SEED_KEEP, costs 21 coefficient and weight registers up to 63 ps.

Coupling gives the rest. ``reset_repeater_8_net``, near the root of the
``clk`` reset tree, gained 0.60 fF beside ``net5387``, which costs 2,246
recovery checks 0.1 to 3.9 ps, and two reset branches beside ``fix_repeater_1``,
``fix_repeater_4`` and ``net13011`` gained 4.0 and 4.7 fF (up to 13.9 ps).
``filter.gen_lane[0].lane.weighted_square[0]`` now runs beside the rerouted
``net13011`` for longer (8.5 to 19.5 fF of coupling), so its clock-to-output
grows and the scan path into ``gen_bank[3].bank.read_data[1]`` loses
78.7 ps. Clock nets shift whole groups of registers. ``clknet_1_0_0_clk``,
one of the two first branches of the tree, lost 0.56 fF, and the gated
clock ``_01592_`` of one weight group gained 3.27 fF, which costs the scan
paths that it launches up to 32 ps. The 2,010 endpoints that improve are the same effect where an old
route of a rerouted net went away.

None of this reaches the critical paths. The two endpoints under 0.83 ns in
the base (``filter.chi_square[24]`` at +0.8085 ns and ``filter.fit_grade[3]``
at +0.8120 ns) did not change. Of the nine under 0.95 ns, three lost at most
3.4 ps (``filter.gen_lane[1].lane.weighted_square[20]``, +0.9162 to
+0.9128 ns). Every endpoint that lost more than 10 ps keeps at least
+1.487 ns.

What was not checked
--------------------

The scratch layout was only taken through the fix's own stages. It got no
sign-off run, no DRC or LVS deck, no equivalence check and no timing beyond
the fix's net report, since it serves no revision. The pin access rule looks
at Metal2 tracks alone and has met no other fix. The setup spread was traced
path by path in ``func`` only, on the flow's extraction, not sign-off's.
Hold was not compared. ``setup_spread.py`` was seen to refuse a table with an
unread line. A picture of the short was drawn but is not kept, since the
violation markers did not show in it.
