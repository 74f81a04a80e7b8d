Early SRAM clock on routed wires
================================

Run 006 showed the SRAM branch 0.2 ns apart between the two bank rows once
routed. Its root stood at the clock pin on the south edge, so the north
channel hung on a wire about 1.7 mm long that the south channel did not
share, and the placement estimate priced that wire as if it ran on the upper
layers.

The root of the SRAM tree moved west of the bank rows, halfway between
the two channels, with a strong buffer at the clock pin taking the common
wire. Routed low, that branch came out 0.19 ns early against the 0.40 ns
planned; the routed wires of ``clkbuf_0_sram_clock`` carried 0.46 pF where
the estimate had 0.21 pF. The branch's nets are now kept on Metal4 and Metal5,
where the estimates and the extraction agree, and the chain at the clock pin
is set again on the global routes (one stage added or taken away at a time), whose parasitics match the extraction within 10 ps here.

===============================  ==========  ==========  ==========
slow corner, extracted           root at     root in     upper
                                 the pin     the middle  layers, set
                                                         on routes
===============================  ==========  ==========  ==========
SRAM clock, mean (ns)            1.632       1.785       1.402
spread over the 16 pins (ns)     0.20        0.08        0.022
registers around the SRAMs (ns)  1.978       1.970       1.778
SRAM advance (ns)                0.346       0.185       0.376
===============================  ==========  ==========  ==========

The last column was measured on the layout of run 008, and the layout of run
009 gives 0.350 ns. The chain is set on the global routes to within 50 ps,
about half a stage.

The project's clock report reads the final DEF with wire estimates of its
own, which put the advance at 0.55 to 0.70 ns and fail it. Those estimates
take no account of the layers that the branch is routed on. The figure above
is the one that timing sign-off sees.
