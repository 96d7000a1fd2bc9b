r40, r41: the four-lane derivative's first layout and its trials
================================================================

Run r40 is the first layout of the four-lane netlist (commit 7112d3e with the derivative's part in the
working tree, the three-lane block's flow settings, ``make final PART=l4 THREADS=8``, 2 min 7 s). Its
outline is the one of run r39 (276.480 x 138.240 um). Sign-off with ``--only slack,electrical`` and
the project's reports on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r40
   * - setup at SS (941 ps)
     - goal +40 ps
     - +34.0 ps, 47 of the 49 endpoints below 60 ps in the lanes' multiplies (operand to product)
   * - hold at FF
     - >= 0
     - +11.1 ps
   * - global-route overflow
     - 0
     - 3 gcell edges one track over their adjusted capacity (M2 and M4), at the lane zone's west edge
       in the band (x 80 to 95 um, y 84 to 92 um) and once at its east edge
   * - ``clk`` insertion, global skew SS, setup skew, hold skew FF
     - 420, 47, 94, 40 ps
     - 359.6, 34.1, 66.1, 40.4 ps (missed)
   * - SLVT
     - <= 25%
     - 4.62%

The repair after global routing reached its 40 ps margin (the table's final row read 50.3 ps), and
routing took 16 ps of it on the multiply paths. The overflowed edges carry the y buses from the bank
field's read stations into the lanes: every y bit loads eight y slots at four lanes (six at three), and
the floorplan's estimate of the lane zone's density rose from 36.4% to 40.1%. The worst hold-skew
pair launched in the correlator and captured in a y slot of lane 0, sharing only the root.

Trials (run r41)
----------------

Each trial is a whole flow from synthesis, 4 to 6 threads, judged on OpenROAD's extraction of its
final DEF, which equals sign-off's (run r39), with ``make setup-paths`` and ``make check-clock-tree``.
Every trial starts from r40 with the setup margin the flow repairs to.

.. list-table::
   :header-rows: 1

   * - trial
     - change (from r40)
     - overflow (edges)
     - setup SS (ps)
     - hold skew FF (ps)
     - insertion SS (ps)
   * - a
     - setup margin 60 ps
     - 2
     - +62.4
     - 37.6
     - 359.6
   * - b
     - a, placement density 0.62
     - 1
     - +64.9
     - 44.2
     - 394.8
   * - c
     - a, lane-entry density limit (55% over the lane zone's first 16 um in the band)
     - 0
     - +19.5 (``u_reset_sync.rst`` to ``fft_ready``)
     - 39.7
     - 392.2
   * - d
     - c, placement density 0.62
     - 0
     - +77.5
     - 47.9
     - 377.9
   * - f
     - c, setup margin 90 ps
     - 0
     - above +80
     - 47.5
     - 368.2
   * - e
     - f, tree builder's skew limit 20 ps
     - 0
     - +87.7 (correlator)
     - 42.0
     - 372.5
   * - g
     - f, tree builder's skew limit 15 ps
     - 0
     - as e
     - 42.0 (the same tree)
     - 372.5
   * - h
     - e, with the select copies of run r42
     - 0
     - +97.3 (an LLR input)
     - 41.7
     - 396.6
   * - j
     - e, leaf clusters at most 30 um across
     - 0
     - +93.1 (correlator)
     - 38.3
     - 384.9
   * - k
     - j, leaf clusters of at most 30 sinks
     - 1
     - +91.0 (an LLR input)
     - 44.3
     - 371.9

The lane-entry limit removed the overflow in every trial that had it (c to g); a lower placement
density alone left one edge (b). In trial c one port path lost 41 ps between the repair's view at
global routing and the routed layout: the synchronized reset reaches the ``fft_ready`` gate at the west
edge through a length-repair chain that first runs 55 um east (x 140 -> 194 -> 15 um), so its wire is
twice the distance. A 90 ps margin covers the 40 ps goal and that loss (trial f); every endpoint then
came out above +80 ps. Hold skew moved between 37.6 and 47.9 ps from trial to trial. In trials e and f
the worst pairs launch at a register and capture at an SRAM clock pin, which its ``ICGx4`` and a leaf
of its own feed, and share only the root or one more cell. The builder balances at SS, and at FF the
SRAM pins arrive 168 to 182 ps after the port against 162 to 180 ps for the registers. A skew limit
of 20 ps took it from 47.5 to 42.0 ps, and 15 ps built the same tree. The next pairs stand at 39.1 to
39.4 ps (read station to read station, correlator write data to a bank's clock pin).

Trial e's settings first went into ``flow/config_l4.mk`` (commit 12957f0, with the hold skew listed
in ``tb/pending``); its full sign-off and every own check of the derivative passed but the clock
tree's hold skew. Most of the spread at FF lies inside the lane zone (188.9 to 210.6 ps in trial e),
among leaves of 40 um, so trial j bounded the leaf clusters at 30 um: the leaf wires shorten, and the
hold skew came to 38.3 ps with every other tree target met (insertion 384.9 ps at SS, global skew 34.6
and 20.9 ps, setup skew 72.4 ps). Trial k, with clusters also held to 30 sinks, came to 44.3 ps and
overflowed one edge, so the sink count stays 40. Trial j's settings are the derivative's; the same
flow from the committed settings at 8 threads gave trial j's DEF byte for byte (md5
afe41a77c258ad2c029da3950672b62a). Its full sign-off passed 28 checks and failed only ``record``,
because ``runs/signoff.csv`` had no row for the new level yet (setup +93.4 ps at SS, hold +11.3 ps at
FF, 76.29 mW in all and 16.53 mW of logic, 2.417 uJ a refinement, drop 0.42%, 70,183 cells placed),
and every own check passed. Trial c's power
run gave 75.98 mW in all and 16.22 mW of logic, and a static drop of 0.40%.

The hold-skew figure still moves by several ps with any change of the netlist or the settings, and
the release's 38.3 ps leaves 1.7 ps; the SRAM pins' lateness at FF was not removed at its cause.
