r33: trials x1 to x3 for the 1200 MHz grade
===========================================

Run r32's path report set three levers (specification, section "Speed grade 1200 MHz"), and all
three went into the first trials, since each class that failed needed at least one of them:
synthesis and every repair of the flow at 833 ps, SLVT for setup repair alone, and one clock branch
buffer per unit. Two runs went side by side from the same sources, so that the tree's share could be
told apart: x1 without branch buffers (``CLOCK_BRANCH_UNITS`` empty, 4 threads), x2 with them (8
threads). x3 is x2 with the slew fix below, rebuilt from the route stage at 8 threads.

Synthesis at 833 ps gave 52,074 cells (49,740 at 941 ps), and the floorplan kept release 1.3's outline
at 52.3% utilization. ``flow/cts.tcl`` put in seven ``BUFx24`` branch buffers::

    cts: branch buffer clkbranch_g_lane0_u_lane5657 for g_lane[0].u_lane: 9 sinks, at 141.5 74.8 um
    cts: branch buffer clkbranch_u_power5660 for u_power: 12 sinks, at 151.1 60.8 um
    cts: branch buffer clkbranch_u_correlator5661 for u_correlator: 111 sinks, at 31.2 64.7 um
    cts: branch buffer clkbranch_u_synthesis5662 for u_synthesis: 69 sinks, at 174.2 42.1 um
    cts: branch buffer clkbranch_u_sequencer5663 for u_sequencer: 366 sinks, at 159.4 71.7 um

(and one for each of the other two lanes). Each reached detailed routing with no DRC marker. Sign-off's
``--only slack,electrical`` at 833 ps on x1 and x2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r32)
     - x1 (no branches)
     - x2 (branches)
   * - setup at SS, 833 ps
     - -56.6 ps
     - +16.4 ps
     - +26.6 ps
   * - hold at FF
     - +10.5 ps
     - +3.8 ps
     - +10.2 ps
   * - SLVT share of standard cells
     - 0%
     - 14.7% (9,136)
     - 10.7% (6,647)
   * - hold buffers
     - 5,679
     - 3,437
     - 3,573
   * - cells placed
     - 63,071
     - 62,031
     - 62,383

The branch buffers gave 10 ps more setup and 6 ps more hold with 2,500 fewer SLVT cells, so x2's tree
was kept. Both failed ``electrical``::

    fail slew/func/SS: 17 pins over; worst max_length5665/A 0.402 ns (at most 0.32),
    u_meas_bank_3.station_addr_q[3]$_DFF_P_/SE 0.4019 ns (at most 0.32)

Setup repair had put an ``INVx1`` (``rebuffer1132``) into the scan-enable tree, driving the SE pins of
banks 0 to 3's address stations and two length buffers. The constraints hold ``scan_en`` at 0, and the
slew repair passes by nets that carry a constant, so the flow never saw the miss. ``flow/post_grt.tcl``
now repairs slew once more with ``scan_en`` free (x3). x3's whole sign-off at 833 ps then passed every
check but ``record`` (no row yet in ``runs/signoff.csv``)::

    SIGNOFF FAIL dupion_bre_1200 (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults
    figures: ... power_mw=78.609 period_ns=0.833 setup_slack_ns=0.026625 hold_slack_ns=0.010344 ...
    logic_power_mw=18.452

The leakage at TT is 2.54 mW with 10.7% SLVT, against 2.47 mW in release 1.3 without SLVT; the SLVT
cells sit on the cones that missed, most of them small gates.

Hold buffers by class (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - x3
   * - scan Q to SI
     - 1,175
     - 1,201
   * - input port
     - 25
     - 333
   * - SRAM input
     - 359
     - 359
   * - crossing
     - 1
     - 4
   * - functional
     - 4,119
     - 1,676
   * - total
     - 5,679
     - 3,573

The input-port class grew on the LLR inputs, whose hold now has to fit below a setup check of 833 ps,
so the repair uses more, smaller delay cells there. The functional class fell by 2,443.

Common path. ``make hold-pairs`` read the worst hold path into each of the 745 registers that gained a
functional delay cell in release 1.3 (run r32), from the same start pins on x3's layout, at FF on
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - 744 register pairs
     - release 1.3
     - x3
   * - common-path credit, mean
     - 5.1 ps
     - 11.6 ps
   * - skew that the hold check sees, mean
     - 25.0 ps
     - 21.7 ps
   * - pairs that share only the root buffer
     - 701 (94%)
     - 338 (45%)

The pairs that still part at the root run between units, mostly a bank's read station into a lane's
operand slots, which no unit branch can hold together. The same reading on the open tree of the
release's flow (run r35, no branch buffers) gave a mean credit of 11.2 ps, a hold-check skew of 19.7 ps
and 192 pairs (26%) that share only the root, so most of the rise comes from the shape of the tree
that the builder makes for the layout at 833 ps (a root with few, larger children), not from the
branches.

Global route. The first global route of x2 and x3 ends with one gcell edge on M2 (x 197.2, y 86.6 um)
one track over its adjusted capacity, with free tracks, where release 1.1's edge was: a row of 2-pin
length-repair nets from x 155 to 178 um into cells at x 209 to 228 um, all at y 86 to 87 um. The global
route after the repairs, whose guides the router follows, stored no congestion marker. x1 had none in
either.

What was not run on x1 and x2: power, the own checks and the 941 ps level.
