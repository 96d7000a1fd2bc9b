r42: the synthesis unit's select path, read on the derivative and a register copy tried
========================================================================================

Release 1.4's worst path at both three-lane levels runs from ``u_synthesis.select[1]`` through two
length-repair buffers (99.2 and 62.8 ps) into the read mux of the beam accumulators and on into
``g_beam[16].beam_acc[24]`` (run r38, +12.3 ps at 833 ps). The mux ORs bit b of every beam's
accumulator under its select bit, and its sum goes back to all 32 accumulators, so placement lays the
1,280 accumulator flops out bit by bit: in the derivative's trial e they fill x 192 to 246 um and
y 31 to 87 um with the 32 select flops in the middle (x 214 to 228 um). Each select bit then reaches
the AND gates of all 40 bit slices of its beam, a net of about 50 um with 41 loads.

On the derivative the path is no longer near critical. In trial e the worst select path
(``select[26]`` to ``g_beam[0].beam_acc[37]``) has +110.6 ps at SS with one length-repair buffer
(``BUFx2``), against the derivative's worst +87.7 ps; in trial j (the release's settings) no select
path is among the endpoints under +100 ps.

The cause is fixed by copying the select for each quarter of the bits, so that each copy drives the
AND gates of ten slices (``rtl/bre_synthesis.sv``, 96 flops more, 52,621 cells). The bench, coverage
and mutant runs of sign-off passed on it, and the copies were tried on both parts:

.. list-table::
   :header-rows: 1

   * - trial
     - part, settings
     - overflow (edges)
     - worst setup
     - hold skew FF (ps)
   * - release 1.4 (r38)
     - three lanes, release settings
     - 0
     - +12.3 ps at 833 ps (the select path)
     - 38.4
   * - bx
     - three lanes, release settings, copies
     - 1
     - +19.1 ps at 833 ps (lane multiply); synthesis unit above +60 ps
     - 39.4
   * - bx2
     - bx with the derivative's lane-entry limit
     - 0
     - -18.5 ps at 833 ps (``set_queued`` to EST2's enable), -10.7 ps (reset to ``fft_ready``)
     - 35.9
   * - h
     - four lanes, trial e's settings, copies
     - 0
     - +97.3 ps (an LLR input)
     - 41.7

The copies remove the path from the worst at 833 ps, but the three-lane layout then keeps one
overflowed gcell edge, and with the lane-entry limit it misses 833 ps by 18.5 ps. Its signed-off
layout would have to be rebuilt with a new margin and tree, as the derivative was, and then signed
off again at both levels. This release keeps release 1.4's RTL and three-lane layout, and the change
is left for a release that rebuilds the three-lane block (README, open items). On the derivative,
which already has 90 ps of margin, the copies gain nothing measurable.
