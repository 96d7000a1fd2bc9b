Dupion-BRE integration notes
============================

Dupion-BRE is one flat hard block with 19 SRAM macros inside. It sits in the modem's slot between the
FFT on the west and the decoder on the east, with the RF control block abutting its north edge. The
modem carries two copies, one for each antenna module, and both use the same views. These notes give
what the chip needs to place, power, clock and time the block. The ports and registers are in the
interface document (Dupion-BRE interface), the design in the specification.

Figures with a run name were measured on the layout of that run (``runs/``). These notes are for
release 1.8 (run r58, its release run). Its three-lane block has release 1.2's die, pins and pin
orders, and serves two speed grades: the 1.0625 GHz block (``clk`` at 941 ps) and the 1200 MHz grade
(833 ps), with the same layout, netlist, SPEF and timing models, and an SDC view for each grade. The
four-lane derivative has its own outline and views; section "Four-lane part" gives what differs. The
sections before it describe the three-lane block; figures of earlier runs are those of the release
that the text names. Section "Release 1.8" gives what a chip takes anew.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 267.840 x 133.920 um, exactly 2:1, long side east-west
   * - core
     - 263.520 x 129.600 um, with a 2.16 um margin on every side
   * - orientation
     - R0 as delivered: ``llr_in`` and the FFT stream on the west edge, ``llr_out`` and the estimate
       stream on the east edge, AHB, clocks, resets and scan on the south edge, no pins on the north edge

The block must be placed R0. A mirror would turn the LLR bus and the streams away from the neighbours
that drive and take them, and would put the south pins against the RF control block.

Pins
----

Every signal pin is a stub on the die edge. The 264 LLR pins of each side are on M4 at three tracks
(0.144 um) and the stream pins on M6 at two tracks (0.128 um), both groups centred on the band between
the bank rows. The south pins are on M5 at four tracks (0.192 um).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - pins, from south to north or west to east
   * - west
     - M4
     - 0.144 um
     - ``llr_in[0]`` to ``[263]``, y = 47.964 to 85.836 um
   * - west
     - M6
     - 0.128 um
     - ``fft_valid``, ``fft_first``, ``fft_data[0]`` to ``[63]``, ``fft_ready``, y = 62.736 to 71.184 um
   * - east
     - M4
     - 0.144 um
     - ``llr_out[0]`` to ``[263]``, y = 47.964 to 85.836 um
   * - east
     - M6
     - 0.128 um
     - ``est_valid``, ``est_first``, ``est_data[0]`` to ``[127]``, ``est_ready``, y = 58.640 to 75.280 um
   * - south
     - M5
     - 0.192 um
     - ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``hclk``, ``hresetn``, AHB inputs and
       outputs, ``irq``, x = 127.308 to 150.924 um
   * - north
     -
     -
     - none

``clk`` sits at the middle of the south edge (x = 133.836 um) and ``hclk`` one pin east of it
(x = 134.028 um). The floorplan script derives every pin place from the netlist and the outline, so
these figures hold for any layout of the frozen netlist.

LLR pin order
~~~~~~~~~~~~~

The views ship the pin order for both neighbours: ``llr_pin_order_west.txt`` for the demapper, which
drives ``llr_in``, and ``llr_pin_order_east.txt`` for the decoder, which takes ``llr_out``. Each file
starts with comment lines that name the edge, the layer, the die and the pitch, followed by one line per
bit with its height in um from the die's lower edge::

    llr_in[0] 47.964
    llr_in[1] 48.108

Bit n of ``llr_in`` and bit n of ``llr_out`` sit at the same height, so the bus runs straight through the
block and both neighbours can keep one order. The floorplan script writes both files with the layout,
and the views check holds them against the LEF.

Layers, blockages and abutment
------------------------------

The block routes its signals on M2 to M7 over M1 cell rails. M8 and M9 carry its power grid and
nothing else. The LEF abstract blocks M1 to M9 over the whole outline, so the chip routes neither
signals nor its own straps across the block. Everything at chip level goes around it, or reaches the
power pins from above.

The north edge has no pins, and the block's cells stay 2.16 um inside every edge. The RF control block
can therefore abut the north edge directly.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its M9 straps. They run north-south over the core height, 1.6 um
wide at a pitch of 8.64 um for each net, with ``VSS`` 2.6 um west of ``VDD``. The grid is the one of releases 1.1 and 1.2, with 30
``VDD`` and 31 ``VSS`` straps. Below them M8 to M5 straps and the M1 and M2 rails cover the whole core,
the macro rows included.

The specification allows the block's own grid a static drop of 3% a rail, with 3 mW for each 256-word
macro and 2 mW for each 128-word macro. Sign-off's analysis takes the M9 pins as ideal supplies, because
no bump map of the chip was given.

.. list-table::
   :header-rows: 1

   * - figure, r58 (release 1.8)
     - 941 ps
     - 833 ps
   * - power, workload at TT
     - 76.3 mW, of which 60.0 mW the macros' estimates
     - 78.5 mW, of which 60.2 mW the macros' estimates (about 112 mA at 0.70 V)
   * - static drop, the worse rail
     - 0.42% (2.93 mV at 0.70 V)
     - 0.43% (3.02 mV)

That drop is the block's share of the chip's budget. The chip's grid must feed every M9 strap along its
length from above, as the analysis assumed, and keep its own drop at the straps within the chip's share.
Feeding the straps at one end only would add a drop that the block's figures do not include.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
     - mean arrival at the registers, SS / FF, release 1.8 (r58)
   * - ``clk``
     - 941 ps (1.0625 GHz) or 833 ps (1.2 GHz grade)
     - every register of the engine, the LLR stages, all clock gates and all 19 SRAMs
     - 326.0 ps / 180.6 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - the AHB slave and the ``hclk`` side of the register crossing
     - 89.0 ps / 48.3 ps

The grade is chosen by the clock that the chip applies alone, and no pin or register tells the grades
apart. The views hold one constraints file for each mode and period:

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - ``clk``
     - ``hclk``
   * - ``dupion_bre_func_941.sdc``
     - functional
     - 941 ps
     - 2.5 ns
   * - ``dupion_bre_func_833.sdc``
     - functional, 1.2 GHz grade (three-lane part only)
     - 833 ps
     - 2.5 ns
   * - ``dupion_bre_shift.sdc``
     - scan shift
     - 10 ns
     - 10 ns

Each file is flat. It sets every clock, exception, derate, driver, load and port delay itself, in ps
and fF. It sources no other file, reads no variable and uses only standard SDC commands, so the chip
reads the file for its grade as it is::

    read_sdc dupion_bre_func_833.sdc

Every input and output delay is given against its clock with a reference pin: the clock pin of one
register of the delivered layout, named in the file, whose clock arrival is nearest the mean arrival at
the block's registers at both SS and FF. So the budgets below count from that mean, as at sign-off. The
reference pins name instances of the routed netlist (``dupion_bre.v``), so the files belong to this
layout and are read with that netlist and ``dupion_bre.spef``. The first line of each file names the
sign-off constraints and the layout it was written from (``flow/sdc_view.tcl``).

At 833 ps the budgets that the specification sizes by the period follow it: ``rst_n``, ``scan_en`` and
the ``clk`` scan ports get 40% of the period (333.2 ps), and the crossings' bounds one period. Every
other port budget below is the same for both grades. The block meets both with the same layout and
the same arrivals.

The two clocks are asynchronous. Every crossing between them is inside the block, so the chip needs no
phase relation between them. Inside the block 150 clock gates stop the clock of the SRAMs and of most
registers while they are idle; the chip sees none of them, and they are all open while ``scan_en`` is
high. Both enter on M5 at the middle of the south edge.

The port budgets below are counted from the mean clock arrival at the block's registers, and every port
register is clocked within 30 ps of that mean (15.5 ps worst in r58). The chip can therefore treat the
block's clock as one sink with the insertion delay above. Each Liberty model gives it as the clock pin's
minimum and maximum clock-tree path.

Port timing
-----------

The budget of a port is the time that the neighbour may use outside the block. An input must be valid
at the pin within its budget after the clock edge, and an output leaves the neighbour its budget from
the pin to the capturing register, setup included. The minimum delays are 0 ps, so the block holds with
inputs that change right at the edge, and its outputs never change before it. The budgets assume a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load at every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside, each way
   * - FFT stream
     - ``fft_valid``, ``fft_first``, ``fft_data`` in, ``fft_ready`` out
     - ``clk``
     - 425 ps
   * - LLR bus
     - ``llr_in`` in, ``llr_out`` out
     - ``clk``
     - 520 ps
   * - estimate stream
     - ``est_valid``, ``est_first``, ``est_data`` out, ``est_ready`` in
     - ``clk``
     - 425 ps
   * - AHB slave
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``, ``hresetn`` in,
       ``hrdata``, ``hreadyout``, ``hresp`` out
     - ``hclk``
     - 1.0 ns
   * - interrupt
     - ``irq`` out
     - ``hclk``
     - 1.0 ns
   * - main reset
     - ``rst_n`` in
     - ``clk``
     - 376.4 ps, and 1317.4 ps to the reset synchronizer (budget and one ``clk`` period), without hold
   * - scan, functional mode
     - ``scan_en``, ``scan_in``, ``scan_out`` of chains 0 to 14
     - ``clk``
     - 376.4 ps
   * - scan, functional mode
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 1.0 ns
   * - every port in scan shift
     -
     - both at 10 ns
     - 4.0 ns

The LLR bus is registered three times inside the block: ``llr_out`` equals ``llr_in`` of exactly three
``clk`` cycles earlier, in every cycle. The stages have no reset and no enable, so the bus keeps running
through either reset. The decoder's schedule counts these three cycles. Its neighbours meet the bus's
budget with the same 520 ps at both edges: the demapper from its clock edge to ``llr_in``, and the
decoder from ``llr_out`` to its registers.

Resets
------

Every register of the block resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
So each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - at the pin
     - what it does alone
   * - ``rst_n``
     - active low, may be asynchronous, at least four ``clk`` cycles; synchronized inside, released two
       or three ``clk`` cycles after the pin rises
     - resets the whole ``clk`` domain and drops a partly sent estimate set; SRAM contents are kept; the
       AHB slave answers ERROR for registers until the main side is released
   * - ``hresetn``
     - active low, released on an ``hclk`` edge as an AHB fabric does, at least four ``hclk`` cycles
     - resets the AHB slave and the ``hclk`` side of the crossing; the ``clk`` side, a measurement or
       refinement and the estimate stream run on

The two resets need no order. Either may be asserted alone or both together. At power-up both must be
asserted, because each resets only its own side, and ``hresetn`` stays low for at least eight ``hclk``
cycles after ``rst_n`` falls, so that the crossing's request flag starts known. The interface document (section "Resets") gives what happens to a transfer that a reset
meets.

Scan
----

Full scan uses 16 chains from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes the clocks, so no lockup
latches are needed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain (r38)
   * - 0 to 14
     - ``clk``
     - 913 or 914
   * - 15
     - ``hclk``
     - 104

Both clocks shift at 10 ns. ``scan_en`` must be high through the whole shift and low in functional
operation. In functional mode it is timed as a ``clk`` input to every scan flop's SE pin, every clock
gate's test enable and the SRAM enable masking, so the test controller drives it from a ``clk``
register within the budget above. Its paths into the ``hclk`` chain are bounded to one ``hclk``
period, so the test controller changes ``scan_en`` only while ``hclk`` is stopped. While it is high every SRAM chip enable is held low and every clock gate is
open. The chain list in the views (``dupion_bre_scan_chains.txt``) gives each chain's flops in shift
order and whether its ``scan_out`` is inverted (``SDFHx1`` has only an inverted output, so a chain of odd
length inverts). The order follows the clock tree's leaves, as the specification's clocking section
describes.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - model
     - corner
   * - ``dupion_bre_slow.lib``
     - SS, 0.63 V, 100 C
   * - ``dupion_bre_typical.lib``
     - TT, 0.70 V, 25 C
   * - ``dupion_bre_fast.lib``
     - FF, 0.77 V, 0 C

The models are extracted from the routed block in functional mode, one session for each corner with
only that corner's libraries loaded. The block was signed off for setup at SS and for hold at SS, TT
and FF, and the chip can use the three models in the same way. The constraints they were written from have no driving cell, so the input
transition is an index of the tables and the chip's own drivers apply. ``scan_en`` has setup and hold
arcs against ``clk``. ``htrans[0]`` is not read by the slave and has none either. Scan
shift is not modelled. It can be timed with the netlist, the SPEF and the shift-mode constraints.

The SRAM macros have a typical timing view only, so every path through a macro is timed with it at all
three corners, with a 10% derate in place of the 5% on-chip variation. The figures that rest on it are
estimates:

* the minimum period of ``clk`` in each model, which covers the paths into and out of the macros
  (802.1 ps in the slow model, r58, within the grade's 833 ps),
* any port arc whose path reaches a macro pin,
* the block's setup slack at SS from sign-off (+96.9 ps at 941 ps, +30.9 ps at 833 ps, r58),
* the power figures, whose macro share rests on the macro models and the specification's per-macro
  estimates.

Views
-----

``make views`` writes the hand-off views to ``build/views``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dupion_bre.gds``
     - layout
   * - ``dupion_bre.lef``
     - abstract with pins and blockages
   * - ``dupion_bre_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models
   * - ``dupion_bre.v``
     - routed netlist
   * - ``dupion_bre.spef``
     - parasitics of the routed block as sign-off extracted them, one file for every corner; the
       timing models are written from it
   * - ``dupion_bre_func_941.sdc``, ``dupion_bre_func_833.sdc``, ``dupion_bre_shift.sdc``
     - constraints of each mode and period, flat, with port delays referenced to register clock pins of
       this layout (section "Clocks"); the four-lane part has no 833 ps file
   * - ``llr_pin_order_west.txt``, ``llr_pin_order_east.txt``
     - LLR pin order for the demapper and the decoder
   * - ``dupion_bre_scan_chains.txt``
     - the scan chains, flop by flop in shift order

Every view is rebuilt from the repository by ``make release``, run in a clean checkout with a fresh build
folder (``build``, or a link of that name to a cache folder), with ``THREADS=8``. It runs the whole flow
and sign-off (``make signoff``), writes the views and checks them (``make check-views``). The check
holds the LEF against the die of the final layout and the pin edges and layers, the LEF's pins and
their shapes against release 1.2's (``doc/views/release_1_2_pins.lef``), the LLR pins against the
pin-order files, the three models against the LEF's ports and clocks, the slow model's ``clk``
minimum period against the part's period (833 ps for the three-lane block, 941 ps for the derivative;
in the check since commit 79424f3, and passed on release 1.5's views in run r44), and each SDC view
against the sign-off constraints read at its period, with every reference pin on a register of the
shipped netlist. Its last line is ``views: pass``. Releases 1.0 to 1.2 are rebuilt the
same way from their own commits.

Four-lane part
--------------

The four-lane derivative is the same block with four lanes: it refines in 33,674 cycles instead of
46,177, reads 4 in its LANES register, and has its own outline, layout and views (``make release``
writes them to ``build/l4/views``). Its cell is named ``dupion_bre`` like the three-lane block's, so a
chip takes one part or the other, never both. Ports, their edges, layers, pitches and order, the LLR
pin order, the port budgets, resets, modes and the scan scheme are those of the sections above. It is
signed off at 941 ps only; its views hold ``dupion_bre_func_941.sdc`` and ``dupion_bre_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - item
     - four-lane part (run r49)
   * - die
     - 276.480 x 138.240 um, exactly 2:1 (38,221 um2)
   * - core
     - 272.160 x 133.920 um, 2.16 um margin on every side
   * - ``llr_in``, ``llr_out`` (M4, 0.144 um)
     - y = 50.124 to 87.996 um on the west and east edges
   * - FFT stream (M6, 0.128 um)
     - y = 64.912 to 73.360 um, west
   * - estimate stream (M6, 0.128 um)
     - y = 60.816 to 77.456 um, east
   * - south pins (M5, 0.192 um)
     - x = 131.724 to 155.340 um; ``clk`` at 138.252 um, ``hclk`` at 138.444 um
   * - ``clk`` mean arrival at the registers, SS / FF
     - 355.3 ps / 195.3 ps
   * - ``hclk`` mean arrival, SS / FF
     - 87.9 ps / 47.6 ps
   * - port registers against their clock's mean arrival
     - 9.1 ps worst
   * - power at the workload, TT
     - 76.8 mW, of which 59.8 mW the macros' estimates
   * - static drop, the worse rail
     - 0.40% (2.79 mV at 0.70 V)
   * - ``VDD`` and ``VSS`` straps on M9
     - 31 ``VDD`` and 32 ``VSS`` straps, 1.6 um wide at 8.64 um for each net, over the core height
   * - scan chains
     - 0 to 14 on ``clk`` with 1,040 or 1,041 flops, 15 on ``hclk`` with 104
   * - timing models' ``clk`` minimum period
     - 840.8 ps slow (an estimate, the SRAMs typical-only)

The pins stand at the positions that the floorplan script derives from the outline: the side pins
2.16 um higher than on the three-lane die (the stream pins 2.176 um, on their track grid) and the
south pins 4.416 um further east. The LLR pin-order files in the views give every height. A chip that
changes parts moves its neighbours' LLR wiring by those offsets and its floorplan by the larger
outline.


Spare cells
-----------

From release 1.6 both parts carry spare cells for a later metal-only fix: 32 modules in the three-lane
block and 35 in the four-lane part, each of 36 tied-off cells (two ``SDFHx1`` scan flops, 33 gates,
inverters and buffers and a ``TIEHIx1``, all RVT) and three ``TIELOx1``. They add no port, pin or
blockage, and the views describe the block with them: the netlist carries them as
``spare_<module>_<n>`` instances with open outputs, the timing models see no path through them, and
their flops are clock sinks of ``clk``, or of ``hclk`` in the AHB slave's two modules and one crossing
module, on no scan chain. The specification's section "Spare cells" gives the kinds and the reasons; the
tables below give every module's place in each part's layout.

A fix inside the block is made on the block's routed database with the spares alone, so the base
layers of the block's GDS (every cell, its place and the fill) stay as released, and only the block's
wiring and vias change. Sign-off's ``[frozen]`` table holds that, with the ports, pins, pin order and
outline. The chip then takes the block's new GDS, netlist, SPEF and timing models in place of the old
ones. Its LEF stays the same, so the chip's floorplan, its own wiring over and to the block, and its
base masks are not touched; the chip re-times with the new models and re-runs its own DRC and LVS on
the merged GDS. A fix that needs a new port, or more spares of a kind than the modules near its
registers hold, can't be made this way and needs new base layers.

Spare modules of the three-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: views/spare_modules_base.rst

Spare modules of the four-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: views/spare_modules_l4.rst

Release 1.8
-----------

Release 1.8 lays both parts out again, so a chip takes every view anew: GDS, netlist, SPEF, the three
timing models and the SDC views. The LEF keeps release 1.2's 852 pins with their names, layers, shapes
and orders (``make check-views``), and the die, the LLR pin orders and the power straps are
release 1.7's, so the chip's floorplan and its wiring to the block stay. What the chip sees change:

* the timing models have ``scan_en`` arcs against ``clk`` (section "Scan") and no ``hresetn`` arcs
  against ``clk``, since ``hresetn`` no longer enters the ``clk`` domain;
* the SDC views are stand-alone files, one for each mode and period (section "Clocks");
* AHB transfers through the crossing have four to eight wait states also back to back, a main reset
  keeps transfers at ERROR for about 16 ``clk`` cycles longer than before, and ``hresetn`` leaves the
  ``clk`` side running (interface, section "Resets");
* at power-on ``hresetn`` stays low for at least eight ``hclk`` cycles after ``rst_n`` falls (section
  "Resets").
