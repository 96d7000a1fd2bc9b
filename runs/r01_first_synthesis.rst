r01: first synthesis of the full RTL, four lanes
================================================

The first synthesis took the complete RTL with ``LANES`` = 4 at 941 ps, SS corner, RVT and LVT cells,
with registers kept. The plan sets the lane count at this point to the value that comes nearest the
planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - standard cells
     - flops
     - source
   * - 4
     - 61,800
     - 15,689
     - this run
   * - 3
     - 52,583
     - 13,804
     - r03 (``build/synth/summary.txt``)

A lane came to about 8,000 cells rather than the plan's 5,500. Its four 16 x 16 multipliers take about
2,460 cells, the 1,280 context flops and the 40-way operand select about 2,200, and the hold muxes of
the context slots behind one clock gate per context about 700. Three lanes come nearest 50,000, so
``LANES`` is 3. The schedule still holds: the workload run measures 46,177 cycles from the last
measurement beat to ``irq`` against 48,000 (``FIGURE refine_cycles``, signoff bench check).

Not run here: placement. The gate count per unit comes from each unit synthesized alone at 941 ps.
