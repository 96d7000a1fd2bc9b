r51: release runs of 1.7 that failed
====================================

Run r51 is the release command ``make release THREADS=8 SIGNOFF_ARGS=--record`` in clean checkouts
with fresh build folders, three times before the release run r52.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - what failed
     - what changed
   * - c6fb32b
     - every check of the three-lane ECO level could not run: ``there is no file
       build/eco/src/design.json``, and no ECO netlist for equiv, because ``make signoff-eco`` built
       the layout but not the patched sources or their synthesis (stopped)
     - 394ad90: ``signoff-eco`` depends on ``eco-synth``
   * - 394ad90
     - ``SIGNOFF FAIL dupion_bre_eco (not signed off): 28 passed; failed: electrical``: two spare inputs
       25 and 40 um from the status decode's ``NOR3xp33`` saw 320.9 and 320.8 ps of slew against
       320 ps at SS; setup through the patch +56.6 ps at 941 ps. Every own check passed. The ECO views
       failed ``check-eco-views`` at 833 ps (slow ``clk`` minimum period 884.6 ps), the grade's period
     - 7b9fe36: a spare ``BUFx4`` before a weak spare's loads beyond 30 um (sign-off's electrical and
       slack on that layout, ``--only``: pass, +47.9 ps); the ECO views held to 941 ps
   * - 7b9fe36, first try
     - the three-lane part signed off (``SIGNOFF PASS dupion_bre_eco: 29 passed``, views pass), but a
       sign-off of the four-lane level left over from the stopped run of 394ad90 was still writing into
       the new build folder, which sign-off then refused (``holds files that signoff did not write``)
     - the same commit again, after checking that no run was left (r52)
