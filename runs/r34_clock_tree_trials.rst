r34: clock-tree trials at 833 ps (x4a to x8)
============================================

Trial x3 (run r33) met timing at both levels but missed two clock-tree targets of the grade
(``make check-clock-tree`` on sign-off's extraction)::

    slow   clk   insertion      410.3 ps, limit 375 ps: MISSED
    fast   clk   hold_skew       43.6 ps, limit 40 ps: MISSED
        hold 43.6 ps (capture - launch, 2000 pairs, CRPR 5.7 ps):
        g_lane[1].u_lane.res_data[27]$_DFF_P_/CLK to u_power.g_lane[1].taken_q[11]$_DFF_P_/CLK

The lanes' gated registers end the longest clock path, and the branch buffer is one more level on it
(SS, sign-off)::

    clk (in) 35.5, clkbuf_0_clk 59, clkbuf_leaf_1_clk 65, clkbranch_g_lane0_u_lane 65,
    u_lane_gate ICGx1 45, clkbuf_0 48, clkbuf_2_1 39, clkbuf_leaf_4 42: 400.1 ps at the register

The tree builder balances every branch to the deepest, so the whole tree moved 50 ps later, and the
hold skew figure, which counts the derates of the whole clock path, grew with it. Each following
trial started again from x3's placement (x6 to x8 from a new synthesis and placement of the same
sources and settings, since the hook's make include changed), and was judged on sign-off's extraction with ``--only
slack,electrical`` at 833 ps and ``make check-clock-tree``.

- x4a, branch buffers and leaf clusters of up to 64 registers within 60 um (one level fewer below the
  gates where the groups are large): 384.7 ps by the builder's estimate, 398.0 ps at sign-off.
- x4b, no branch buffers (x1's tree with x3's slew fix), 4 threads.
- x5, no branch buffers, the root buffer moved after the tree to the row at the ``clk`` pin: the
  builder had put it 86 um above the pin (53 um in release 1.3), so the port's ``BUFx4`` driver took
  35 ps to reach it against 23 ps.
- x6, as x5 with the tree evened out again afterwards by the router's own command
  (``repair_clock_tree -no_timing``, a hook in ``tools/``): the estimated skew went from 54.6 to
  48.8 ps only, and x6 was not timed further.
- x7, as x5 with the root moved only down to its lowest child's height (39 um), evened out as x6.
- x8, as x7 without the evening.

.. list-table::
   :header-rows: 1

   * - trial
     - setup SS (ps)
     - hold FF (ps)
     - insertion SS (ps)
     - global skew SS / FF (ps)
     - hold skew FF (ps)
     - SLVT
     - hold buffers
   * - x3
     - +26.6
     - +10.3
     - 410.3
     - 26.6 / 24.8
     - 43.6
     - 10.7%
     - 3,573
   * - x4a
     - +26.0
     - +1.0
     - 398.0
     - 38.1 / 24.6
     - 47.0
     - 14.3%
     - 3,487
   * - x4b
     - +16.3
     - +3.8
     - 380.4
     - 23.4 / 20.8
     - 36.0
     - 14.7%
     - 3,437
   * - x5
     - +35.6
     - +5.6
     - 357.2
     - 35.4 / 33.8
     - 45.5
     - 16.7%
     - 3,570
   * - x7
     - +9.9
     - +6.3
     - 352.6
     - 34.0 / 30.0
     - 47.6
     - 10.9%
     - 3,274
   * - x8
     - +26.7
     - +4.7
     - 360.5
     - 40.0 / 38.3
     - 53.1
     - 13.3%
     - 3,189

Moving the root shortened the tree by 20 to 28 ps, as expected, but the builder had placed it at the
balance point of its children, some of which lie above it and some below, so any move lengthens some
wires and shortens others. The router's evening took the estimated skew from 57.7 to 52.5 ps only. All
three missed the hold skew target by more than x4b misses the insertion target.

The open tree (x4b) is therefore kept, and the branch buffers and the root move left the flow. Its
insertion, 380.4 ps at SS, is 5.4 ps over the grade's 375 ps target and 39.6 ps under the 941 ps
level's 420 ps. The grade's other tree targets are met. What was not run on these trials: power, the
other own checks and the 941 ps level.
