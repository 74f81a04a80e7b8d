Clock gates placed by their registers
=====================================

Global placement left the 196 clock gates (``sg13g2_slgcp_1`` in
``hcm_clock_gate``) where their enable logic and the clock net pulled them,
on average 259 um from the centroid of the registers that they drive and
up to 754 um (the first filter slot's gate). The tree below such a gate then
starts with a long gated net. The placement stage now moves each gate to the
centroid of its loads after global placement, and detailed placement
legalizes it::

   [INFO FLW-0406] 196 clock gates moved to the centroid of their registers, 259 um on average

The SRAM clock pins keep their own early branch, built by the tree stage as
before. The clock report (``make clock-report``, with sign-off's parasitics
of the same run as run 023) now also gives the registers behind a gate and
the free ones apart, which shows how the tree builder balances the two.
The release 1.0 columns are the same report on the layout and hand-off
extraction of run 022.

============================================  ===========  ===========  ===========  ===========
figure (ns)                                   release,     release,     this run,    this run,
                                              slow         fast         slow         fast
============================================  ===========  ===========  ===========  ===========
``clk`` insertion delay, min to max           1.661-1.895  0.738-0.820  1.871-2.043  0.832-0.903
``clk`` mean arrival                          1.765        0.781        1.959        0.868
``clk`` skew                                  0.234        0.082        0.172        0.070
behind a gate, mean (6,362 registers)         1.769        0.782        1.961        0.868
free, mean (1,533 registers)                  1.748        0.777        1.949        0.866
``sc_clk`` insertion delay, min to max        0.622-0.660  0.257-0.286  0.694-0.740  0.286-0.315
SRAM advance, means per clock pin             0.407-0.504  0.172-0.222  0.472-0.557  0.214-0.245
============================================  ===========  ===========  ===========  ===========

The gated and the free registers arrive within 12 ps of each other in the
mean at the slow corner (21 ps in release 1.0), and the skew of ``clk``
falls from 0.234 to 0.172 ns. The builder reports its own view::

   [WARNING CTS-0912] The tree of clk has a skew of 109.9 ps, and routing may add 57.2 ps. That passes -max_skew.
   [WARNING CTS-0927] clk reaches a clock gate or divider 983.7 ps before its last register.

The insertion delay grew by 0.19 ns at the slow corner. The SRAM branch is
tuned against the registers around the SRAMs on global routes, and its
advance now sits at 0.47 to 0.56 ns, inside the band of 0.3 to 0.6 ns but
nearer its top than in release 1.0. ``make clock-report`` passed at both
corners.

Setup slack at the slow corner is +0.865 ns at sign-off, against +1.051 ns in
release 1.0 and the floor of +0.83 ns. The worst paths are still the fit
stages of the filter lanes, and on the worst of them the clock costs only
about 60 ps (launch 2.055 ns late, capture 1.854 ns early, 0.140 ns given
back for the common path), so most of the loss lies in the data path. The
repairs aim at 0.1 ns of slack, so nothing in the flow holds the floor, and
the slack after the tree stage moved between +0.57 and +0.92 ns with small
changes to the reset trees (run 024). With the clock gates that the RTL is
gaining, this margin of 35 ps needs watching.

A whole sign-off of the same layout (``signoff run signoff/hcm.toml --out
build/signoff/flow-full``, 8 threads, 28 minutes) passed every check but two::

   FAIL  goals        4 of 5 items passed
           fail power_mw: 28.426 (at most 24.2)
   FAIL  record       16 of 18 items passed
           fail setup_slack_ns: 0.86461, recorded as 1.0508 (within 0.166)
           fail wire_length_um: 3.343e+06, recorded as 3.1789e+06 (within 6.36e+04)

The power goal of release 1.1 waits for the RTL's new clock gates, and the
record holds release 1.0's figures until a release run writes new ones.

==========================================  ============  ============
sign-off figure                             release 1.0   this run
==========================================  ============  ============
clock network power, workload (mW)          7.008         6.772
power, workload (mW)                        28.543        28.426
clock latency, skew (ns)                    1.765, 0.234  1.959, 0.172
port skew (ns)                              0.104         0.070
clock slew (ps)                             64.6          66.1
==========================================  ============  ============

