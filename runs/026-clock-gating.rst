Clock gating for power, and the sign-off of release 1.1
=======================================================

Release 1.0 drew 28.54 mW on the workload (run 022), 85% more than the
specification's new limit of 24.2 mW allows. ``make power-report`` on run
022 showed where: 8.15 mW in 1,540 flip-flops on the free clock, of which the
SRAM read registers (1.26 mW), the candidate register (1.02 mW), the event
counters (0.89 mW) and the merge and comparator registers took most, 1.48 mW
in the emit buffers, whose clocks ran in 0.7% of the cycles but whose D pins
toggled in 13.6%, and 2.52 mW in the macros, read for every neighbour inside
the array. The clock-gating plan was reviewed before the RTL changed
(findings P1 to P7 of the design review), and the RTL then gated every such
group by its own load enable and read only present neighbours.

Synthesis of the whole block, before (commit ``4089410``) and after
(``fb27235``)::

   release 1.0: 35,653 cells, 7,975 flip-flops, 196 clock gates, area 1,868,936 um2
   release 1.1: 35,194 cells, 7,939 flip-flops, 254 clock gates, area 1,864,018 um2

The area includes the 1,205,201 um2 of the macros, so the cells shrank from
663,735 to 658,817 um2. The read-cycle copies of the forward locations in the
merge sequencer went, and the hold multiplexers of the counters and stages
that now have a gate.

The bench passed all eleven runs on every step, with the survivor cycles
unchanged (latency 118, 54 cycles and 16 candidates per event). Coverage
stayed at 100% of lines and 99.4% of branches, and mutants at 29 of 30 and
20 of 20. The survivor is the one of run 015, bit 3 of ``current_count`` in
``current_count >= 16`` of the input stage, which is equivalent to the
design because the count never exceeds 16. ``make four-state`` found no
unknown control output on the RTL and the netlist.

First layouts
-------------

The gated RTL on release 1.0's flow signed off at 17.55 mW with +0.896 ns of
setup (development run, no record). On the flow of runs 023 to 025 the final
stage read +0.810 ns, under the specification's 0.83 ns. The worst paths were
the fit's sums (``product_p`` to ``phi0`` and ``partial_p``), and the repairs
aimed only 0.1 ns past zero. Setup repair at 0.95 ns then overflowed two
gcell edges of the first global route by one track each, at the east and
west mouths of the north channel, among read-data and reset-tree nets: the
repair also worked on the 248 SRAM read paths, which sit at 0.9 to 1.0 ns and
cannot gain from sizing. At 0.85 ns the read paths are left alone, the route
has no edge over, and the final stage reads +0.828 ns, sign-off +0.920 ns.

The tree builder balances the gated read registers with the free ones, so
the SRAM clock advance held when it was still set against the read and the
launching registers together (finding P2). It is now set against the
launching registers alone, 0.5 ns on global routes, since those read the
register tree about 0.1 ns later than the extraction (2.13 against 2.00 ns).
The chain came out the same, with the same layout.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``fb27235``, 32 minutes on
8 threads a revision::

   hcm: SIGNOFF PASS hcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   scan shift: 0 of 8 chains wrong after 1249 cycles at 40 ns
   four-state rtl: 0 unknown control outputs in 40347 clk and 13421 sc_clk cycles after reset
   four-state netlist: 0 unknown control outputs in 40347 clk and 13421 sc_clk cycles after reset
   clock_report: slow corner, every figure within its bounds
   clock_report: fast corner, every figure within its bounds
   eco-equivalence: proved

=========================================  ================  ================
figure                                     release 1.0       this run
=========================================  ================  ================
power on the workload, mW                  28.543            17.962
clock network, mW                          7.008             5.312
flip-flops and latches, mW                 13.334            6.956
combinational logic, mW                    5.682             5.023
macros, mW                                 2.519             0.672
setup, slow corner, ns                     +1.051            +0.920
hold, fast corner, ns (ECO at 60 ps)       +0.035 (+0.015)   +0.059 (+0.049)
``clk`` insertion delay, slow, mean ns     1.765             1.988
``clk`` skew, slow / fast, ns              0.234 / 0.082     0.157 / 0.065
SRAM advance over launching registers, ns  0.41-0.50         0.31-0.37
hold buffers                               0.47%             0.68%
cell area, um2                             878,785           881,328
die, um                                    2330.88 x         2327.52 x
                                           1666.98           1663.20
IR drop                                    0.050%            0.040%
ECO: cells changed                         0                 29 (0.06%)
=========================================  ================  ================

The ECO added 24 cells and resized 5, hold buffers for the extra 20 ps among
them, routed its nets again with no gcell edge over in its incremental global
routes, and left no setup endpoint newly failing. Its worst transition is
0.665 ns against 0.75 ns.

The final stage against sign-off on this layout: setup +0.828 against
+0.920 ns, hold at the fast corner +0.056 against +0.059 ns, and the slew
of the pin nearest its limit 0.305 against 0.299 ns. Its own figures on the
final layout: hold into the SRAMs +0.296 ns slow and +0.059 ns fast, read
registers at most 28.9 um from their ``B_DOUT`` pins, recovery +4.468 ns
slow and +6.607 ns fast, removal +0.867 and +0.329 ns, reset trees 494
buffers and at most 11 deep. The eight candidate-register gates meet their
enable's setup by 1.37 to 1.51 ns at the slow corner (finding P3).

Not checked or still open: the router's crosstalk estimate flags up to six
reset tree nets (run 024), and no check covers noise. Glitch power is left
out of the power figures. ``make eco-check-tests`` saw the new overflow
check of the ECO refuse an incremental route over the capacity
(``FLW-0702``, 1,043 gcell edges over, on this run's routed base with
3,000 nets taken up and 97% of the tracks held back).
