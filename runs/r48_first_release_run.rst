r48: the first release run of 1.6, and the change after it
==========================================================

Run r48 is ``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of b704c6c with a
fresh build folder. Its three-lane layout is trial i's of run r46 byte for byte (DEF md5
``d7e9ee52...``).

============================================  ===============================================
step                                          result
============================================  ===============================================
``dupion_bre_1200`` (833 ps)                  SIGNOFF PASS, 28 passed; setup +22.8 ps at SS,
                                              hold +7.0 ps, logic power 17.40 mW
``dupion_bre`` (941 ps)                       SIGNOFF PASS, 28 passed; setup +130.8 ps, logic
                                              power 15.54 mW, 3.278 uJ a refinement
own checks, three lanes                       every one passed but the clock tree (hold skew
                                              44.7 ps, pending in ``tb/pending``)
views, three lanes                            ``views: pass``, slow ``clk`` minimum period
                                              810.2 ps (at most 833 ps)
four-lane part                                stopped in its sign-off, after the change below
============================================  ===============================================

The three-lane layout's global route ended with one gcell edge on M2 one track over its capacity
(with free tracks, so detailed routing closed it), at (199.5, 54.7) to (201.8, 57.0) um, the lane
zone's east edge by the coefficient column. Release 1.5's layout had its tightest area at the same
place (99% of what detailed routing can fill), and the synthesis unit's spare module m14 stood 1 um
from it, its 80 pins on tie nets in M1 and M2. The plan now keeps every module 5 um from that area
(commit c22a931), which moves m14 5 um west and no module of the four-lane part. Trial m, the
three-lane layout with that plan, has:

==============================  =========================  ==============================
figure                          r48 (trial i)              trial m
==============================  =========================  ==============================
global route overflow           1 edge, 1 track (M2)       0
``clk`` hold skew at FF         44.7 ps                    37.3 ps
insertion, global skew at SS    363.3 ps, 35.9 ps          362.7 ps, 26.6 ps
hold buffers                    3,997                      3,508
setup at 833 ps (sign-off)      +22.8 ps                   +12.7 ps
SRAM pins at FF                 at most +2.3 ps            at most +2.8 ps
==============================  =========================  ==============================

Trial m met every clock-tree target of the part, so its pending row went, and the release was run
again from the new plan (run r49). The four-lane layout of r48 would have been trial i's, whose own
whole sign-off at ``dupion_bre_l4`` (``signoff run`` with its own ``--out``) passed 28 checks and
failed only ``record``, since ``runs/signoff.csv`` still held release 1.5's figures.
