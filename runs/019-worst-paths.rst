Worst paths of the routed design
================================

After runs 015 and 016 the ten worst setup endpoints of each path
group at the slow corner and the ten worst hold endpoints at the fast
corner, in the functional mode, on the final DEF with the final stage's
extracted parasitics, were read (``report_checks -group_path_count 10``). Sign-off's
figures of the same layout are in run 020.

Setup, ``clk`` group, slow corner::

   filter.partial_q[31]$_DFF_P_/D                         9.41    8.45    0.96 (MET)
   filter.gen_lane[1].lane.product_q[28]$_DFF_P_/D        9.47    8.49    0.98 (MET)
   filter.curvature[23]$_DFF_P_/D                         9.45    8.45    1.00 (MET)
   filter.gen_lane[0].lane.weighted_square[21]$_DFF_P_/D  9.45    8.44    1.01 (MET)
   gen_bank[3].bank.read_data[28]$_DFF_P_/D               9.28    8.24    1.04 (MET)

Seven of the ten are stages of the fit, each one registered multiply or
multiply-add. The worst runs 42 cells deep through the carry chain of a
32-bit sum, from ``filter.live[2]`` to ``partial_q[31]``, which is what the
pipeline plan allows for one stage. The other three are SRAM read registers.
Their path is the macro's clock-to-output (6.91 ns with derate) and no wire
to speak of, against a capture clock 0.2 ns later than the macro's. Both
kinds have about 1 ns to spare.

The ``asynchronous`` group (recovery at the slow corner, 1.35 ns) is limited
by the main reset's path to the emitter's counters in the east strip. It
crosses the die through about 30 buffers placed by timing repair, with five
``sg13g2_buf_1`` at fan-out 6 to 8 at its end (slew 0.33 ns). The register
port's ``sc_clk`` group has 1.6 ns or more.

Hold, fast corner::

   emit.gen_buffer[1].gen_entry[7].stored[11]$_DFF_P_/SCD      0.69    0.73    0.04 (MET)
   gen_bank[3].bank.read_data[25]$_DFF_P_/SCD                  0.66    0.73    0.06 (MET)
   input_stage.raw_stub[29]$_DFF_P_/D                          0.66    0.73    0.07 (MET)
   gen_bank[3].bank.high_half.sram/A_DIN[13]                   0.97    1.04    0.08 (MET)
   reg_port.request_wdata[24]$_DFF_P_/D (sc_clk)               0.22    0.30    0.07 (MET)

The ``clk`` group is held by three kinds of path: scan links between
neighbouring flip-flops, whose only delay is the wire, the candidate inputs,
which the port budget lets arrive at 0 ns against a clock that reaches the
input register 0.7 ns late, and the SRAM data inputs with their long hold
time. All of them carry the hold buffers that the flow put in with its
margin. The ``sc_clk`` group is held by the register port's request fields
from the pins.

No cause in these reports needed a fix. The setup margin is spent on logic
that the pipeline plan put there, and the hold margin is what repair left
above the uncertainty. The reset chain is slow and long, but it meets
recovery by 1.35 ns and only loads the reset's own tree. Sign-off's hold
slack is 0.035 ns at the fast corner (run 020), 17 ps below the routing
stage's 0.052 ns, so the ECO revision's 20 ps more of uncertainty leaves
about 15 ps.
