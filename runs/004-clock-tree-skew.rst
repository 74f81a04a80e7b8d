Clock tree without a skew bound
===============================

The first tree was built on the placed design of ``LANES`` = 2 with the
SRAM clock pins left on ``clk`` and no bound on skew. The tree builder spends
skew on setup when it is free to, and it put the SRAMs on a branch of their
own far ahead of the registers::

   CTS-0901  Latency 1450.6 - 2234.2 ps, skew 783.6 ps, largest slew at a register 103.1 ps
   network latency gen_bank[0].bank.high_half.sram/B_CLK   0.65 (slow corner)
   network latency emit...stored[11]/CLK                    2.35

A spread of 0.78 ns leaves the port registers far from the mean arrival
that the port budgets count from, and an SRAM advance of 1.2 ns instead of
the planned 0.4 ns moves the write paths into the SRAMs by the same amount.

With a bound of 0.1 ns the registers came within 130 ps (328 ps by the timer
with derates), but the SRAMs were then balanced with the registers (1.85 to
2.07 ns) and lost the advance that pays their input hold and the read path.

The SRAM clock pins therefore leave ``clk`` before the tree, the
register trees are built with a bound of 0.15 ns, and the SRAMs get a tree of
their own behind a chain of buffers at the clock pin, which is made long enough
for the advance.

========================  ==============  ==============
slow corner, placement    no bound        0.15 ns and own branch
========================  ==============  ==============
register latency          1.45 to 2.23    1.94 to 2.07
SRAM advance              about 1.2 ns    0.41 ns
setup WNS after the tree  0.697 ns        0.617 ns
========================  ==============  ==============

In ``runs.csv`` a commit marked with * had the stage scripts of runs 004 to
010 in its work tree, not yet committed.
