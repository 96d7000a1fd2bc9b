r22 and r23: two more attempts at the gated tree's hold skew
============================================================

After release 1.1 (run r21), two more layouts tried to bring the ``clk`` hold skew at FF within its
40 ps target. Neither was committed, since neither closed.

r22 gave the tree builder ``-balance_levels``, which keeps the levels of gated and open branches
alike. The builder reported that the option changes nothing, because it always balances the branches
behind gates against the rest of the tree, and the tree came out as r19's (latency 381.8 to 402.1 ps
in the builder's report), so the hold skew stayed at 49.2 ps.

r23 put every clock gate on the x4 cell, whose delay scales from FF to SS about as the tree's
buffers do; the ``ICGx1`` slows 2.34 times, the buffers 1.72 to 1.90 times (design review, G5), so a
branch balanced at one corner comes out early or late at the other. The hold skew at FF fell from
49.2 to 43.6 ps and the global skew at FF from 27.8 to 19.6 ps, so the corner scaling of the gate is
part of the cause. The target was still missed, and setup failed at sign-off on the same correlator
path that run r18 had shown::

    fast   clk   hold_skew       43.6 ps, limit 40 ps: MISSED
    fail setup/func/SS: -0.028558 ns (at least 0), u_correlator.pair_q[2]$_SDFFE_PP0P_/QN to
        u_correlator.symbols_q[0]$_DFF_P_/D; 1 of 28793 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (release 1.1)
     - r22
     - r23
   * - change
     - 
     - ``-balance_levels``
     - every gate ``ICGx4``
   * - ``clk`` hold skew at FF
     - 49.2 ps
     - 49.2 ps (same tree)
     - 43.6 ps
   * - ``clk`` global skew at FF, insertion at SS
     - 27.8 ps, 414.8 ps
     - 
     - 19.6 ps, 414.6 ps
   * - setup at SS (sign-off)
     - +65.8 ps
     - 
     - -28.6 ps

With these, four approaches missed the target: the tree as built (r17, r19, r21), the correlator's
gates out of their cascade (r18, r20), the builder's level balancing (r22) and the x4 gate cell
(r23). The miss stays in ``tb/pending`` with its best figure, 40.4 ps (r17). The x4 cell is the one
that moved it; closing it would need the x4 gates together with a fix for the correlator path, whose
setup slack moves by 60 ps or more between layouts.
