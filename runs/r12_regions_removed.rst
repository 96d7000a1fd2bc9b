r12: guide regions removed after global placement
=================================================

Working tree after r11's fix (``make final THREADS=8``), then ``signoff run --only
slack,electrical,clocks``.

With the regions gone once their members and port buffers were set out, the walls at the regions'
inner edges disappeared. Global routing overflowed 4 gcell edges by one track each, before and after
the repairs, all in the bank field's band (x = 50 to 64 um, y = 78 to 79 um)::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Sign-off passed slack (36 of 36) and electrical (13 of 13): the slew repair after hold cleared r08's
misses. Setup was +7.6 ps at SS, hold +10.7 ps at FF.

Diagnosis of the last four edges. Those gcells hold the turn of the LLR bus from the band to
stage 2 at the north end of the lane zone, with its 60 um repeaters, and 135 flops of the lanes'
operand slots, which placement had pulled west out of the lane zone towards the read stations. The
lanes have nothing to do in the bank field, and the read buses from the stations to the slots have
over 600 ps of slack (bus plan).

Fix, in r13. The floorplan puts a density limit of 45% on the bank field's band (x = 12.5 to 78.1
um), which keeps the lanes in their zone during global placement. The limit is removed after global
placement, because the legalizer counts the taps under it as misplaced (``DPL-0033`` in the first
attempt of r13).
