Runs
====

One row a run, newest last. WNS and TNS are setup at the slow corner (SS), hold is the worst hold slack
over the corners; placed figures have ideal clocks, routed ones come from sign-off's own timing on
extracted parasitics where it ran, else from the flow's final report. Overflow is global routing's
count of overflowed gcell edges before detailed routing, and DRC the markers left by the detailed router.
Each run that decided something has its record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 10 10 10 10 18

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - 6b01258
     - synthesis, LANES = 4
     - 
     - 
     - 
     - 
     - 
     - 61,800 cells
   * - r02
     - 6b01258
     - sign-off mutants (RTL only)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03
     - 6926fb1
     - GDS, whole sign-off
     - placed -7.2, routed +24.7
     - placed -7.2, routed 0
     - +12.0
     - 55
     - 0
     - 52,583 cells; 19,356 um2, 56%
   * - r04
     - f74cf2b
     - GDS, sign-off subset
     - routed +12.2 (flow)
     - 0
     - 
     - 55
     - 0
     - 19,356 um2, 56%
   * - r05
     - d4149e5
     - GDS, sign-off to slack
     - placed -6.1, routed +26.3
     - placed -6.1, routed 0
     - +12.8
     - 55
     - 0
     - 19,469 um2, 57%
   * - r06
     - d589dbf
     - GDS, whole sign-off
     - routed +26.3
     - 0
     - +12.8
     - 55
     - 0
     - 19,469 um2, 57%
   * - r07
     - 6749778
     - clean rebuild, whole sign-off
     - routed +26.3
     - 0
     - +12.8
     - 55
     - 0
     - 19,469 um2, 57%

Area is the flow's design area (standard cells and macros) and its share of the core. The core is
265.2 x 129.6 um from r03 on (34,376 um2). Cell counts are synthesized standard cells; the routed
design adds the clock tree, hold buffers, taps and the scan-enable tree (68,499 cells without fill,
decap and taps in r06).

``signoff.csv`` holds the main figures of the last whole sign-off run, written by ``signoff run
--record``.
