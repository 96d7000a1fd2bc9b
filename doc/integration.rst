Dupion-BRE integration notes
============================

These notes are for the team that places Dupion-BRE in the modem. The block is one flat hard macro. The
modem carries two copies, one for each antenna module, and both use the same views.

Placement and neighbours
------------------------

The block is a 2:1 rectangle, long side east-west. It sits in the slot between the FFT (west) and the
decoder (east), with the RF control block abutting its north edge, which has no pins. The pins are:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``llr_in[263:0]``, ``fft_valid``, ``fft_first``, ``fft_data[63:0]``, ``fft_ready``
   * - east
     - ``llr_out[263:0]``, ``est_valid``, ``est_first``, ``est_data[127:0]``, ``est_ready``
   * - south
     - AHB, ``irq``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - none

The LLR pins follow the order in ``flow/llr_pin_order_west.txt`` and ``flow/llr_pin_order_east.txt``, written
by the floorplan script, so that the demapper and the decoder can route the bus straight in and out.

Timing at the boundary
----------------------

The block's port budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load at every port, and are
counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - inside the block
     - left for the outside
   * - FFT stream
     - ``clk``
     - 425 ps each way
     - 516 ps
   * - LLR bus
     - ``clk``
     - 520 ps each way
     - 421 ps
   * - estimate stream
     - ``clk``
     - 425 ps each way
     - 516 ps
   * - AHB, ``irq``
     - ``hclk``
     - 1.0 ns each way
     - 1.5 ns
   * - scan
     - shift clock
     - 40% of 10 ns
     - 6 ns

Every port register sits within 30 ps of the mean clock arrival, so the outside can treat the block's
clock as one point. The decoder's schedule counts the three LLR stages inside the block: ``llr_out`` is
``llr_in`` three ``clk`` cycles later.

The Liberty views (one per corner) are written from constraints without the driving-cell lines, each with
one corner loaded, so that the fast view carries the fast clock-to-output.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous, and no path between them needs alignment outside the block.
``rst_n`` may be asynchronous; the block synchronizes it. ``hresetn`` must be released on an ``hclk``
edge, as an AHB fabric does, because it resets the AHB slave directly. Each reset must be held for at
least four cycles of its clock. Either reset may be applied alone; the interface document (section
"Resets") gives what each does.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps. The chip's grid connects to them from above. Signal
routing stays on M1 to M7. The specification's static drop limit of 3% covers this block's own grid; the
chip's grid above it has its own share of the drop budget.

Scan
----

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, with ``scan_en`` high in shift. The ``hclk``
registers have chains of their own. Each chain's length and order are listed in the build's chain file
(``build/layout/scan_chains.txt``). ASAP7's scan flop has only an inverted output, so a chain may invert
data between flops; the chain file records the polarity of each chain end to end.

Views
-----

``make views`` writes the hand-off views under ``build/views``: GDS, the LEF abstract, Liberty for the
slow, typical and fast corners, the netlist, SPEF for each corner and the SDC of each mode. The SRAM
simulation models in ``tb/models/`` replace the platform's models, which OR each write into the old word.
