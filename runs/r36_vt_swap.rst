r36: Vt swaps only in the setup repair after the tree (x11)
===========================================================

Run r35's CI run failed its floorplan check on a placed netlist that already held SLVT cells
(``check_floorplan: no LEF for INVx1_ASAP7_75t_SL``). The specification lets only the setup repair
after the tree take SLVT, and the flow bars SLVT everywhere else by the don't-use list, yet the
floorplan stage's own setup repair had changed the flavour of 13,815 cells and left 6,886 SLVT cells
in the netlist before placement::

    [INFO RSZ-0051] Resized 18673 instances: 4858 up, 0 up match, 0 down, 13815 VT

The repair's Vt swap does not heed the don't-use list. The flow now sets ``SKIP_VT_SWAP = 1`` for
every repair, and ``flow/setup_repair.tcl`` lifts it, with the SLVT cells, only for the setup repair
after the tree and after global routing. Trial x11 (8 threads, same sources otherwise)::

    [INFO RSZ-0051] Resized 5928 instances: 5928 up, 0 up match, 0 down, 0 VT       (floorplan)
    [INFO RSZ-0051] Resized 16907 instances: 894 up, 0 up match, 1566 down, 14447 VT (after the tree)

.. list-table::
   :header-rows: 1

   * - figure
     - r35 (x9)
     - x11
   * - setup at SS, 833 ps
     - +16.3 ps
     - +12.3 ps
   * - hold at FF
     - +3.8 ps
     - +7.1 ps
   * - SLVT share
     - 14.72%
     - 13.10% (8,189 of 62,524)
   * - ``clk`` insertion at SS (target 375 ps)
     - 380.4 ps
     - 363.9 ps
   * - global skew SS / FF, setup skew SS, hold skew FF (targets 41, 41, 83, 40 ps)
     - 23.4 / 20.8, 64.4, 36.0 ps
     - 25.4 / 19.4, 61.2, 38.4 ps
   * - hold buffers (scan, input, SRAM input, crossing, functional)
     - 3,437
     - 3,687 (1,197, 76, 387, 6, 2,021)
   * - global routing overflow
     - 0
     - 0

Every clock-tree target of the grade is now met, so the pending row of run r35 was removed. The
insertion did not shorten by design: with a different netlist at placement the builder put the root
62 um above the pin with four children (r35: 86 um), and the port's driver and the top of the tree
are faster for it. The release run (r37) repeats this trial's flow from a clean checkout.
