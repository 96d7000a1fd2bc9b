r49: release 1.6
================

Run r49 is ``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of 0f6c760 with a
fresh build folder (57.7 min, exit 0). Its layouts are trial m's (three lanes, DEF md5
``27e68381...``, run r48) and trial i's (four lanes, ``1ba7cd27...``, run r46) byte for byte.

.. code-block:: text

   SIGNOFF PASS dupion_bre_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
   views: slow clk minimum period 820.4 ps (at most 833 ps)
   views: pass
   SIGNOFF PASS dupion_bre_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own check l4-check-clock-tree: failed, pending in tb/pending
   views: 852 LEF pins with the names, layers, shapes, edges, orders and pitches of doc/views/release_1_2_pins.lef, at this outline's positions
   views: slow clk minimum period 840.8 ps (at most 941 ps)
   views: pass

Every other own check of both parts passed: LLR stages, fetch, SLVT, the four-state reset, the scan
flush (tied spare flops off the chains), the bus plan (0 of 26 and 0 of 32 hops below 0), port skew,
the LLR span, the three-lane clock tree, the trace comparison against release 1.5, the gate duty run,
the saturation monitor and the spare check. ``runs/signoff.csv`` was renewed for the three levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes, 941 ps
     - three lanes, 833 ps
     - four lanes, 941 ps
   * - setup at SS (TT, FF)
     - +120.7 ps (+225.3, +278.0)
     - +12.7 ps (+117.3, +170.0)
     - +83.4 ps (+195.0, +253.8)
   * - hold, worst over the corners
     - +7.9 ps
     - +7.9 ps
     - +8.8 ps
   * - power, logic power (leakage)
     - 75.72 mW, 15.83 mW (2.55)
     - 77.89 mW, 17.73 mW
     - 76.80 mW, 17.04 mW (2.53)
   * - energy of one refinement
     - 3.290 uJ
     -
     - 2.434 uJ
   * - ``clk`` insertion, global skew at SS / FF, setup skew, hold skew
     - 362.7, 26.6 / 23.2, 65.3, 37.3 ps
     - the same tree (833 ps targets)
     - 395.6, 25.0 / 22.7, 71.0, **40.3** ps
   * - SRAM pins at FF against the registers' mean
     - -6.4 to +2.8 ps
     -
     - -9.0 to +4.1 ps
   * - root buffer
     - (133.2, 63.5) um
     -
     - (138.0, 65.3) um
   * - hold buffers (scan, input, SRAM input, crossing, functional)
     - 3,508 (970, 241, 419, 0, 1,878), 0.254 a register
     -
     - **4,476** (1,230, 69, 406, 2, 2,769), 0.285 a register
   * - SLVT, static drop
     - 14.07% of 63,676, 0.41%
     - 0.43%
     - 8.40% of 72,253, 0.40%
   * - global route overflow
     - 0
     -
     - 0
   * - spares: modules, cells; fit of release 1.2's change; farthest register
     - 32, 1,248; 66 of 66 within 16.5 um; 84.6 um
     -
     - 35, 1,365; 66 of 66 within 28.1 um; 73.7 um
   * - spares' power at TT (``make spare-power``)
     - leakage 0.10 uW, flop clocks 0.088 mW
     -
     - leakage 0.11 uW, flop clocks 0.086 mW (trial i)

Bold figures miss their targets: the derivative's hold skew (40 ps) and its hold buffers a
register (release 1.5: 3,871 for 15,705, 0.246).

Worst paths
-----------

==================================  ==========================================================
path                                on sign-off's extraction
==================================  ==========================================================
three lanes, setup at SS, 833 ps    ``u_synthesis.select[10]`` to ``g_beam[14].beam_acc[37]``,
                                    +12.6 ps, 17 cells (``make setup-paths``); next the lanes'
                                    multiplies (+20.5 ps) and the LLR inputs (+26.3 ps)
three lanes, hold at FF             ``llr_in[82]`` to ``u_llr_pipe.stage1_q[82]``, +7.9 ps
four lanes, setup at SS, 941 ps     the LLR inputs, ``llr_in[187]`` to ``stage1_q[187]``, +78.3 ps
                                    (``make setup-paths``; sign-off's worst +83.4 ps)
four lanes, hold at FF              ``u_cdc_handshake.rsp_rdata[31]`` to
                                    ``u_sequencer.write_data[57]``, +8.8 ps
==================================  ==========================================================

The three-lane block's worst setup path is again release 1.4's class (a select bit into the bit-sliced
beam accumulators), which needs an RTL change that this release does not make. The four-lane tree's
worst hold-skew pair is a bank read station into a lane's y slot, sharing the root and one buffer.
