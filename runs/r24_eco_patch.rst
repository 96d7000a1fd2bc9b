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
netlist; the equivalence checker compares it with the new netlist register by register; every
register it names joins the patch with its cone copied by structure alone, and the round repeats
(``make eco-patch``, at most ten rounds). The first version applied the patch to release 1.1's
synthesized netlist and reused its nets; it was proved in the seventh round (67 inputs, 439 cells
copied, 132 nets reused). The inputs that the checker added are the ``hclk`` side of the change: the
AHB slave's state, response and write address, and the crossing's request, tag, direction, address
and data, each loaded when a transfer is taken, which now includes 0x020. The checker lists at most
16 points a run, so this took several rounds of about 50 seconds.

The first whole sign-off of the ECO
-----------------------------------

That layout (439 cells copied, 319 swept) went through the whole sign-off of
``signoff/dupion_bre_eco.toml``. lock, size, placement, structure, design, grid, crossings, frozen
(with the ``except`` list), slack (36 of 36), corners, macros, lvs, coverage, bench (14 of 14) and
routing passed. Three checks failed, each on a fault of the ECO script:

* parasitics: 17 nets partly routed, all at the new registers' pins. The database keeps a synthesized
  register's brackets escaped (``coef_band\[0\]``); flow/eco.tcl had created the new registers
  without the escapes, so the chain and net look-ups that followed found other objects, and the new
  registers' scan-enable pins had been left out of the touched nets. Fix: names escaped as the database
  expects, the chain list written without the escapes, and each new register's ``SE`` joined to its
  chain neighbour's scan-enable net, which is routed again.
* electrical, port buffers: 43 input ports drove a new cell beside their port buffer. Fix: a new load
  of a port joins the output of the port's buffer (or of the delay cell that hold repair put there).
* rtl: four registers differed from the patched RTL. The reuse map came from the synthesized netlist,
  but timing repair had since rebuilt some of those nets in the routed database, so a reused name no
  longer carried the same function. Fix: the patch is applied to release 1.1's routed netlist
  (``6_final.v``) and reuses only what that netlist drives, so the proof of ``make eco-patch`` is made
  on the netlist that the layout holds.

With these fixes the patch proved equal in the sixth round (run r25).
