r56: timing ECO on the routed database
======================================

Run r55's three-lane layout missed setup at 833 ps on one correlator path (-71.4 ps) and had eleven
more endpoints under the grade's +10 ps goal. ``make route-eco`` (``flow/route_eco.tcl``) takes the
routed database (``5_4_routed.odb``), extracts it with OpenROAD as sign-off does, times it with
propagated clocks, repairs setup below ``ROUTE_ECO_MARGIN`` with a few cells of each failing path and
no cell moves, clones or tree changes (``tools/route_eco_repair.tcl``), repairs hold only where that
broke it, legalizes the changed cells alone and routes only their nets again. Each attempt was
judged by sign-off's ``--only slack,electrical`` at ``dupion_bre_1200`` on trial t2.

.. list-table::
   :header-rows: 1

   * - attempt
     - ECO (before, after on the repaired nets' estimates)
     - cells changed, nets rerouted
     - sign-off worst setup at SS, 833 ps
     - worst hold at FF
   * - none (r55)
     -
     -
     - -71.4 ps (``symbols_q[3]``)
     - +10.3 ps
   * - a: margin 20 ps, hold margin 12 ps
     - -71.7 ps; stopped after 929 delay cells
     - (not routed)
     -
     -
   * - b: margin 20 ps, hold only where broken
     - -71.7 ps, +16.9 ps
     - 87, 194
     - +10.1 ps (``llr_in[227]``)
     - +10.9 ps
   * - c: margin 30 ps (release setting)
     - -71.7 ps, +16.9 ps
     - 105, 240
     - +10.4 ps (``llr_in[227]``)
     - +10.9 ps
   * - d: as c, cells on clock nets held
     - -71.7 ps, +14.0 ps
     - 80, 165
     - +9.2 ps (``llr_in[222]``)
     - +10.9 ps

Attempt a used the flow's hold margin of 12 ps, which on this extraction pads every register that
meets hold narrowly, and was stopped. In b to d the extraction before the ECO read the failing path
at -71.7 ps against sign-off's -71.4 ps, so the stage sees what sign-off sees. Every attempt routed
with zero violations. What is left after c is the LLR input stages: ``llr_in`` has 520 ps of its
833 ps outside the block and its stages carry hold delay cells for the minimum delay of 0, so setup
and hold leave about 10 ps each.

Attempt d held every cell on a clock net, to test whether rerouting a resized register's leaf net
had put the three-lane tree over its own insertion target at 833 ps (``make check-clock-tree``:
376.5 ps against 375 ps). It had not: the insertion is 376.5 ps in c and d alike, so the tree sets
it (the correlator's west registers, about 100 um west of the root), and d lost 1.2 ps on the LLR
stages. The release keeps c (``ROUTE_ECO_MARGIN`` = 30). The insertion miss is listed in
``tb/pending``. The four-lane layout, at 941 ps, had +92.3 ps before the ECO, which then changed
nothing, and its tree meets every target (hold skew at FF 36.3 ps).

Own checks on trial t2 after c, both parts (``BUS_SPEF_DIR`` on the flow's extraction, which equals
sign-off's): every one passed but the three-lane ``check-clock-tree`` above. Not run on t2: the whole
sign-off after the ECO, which the release run does.
