r30: the clk tree's hold skew closed by taking the gates out of their cascades
==============================================================================

This is the fifth attempt at the 40 ps hold skew target at FF, after runs r17 to r23. Run r29 had
shown the cause in release 1.2's tree: two cascades of clock gates put 4,687 registers behind two
``ICGx1``, whose branches come earliest at FF. Two structures were tried on trial layouts of the
folded RTL (commits 7a07567 to a8b8ca5 with the flow changes named below, uncommitted), judged on
the flow's own extraction with ``flow/clock_pairs.tcl`` at FF; then the chosen one was signed off
from a clean checkout.

Attempt A: gate copies as the tree's leaves
-------------------------------------------

Before the tree, every gate's registers were split into clusters of at most 20 within 30 um, each
cluster got a copy of its gate (``ICGx8DC``, same enable) at its middle, and all gates were marked as
leaves of the tree, so every gated register would sit one gate below a leaf buffer. After the tree,
copies that passed the clock early stepped down a ladder of weaker cells of the same family. The
builder's own gate copying (``-clone_clock_gates``) copied nothing, and marking the gates as leaves
without copies left a 2.75 ns skew, so the copies were made by script.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst pair at FF (ps)
     - pairs over 40 ps
   * - 1
     - copies, cascades kept in the RTL
     - 64.9
     - 172
   * - 2
     - and the cascades taken out of the RTL
     - 44.4
     - 15
   * - 3
     - small clusters on ``ICGx2``
     - 49.0
     - 4
   * - 4
     - ladder after the tree (DC cells, then ``ICGx2``, ``ICGx1``), target the 90th percentile at SS
     - 41.1
     - 2
   * - 5
     - copies' test enables from the nearest ``scan_en`` leaf
     - 37.7
     - 0
   * - 6
     - ``repair_design -case_ports -slew_margin 5`` after the tree
     - 41.2
     - 1
   * - 7
     - clusters of 16 within 25 um; of 24 within 35 um
     - 42.5; 42.6
     - 7; 7
   * - 8
     - nets over 40 um on M4 to M7 before global routing
     - 39.9
     - 0
   * - 9
     - plain ``ICGx5`` copies (2.19 fF clock pin); with clusters of 24
     - 43.6; 43.6
     - 5; 9

Sign-off's subsets on trials 4 and 5 passed equivalence, structure, parasitics, slack and clocks (the
port budgets included); electrical failed on the ``scan_en`` tree's slew (0.3296 ns, then 0.3233 ns,
against 0.32 ns), which trial 6 mended. Trial 8 made global routing worse (six overflowed edges in
the final report) and was undone. Sign-off's power on trial 6's layout was 78.31 mW against the
75.9 mW goal (clock network 6.15 mW, release 1.1 2.96 mW): each copy's clock pin (5.94 fF on the
DC cells) toggles every cycle, as the design review had found (K3). The plain ``ICGx5`` copies of
trial 9 still gave 76.17 mW. Attempt A was dropped.

Attempt B: no gate behind another
---------------------------------

Trial 2 showed that most of the gain came from the RTL change alone, so the flow was left as it was
and only the cascades were taken out (commit 893117f). The trial layout gave 35.5 ps, one pair over
35 ps and zero overflow, and the same commit's layout was then signed off.

Sign-off of commit a8b8ca5
--------------------------

``make signoff THREADS=8`` from a clean checkout of a8b8ca5 into a fresh build folder, 16.5 minutes::

    SIGNOFF PASS dupion_bre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    fast   clk   hold_skew       35.6 ps, limit 40 ps: met
    own check check-clock-tree: passed, but tb/pending lists it

Every other own check passed, and the port trace comparison against release 1.2 was alike in all 11
bench runs. ``tb/pending`` was then removed. The DEF's checksum is
fdd0b433869ab001c369b3cd61fa9813.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r28; tree of r21)
     - r30
   * - ``clk`` hold skew at FF (target 40 ps)
     - 49.2 ps
     - 35.6 ps
   * - pairs over 40 ps, over 35 ps (of the 2,000 worst hold paths)
     - 52, 425
     - 0, 2
   * - ``clk`` insertion at SS, at FF
     - 414.8 ps, 240.0 ps
     - 357.3 ps, 199.9 ps
   * - ``clk`` global skew at SS, at FF
     - 28.4 ps, 27.8 ps
     - 26.2 ps, 18.6 ps
   * - setup skew at SS (target 94 ps)
     - 70.0 ps
     - 67.5 ps
   * - tree builder's own report at SS (its estimate)
     - 381.8 to 402.1 ps, skew 20.3 ps
     - 326.4 to 346.6 ps, skew 20.2 ps
   * - SRAM clock pins against their 20 nearest registers at FF
     - -11.5 to +13.6 ps
     - -4.4 to +9.7 ps
   * - worst setup at SS (goal +40 ps), hold at FF
     - +65.8 ps, +8.3 ps
     - +51.4 ps, +10.5 ps
   * - power at the workload (goal 75.9 mW), logic, clock network
     - 75.12, 15.23, 2.96 mW
     - 75.12, 15.23, 3.07 mW
   * - port registers against the mean arrival (30 ps)
     - 10.0 / 10.4 ps
     - 10.8 ps at SS, 7.3 ps at FF
   * - global routing's final overflow
     - one gcell edge one track over (M2)
     - 0 on every layer; no congestion report written

The worst pairs now part at or near the root. The worst (35.6 ps) is an open bank address station
launching into its bank's SRAM clock pin behind an ``ICGx4``, a figure that rests on the SRAM's
typical-only model (``make clock-pairs``)::

    35.6  u_meas_bank_6.station_ce_q (7 cells, no gate)  early 164.3  ->  u_meas_bank_6.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  late 199.9
    35.5  u_meas_bank_4.station_ce_q (6 cells, no gate)  early 163.7  ->  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  late 199.2
    34.9  u_sequencer.slot_address[46] (no gate)         early 158.6  ->  u_sequencer.lane_ok1[0] (ICGx1 at depth 6)                    late 193.5

Of each such figure, about 30 ps is the 5% derates over the whole clock path on both sides (late over
early is about 1.16 at FF), which the hold check credits back for the shared part. The physical
difference of the early arrivals is 5 to 7 ps.

Worst paths (sign-off's reports, ``scripts/path_excerpt.py``)::

    func/SS/setup
    g_lane[0].u_lane.operand_data[9]$_DFF_P_ -> g_lane[0].u_lane.product_qi[31]$_DFF_P_: slack +51.4 ps, 19 stages
    func/FF/hold and shift/FF/hold
    hwdata[0] -> u_cdc_handshake.req_wdata[0]$_DFFE_PP_: slack +10.5 ps, 4 stages
    shift/SS/setup
    haddr[4] -> u_cdc_handshake.req_addr[8]$_DFFE_PP_: slack +5381.9 ps, 13 stages

The correlator path that failed in run r23 with ``ICGx4`` gates (``u_correlator.pair_q[2]`` to
``symbols_q[0]``, -28.6 ps) ends at +66.7 ps at SS here: the gates stay ``ICGx1``, so no RTL change
was made for it.

Hold buffers
------------

The tree needs more hold buffers than release 1.2's, not fewer (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 and 1.2 (r21)
     - r30
   * - scan Q to SI (shift mode)
     - 999
     - 1,175
   * - SRAM input
     - 310
     - 359
   * - input port
     - 34
     - 25
   * - crossing
     - 3
     - 1
   * - functional, register to register
     - 2,880
     - 4,119
   * - total (area)
     - 4,226 (267.5 um2)
     - 5,679 (350.7 um2)

Of the 1,453 more, 463 came from the repair after the tree (1,542 endpoints short of hold against
1,166) and 917 from the router's padding of endpoints that meet hold too narrowly for coupling
(RSZ-9495: 1,612 endpoints against 556). By the unit of their first load the functional ones grew in
the synthesis unit (1,657 to 2,464), the lanes (153 to 431), the sequencer (28 to 176) and the
register block (2 to 71), and fell in the LLR stages (651 to 563).

The cause was then measured. 745 registers have a functional hold buffer in front of their data input
here and none in release 1.2 (``make hold-classes`` with ``--registers`` on both netlists). For each,
``make hold-pairs`` (``flow/hold_pairs.tcl``) took the worst hold path into it on this layout, and the
same start and end on release 1.2's layout (run r29's build), both at FF on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - 744 register pairs (one path starts at a port)
     - release 1.2
     - r30
   * - skew that the hold check sees (capture late - launch early - common-path credit), mean
     - 18.1 ps
     - 25.0 ps
   * - common-path credit, mean
     - 14.3 ps
     - 5.1 ps
   * - pairs that share only the root buffer (credit 5 ps or less)
     - 0%
     - 94%

By unit, the hold check's skew went from 21.2 to 27.6 ps in the lanes, 18.0 to 21.5 ps in the
synthesis unit, 12.0 to 24.9 ps in the sequencer and 15.9 to 21.3 ps in the register block. In release
1.2 these pairs shared their lane gate's or their group's branch below the gate, which the hold check
credits. Without the cascades each group gate is a sink of the open tree, and the builder's first
split below the root divides the lane zone by place, so most of these pairs now part at the root. The
hold skew figure does not see this, since it credits no common path; hold repair does. A tree that
also kept related gates under one branch would need fewer delay cells; that was not tried.

The layout picture of this run is ``doc/layout.png`` (``make picture``); global routing wrote no
congestion report, so there is no overflow map.

What was not run: attempt A's trials never had a whole sign-off; attempt B's layout was not tried
with other settings.
