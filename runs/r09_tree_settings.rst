r09: SRAMs back on their own leaves, slew repair after hold, 60 um wires; a wall at the east region
=================================================================================================

Working tree after r08's fixes (``make final THREADS=8``), judged at global routing and with the
project's reports on the flow's own extraction (no sign-off run). The tree was built with leaf
clusters of 24 sinks within 30 um and buffers from x8 to x24.

What it gained: every LLR span is within the rule (longest 63.5 um, ``make check-llr-span``), and the
SRAM clock pins are within -4.6 to +11.0 ps of their 20 nearest registers at FF. Hold buffers were
3,840, of them 207 on SRAM inputs (840 in r08).

What failed. Global routing ended with 99 overflowed edges, and 123 after the slew repair::

    [INFO GRT-9010] 99 gcell edges exceed the adjusted capacity by 106 tracks; all have free tracks.

All but a few lay in one gcell column at x = 253 um, the inner edge of the east port-register region.
Global placement had put 116 flops into the 1 um column at that edge (114% of its area, from
``build/place/placed.def``). Their drivers and loads (LLR stage 2, the estimate writer) lie far to the
west, so the placer pulls every member of the region against its inner edge, and the wider region
of this run did not help. The tree itself came out worse than the builder's defaults of r06::

    slow   clk    13719     320.2    37.9    76.6    72.0
    slow   clk   local_skew      76.6 ps, limit 70 ps: MISSED

Clusters of 24 made 767 leaves and six levels, against 557 leaves and five levels with the builder's
own choice (up to 64 sinks a leaf).

Fix, in r10. After global placement the members of the west and east regions are set out evenly over
their region, in columns, in the order of their pins (``flow/port_registers.tcl``). Leaf clusters
take 40 sinks within 40 um, with buffers from x12 to x24.
