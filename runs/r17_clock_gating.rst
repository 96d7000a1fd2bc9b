r17: the first layout with the clock gates of release 1.1
=========================================================

RTL of commit 8a0c0e0, the first with the 102 new clock gates, and the flow of 9ce4b85, whose
floorplan keeps the frozen outline. ``make final THREADS=8`` into a new build folder, then
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The RTL freeze had been lifted for this change
alone, because of the power report of release 1.0 (run r16) and the plan's gate over the lane array,
which had never been built (specification, sections "RTL freeze" and "Clock gating").

Before layout, every bench run gave the same ports as release 1.0's RTL in every cycle
(``make trace-compare``), the refinement took 46,177 cycles, every SRAM took exactly one edge for each
access (``make gate-duty``), and the estimate (``make gate-estimate``) put the saving at 51.90 mW of
SRAM clock pins and 5.05 mW of register clock pins. Synthesis gave 49,454 cells against 52,583, since
the gated groups lost their hold multiplexers. The floorplan matched release 1.0's in die, pins,
macros and columns; the netlist fills 51.59% of the core.

::

    PASS  slack        36 of 36 items passed, 447 s
    PASS  power        4 of 4 items passed, 820 s
    PASS  clocks       16 of 16 items passed, 2010 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR rtl          0 of 1 items passed, 139 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    SIGNOFF FAIL dupion_bre (not signed off): 27 passed; failed: rtl; ...

Two things failed. Sign-off's rtl check could not read the RTL: each lane's accumulators were an
unpacked array of two words, and each word was now written on its own gated clock, so the reader
took the array for a memory with two write clocks (``$mem_v2``) and found no cell for it. Synthesis
had built registers, and the bench, coverage, mutants, equivalence and the gate-level runs all
passed. The fix makes both accumulators packed arrays, which are never read as a memory.

The own clock-tree check missed its hold skew target at FF by 0.4 ps::

    local clk hold pairs 2000 skew 40.4 launch 168.2 u_correlator.corr_wdata_q[32]$_DFF_P_/CLK
        capture 208.5 u_meas_bank_4.u_sram.u_macro/clk

The correlator's four slot-stage gates sat behind its working-clock gate, so their registers were
clocked through two gates, and the tree builder brought them in about 40 ps before the macros that
they write. The fix feeds those four gates from ``clk`` with the working enable ANDed into theirs,
which gives the same edges.

Everything else passed: setup +11.7 ps at SS (``g_lane[0].u_lane.operand_data[1]`` to
``product_ii[29]``, 26 stages), hold +4.0 ps at FF (``scan_in[13]`` to an SI pin), the power goals and
the locked limits. The worst gate enable was +40.9 ps at SS, from ``est_ready`` into the estimate
stream's sent-count gate, and the worst from the reset synchronizer +179.4 ps (``make
gate-enable-slack``). The own checks after sign-off did not run, because ``make signoff`` stops on a
failed sign-off; the clock trees were measured separately.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 / r16 (release 1.0)
     - r17
   * - power at the workload, TT
     - 134.40 mW
     - 75.24 mW
   * - macros (55.0 mW of it the specification's estimates)
     - 111.78 mW
     - 59.89 mW
   * - logic: sequential, combinational, clock network
     - 22.62 mW: 9.63, 8.25, 4.74
     - 15.36 mW: 4.77, 7.23, 3.36
   * - leakage
     - 2.471 mW
     - 2.470 mW
   * - clock gates, registers behind a gate
     - 48, 7,497
     - 150, 12,179
   * - cells synthesized, placed
     - 52,583, 62,553
     - 49,454, 61,337
   * - standard-cell area
     - 10,011.8 um2
     - 9,960.9 um2
   * - hold buffers: scan, SRAM inputs, input ports, functional
     - 3,498: 771, 256, 35, 2,435
     - 5,041: 1,124, 293, 28, 3,596
   * - setup at SS, hold at FF
     - +23.2 ps, +11.1 ps
     - +11.7 ps, +4.0 ps
   * - ``clk`` insertion, global skew at SS
     - 328.8 ps, 23.0 ps
     - 380.8 ps, 26.7 ps
   * - ``clk`` hold skew at FF
     - 39.5 ps
     - 40.4 ps
   * - static drop
     - 0.73%
     - 0.41%

Power figures that rest on the macro models are estimates. The hold buffers grew by 1,543: most of
them sit between registers behind different gates, whose branches the tree builder balances less
closely than the leaves of one open tree. ``runs/signoff.csv`` was written by this run and is renewed
by the release run.
