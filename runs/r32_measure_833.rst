r32: release 1.3's layout timed at 833 ps
=========================================

Before any change for the 1200 MHz grade, sign-off timed release 1.3's routed layout (run r31's
build, DEF fdd0b433869ab001c369b3cd61fa9813) with the grade's limits and ``clk`` at 833 ps::

    signoff run signoff/dupion_bre_1200.toml --only timing --out build/signoff/m833

The functional SDC now takes the period as the mode variable ``CLK_PERIOD``. The same layout timed by
``signoff/dupion_bre.toml`` at 941 ps in a run of its own gave release 1.3's figures again (setup
+51.4 ps at SS, hold +10.5 ps at FF), so the variable changes nothing at 941 ps.

::

    FAIL  slack        35 of 36 items passed, 162 s
            fail setup/func/SS: -0.056577 ns (at least 0), g_lane[0].u_lane.operand_data[9]$_DFF_P_/QN
            to g_lane[0].u_lane.product_qi[31]$_DFF_P_/D; 989 of 28807 endpoints miss, by 13.98 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.056577 hold_slack_ns=0.010454

Every other timing check passed (electrical, corners, clocks, constrained, exceptions, SDC). The
crossings' bounds of one period held with 363 ps or more.

``make setup-paths`` (``flow/setup_paths.tcl``) listed the endpoints below 0 ps at SS on sign-off's
extraction with their paths, and ``scripts/setup_classes.py`` sorted them. Its session finds 1,054
endpoints where sign-off counts 989, since it times each register's data pin as one endpoint, also
where sign-off merges them.

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - worst (ps)
     - sum (ps)
     - credit (ps, mean)
     - cells on the path (mean)
     - LVT share of those cells
   * - lane multiply
     - 189
     - -57.2
     - -4,896
     - 44.9
     - 22.0
     - 92%
   * - triangular recurrence (round stage to the solution slots)
     - 531
     - -36.1
     - -4,914
     - 13.8
     - 21.8
     - 95%
   * - lane accumulate
     - 43
     - -29.5
     - -596
     - 15.8
     - 19.1
     - 89%
   * - reciprocal square root
     - 122
     - -41.3
     - -1,843
     - 46.0
     - 23.4
     - 94%
   * - beam power
     - 45
     - -49.3
     - -1,439
     - 17.5
     - 21.8
     - 93%
   * - synthesis unit
     - 46
     - -37.0
     - -516
     - 19.2
     - 20.8
     - 95%
   * - correlator
     - 23
     - -41.3
     - -316
     - 29.1
     - 19.8
     - 88%
   * - ports
     - 2
     - -38.2
     - -63
     - 0
     - 7.0
     - 64%
   * - LLR stages
     - 48
     - -6.9
     - -135
     - 0
     - 4.5
     - 0%
   * - crossing unit (``clk`` to ``clk``)
     - 2
     - -16.7
     - -26
     - 23.0
     - 15.0
     - 57%
   * - SRAM output, SRAM input
     - 0
     - 
     - 
     - 
     - 
     - 
   * - other (sequencer)
     - 3
     - -40.0
     - -67
     - 10.0
     - 22.3
     - 96%

Worst path of each kind:

- lane multiply: ``g_lane[0].u_lane.operand_data[9]`` to ``product_qi[31]``, -57.2 ps, 16 cells
  (an AO222 operand select, three full adders, then the carry tree), credit 40.7 ps
- triangular recurrence: ``g_lane[0].u_lane.round_ctx`` to ``g_context[1].v_slot[77]``, -36.1 ps, 22
  cells (the accumulator select, the rounding shift and increment, saturation), credit 10.0 ps
- lane accumulate: ``g_lane[1].u_lane.product_neg_qq`` to ``acc_i[39]``, -29.5 ps, 20 cells
- reciprocal square root: ``u_sequencer.u_rsqrt.divisor_q[8][0]`` to ``remainder_q[9][15]``, -41.3 ps,
  25 cells, credit 45.0 ps
- beam power: ``u_power.g_lane[0].taken_i[2]`` to ``pw_value[26]``, -49.3 ps, 21 cells, credit 10.0 ps
- synthesis unit: ``u_power.pw_valid[0]`` to ``u_synthesis.sum_value[29]``, -37.0 ps, 26 cells
- correlator: ``u_correlator.pair_q[3]`` to ``symbols_q[0]``, -41.3 ps, 14 cells, credit 10.0 ps
- ports: ``est_ready`` to ``u_est_stream.u_sent_gate`` (the gate's enable), -38.2 ps, 7 cells
- LLR stages: ``llr_in[64]`` to ``u_llr_pipe.stage1_q[64]``, -6.9 ps, an input buffer and three RVT
  delay cells put in for hold
- crossing unit: ``u_cdc_handshake.bus_addr[3]`` to ``u_regs.bus_rdata[0]``, -16.7 ps, 15 cells
- other: ``u_sequencer.lambda_seen[0]`` to ``rsqrt_d[16]``, -40.0 ps, 23 cells

No path from or into an SRAM fails, so the floorplan's stations hold at 833 ps. The misses are logic
depth on LVT cells in the multipliers, the divider rows and the round stage, and, where the credit is
10 to 19 ps, clock paths that part at the root: the round stage's gate and the solution slots' gates,
the power unit's and the correlator's gates are separate sinks of the open tree. These figures set the
plan in the specification, section "Speed grade 1200 MHz".

The hold pairs of release 1.3 were read again here for the later comparison: of the 745 registers that
gained a functional delay cell in release 1.3 (against release 1.2's layout), ``make hold-pairs`` found
744 register pairs with a mean common-path credit of 5.1 ps, 94% sharing only the root buffer, and a
hold-check skew of 25.0 ps at FF, as in run r30.
