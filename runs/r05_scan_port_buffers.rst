r05: scan output buffers, and a tie net named like its port
===========================================================

Commit d4149e5 (``BUILD=/var/cache/dupion/b3``, ``make final THREADS=8``), then a whole sign-off run,
stopped after its first 18 checks once the cause of its two failures was known. The flow's final
report gave +20.2 ps worst slack, and placement -6.1 ps.

The buffers on the scan outputs mended ``electrical`` (13 of 13 items), and the crossing entries of
r04 passed ``crossings`` (7 of 7). Two failures remained::

    FAIL  structure    6 of 7 items passed, 96 s
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  equiv        5 of 6 items passed, 760 s
        fail registers: 1 of 13804 registers' next states differ from the synthesised netlist: u_sequencer.slot_address[25]

Diagnosis. Synthesis had tied ``scan_out[0]`` and the constant inputs of some registers to one tie cell,
on a net that kept the port's name. The stitch moved the port onto its new buffer but left that net named
``scan_out[0]``. Sign-off's netlist writer then showed the tie as a second driver of the port, and
``u_sequencer.slot_address[25]``, still on the tie net, as reading the port. The flow's own netlist had
renamed the net (``net_scan_out_0_``), which hid it there.

Fix. The stitch renames such a net (commit d589dbf). The bus plan's routed slack and the port-register
skew were measured on this layout (``flow/bus_plan.rst``): every bus has non-negative setup and hold
slack at SS and FF, and the port registers lie within 6.3 ps of their clock's mean arrival.

Not run in this record: gatesim, rtl, power, ir, routing, drc, mutants and the timing checks after
slack, which r06 ran.
