r24: finding and proving the ECO patch of release 1.2
=====================================================

Run r24 is the development of ``make eco-patch`` and ``make eco-layout`` on release 1.1's routed
database (run r21, rebuilt unchanged in the development build), from commit 5bbe922 on. Three
attempts decided how the patch is found.

Patch by words alone
--------------------

The first patch took as changed every register input whose random words differ between release 1.1's
synthesized netlist and the patched RTL's, and reused every old net with a new net's word. It named
six inputs (``bus_error``, four ``bus_rdata`` bits, ``irq_main``) and seven new registers, copied 91
cells and swept 80. The layout went through: 112 cells added, 80 removed, 575 nets rerouted, and
sign-off's frozen check failed only on the removed cells and the new registers, which had no
``except`` entry yet. Two faults were found after it:

* The design review (finding S1) showed that the RTL patch had left 0x020 unmapped in the AHB slave.
  With the fix, the changed condition is an AHB address, which the words hit too seldom: the words
  named the same six inputs, and synthesis alone had restructured 5,894 register inputs, so structure
  could not tell the real changes either.
* The equivalence checker, given release 1.1's netlist with the patch against the new netlist, named
  six registers different, four of them registers whose cones had been copied. Reuse by words had
  joined new logic to old nets that equal it on every word but differ at 0x020.

A solver on the cones
---------------------

The second attempt proved each structurally different input by a solver, first with the nets that
both netlists build alike as free variables. That gave 4,800 false differences in 6,500 inputs (two
such nets can be each other's complement) and took 15 minutes for that part alone, with the lanes'
multiplier cones still to come from the leaves. It was stopped.

Words, then the equivalence checker
-----------------------------------

The patch that stands: words find the first changes; flow/eco.tcl applies the patch to release 1.1's
synthesized netlist; the equivalence checker compares it with the new netlist register by register;
every register it names joins the patch with its cone copied by structure alone, and the round
repeats (``make eco-patch``, at most ten rounds).

.. list-table::
   :header-rows: 1

   * - round
     - inputs changed
     - cells copied
     - checker names
   * - 1
     - 5 (words)
     - 105
     - 6
   * - 2
     - 5 + 6 named
     - 279
     - 1
   * - 3
     - 6 + 1
     - 334
     - 16
   * - 4 to 6
     - 22, 38, 54
     - 375 to 407
     - 16, 16, 13
   * - 7
     - 67
     - 439
     - none: proved equal

The 61 inputs that the checker added are the ``hclk`` side of the change: the AHB slave's state,
response and write address, and the crossing's request, tag, direction, address and data, each
loaded when a transfer is taken, which now includes 0x020. The checker lists at most 16 points a run,
so this took seven rounds of about 50 seconds.

Layout
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - netlist and sweep
     - 439 cells and 7 registers added, 67 inputs rewired, 319 dead cells removed
   * - placement
     - 87,320 fill cells taken out; new cells legalized with every other cell locked (9 moved more than
       12 rows from their start, at most 4.4 um)
   * - clock and scan
     - the band registers on ``clknet_leaf_51_clk`` and ``clknet_leaf_65_clk``, ``irq_enable_sat`` on the
       config gate's branch; each joined a chain after a register on its own leaf (0.5 to 9.2 um away)
   * - repair before routing (placement estimates)
     - setup -38.4 ps and hold -2.5 ps on the patch, after repair +52.0 and +12.2 ps; 72 cells added
   * - routing
     - wires of 643 nets destroyed of 1,106 touched; detailed routing ended with 0 violations
   * - repair after routing (extracted)
     - no violation; 24 cells of the patch resized, whose 80 nets were routed again
   * - fill
     - 86,801 of release 1.1's fill cells back in place

The step after routing was added after the review's finding S2: the first layouts routed the
touched clock leaves after the last repair.
