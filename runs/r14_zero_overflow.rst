r14: reset synchronizer in the middle, trunk rule on the clk tree only: no overflow
==================================================================================

Working tree after r13's fixes (``make final THREADS=8``), judged with the flow's reports and the
project's own on the flow's extraction.

Global routing ended without overflow, before and after the repairs, for the first time since the
layout was first routed (r03)::

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    [INFO GRT-0096] Final congestion report:
    ...
    [INFO GRT-9011] Tightest area (199.5, 60.4) (201.8, 62.7) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

The trunk rule now covers 39 nets of the ``clk`` tree, against 146 with the gated branches in r13.
The flow's final report gave +21.7 ps worst setup slack: with the synchronizer at (135.0, 66.7) um
the reset mask reaches both stream ports in time. LLR spans stayed within the rule (63.0 um) and hold
buffers were 3,779.

The clock report missed two targets by a little::

    slow   clk   global_skew     47.8 ps, limit 47 ps: MISSED
    fast   clk   hold_skew       43.1 ps, limit 40 ps: MISSED

The tree builder, with no skew limit of its own, left 41.9 ps of skew in its estimate (CTS-0901),
which routing widened to 47.8 ps.

Fix, in r15. The builder gets ``-max_skew 30``, so that routing's share stays inside the target.
