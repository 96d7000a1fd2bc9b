r43 and r44: release 1.5 from a clean checkout
==============================================

A first release run from commit 12957f0, with trial e's settings and the derivative's hold skew in
``tb/pending``, was stopped during the 941 ps level's sign-off, after the 1200 MHz level had passed
(SIGNOFF PASS, the three-lane DEF release 1.4's), when trial j met the hold skew; its derivative was
not built.

r43. ``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 320150b, with ``build`` a
link to a new, empty cache folder, built the three-lane block in ``build`` and the four-lane
derivative in ``build/l4``, signed off all three levels with every own check of both parts, and wrote
and checked both parts' views. It took 60.5 minutes (a CI run shared the machine for 17 of them) and
ended with exit 0::

    release: commit 320150b3f0a59a2736e251999a2a8217b4df0c48, 8 threads, into /work/rel15/build
    SIGNOFF PASS dupion_bre_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
    views: pass
    SIGNOFF PASS dupion_bre_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views: 852 LEF pins with the names, layers, shapes, edges, orders and pitches of doc/views/release_1_2_pins.lef, at this outline's positions
    views: largest pin shift along each edge: east +2.176 um (est_data[0]), south +4.416 um (clk), west +2.176 um (fft_data[0])
    views: pass

No line of ``own check`` was printed, so every own check passed at every level, the derivative's
clock tree among them, and there is no ``tb/pending``. ``--record`` added the derivative's row to
``runs/signoff.csv`` and wrote the three-lane rows again unchanged. The three-lane layout is release
1.4's byte for byte (DEF 4cfc7c323f774a1c619b89c99e1740cb), and the derivative's is trial j's (DEF
afe41a77c258ad2c029da3950672b62a, run r41).

The bound on the timing models' minimum period came into ``make check-views`` after this commit
(79424f3). Run on this release's views it passed: 820.9 ps against 833 ps for the three-lane block,
848.1 ps against 941 ps for the derivative (typical 597.7 ps, fast 490.3 ps, ``hclk`` 647.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``dupion_bre`` (941 ps)
     - ``dupion_bre_1200`` (833 ps)
     - ``dupion_bre_l4`` (941 ps)
   * - worst setup at SS (goal), TT, FF
     - +120.3 ps (+40), +239.2, +281.6 ps
     - +12.3 ps (+10), +131.2, +173.6 ps
     - +93.4 ps (+40), +209.4, +265.2 ps
   * - worst hold at FF, functional and shift
     - +7.1 ps
     - +7.1 ps
     - +11.3 ps
   * - power, logic (goal), leakage at the workload, TT
     - 75.42, 15.53 (20.0), 2.54 mW
     - 77.55, 17.39 (22.6), 2.54 mW
     - 76.29, 16.53 (20.0), 2.53 mW
   * - energy of one refinement
     - 3.277 uJ (46,177 cycles)
     - 
     - 2.417 uJ (33,674 cycles)
   * - ``clk`` insertion SS, global skew SS / FF, setup skew, hold skew FF
     - 363.9, 25.4 / 19.4, 61.2, 38.4 ps
     - the same tree (targets 375, 41, 83, 40 ps)
     - 384.9, 34.6 / 20.9, 72.4, 38.3 ps (targets 420, 47, 94, 40 ps)
   * - static drop, worst rail
     - 0.41%
     - 0.43%
     - 0.42%
   * - cells placed, SLVT
     - 62,524, 13.10%
     - the same
     - 70,183, 9.17%
   * - hold buffers (scan, input, SRAM input, crossing, functional)
     - 3,687 (1,197, 76, 387, 6, 2,021)
     - the same
     - 3,871 (1,162, 36, 368, 2, 2,303)
   * - bus plan
     - 0 of 26 hops below 0 (at 833 ps)
     - 
     - 0 of 32 hops below 0 (``flow/bus_plan_l4.rst``)
   * - mutants, lines
     - 29 of 30, 17 of 20, 99.755%
     - the same
     - 29 of 30, 17 of 20, 99.264%

The derivative's worst setup path at SS runs in the correlator, from ``u_correlator.pair_q[3]`` to
``symbols_q[1]`` (+93.4 ps): an OR with 25 loads, two rebuffers, six logic cells and three buffers,
the last two of them length repair. The next are the same start into ``symbols_q[2]`` (+97.4 ps) and
an LLR input into stage 1 (+101.9 ps). The worst hold at FF is ``hwdata[3]`` into the crossing's
``req_wdata[3]`` (+11.3 ps, an ``hclk`` input behind a delay cell); in ``clk`` it is the estimate
writer's ``est_wdata[30]`` into EST2's write data (+12.1 ps, one inverter and a length-repair buffer
against the SRAM's 50 ps hold time). Its layout picture is ``doc/layout_l4.png``. CI
passed on 8db7fd1 beside this run (``ci: 8 passed, 0 failed``, 16.8 minutes), the derivative's
floorplan check and early sign-off included.

r44. The same command without ``--record``, in a clean clone of commit 7716e85 (the views check's
period bound and the release documents on top of 320150b) and a new cache folder, took 53.5 minutes
and ended with exit 0. All three levels gave SIGNOFF PASS with 29 checks passed, ``record`` among them
(the figures within 2% of ``runs/signoff.csv``), every own check passed, both parts' views passed with
the period bound in ``make check-views`` (``views: slow clk minimum period 820.9 ps (at most 833 ps)``
and ``848.1 ps (at most 941 ps)``), and both DEFs are r43's byte for byte. CI passed on 7716e85 too
(``ci: 8 passed, 0 failed``, 15.3 minutes).

