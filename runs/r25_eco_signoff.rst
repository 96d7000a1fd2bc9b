r25: the ECO of release 1.2 laid out and signed off in the development build
============================================================================

Commit ff879c0 (flow/eco.tcl, scripts/eco_patch.py and the ECO's sign-off configuration as fixed after
run r24), in a new development build folder: ``make final THREADS=8`` rebuilt release 1.1's routed
database (its DEF byte for byte that of run r21's build), then ``make eco-final THREADS=8`` and
``make signoff-eco THREADS=8``, which runs the whole sign-off of ``signoff/dupion_bre_eco.toml`` and
every own check on the ECO layout. The run decided the trace comparison's fix (below) and gave the
figures that the release run r26 repeats.

Patch
-----

``make eco-patch`` proved the patched release 1.1 netlist equal to the patched RTL's netlist in the
sixth round:

.. list-table::
   :header-rows: 1

   * - round
     - register inputs changed
     - cells copied
     - nets of the database reused
     - the checker names
   * - 1
     - 5 (words)
     - 103
     - 115
     - 16
   * - 2
     - 15
     - 371
     - 74
     - 16
   * - 3
     - 31
     - 388
     - 90
     - 16
   * - 4
     - 47
     - 404
     - 106
     - 16
   * - 5
     - 63
     - 441
     - 122
     - 4
   * - 6
     - 67
     - 448
     - 127
     - none: proved equal

Each round copies the named registers' cones by structure alone, so a round's new cones may reuse
fewer old nets than the round before. The checker lists at most 16 points a run.

Layout (``build/eco/patch/eco.txt``)::

    netlist: 448 cells and 7 registers added, 67 endpoints rewired
    sweep: 283 dead cells removed
    fill: 87320 fill cells taken out
    clock: u_regs.coef_band\[0\]$_SDFFE_PP0P_ on clknet_leaf_51_clk of clk, driver 4.7 um away
    clock: u_regs.irq_enable_sat$_SDFFE_PP0P_ on clknet_0__014662_ of u_regs.u_config_gate.g_x1.u_icg, driver 18.7 um away
    scan: u_regs.coef_band\[0\]$_SDFFE_PP0P_ joins chain 8 after u_cdc_handshake.bus_wdata[1]$_DFFE_PP_, on its leaf, 3.2 um away
    scan: u_sequencer.sat_band\[1\]$_DFF_P_ joins chain 9 after u_sequencer.step[2]$_DFFE_PP_, on its leaf, 0.3 um away
    repair before routing: 20 cells added, 70 cells of the patch resized or moved
    route first: wires of 658 nets destroyed, 1125 nets touched
    repair after routing: 241 data nets of the touched leaves' registers may take hold buffers
    repair after routing: 13 cells added, 0 cells of the patch resized or moved
    route second: wires of 0 nets destroyed, 26 nets touched
    fill: 86803 of 87320 fill cells back in place

(five of the seven clock and scan lines left out here). All seven new registers hang on a leaf of their
own branch and join a chain after a register on the same leaf: chain 7 takes two, chain 8 three,
chain 9 two. In the flow's own view (placement estimates, the whole design), worst setup and hold were
-37.0 and +10.9 ps before the repair, +52.0 and +12.0 ps after it, and +57.7 and +11.2 ps on the
extracted wires after the first routing.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 202 s
            note: placement: frozen.except allows 283 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  slack        36 of 36 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  routing      5 of 5 items passed, 473 s
    PASS  power        4 of 4 items passed, 487 s
    PASS  rtl          7 of 7 items passed, 624 s
    PASS  clocks       16 of 16 items passed, 1214 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dupion_bre_eco: run once with --record, and commit it
    SIGNOFF FAIL dupion_bre_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` compares the figures with ``runs/signoff.csv``, which had
no row of the ECO configuration yet; the release run (r26) writes them with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (specification)
     - goal
     - r25
   * - ``cells_added``
     - about 400
     - at most 800
     - 476: 436 of the 448 copied cells, the 7 registers, and 33 cells of the repair (17 hold
       buffers, 10 setup buffers, 6 cells of logic that the setup repair rebuilt in place of 12
       copied ones)
   * - ``cells_removed``
     - about 250
     - 
     - 283
   * - ``cells_resized``
     - 
     - 
     - 0
   * - ``cells_moved``
     - 
     - 
     - 0
   * - ``nets_rerouted``
     - about 1,100
     - at most 2,200
     - 1,616
   * - setup at SS (``setup_slack_func_SS_ns``)
     - 
     - at least +40 ps
     - +65.8 ps
   * - power at the workload, TT (``eco_power_mw``)
     - 
     - at most 75.9 mW
     - 75.12 mW

The count of 476 is sign-off's: cells of the ECO layout that release 1.1's layout did not have. The
ECO script's own list (``build/eco/patch/cells.txt``) also has 476 names. The setup repair before
routing worked only on the patch (everything else don't-touch): it met the three endpoints that missed
the 40 ps margin on placement estimates (worst ``u_regs.bus_rdata[14]``, read data of the new register)
by resizing 76 patch cells and adding 10 buffers.

Before and after, release 1.1 (r21) against the ECO (r25):

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (release 1.1)
     - r25 (ECO)
   * - worst setup at SS, func
     - +65.8 ps
     - +65.8 ps
   * - worst hold at FF, func and shift
     - +8.1 ps
     - +8.3 ps
   * - worst setup at TT, FF
     - +184.7, +245.2 ps
     - +183.0, +243.9 ps
   * - power at the workload, TT
     - 75.11 mW
     - 75.12 mW
   * - logic power (``power_mw - macro_power_mw``)
     - 15.22 mW
     - 15.23 mW
   * - registers, placed cells
     - 13,804, 61,979
     - 13,811, 62,172
   * - ``clk`` insertion, global skew at SS
     - 414.8, 28.4 ps
     - 414.9, 28.5 ps
   * - ``clk`` setup skew at SS, hold skew at FF
     - 70.0, 49.2 ps
     - 70.0, 49.2 ps
   * - static drop on VDD
     - 0.47%
     - 0.47%

Worst paths before, release 1.1 (run r21's record, ``scripts/path_excerpt.py``)::

    func/SS/setup
    u_sequencer.u_rsqrt.divisor_q[2][0]$_DFF_P_ -> u_sequencer.u_rsqrt.remainder_q[3][12]$_DFF_P_: slack +65.8 ps, 24 stages
    func/FF/hold and shift/FF/hold
    u_est_writer.est_wdata[47]$_DFF_P_ -> u_est_stream.u_est_1.u_macro: slack +8.1 ps, 5 stages

and after, the ECO (this run's sign-off reports)::

    func/SS/setup
    u_sequencer.u_rsqrt.divisor_q[2][0]$_DFF_P_ -> u_sequencer.u_rsqrt.remainder_q[3][12]$_DFF_P_: slack +65.8 ps, 24 stages
    func/FF/hold and shift/FF/hold
    u_est_writer.est_wdata[47]$_DFF_P_ -> u_est_stream.u_est_1.u_macro: slack +8.3 ps, 5 stages
    shift/SS/setup
    haddr[6] -> u_cdc_handshake.h_state[0]$_SDFFE_PP0P_: slack +5096.3 ps, 16 stages
         133.3 ps  eco_cell_107/Y (AND4x2_ASAP7_75t_L)
         114.0 ps  eco_cell_105/Y (INVx2_ASAP7_75t_L)

The worst setup and hold paths are release 1.1's own; the ECO's new decode of the AHB address is the
worst path of the scan-shift mode's ``hclk`` (with its 10 ns period). The worst hold path ends at an
SRAM data pin, whose timing view is typical only, so it is an estimate.

Own checks
----------

LLR stages, fetch, SLVT, the four-state reset (on the patched RTL), the scan flush through all 16 chains
with the ECO's chain list, the bus plan's slack, port-register skew, the LLR span and the gate duty run
passed on the ECO. The clock-tree check missed only the hold skew target, as release 1.1 does::

    fast   clk   hold_skew       49.2 ps, limit 40 ps: MISSED

The seven new registers' clock arrivals at FF are 224.0 to 237.3 ps, inside the tree's spread, so the
ECO leaves the miss as it was (0.0 ps worse at the check's resolution); it is listed in ``tb/pending`` as
``eco-check-clock-tree``.

The trace comparison failed: the locked bench's unmapped-address sweep writes and reads 0x020, which
now answers OKAY through the crossing in eight cycles instead of ERROR in two, so the ``ahb`` run
differed at ``hclk`` cycle 1354 and every later event moved. The ECO's RTL is right there (SAT_INFO is
mapped at 0x020 by the change); the comparison was not. Commit c55031f makes the comparison end such a
run at that transfer and say so, and lets the locked bench fail only on the two explained kinds of
check (Dupion-BRE verification, section "Release 1.2"). ``make eco-trace-compare`` then passed, with
``ahb`` compared up to ``hclk`` cycle 1355.

Picture
-------

``make picture`` drew ``doc/eco_cells.png`` from this run's ECO layout: the 476 cells of the patch in
green over the floorplan. Most lie in and around the register block (``u_regs``, median at x = 174,
y = 59 um), east of the die's middle; 116 lie within 30 um of the south edge, beside the AHB slave
(x = 150, y = 6 um) and the ``hclk`` side of the crossing (x = 153, y = 15 um), whose transfer decode the
patch changed. (Cell positions read from the ECO's DEF.)
