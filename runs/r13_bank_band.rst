r13: density limit on the bank field's band; the reset synchronizer at the east edge
====================================================================================

Commit ffc2dbe with the density limit removed after global placement (``make final THREADS=8``),
judged with the flow's reports and the project's own on the flow's extraction.

The density limit kept the lanes in their zone: global placement left no lane register in the
band (1,326 in r06) and placement timing with ideal clocks went from -14.3 to +20.4 ps. Global
routing overflowed one gcell edge by one track, vertically, at the coefficient column's west edge
(x = 199.5 um, y = 58.7 um), among the roots of two gated branches that carried the trunk rule::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The routed design missed setup in the flow's own report::

    Startpoint: u_reset_sync.rst$_DFF_P_
    Endpoint: fft_ready (output port clocked by clk)
                                    -18.64   slack (VIOLATED)

The reset register masks ``fft_ready`` at the west edge and ``est_valid`` at the east edge in the
same cycle, and placement had put the synchronizer at the east edge (x = 252 um), so the mask
crossed the die within the port's 516 ps. The tree's global skew was 52.5 ps at SS, over the 47 ps
target, with 323.6 ps of insertion; the LLR spans were within the rule (63.6 um) and hold buffers
3,365.

Fix, in r14. The reset synchronizer is set in the middle of the die after global placement, and the
trunk rule is kept to the ``clk`` tree, off the gated branches.
