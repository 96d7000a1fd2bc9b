r46: root position, SRAM branches and hold skew, both parts
===========================================================

Run r46 holds the layout trials of release 1.6 that changed the ``clk`` trees, each a ``make final`` of
one part in a build folder of its own, judged on OpenROAD's extraction of its final DEF (which equals
sign-off's SPEF) with ``make check-clock-tree``. The spares are in every trial; trials a to f have the
first plan (31 cells a module), g on the reviewed one (36 cells, ``hclk`` flops, three tie-low cells).
Every trial's hold skew is in the table, as the specification's target is judged over all of them.

Why the SRAM pins come late at FF
---------------------------------

On release 1.5's three-lane tree (placement estimate, after the tree) one SRAM branch, from the root
to ``u_est_0``'s pin, took 362.1 ps at SS and 180.9 ps at FF, 0.50 of its SS delay, against 0.47 for the
registers' mean (360.4 and 168.6 ps). By stage, against the registers' ratio: the trunks up to the
SRAM gates' leaf buffer came 5.3 ps late at FF, the 49 um leaf wire to the gate 5.4 ps (16.2 ps at SS,
13.0 ps at FF), the pin wire 2.4 ps, and the cells (leaf buffer, ``ICGx4``, ``BUFx24``) about 1 ps early.
Wire delay hardly shrinks from SS to FF, and an SRAM branch holds more of it than a register branch,
because the SRAMs stand at the die's edges and the builder feeds several SRAM gates from one leaf.
The builder does not let its balance be moved: it built the same tree with the fast corner as the
command corner and with a clock latency set on the SRAM pins, and with the SRAM gates marked as leaf
gates it built a tree 13 ps longer.

Trials
------

Hold skew and SRAM offsets at FF, global skew, insertion and setup skew at SS; SRAM offsets are the
pins' arrivals less the registers' mean (early at FF, late at SS); setup is the flow's final report
at the part's period (three lanes 833 ps, four lanes 941 ps), which reads about 35 ps (833) and 60 ps
(941) above sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 7 7 7 8 12 9

   * - trial
     - part
     - change
     - hold skew
     - global SS
     - insertion
     - setup skew
     - SRAM at FF
     - setup
   * - 1.5
     - three
     - release 1.5 (run r43), builder's root
     - 38.4
     - 25.4
     - 363.9
     - 61.2
     - -5.8 .. +10.0
     - (+12.3 sign-off)
   * - 1.5
     - four
     - release 1.5 (run r43)
     - 38.3
     - 34.6
     - 384.9
     - 72.4
     - -5.3 .. +9.5
     - (+93.4 sign-off)
   * - a
     - three
     - designed root; a leaf buffer of its own for each late SRAM, sized on the estimate
     - 40.8
     - **41.8**
     - 368.4
     - 67.7
     - -10.7 .. +8.9
     - (+24.7 sign-off)
   * - a
     - four
     - the same
     - 43.5
     - **52.5**
     - 407.6
     - 89.1
     - -14.1 .. +12.7
     - (+57.9 sign-off)
   * - b
     - three
     - designed root, tree evened out again after the move (the router's own step); trunk rule on
       the SRAM gates' leaf nets
     - 44.5
     - 32.5
     - 363.9
     - 65.2
     - -5.7 .. +4.1
     - +65.9
   * - b
     - four
     - the same
     - 42.8
     - 28.1
     - 393.7
     - 67.4
     - -4.0 .. +8.1
     - +115.9
   * - c
     - three
     - as b, leaf clusters of 30 um and builder skew 20 ps
     - 37.0
     - 37.7
     - **387.2**
     - 69.5
     - -8.8 .. +7.9
     - +44.0
   * - d
     - three
     - as b without evening out
     - 40.6
     - 33.9
     - 369.1
     - 61.4
     - -6.2 .. +5.3
     - +56.2
   * - c
     - four
     - as b without evening out
     - 40.3
     - 24.8
     - 387.2
     - 66.7
     - -4.8 .. +5.8
     - +114.5
   * - e, f
     - three
     - as d, builder skew 25 or 20 ps
     - 40.6
     - 33.9
     - 369.1
     - 61.4
     - (the same tree as d)
     -
   * - d
     - four
     - as c, builder skew 15 ps
     - 40.3
     - 24.8
     - 387.2
     - 66.7
     - (the same tree as c)
     -
   * - g
     - three
     - as d, reviewed spare plan (also at 8 threads: the same layout)
     - 41.1
     - 35.3
     - 359.4
     - 69.1
     - -6.8 .. +8.1
     - +54.9
   * - g
     - four
     - as c, reviewed spare plan
     - 40.1
     - 25.9
     - 395.2
     - 70.5
     - -7.9 .. +9.3
     - +121.9
   * - root 0
     - three
     - as g, the builder's root
     - **47.0**
     - 33.1
     - **380.1**
     - 67.2
     - -8.4 .. +10.2
     - +32.4
   * - root 0
     - four
     - as g, the builder's root
     - 41.5
     - 25.7
     - 403.1
     - 71.7
     - -7.7 .. +8.6
     - +119.3
   * - root c
     - three
     - as g, root at the registers' centroid
     - 39.6
     - 34.7
     - 364.1
     - 66.0
     - -8.3 .. +12.0
     - +29.2
   * - root c
     - four
     - as g, root at the registers' centroid
     - 44.4
     - 30.3
     - 402.3
     - 72.5
     - -9.6 .. +10.8
     - +112.4
   * - h
     - three
     - as g, leaf clusters of 35 um
     - 40.6
     - 33.6
     - 353.6
     - 62.4
     - -3.2 .. +16.0
     - +58.9
   * - h
     - four
     - as g, leaf clusters of 25 um
     - 41.9
     - 37.5
     - 364.6
     - 70.7
     - +1.1 .. +11.6
     - +71.8
   * - i
     - three
     - as g, each SRAM's gate and buffer sized for its FF arrival
     - 44.7
     - 35.9
     - 363.3
     - 66.7
     - -6.8 .. +2.3
     - +33.5
   * - i
     - four
     - the same
     - 40.3
     - 25.0
     - 395.6
     - 71.0
     - -9.0 .. +4.1
     - +110.1

Bold figures miss their targets (global skew 41 ps at 833 ps and 47 ps at 941 ps, insertion 375 ps
at 833 ps; hold skew 40 ps at FF for both parts).

What the trials decided
-----------------------

* The first SRAM step (trial a) moved pins up to 29 and 43 ps ahead at SS after routing, on an
  estimate that was several ps off, and so broke the global skew; it was dropped (design review S1).
* Evening the tree out again after the root move (trials b) cost 2 to 4 ps of hold skew against the
  same layouts without it (d and c): dropped.
* The builder's skew limit changed nothing between 15 and 30 ps; smaller leaf clusters cost the
  three-lane block its insertion target at 833 ps (c) and did not help either part (h).
* The designed root (the pin's x, the sinks' median height) gave 41.1 and 40.1 ps, the builder's own
  root 47.0 and 41.5 ps, a root at the centroid 39.6 and 44.4 ps: the designed root is kept.
* The trunk rule on the SRAM gates' leaf nets alone left the SRAM pins up to 8 and 9 ps late at FF
  (g); sizing each SRAM's gate and buffer for its FF arrival (i) brought them to +2.3 and +4.1 ps at
  most, with the pins 13 to 14 ps ahead at SS at most, inside the global skew. This is the release's
  SRAM step.
* No trial met the hold skew in both parts: the worst pairs of g and i are register pairs in one unit
  (the correlator's, a lane's) that share only the root or one more buffer, 40.1 to 44.7 ps, against
  37.0 to 47.0 ps over all the trials. The target is listed as open with the release's figure.
* Trial i's three-lane layout came out at +33.5 ps in the flow's report at 833 ps (the lanes'
  multiply paths), against +54.9 ps in g, which sign-off would read near 0; over the trials the same
  paths moved between +29 and +66 ps. The block's setup repair margin goes from 40 to 70 ps (trial j,
  run r48's layout).
