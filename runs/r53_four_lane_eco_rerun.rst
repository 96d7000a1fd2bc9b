r53: four-lane ECO level again, with longer time-outs
=====================================================

Run r53 is a clean checkout of 5df7ea2 (``patience = 4`` on ``signoff/dupion_bre_l4_eco.toml``, nothing
else changed) with a fresh build folder: ``make PART=l4 BUILD=build/l4 THREADS=8 final``, then
``signoff-eco`` with ``SIGNOFF_ARGS=--record``, ``eco-views`` and ``check-eco-views`` (52.1 min).

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2817 s
           error registers: 376 of 15724 registers' next states are undecided: g_lane[0].u_lane.product_ii[10], ...
   SIGNOFF FAIL dupion_bre_l4_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
   own check l4-eco-check-clock-tree: failed, pending in tb/pending
   views: slow clk minimum period 877.6 ps (at most 941 ps)
   views: pass

The longer time-outs did not decide a single more register: the same 376 lane product registers stay
open. The four-lane ECO level is therefore not signed off, and the item is in ``tb/pending``
(``l4-eco-equiv``). The layout, figures and every other check are run r52's. ``runs/signoff.csv``
takes this run's row for the level.
