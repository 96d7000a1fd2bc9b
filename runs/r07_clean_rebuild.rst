r07: make signoff from a clean checkout
=======================================

A fresh clone of commit 6749778 in a new build folder, ``make signoff THREADS=8``: synthesis to GDS,
the whole sign-off, then the project's own checks on the final netlist. Nothing was reused from an
earlier build.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dupion_bre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS                        (LLR stages, fetch, SLVT, four-state reset, scan shift)
    PASS: every port register within 30 ps of its clock's mean arrival

Every figure equals r06's (``record`` compares them with ``runs/signoff.csv``): setup +26.3 ps at SS,
hold +12.8 ps at FF, 134.8 mW, 46,177 refinement cycles, 52,583 synthesized cells. So the layout
rebuilds from the committed files alone and the design is signed off at this commit.

The flow took about 10 minutes on 8 threads and the sign-off about 35. Not run here: ``make views``,
which r06's build ran (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC).
