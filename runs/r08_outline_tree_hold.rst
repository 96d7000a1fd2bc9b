r08: exact 2:1 outline, pins on two layers, delay cells for hold, SRAMs on register leaves
=======================================================================================

Layout of the working tree after commit 4637439 (``BUILD=/var/cache/dupion/b5``, ``make final
THREADS=8``), then ``signoff run --only slack,electrical,clocks`` and the project's own reports. The
changes against r06 were made together, each for a cause read in the r06 layout:

- the die is exactly 2:1 (267.840 x 133.920 um), derived in ``flow/floorplan.py``;
- the LLR pins moved from a 0.096 um to a 0.144 um pitch on M4 and the stream pins to M6, because all
  55 overflowed gcell edges of r06 lay where 330 pins a side entered the port-register regions;
- the kit's hold-delay cells HB1xp67 to HB4xp67 were freed (the platform's ``*xp*`` pattern barred
  them), ``HOLD_SLACK_MARGIN`` went from 20 to 12 ps, and the scan chains are reordered by clock leaf
  after the tree, because 7,849 of r06's 10,725 hold buffers sat on scan paths;
- the SRAM clock pins were held off the tree and hung on the nearest ungated register leaf;
- nets were cut at 75 um after the tree, for the bus plan's 90 um span rule.

Sign-off's timing passed (36 of 36 items, setup +33.4 ps at SS, hold +10.2 ps at FF) but two other
things failed::

    FAIL  electrical   11 of 13 items passed, 445 s
        fail slew/func/SS: 12 pins over; worst hold9243/Y 0.4094 ns (at most 0.32), hold9247/Y 0.4072 ns (at most 0.32)

and the clock report::

    slow   clk   SRAM clock pins          19   370.5   420.6   477.0   106.4
    slow   MEAS5    455.9   30.1   334.3  +121.6
    slow   clk   global_skew    157.7 ps, limit 47 ps: MISSED

Diagnosis. An SRAM clock pin loads 25 fF, as much as 40 register pins. On a register leaf it slowed
that leaf by up to 120 ps at SS, with the bank stations on it (``clkbuf_leaf_52_clk`` drove MEAS0,
MEAS1 and MEAS2), and broke the clock slew limit at ``u_meas_bank_0.station_addr_q``. The tree builder's
own handling, a leaf buffer for each macro, had left r06's SRAM pins within -4.5 to +8.7 ps of their
neighbours. The slew misses are delay cells that hold repair put on nets with several loads, such as
``net8991``, the write data of MEAS0 to MEAS2. The LLR span rule still failed on 12 bits (longest
126.6 um), and global routing still overflowed 70 gcell edges, most at the inner edge of the east
port-register region (x = 256 um).

Fix, in r09. The SRAMs stay on the tree. After global routing the design is repaired for slew once
more and hold checked again (``flow/post_grt.tcl``). Nets are cut at 60 um.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - hold buffers (``make hold-classes``)
     - 10,725 (7,849 scan)
     - 3,564 (906 scan, 840 SRAM inputs)
   * - cells in the routed netlist
     - 68,518
     - 62,343
   * - design area (flow)
     - 19,469 um2, 57%
     - 18,844 um2, 55%
   * - global-route overflow, edges (tracks)
     - 54 (55)
     - 70 (73)
   * - LLR bits over 90 um
     - 95 (longest 123.3 um)
     - 12 (126.6 um)
   * - setup SS, hold FF (sign-off)
     - +26.3, +12.8 ps
     - +33.4, +10.2 ps

Worst paths in sign-off's reports (``scripts/path_excerpt.py``), setup at SS in func and hold at FF in
func and shift::

    func/SS/setup
    g_lane[2].u_lane.operand_coef[17]$_DFF_P_ -> g_lane[2].u_lane.product_qq[19]$_DFF_P_: slack +33.4 ps, 21 stages
          97.5 ps  _088800_/SN (FAx1_ASAP7_75t_L)
          78.1 ps  g_lane[2].u_lane.operand_coef[17]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
          76.1 ps  _071004_/Y (AO33x2_ASAP7_75t_L)
    func/FF/hold
    u_est_writer.est_wdata[42]$_DFF_P_ -> u_est_stream.u_est_3.u_macro: slack +10.2 ps, 5 stages
          44.9 ps  u_est_writer.est_wdata[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          31.6 ps  max_length6251/Y (BUFx3_ASAP7_75t_R)
          14.6 ps  u_est_stream.u_est_3.u_macro/wd_in[42] (fakeram_256x64)
    shift/FF/hold
    u_est_writer.est_wdata[42]$_DFF_P_ -> u_est_stream.u_est_3.u_macro: slack +10.2 ps, 5 stages
          44.9 ps  u_est_writer.est_wdata[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          31.6 ps  max_length6251/Y (BUFx3_ASAP7_75t_R)
          14.6 ps  u_est_stream.u_est_3.u_macro/wd_in[42] (fakeram_256x64)

The hold margin was measured on this layout (``make hold-margin``): against sign-off's extraction at FF
the global-route estimate overstates hold slack by 0.7 ps at the median, 8.0 ps at the 99th
percentile and 22.2 ps at most (an SRAM write-data pin whose estimate was 40 ps). With 12 ps the
worst sign-off hold slack was +10.2 ps. Not run: every sign-off check beyond slack, electrical and
clocks.
