Sign-off of the derivative hcm_l3
=================================

The routed derivative of run 043 was given to the sign-off command twice
with ``signoff/hcm_l3.toml`` at four threads, on the same layout.

Attempt 1
---------

The first run passed 28 checks and failed two::

   ERROR gatesim      12 of 13 items passed, 2521 s
           error synth/build: the design's files: there is no file build/hcm_l3/src/rtl/hcm_defaults_pkg.sv
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hcm_l3: run once with --record, and commit it

The patched copy of the sources in ``build/hcm_l3/src`` was being made again
(``make l3-source``, with the same content) while the gate-level simulation
of the synthesized netlist started, so that one build found the copy
missing. The eleven gate-level runs of the final netlist passed from all
four start states. No row of ``hcm_l3`` existed in ``runs/signoff.csv``
yet. A separate gate-level run on the same netlists later passed 24 of 24
items. The record run below read a copy of the sources that nothing else
touched (``-D l3=build/hcm_l3_rec``, with the routed DEF, GDS and synthesis
netlist of ``build/hcm_l3``).

Attempt 2, with --record
------------------------

The second run wrote the derivative's 16 main figures into
``runs/signoff.csv`` and passed every other check::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hcm_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Gate-level simulation passed this time on both netlists. The figures equal
those of attempt 1, since the layout is the same. The testbench's two
added checks (``hcm_l3/tb.patch``) came after this run, and the release
run (045) runs them.

Figures
-------

Sign-off's figures of the layout (both attempts alike):

======================================  ===================================================
Figure                                  ``hcm_l3``
======================================  ===================================================
Setup, ``func``, slow corner            +0.985 ns (own goal 0.83 ns), ``filter.gen_lane[0]``
                                        ``.lane.operand_radius[3]`` to ``negated_residual[22]``
Setup, ``shift`` and ``capture``        +2.371 ns
Hold, every mode, fast corner           +0.052 ns at 60 ps of uncertainty
Recovery, removal, slow corner          +4.497 ns, +0.842 ns
Worst transition, slow corner           0.532 ns at ``_39377_/B1`` (limit 0.75 ns)
Clock skew, port skew, insertion        0.156 ns, 0.055 ns, 1.824 ns mean
Power on the workload, typical corner   26.43 mW: clock 6.87, flip-flops 9.94, logic 8.19,
                                        SRAM 1.42 mW
Static drop                             0.053% on VDD (0.641 mV), 0.034% on VSS
Die                                     2,432.64 x 1,738.80 um, 4,229,874 um²
Cells                                   45,217 synthesized (9,527 flip-flops), 62,039 placed,
                                        1,121,793 um² of cells
Workload                                139 cycles of latency, 54 cycles an event, 24
                                        candidates an event
Coverage, mutants                       100% of lines, 99.4% of branches; 30 of 30 and 20 of 20
DRC, LVS, antennas, router              0, 0, 0, 0
======================================  ===================================================

The goals on die width, height and area, the workload and the setup margin
all passed. The worst setup path is inside a lane's residual stage, as in
the trial placement (run 042), and the fit's sums are not near it.

Own checks
----------

``make l3-own-checks`` and ``make l3-four-state`` on the same layout:

- Floorplan: 52.01% starting utilization, aspect 1.400, strips 563.52 and
  448.94 um (east share 0.44), eight chains of 1,202 to 1,203 flip-flops
  (0.08%) with three lockup latches, 46 spare clusters, farthest cell
  187.6 um from a cluster.
- Scan shift: 0 of 8 chains wrong after 1,459 cycles at 40 ns. Capture with
  both clocks, ``clk`` alone and ``sc_clk`` alone: 0 places wrong, 0 of 92
  spare flip-flops wrong.
- Hold buffers: 828 cells, 8,568 um², 0.76% of the cell area (limit 8%).
- Clock report: ``clk`` 9,447 sinks, 1.749 to 1.905 ns at the slow corner
  (skew 0.156 ns); the SRAM clocks 0.45 to 0.58 ns ahead of the registers
  around them at the slow corner and 0.21 to 0.28 ns at the fast one.
- Reset crosstalk: no net flagged by the router's estimate.
- Four-state: 0 unknown control outputs on the RTL and on the synthesized
  netlist with the patched testbench.
- Hand-off: every view names ``hcm_l3``, the merge with ``hcm``'s GDS has
  no structure of one name drawn twice, the Liberty views hold their corners
  (largest clock-to-output 3.197, 3.958 and 5.261 ns fast, typical and
  slow), the LEF matches the DEF's outline and 384 pins, and the renamed GDS
  equals the signed-off one apart from the names.

The constraints set no limit on clock-path transition, so no own check of
the tree's pin slews applies. Sign-off's clock check read at most 65 ps at
the typical corner.
