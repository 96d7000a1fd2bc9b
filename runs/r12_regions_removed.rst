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

Worst paths in sign-off's reports (``scripts/path_excerpt.py``), setup at SS in func and hold at FF in
func and shift::

    func/SS/setup
    g_lane[0].u_lane.operand_data[1]$_DFF_P_ -> g_lane[0].u_lane.product_qi[29]$_DFF_P_: slack +7.6 ps, 25 stages
          83.2 ps  g_lane[0].u_lane.operand_data[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          78.3 ps  _073205_/Y (OA332x1_ASAP7_75t_R)
          46.3 ps  max_length13263/Y (BUFx4f_ASAP7_75t_R)
    func/FF/hold
    haddr[8] -> u_ahb_slave.write_addr[8]$_SDFFE_PP0P_: slack +10.7 ps, 4 stages
          16.1 ps  _070107_/Y (AO32x1_ASAP7_75t_R)
          15.9 ps  input78/Y (BUFx2_ASAP7_75t_R)
           0.7 ps  haddr[8] (in)
    shift/FF/hold
    haddr[8] -> u_ahb_slave.write_addr[8]$_SDFFE_PP0P_: slack +10.7 ps, 4 stages
          16.1 ps  _070107_/Y (AO32x1_ASAP7_75t_R)
          15.9 ps  input78/Y (BUFx2_ASAP7_75t_R)
           0.7 ps  haddr[8] (in)

Diagnosis of the last four edges. Those gcells hold the turn of the LLR bus from the band to
stage 2 at the north end of the lane zone, with its 60 um repeaters, and 135 flops of the lanes'
operand slots, which placement had pulled west out of the lane zone towards the read stations. The
lanes have nothing to do in the bank field, and the read buses from the stations to the slots have
over 600 ps of slack (bus plan).

Fix, in r13. The floorplan puts a density limit of 45% on the bank field's band (x = 12.5 to 78.1
um), which keeps the lanes in their zone during global placement. The limit is removed after global
placement, because the legalizer counts the taps under it as misplaced (``DPL-0033`` in the first
attempt of r13).
