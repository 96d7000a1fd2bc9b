r11: delay cells for hold only; the legalizer treats the port regions as fences
==============================================================================

Working tree after r10's fixes, stopped in detailed routing once the cause of its overflow was read.

Two things changed against r10. The delay cells are barred again by the platform's don't-use list
and freed only around hold repair (``flow/hold_repair.tcl``), because r10's netlist had 434
``max_length``, 380 ``input``, 340 ``output`` and 276 ``rebuffer`` cells made of ``HB1xp67``: the
resizer takes the smallest buffer for any buffering once the delay cells are allowed. The repairs
after global routing moved into ``flow/post_grt.tcl`` (``SKIP_INCREMENTAL_REPAIR``), so that hold there
uses the delay cells too.

Global routing overflowed 61 gcell edges, and 56 after the repairs, all but a few in one column at
each region's inner edge (x = 253.1 um in the east, x = 11.4 um in the west). The positions of the port
buffers, read from the saved steps, show the cause::

    3_3_place_gp: {est_data[66]:output475@264.222,67.209} {llr_in[120]:input143@3.132,65.109}
    3_place:      {est_data[66]:output475@251.748,67.23}  {llr_in[120]:input143@12.528,65.07}

After global placement and our spreading the port buffers stood at their pins. Detailed placement
then moved them out of the regions, to just beyond each inner edge: the legalizer keeps every cell
that is not a member out of a region, as a fence. Every port net then crosses the whole region at
its inner edge, beside the registers' own wires, and so did r06's port nets, which explains its 54
overflowed edges there too.

Fix, in r12. The regions only guide global placement: once the registers and their port buffers are
set out, ``flow/port_registers.tcl`` removes them.
