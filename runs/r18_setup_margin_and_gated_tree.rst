r18 to r20: setup margin, and the correlator's cascaded gates
=============================================================

Three layouts after r17, each judged with sign-off's ``parasitics,slack,electrical`` (and ``rtl``
from r19 on) and with ``make check-clock-tree`` on that extraction. All used ``THREADS=8`` and the
lanes' accumulators as packed arrays, which let sign-off's rtl check read the RTL again (it passed in
r19 and r20).

r18 took the correlator's four slot-stage gates out from behind its working-clock gate, to bring
their registers in line with the macros that they write (r17's worst hold pair at FF). Setup then
failed at sign-off on one endpoint::

    fail setup/func/SS: -0.011761 ns (at least 0), u_correlator.pair_q[2]$_SDFFE_PP0P_/QN to
        u_correlator.symbols_q[2]$_DFF_P_/D; 1 of 28793 endpoints miss

The path runs through five wire-length buffers. The repair after global routing had left every path
at +21 ps or better on its estimate, so this one lost at least 33 ps between the global-route
estimate and sign-off's extraction. The fix repairs setup to a margin of 40 ps at SS
(``SETUP_SLACK_MARGIN``, ``flow/config.mk``), which needs no change to the design.

r19 kept the margin and went back to the cascaded correlator gates of r17: setup +65.8 ps at SS,
hold +8.1 ps at FF, 4,226 hold buffers. r20 had the margin and the un-cascaded gates again: setup
+28.5 ps, hold +10.5 ps, 5,396 hold buffers. So the margin cures the setup loss, and the
un-cascaded gates gain nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
     - r19
     - r20
   * - correlator slot gates, setup margin
     - cascaded, 0
     - own, 0
     - cascaded, 40 ps
     - own, 40 ps
   * - setup at SS (sign-off)
     - +11.7 ps
     - -11.8 ps
     - +65.8 ps
     - +28.5 ps
   * - ``clk`` insertion at SS
     - 380.8 ps
     - 402.9 ps
     - 414.8 ps
     - 382.8 ps
   * - ``clk`` global skew at SS
     - 26.7 ps
     - 30.5 ps
     - 28.4 ps
     - 36.0 ps
   * - ``clk`` hold skew at FF
     - 40.4 ps
     - 41.7 ps
     - 49.2 ps
     - 50.3 ps
   * - worst hold pair at FF
     - correlator write data to MEAS4
     - lane 2's ``operand_src`` to the estimate writer
     - correlator write data to MEAS4
     - synthesis ``sum_value`` to ``u_regs.refseq``
   * - hold buffers
     - 5,041
     - 
     - 4,226
     - 5,396

None of the four layouts meets the hold skew target of 40 ps at FF. The worst pair moves from
layout to layout, and it is always a pair of registers below different gates: the tree builder
balances the 150 gated branches against the open tree less closely than the leaves of one tree, and
its own skew limit of 30 ps does not bound them. Hold is met at sign-off in every one, with more
hold buffers than release 1.0's 3,498. The miss is listed in ``tb/pending`` with its figure and cause.

The insertion delay grew by 50 to 85 ps against release 1.0's 328.8 ps, because most registers now
sit below a gate and its branch's first buffer. The specification's insertion target was derived
again for that (420 ps at SS, section "Clock trees").

The release takes r19's design (the RTL of r17 with packed accumulators, and the 40 ps setup
margin), which had the best setup slack and the fewest hold buffers.
