Sign-off of the single-port derivative
======================================

The layout of run 055 was filled, timed with its fill, recorded and signed off in the working
build at eight threads: ``make fill-hcm_sp``, ``make fill-timing-hcm_sp``, ``make
hcm_sp-density``, ``signoff run signoff/hcm_sp.toml --record`` with every check but DRC (its
figures are in ``runs/signoff.csv``), and ``make sp-signoff SIGNOFF_FLAGS=--release``, which runs
sign-off with the release bars, writes the hand-off views and runs the own checks and the
four-state simulation.

First sign-off
--------------

The first layout of run 055 (attempt 15) read +0.829 ns of setup at the slow corner, 1 ps under the
0.83 ns goal, on the merge sequencer's read enables (``merge_parity`` through 34 gates, many of them
the router's repair buffers, to ``bank_read_en[1]``). The flow's repair on extracted wires had
aimed at 0.95 ns on nominal wires, and the derivative's nets between the strips are longer than the
base's, so sign-off read them 0.12 ns slower than the flow's aim. The repair now aims at 1.10 ns
(run 055, attempt 17). That run also gave 27.0 mW and 0.04% of static drop. It was stopped in
the kit's extra DRC rules, which a run without the release bars includes, once the layout had to
change.

Fill and timing with fill
-------------------------

``make fill-hcm_sp`` drew 716,716 metal fill shapes and exchanged 16,578 filler cells for 33,156
decap cells; no net had less than 1.08 ns of setup slack, so only the clock nets kept the wider
clearance. The fill band check passed. ``make fill-timing-hcm_sp`` timed the layout in five states
on the project's own extraction; as judged against sign-off's engine, the worst of floating and
grounded fill is +1.193 ns of setup (router, grounded), +0.055 ns of hold at 60 ps (shift, sign-off's
engine, grounded) and 0.575 ns of transition, every state within its limits::

   fill_timing_check: every state within its limits, table in build/hcm_sp/fill/timing/table.txt

The densities with fill and the four attempts at Metal2 and Metal3 are in the specification,
section "Fill and density of hcm_sp". ``make hcm_sp-density`` (DRC with the kit's density rules)
failed on four rules, each now a row of ``signoff/pending``::

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Sign-off
--------

The recording run (every check but DRC, 28 passed) wrote ``hcm_sp``'s rows of ``runs/signoff.csv``.
The run with the release bars then gave::

   PASS  drc          3 of 3 items passed, 1181 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hcm_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make sp-own-checks`` and ``make sp-four-state`` on the same layout: the column check met every
target, the scan shift simulation found 0 of 8 chains wrong after 1,459 cycles, hold buffers are
661 cells and 7,541 um² (0.66%), the SRAM clock advance lies in its band at every macro at both
corners, 0 reset nets are flagged by the crosstalk estimate, and the four-state runs found no
unknown control output on the RTL or the netlist. The clock report first stopped on the
single-port macro, which has no ``B_CLK``; it now takes the ports that a macro has. ``make
sp-handoff-check`` passed (12 views named ``hcm_sp``; the merge with ``hcm``'s, the filled
``hcm_fix_eco``'s and the filled ``hcm_l3``'s GDS with 62, 63 and 63 common structures drawn alike;
218 clock-to-output arcs in corner order; the LEF's outline and 384 pins as in the DEF), and
``make sp-handoff-check-test`` saw each of its six bad cases refused, the kit's single-port macro
layout among them.

Figures against hcm_l3
----------------------

Sign-off's figures, and the own checks', of both filled derivatives; ``hcm_l3``'s from its
releases (runs 044, 050 and 051) and, for its setup paths and hold buffers, sign-off's timing and
the hold-area check of its layout run again here.

=======================================  ==========================  ==========================
Figure                                   ``hcm_l3``                  ``hcm_sp``
=======================================  ==========================  ==========================
Die                                      2,432.64 x 1,738.80 um,     2,165.28 x 1,549.80 um,
                                         4,229,874 um²               3,355,751 um² (-20.7%)
Macros                                   8 two-port 512x32,          8 single-port 256x64,
                                         1,205,201 um²               745,444 um² (-38.1%)
Cell area, routed                        1,121,793 um²               1,144,589 um² (+2.0%)
Power on the workload                    26.45 mW                    26.75 mW
Power by class: clock, flip-flops,       6.87, 9.94, 8.21, 1.42 mW   6.88, 9.89, 8.33, 1.66 mW
logic, SRAM
Worst setup path, slow corner            +0.985 ns, filter lane 0    +1.304 ns, filter lane 0
                                         residual                    residual
SRAM read path, slow corner              +1.138 ns (``B_DOUT``)      +2.290 ns (``A_DOUT``)
Hold buffers                             828 cells, 8,568 um²        661 cells, 7,541 um²
                                         (0.76%)                     (0.66%)
SRAM clock advance, slow and fast        0.45-0.58 and 0.21-0.28 ns  0.46-0.55 and 0.21-0.25 ns
Static drop                              0.045%                      0.046%
=======================================  ==========================  ==========================

The single-port macros give up a fifth of the die and more than a third of the macro area. The
SRAMs draw 0.24 mW more, the rest of the block about the same. The SRAM read path gains 1.15 ns at
sign-off, and the fit's sums stay the worst paths, as the plan expected.

What was not run
----------------

The derivative was signed off in the working build, not from a fresh clone, and release 1.6's run
of ``make signoff`` from a fresh clone was not made. The kit's extra DRC rules on ``hcm_sp``'s
filled layout are in run 057.

