r21: release 1.1, from a clean checkout
=======================================

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 42c3e4c, with ``build`` a
link to a new, empty cache folder (``/var/cache/dupion/rel11``). The target checked that the checkout
had no changes and the build folder no stages, then ran ``make signoff`` (synthesis to GDS, the whole
sign-off, every own check), ``make views`` and ``make check-views``. It took 52 minutes on 8 threads.
The design is that of run r19: the RTL of release 1.0 with the 102 clock gates of release 1.1 (its
freeze lifted for them alone), the lanes' accumulators packed, and setup repaired to a 40 ps margin.

::

    PASS  slack        36 of 36 items passed, 486 s
    PASS  gatesim      16 of 16 items passed, 830 s
    PASS  power        4 of 4 items passed, 944 s
    PASS  rtl          7 of 7 items passed, 1006 s
    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  clocks       16 of 16 items passed, 2769 s
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check check-clock-tree: failed, pending in tb/pending
    views: pass

``--record`` wrote ``runs/signoff.csv`` from this run, so ``record`` was not compared. Every other own
check passed: LLR stages (3 on all 264 bits), fetch (4 from all 15 read SRAMs), SLVT (0% of 61,979
cells), the four-state reset, the scan flush through all 16 chains in their leaf order with every
gate open, the bus plan (0 of 26 hops with negative slack at SS, 0 of 28 at FF), port-register skew
(8.9 ps worst), the LLR span (longest 63.2 um), the port trace comparison (all eight runs alike with
release 1.0's RTL) and the gate duty run (every SRAM's edges equal its accesses). The clock-tree check
missed one target, listed in ``tb/pending``::

    slow   clk   global_skew     28.4 ps, limit 47 ps: met
    slow   clk   setup_skew      70.0 ps, limit 94 ps: met
    slow   clk   insertion      414.8 ps, limit 420 ps: met
    fast   clk   hold_skew       49.2 ps, limit 40 ps: MISSED
    local clk hold pairs 2000 skew 49.2 launch 183.1 u_correlator.corr_wdata_q[25]$_DFF_P_/CLK
        capture 232.2 u_meas_bank_4.u_sram.u_macro/clk

Worst paths in sign-off's reports (``scripts/path_excerpt.py``)::

    func/SS/setup
    u_sequencer.u_rsqrt.divisor_q[2][0]$_DFF_P_ -> u_sequencer.u_rsqrt.remainder_q[3][12]$_DFF_P_: slack +65.8 ps, 24 stages
    func/FF/hold and shift/FF/hold
    u_est_writer.est_wdata[47]$_DFF_P_ -> u_est_stream.u_est_1.u_macro: slack +8.1 ps, 5 stages
          37.9 ps  u_est_writer.est_wdata[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          35.8 ps  max_length6427/Y (BUFx2_ASAP7_75t_R)
          22.9 ps  _053156_/Y (INVx1_ASAP7_75t_L)

The worst hold path ends at an SRAM data pin, whose timing view is typical only, so it is an
estimate. Worst slack of each port group (``make bus-slack``, functional mode, ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - FFT in
     - 113.6
     - 92.9
     - 311.4
     - 27.0
   * - ``fft_ready`` out
     - 158.4
     - 172.2
     - 307.7
     - 85.4
   * - LLR in
     - 67.4
     - 73.3
     - 242.8
     - 26.4
   * - LLR out
     - 134.8
     - 57.6
     - 257.3
     - 28.0
   * - estimate out
     - 122.3
     - 62.8
     - 279.8
     - 28.9
   * - ``est_ready`` in
     - 84.1
     - 72.2
     - 281.7
     - 24.9
   * - AHB in
     - 810.7
     - 35.3
     - 1158.7
     - 10.6
   * - AHB out
     - 1265.6
     - 116.3
     - 1376.1
     - 51.0
   * - ``irq`` out
     - 1309.9
     - 117.7
     - 1396.9
     - 50.7

The gates join the ``clk`` tree at these late arrivals at SS (``make clock-report``): the three
lane-array gates at 149.1 to 160.8 ps, the 24 gates behind them at 243.9 to 324.1 ps, the 19 SRAM
gates at 302.8 to 324.4 ps and the 104 others at 186.0 to 319.3 ps, against 386.3 to 414.8 ps at the
registers and 389.1 to 414.3 ps at the SRAM clock pins. The worst gate enable is +84.1 ps at SS, from
``est_ready`` into the estimate stream's port gate, +169.4 ps from the reset synchronizer, and the
worst enable hold +83.7 ps at FF (``make gate-enable-slack``).

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.0)
     - r21 (release 1.1)
   * - power at the workload, TT
     - 134.40 mW
     - 75.11 mW
   * - macros (55.0 mW of it the specification's estimates)
     - 111.78 mW
     - 59.89 mW
   * - logic (``power_mw - macro_power_mw``)
     - 22.62 mW
     - 15.22 mW
   * - sequential, combinational, clock network
     - 9.63, 8.25, 4.74 mW
     - 4.75, 7.51, 2.96 mW
   * - leakage
     - 2.471 mW
     - 2.474 mW
   * - clock gates, registers behind a gate
     - 48, 7,497
     - 150, 12,179
   * - cells synthesized, placed
     - 52,583, 62,553
     - 49,454, 61,979
   * - standard-cell area
     - 10,011.8 um2
     - 10,043.0 um2
   * - hold buffers: scan, SRAM inputs, input ports, crossing, functional
     - 3,498: 771, 256, 35, 1, 2,435
     - 4,226: 999, 310, 34, 3, 2,880
   * - setup at SS, hold at FF
     - +23.2 ps, +11.1 ps
     - +65.8 ps, +8.1 ps
   * - ``clk`` insertion, global skew at SS
     - 328.8 ps, 23.0 ps
     - 414.8 ps, 28.4 ps
   * - ``clk`` hold skew at FF
     - 39.5 ps
     - 49.2 ps
   * - refinement cycles
     - 46,177
     - 46,177
   * - static drop
     - 0.73%
     - 0.47%
   * - timing models' minimum period of ``clk``, slow / typical / fast
     - 923.8 / 653.7 / 510.7 ps
     - 883.4 / 624.1 / 483.8 ps

Power is sign-off's power check at the workload (the testbench's sustained run, with gate-level
activity), and it and every figure that rests on the SRAM models are estimates. The standard-cell area rose by 31 um2 although synthesis gave 3,129 fewer cells, because the 40 ps setup
margin upsized cells and the gated tree needed 728 more hold buffers.
