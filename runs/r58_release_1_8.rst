r58: release 1.8
================

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of 6deaa2c with a fresh build
folder built both parts side by side and signed off the three levels one after the other (78.3 min,
exit 2 from the views check):

.. code-block:: text

   SIGNOFF PASS dupion_bre_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
   views: slow clk minimum period 802.1 ps (at most 833 ps)
   liberty slow: scan_en: no clock in the interface or the constraints
   views: FAIL (3)
   SIGNOFF PASS dupion_bre_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views: slow clk minimum period 867.1 ps (at most 941 ps)
   views: FAIL (3)

No "own check" line was printed, so every own check of both parts passed with an empty
``tb/pending``. The views check failed on each part's three timing models: with ``scan_en`` timed they
have arcs for it, and neither the interface's port table nor the constraints gave ``scan_en`` a clock.
Commit 7c7e495 adds ``clk`` to that row; ``scripts/check_views.py`` with that interface on this run's
views gives "views: pass" for both parts. Nothing that the flow reads changed, so the layouts are
this run's. Both DEFs equal trial t3's (md5 ``95186c91b5dff40e6144929016c0e3de`` and
``b9a9f4bdc9d2730d0f70ba56300048d8``), so the flow repeats exactly at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes, 941 ps
     - three lanes, 833 ps
     - four lanes, 941 ps
   * - setup at SS (TT, FF)
     - +96.9 ps (+215.7, +277.2)
     - +30.9 ps (+127.6, +179.0), ``llr_in[203]``
     - +74.6 ps (+207.5, +260.4)
   * - hold, worst corner
     - +4.6 ps (FF, ``llr_in[67]``)
     - +4.6 ps
     - +10.8 ps (FF)
   * - power at the workload (logic)
     - 76.32 mW (16.34)
     - 78.48 mW (18.24)
     - 77.03 mW (17.17)
   * - refinement cycles, energy
     - 46,180, 3.317 uJ
     - 46,180
     - 33,677, 2.441 uJ
   * - IR drop, VDD
     - 0.42%
     - 0.43%
     - 0.40%
   * - mutants, lines, branches
     - 29 of 30, 17 of 20, 99.757%, 99.257%
     - the same
     - 29 of 30, 17 of 20, 99.269%, 97.948%
   * - ``clk`` tree: insertion, global skew, setup skew, hold skew at FF
     - 368.1, 34.8, 69.6, 36.2 ps (833 ps targets)
     - the same
     - 368.6, 36.0, 78.8, 36.9 ps
   * - SLVT, hold buffers
     - 14.68%, 3,689 (0.266 a register)
     - the same
     - 9.77%, 4,457 (0.283)
   * - cells synthesized, in the final netlist
     - 53,025, 65,240
     - the same
     - 59,131, 73,349

The crossing's answer-capture mutant that survived trial t2 is caught; the four survivors are those
of earlier releases. The routed-database ECO changed 147 cells and rerouted 301 nets of the three-lane
layout (-17.5 ps before it on its extraction) and nothing on the four-lane one. The bench's refinement
count is three cycles more than release 1.7's 46,177; its cause was not traced. CI on 6deaa2c: "ci: 8 passed, 0 failed" (18.2 min).
