r50: metal-only change trials
=============================

Run r50 is the set of trials that built release 1.7's metal-only change on release 1.6's routed
databases, in a development build at 7 and 8 threads. Both start layouts were rebuilt from the
checkout first and equal run r49's DEFs by their md5 (three lanes ``27e68381...``, four lanes
``1ba7cd27...``). Each trial ran ``make eco-metal-layout eco-final eco-metal-compare`` (about three
minutes a part) and was judged by the flow's timing through the spares on the extracted routed layout
(``build/eco/metal/timing.txt``, setup at the slow corner and hold at the fast one) and by the DEF comparison. Sign-off's own timing
comes from the release run.

Routing
-------

The first trial narrowed the global layer range to M2 to M5 before detailed routing. Every existing
wire above M5 then counted as illegal, the detailed router routed the whole block again, and 1,021
violations were left, with M6 holding 18 um of wire in place of some 78,000 um. With the flow's range
kept and ``set_routing_layers`` before incremental global routing, the new nets still went up to M7
(23 nets on M6), because the range is not held per net. The router's own per-net range (the hook
``tools/eco_net_layers.tcl``) held every touched net on M2 to M5, with no violation left.

Nets that only gain a pin keep their wires from then on. Applying the per-net range only to the nets
routed again let the kept nets' new branches go up to M7 (four nets), so the range is on every
touched net.

The patch
---------

.. list-table::
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - patch and its decode
     - cells
     - worst setup at SS, three lanes 833 ps
     - four lanes 941 ps
     - why it was left
   * - for area, 13-input decode from the address registers' QN
     - 26
     - -342.6 ps
     - 
     - nine levels of xp33 spares, slews to 327 ps on 7 fF
   * - for area, net found by the query as "any address but STATUS"
     - 22
     - -257.1 ps
     - 
     - the query compared bus_addr[11:2] from bit 2 and found the decode of address 0; sign-off's
       equivalence check (``--only equiv``, then a full run of the grade's level) named the six
       changed registers
   * - budget at 833 ps (``sat_clear.sdc``), same wrong net
     - 24
     - +60.8 ps
     - 
     - functionally wrong, as above
   * - budget, 13-input decode from QN
     - 28
     - -216.1 ps
     - -576.1 ps
     - one NOR2xp33 drove four spread loads (11.5 fF, 518 ps slew)
   * - budget, ``~(bus_addr == 3)`` from the fixed query
     - 23
     - -216.0 ps
     - +23.9 ps
     - three lanes: same weak stage; four lanes kept
   * - budget with fanout 2 and 6 fF on each output (``sat_clear_base.sdc``)
     - 26
     - -103.7 ps
     - -118.0 ps
     - best three-lane figure; the four-lane patch worse, so each part keeps its own file

The query's fix was checked on a small netlist in ``scripts/test_eco_checks.py`` (``addr == 3`` is
bits 2 and 3 of ``addr[3:2]``). The decode of address bits 3 and 2 alone (``~(bus_addr[3] &
bus_addr[2])``) also exists, but in the three-lane layout both matches have wires on M6, and in the
four-lane one the patch with it missed 941 ps by 336 ps, so it was not kept.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (flow's estimate)
     - three lanes
     - four lanes
   * - patch cells, spare modules, farthest from anchor
     - 26, five modules, 13.1 um
     - 23, four modules, 21.6 um
   * - worst setup through the spares at SS
     - -103.7 ps at 833 ps, so about +4 ps at 941 ps
     - +23.9 ps at 941 ps
   * - worst hold through the spares at FF
     - +48.0 ps
     - +67.7 ps
   * - nets rerouted against the goal
     - 58 against 56
     - 50 against 50
   * - layers changed
     - M1 to M5, and M6 with V5 in the decode net ``_015938_``
     - M1 to M5

The three-lane grade at 833 ps misses by about 100 ps by the flow's estimate after four patches
with different causes (about 52 ps by sign-off's timing of the release, which reads the patch paths
some 50 ps faster than the flow; design review E7), so it is not shipped on the ECO layout, and the decode net's M6 change is kept out of the three-lane levels'
frozen layers; both are listed in tb/pending. A first full sign-off of the grade's ECO level, on the
functionally wrong patch, passed every check it reached (frozen with all of M6 to M9 held, slack,
LVS, coverage, bench) but equivalence, and was stopped there. Not run in r50: sign-off's timing of
the final patches (the release run does it).
