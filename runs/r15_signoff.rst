r15: the closed layout signed off
=================================

Layout of commit 124514f (``BUILD=/var/cache/dupion/b5``, ``make final THREADS=8``), signed off with
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 3731f23, which changes only the Makefile's
sign-off options. The flow gave +20.4 ps at placement (ideal clocks) and +17.3 ps in its final
report, global routing ended without overflow before and after the repairs, and the router left no
DRC marker.

::

    PASS  slack        36 of 36 items passed, 663 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  power        4 of 4 items passed, 1408 s
    PASS  gatesim      16 of 16 items passed, 1442 s
    PASS  routing      5 of 5 items passed, 1651 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  mutants      2 of 2 items passed, 1749 s
    PASS  rtl          7 of 7 items passed, 1763 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  clocks       16 of 16 items passed, 2688 s
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed on the same layout: LLR stages (3 on all 264 bits), fetch (4
from all 15 read SRAMs), SLVT (0% of 62,553 cells), the four-state reset, the scan flush through all
16 chains in their leaf order, the bus plan (0 of 25 hops with negative slack at SS, 0 of 24 at FF),
port-register skew, the LLR span (longest 62.4 um) and the clock trees. ``runs/signoff.csv`` was
renewed from this run.

Worst paths in sign-off's reports (``scripts/path_excerpt.py``)::

    func/SS/setup
    g_lane[2].u_lane.operand_coef[17]$_DFF_P_ -> g_lane[2].u_lane.product_qq[26]$_DFF_P_: slack +23.2 ps, 24 stages
          75.7 ps  g_lane[2].u_lane.operand_coef[17]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
          52.9 ps  _069912_/Y (OR2x4_ASAP7_75t_L)
          51.7 ps  _093388_/Y (AO331x2_ASAP7_75t_L)
          51.6 ps  _086256_/CON (FAx1_ASAP7_75t_L)
    func/FF/hold
    hwdata[3] -> u_cdc_handshake.req_wdata[3]$_DFFE_PP_: slack +11.1 ps, 4 stages
          15.0 ps  input112/Y (HB1xp67_ASAP7_75t_R)
          14.2 ps  _070092_/Y (AO32x1_ASAP7_75t_R)
           0.9 ps  hwdata[3] (in)
           0.0 ps  u_cdc_handshake.req_wdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    shift/FF/hold
    hwdata[3] -> u_cdc_handshake.req_wdata[3]$_DFFE_PP_: slack +11.1 ps, 4 stages
          15.0 ps  input112/Y (HB1xp67_ASAP7_75t_R)
          14.2 ps  _070092_/Y (AO32x1_ASAP7_75t_R)
           0.9 ps  hwdata[3] (in)
           0.0 ps  u_cdc_handshake.req_wdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

Worst slack of each port group (``make bus-slack``, functional mode, ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - FFT in
     - 159.3
     - 74.5
     - 337.7
     - 23.4
   * - ``fft_ready`` out
     - 165.9
     - 92.8
     - 318.5
     - 44.6
   * - LLR in
     - 107.7
     - 69.5
     - 265.1
     - 23.8
   * - LLR out
     - 178.3
     - 66.0
     - 287.6
     - 30.4
   * - estimate out
     - 91.3
     - 107.0
     - 276.9
     - 47.8
   * - ``est_ready`` in
     - 81.3
     - 63.4
     - 277.6
     - 26.0
   * - AHB in
     - 828.8
     - 36.2
     - 1164.5
     - 11.0
   * - AHB out
     - 1277.8
     - 114.9
     - 1383.6
     - 50.1
   * - ``irq`` out
     - 1302.3
     - 122.1
     - 1393.5
     - 53.5

Clock trees at SS and FF on sign-off's extraction (``make check-clock-tree``, late arrivals, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - ``clk`` insertion, largest
     - 328.8
     - 188.6
     - 340
   * - ``clk`` global skew
     - 23.0
     - 27.6
     - 47
   * - ``clk`` setup skew, worst of 2,000 pairs
     - 62.3
     - 
     - 94 at SS
   * - ``clk`` hold skew, worst of 2,000 pairs
     - 57.0
     - 39.5
     - 40 at FF
   * - ``clk`` insertion by region, min to max
     - bank field 309.0 to 324.1, lane zone 308.1 to 328.8, coefficient column 307.8 to 328.3,
       estimate field 305.7 to 327.6, west strip 312.0 to 316.9, east strip 307.4 to 322.0,
       LLR stage 2 321.3 to 323.2, SRAM clock pins 307.4 to 327.8
     - 
     - 
   * - ``hclk`` insertion, global skew
     - 88.6, 1.0
     - 48.4, 1.2
     - 150, 25

The SRAM clock pins lie within -5.2 to +11.1 ps of their 20 nearest registers at FF.

Before and after, against the layout of runs r06 and r07:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r15
   * - hold buffers (``make hold-classes``)
     - 10,725 (7,849 on scan paths)
     - 3,498 (771 on scan paths, 256 on SRAM inputs, 2,435 functional)
   * - area of the hold buffers
     - 866.1 um2
     - 218.3 um2
   * - cells placed (sign-off)
     - 68,499
     - 62,553
   * - standard-cell area (sign-off)
     - 10,588.4 um2
     - 10,011.8 um2
   * - power at the workload, TT
     - 134.8 mW (2.47 mW leakage, 4.44 mW clock)
     - 134.4 mW (2.47 mW leakage, 4.74 mW clock)
   * - global-route overflow, edges (tracks)
     - 54 (55)
     - 0
   * - setup slack at SS
     - +26.3 ps
     - +23.2 ps
   * - hold slack at FF, func and shift
     - +12.8 ps, +12.8 ps
     - +11.1 ps, +11.1 ps
   * - ``clk`` global skew at SS, insertion at SS
     - 28.7 ps, 295.1 ps (the builder's defaults)
     - 23.0 ps, 328.8 ps
   * - ``clk`` hold skew at FF
     - 36.0 ps
     - 39.5 ps
   * - LLR bits over 90 um unbuffered
     - 95
     - 0
   * - static drop
     - 0.77% (5.4 mV)
     - 0.73% (5.1 mV)
   * - die
     - 269.568 x 133.920 um (2.013:1), 36,101 um2
     - 267.840 x 133.920 um (2:1), 35,869 um2

By mode, corner and class: the 771 buffers on scan paths serve shift alone, since ``scan_en = 0``
turns the SI paths off in the functional mode, and the 256 on SRAM inputs, 35 on input ports, one on
a crossing and 2,435 on functional paths serve both modes. The fast corner binds every class: sign-off's
worst hold slack is +11.1 ps at FF, +19.6 ps at TT and +35.5 ps at SS. What binds is the 8 ps hold
uncertainty with the 12 ps margin on top, against the skew of the pairs; at the ports it is the
inputs' 0 ps minimum delay, which counts from the mean clock arrival (the worst path, ``hwdata[3]``,
is an AHB input).

The hold margin was measured again on this layout (``make hold-margin``): on the 19,336 endpoints
under 40 ps at FF the global-route estimate reads 0.6 ps higher than sign-off at the median, 6.8 ps
at the 99th percentile and 17.2 ps at most (an SRAM address pin estimated at 40 ps), so the 12 ps
margin stands. The insertion delay rose by 34 ps with the named RVT cells and the builder's skew
limit, within its target; the clock power rose by 0.3 mW with it. Slack through the SRAMs rests on
their typical-only views and is an estimate. Nothing of ``make signoff`` was left out. The views were
written from this layout afterwards (``make views``) and ``make check-views`` passed on them.
