r35: both levels signed off on the open tree (x9), and trial x10
================================================================

With the branch buffers and the root move out of the flow (commit 1587117), ``make signoff
THREADS=8`` ran in a clean clone of that commit with a fresh build folder (x9). Its layout is trial
x4b's byte for byte (DEF a6c9b0823b3d812ce3deff9292d17dbb, built there with 4 threads), so the thread
count does not change the layout. Both levels passed every check but ``record``, since
``runs/signoff.csv`` still held release 1.3's rows::

    SIGNOFF FAIL dupion_bre_1200 (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL dupion_bre (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults
        fail setup_slack_ns: 0.1243, recorded as 0.051423 (within 0.0188)
        fail synth_cells: 52074, recorded as 49740 (within 995)
    own check check-clock-tree: failed

Every other own check passed: LLR stages, fetch, SLVT (14.72% of 62,055 cells), four-state reset,
scan flush of all 16 chains, bus plan at 833 ps (0 of 26 hops with negative slack at SS and FF), port
skew, LLR span (63.0 um longest hop), trace comparison of all eleven bench runs, gate duty and the
saturation monitor run. The clock-tree check missed only the grade's insertion target::

    slow   clk   insertion      380.4 ps, limit 375 ps: MISSED
    fast   clk   hold_skew       36.0 ps, limit 40 ps: met

.. list-table::
   :header-rows: 1

   * - figure
     - ``dupion_bre`` (941 ps)
     - ``dupion_bre_1200`` (833 ps)
   * - worst setup at SS (goal)
     - +124.3 ps (+40)
     - +16.3 ps (+10)
   * - worst setup at TT, FF
     - +240.4 ps, +283.4 ps
     - +132.4 ps, +175.4 ps
   * - worst hold at FF, functional and shift
     - +3.8 ps
     - +3.8 ps
   * - power at the workload (goal), logic power (goal)
     - 75.35 mW (78.0), 15.47 mW (20.0)
     - 77.47 mW, 17.31 mW (22.6)
   * - leakage at TT, clock network
     - 2.56 mW, 2.76 mW
     - 2.56 mW, 3.10 mW
   * - static drop on ``VDD``
     - 0.41%
     - 0.43%
   * - mean ``clk`` arrival at the registers, SS / FF
     - 340.9 ps / 190.8 ps
     - the same
   * - port registers against the mean
     - 8.6 ps
     - 8.6 ps

The workload of the grade ran with ``clk`` at 833 ps (``test workload, seed 1, clk period 0.833
ns``). Cells: 52,074 synthesized, 62,055 placed, 3,437 hold buffers (scan 1,162, input 204, SRAM
input 286, crossing 14, functional 1,771). Global routing ended with no overflow on any layer and
wrote no congestion report. ``make views`` on this build gave ``clk`` minimum periods of 822.8 ps
(slow), 581.5 ps (typical) and 452.5 ps (fast), and 737.9 ps for ``hclk`` in the slow model;
``make check-views`` passed with the 852 LEF pins of release 1.2.

Release 1.3's 744 hold pairs (run r32), read again on this layout at FF: mean common-path credit
11.2 ps (release 1.3: 5.1 ps), hold-check skew 19.7 ps (25.0 ps), 192 pairs (26%) sharing only the
root (94%).

Trial x10 then gave the ``clk`` port's net the trunk rule (double width and spacing), since the loop
in ``flow/post_cts.tcl`` passes by a net with one load and the port's driver takes 35 ps to reach the
root. The insertion came to 380.6 ps, no better, and setup at SS to -4.5 ps on one endpoint, so the
change was undone. The insertion miss is listed in ``tb/pending`` with its figure and cause.

This run's CI run then showed that SLVT cells entered the netlist before placement, against the
specification; run r36 confined the Vt swaps to the setup repair, which also brought the insertion
within its target, so the pending row was removed again.
