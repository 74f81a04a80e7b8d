Lane count from the first synthesis
===================================

The specification sets ``LANES`` to the allowed lane count whose synthesized
cell count comes nearest 30,000. The whole block was synthesized (``make
lanes``) at the slow corner with the flow's synthesis settings: registers kept
as written, clock gates kept, the kit LEF for the wire estimate.

=====  ======  ==========  =================================
LANES  cells   registers   note
=====  ======  ==========  =================================
2      40,480  9,290       one candidate every third cycle
3      46,172  9,562       the planned value
6      61,578  9,906       the filter alone is 36,000 cells
=====  ======  ==========  =================================

None of the three is near 30,000. The register file and the emit buffers hold
about 6,000 flops whatever the lane count, so the filter only moves the total.
Before this run a clock gate per register word replaced the hold multiplexers
of the register file (54,007 to 46,493 cells at three lanes, 48,426 to 40,864
at two, from the front-end size study).

Decision: ``LANES = 2``. The throughput goal of the specification follows it
(16 candidates per event, a candidate every third cycle). The locked goal of
24 candidates per event is not met at two lanes and stands in
``signoff/pending``.
