r55: first layout of the two-phase crossing
===========================================

Trial t2 built both parts from commit d82c4f1 (the two-phase crossing, its constraints and crossing
list, ``scan_en`` timed) in a build folder of its own, ``THREADS=8``, in about six minutes, and ran
``make signoff`` on the three-lane part. At ``dupion_bre_1200`` (833 ps) every check passed but one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 129 s
   PASS  crossings    6 of 6 items passed, 134 s
   FAIL  slack        35 of 36 items passed, 216 s
           fail setup/func/SS: -0.071361 ns (at least 0), u_correlator.pair_q[2]$_SDFFE_PP0P_/QN to
           u_correlator.symbols_q[3]$_DFF_P_/D; 1 of 42775 endpoints miss, by 0.07136 ns in all
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 810 s

A further 11 endpoints had less than the grade's goal of +10 ps: ``symbols_q[2]`` on the same path
(+3.9 ps) and ten LLR input stages (+6.2 to +9.3 ps). The failing path is the correlator's known
weak one (runs r18, r23, r32): ``pair_q[2]`` drives four wire-length buffers, an OR with 16 loads,
five logic cells and three more wire-length buffers, and its launch clock arrives 66 ps after the
capture clock (seven tree levels against four). Setup repair after global routing had left every
endpoint at or above its 40 ps margin, so this path lost more than 110 ps between the global-route
estimate and sign-off's extraction.

The flow's own final report read the path at -15.1 ps. That report timed with ideal clocks: it read
the constraints without ``clock_tree_built``, so the skew and the port budgets' reference pins were
missing. ``flow/report_timing.tcl`` now propagates the clocks whenever it reads a SPEF, and reads the
parasitics before and after the constraints, as the other reports do.

Fix: the last misses are repaired on the routed database by a scripted stage, ``make route-eco``
(``flow/route_eco.tcl``, run r56), on OpenROAD's extraction of the routed layout, which equals
sign-off's. The four-lane part, the 941 ps level and the own checks were not run on this trial: the
stage was added before them, and a change of ``tools/tools.mk`` rebuilt the trial's folder.
