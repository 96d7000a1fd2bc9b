r39: first synthesis at four lanes, and the router's extraction against sign-off's
==================================================================================

Four-lane synthesis
-------------------

The four-lane derivative is the same RTL with ``BRE_LANES=4`` (``designs/dupion_bre_l4.json``).
Its workload run on the RTL reads ``FIGURE lanes 4`` and ``FIGURE refine_cycles 33674``, inside the
36,000 cycles of the specification. Synthesis at 941 ps (``make synth PART=l4``)::

    [FLOW-040] 58422 cells, 15705 of them registers, area 17760.3; the clock of 941 ps is missed by
    42 ps, by an estimate of the layout

``make unit-sizes PART=l4 UNIT_SIZES_COMPARE=...`` against the three-lane RTL synthesized at the same
941 ps (the release netlist is synthesized at 833 ps and has 52,074 cells). A combinational cell
counts with the unit that owns most of the registers it reaches first.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 3 lanes
     - cells, 4 lanes
     - flops, 3 / 4
     - area um2, 3 lanes
     - area um2, 4 lanes
   * - each lane (mean)
     - 7,875
     - 7,714
     - 1,811 / 1,811
     - 1,233.5
     - 1,224.2
   * - fourth lane
     - 
     - 7,569
     - 0 / 1,811
     - 
     - 1,213.2
   * - power unit
     - 2,133
     - 2,916
     - 231 / 308
     - 292.5
     - 394.2
   * - synthesis unit
     - 8,752
     - 9,263
     - 3,765 / 3,765
     - 1,557.3
     - 1,597.8
   * - sequencer
     - 6,115
     - 6,167
     - 1,371 / 1,377
     - 858.5
     - 862.0
   * - total
     - 49,740
     - 58,403
     - 13,811 / 15,705
     - 7,896.5
     - 9,246.7

The scan flops add 1,144.9 um2 (132.0 um2 a lane). Every other unit moves by less than 5 um2. From
9,246.7 + 1,144.9 + 8,734.2 um2 at 52% the floorplan script derives a die of 276.480 x 138.240 um
(38,221 um2, the limit is 39,425 um2), and keeps these two areas as the derivative's frozen
constants (specification, section "Four-lane derivative").

The three-lane RTL is unchanged by the lane macro: its synthesized netlist is byte-identical to
release 1.4's, ``make rtl-equiv REF_COMMIT=2409e21`` proved the two equal, and ``make trace-compare``
found all eleven bench runs alike at the ports.

The router's extraction against sign-off's
------------------------------------------

Release 1.4's final report read its worst setup path at 833 ps 13 ps slower than sign-off (-1.2
against +12.3 ps). ``make extraction-compare`` on release 1.4's routed layout (run r38's build) timed
the 100 worst setup endpoints at SS and the 100 worst hold endpoints at FF on both SPEFs, one corner a
session, and compared the nets of those paths.

.. list-table::
   :header-rows: 1

   * - layer
     - length (um)
     - C sign-off (fF/um)
     - C router (fF/um)
     - difference
   * - M2
     - 80,948
     - 0.1626
     - 0.1942
     - +19.4%
   * - M3
     - 133,871
     - 0.1389
     - 0.1503
     - +8.2%
   * - M4
     - 128,191
     - 0.1615
     - 0.1716
     - +6.2%
   * - M5
     - 96,235
     - 0.1486
     - 0.1581
     - +6.4%
   * - M6
     - 78,237
     - 0.1471
     - 0.1461
     - -0.7%
   * - M7
     - 37,338
     - 0.1519
     - 0.1437
     - -5.4%

.. list-table::
   :header-rows: 1

   * - via
     - vias
     - C difference (pF)
     - R sign-off (ohm)
     - R router (ohm)
   * - V1
     - 210,690
     - -0.62
     - 17.61
     - 17.15
   * - V2
     - 264,905
     - +2.25
     - 17.75
     - 17.00
   * - V3
     - 98,571
     - +0.27
     - 17.72
     - 17.05
   * - V4
     - 47,871
     - +0.48
     - 12.24
     - 11.67
   * - V5
     - 22,607
     - +0.25
     - 12.21
     - 11.66
   * - V6
     - 10,199
     - +0.15
     - 8.54
     - 8.09

By stage kind, over the 100 setup paths at SS (delay differences summed over all paths):

.. list-table::
   :header-rows: 1

   * - kind
     - nets
     - mean C
     - C difference
     - R difference
     - cell delay difference
     - net delay difference
   * - clock
     - 134
     - 5.66 fF
     - +5.6%
     - -1.6%
     - -207.9 ps
     - -234.0 ps
   * - long repeater net (40 um and more)
     - 3
     - 8.23 fF
     - +7.7%
     - -2.0%
     - +448.9 ps
     - +36.4 ps
   * - short local net
     - 37
     - 1.29 fF
     - +10.7%
     - -2.4%
     - +828.9 ps
     - -11.2 ps

None of the paths runs into an SRAM pin. At FF the clock nets read +5.2% and the 354 short local nets
+13.7%; 88 of the 100 hold paths take another launch branch on the router's file, so only 12 could be
compared stage by stage.

Resistance agrees within 0.1% a layer; the vias read 2.6 to 5.3% lower in the router's file. In all
the router's SPEF has 96.57 pF against 87.87 pF. Every one of the 100 setup paths loses 10.8 to
14.5 ps (median 12.6 ps), all of it in cell delay behind the heavier loads of short local nets
(+10.7%) and repeater nets (+7.7%); the clock nets read 5.6% heavier but faster on the trunk layers.
Hold reads 0.2 to 3.3 ps better on the router's file.

Both extractions use the same rules file and settings. OpenROAD, run on the layout's DEF with the
platform's ``setRC.tcl`` and ``rcx_patterns.rules``, writes sign-off's SPEF again byte for byte but
for its date; the router, given the same inputs, gives 9.9% more. With ``-context_depth 0`` the two
agree within 2.7%, so the excess is the capacitance to the layers above and below (19.5 pF against
12.8 pF). None of the router's own settings matched at both corners:

.. list-table::
   :header-rows: 1

   * - router's extraction
     - setup SS (ps)
     - hold FF (ps)
   * - as the flow ran it
     - -1.16
     - +9.46
   * - ``-context_depth 1`` / ``2``
     - +8.06 / +1.23
     - +9.72 / +9.62
   * - ``-cc_model 1`` / ``2``
     - +15.71 / +3.76
     - +9.13 / +8.86
   * - rules scaled per layer
     - +5.25
     - +8.65
   * - OpenROAD, same rules (``flow/final_extract.tcl``)
     - +12.41
     - +7.28
   * - sign-off's SPEF, for reference
     - +12.41 (sign-off: +12.3)
     - +7.28 (sign-off: +7.1)

The final stage now extracts in OpenROAD and reports timing on that SPEF; the views were already
written from sign-off's. The repairs of the flow run on the global route's estimate, not on this
extraction, so the change moves no cell. Not run: the flow's whole final report on the new SPEF,
and the cause inside the router beyond the layer-context term.
