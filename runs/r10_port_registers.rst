r10: port registers set out over their regions; port buffers became delay cells
===============================================================================

Working tree after r09's fixes (``make final THREADS=8``), judged at global routing and with the
project's reports on the flow's own extraction (no sign-off run).

Setting out the edge regions' members in columns by pin order removed the wall of r09. Overflow fell
from 99 to 24 gcell edges before the slew repair and to 10 after it::

    [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

Eight of the ten still lay at x = 253 um, the inner edge of the east region, on the nets from the
output buffers to ``est_data`` and ``llr_out`` pins. The log showed why::

    [INFO RSZ-0027] Inserted 384 HB1xp67_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 430 HB1xp67_ASAP7_75t_L output buffers.

With the hold-delay cells free, the flow's port buffering took the smallest buffer, HB1xp67, a delay
cell, and placement left those buffers at the region's inner edge, so every port net crossed the
region. Leaf clusters of 40 gave the tree 300 ps of insertion at SS (320 in r09) and a global skew of
39 ps. The worst setup skew at SS was 55 ps, the worst hold skew at FF 37.5 ps. Hold buffers were 3,734
(544 on scan paths), and the longest LLR span 65.3 um.

Fix, in r11. Port buffers are ``BUFx2_ASAP7_75t_R`` again (``BUFFER_PORTS_ARGS``), and each is set at
its pin's height in columns at the region's outer side, between the pins and the registers.
