r37 and r38: release 1.4 from a clean checkout
==============================================

r37. ``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 9565913, with
``build`` a link to a new, empty cache folder, took 37.4 minutes and ended with exit 0::

    release: commit 956591305eae663b587e1da4f16a7f00d79b2e4f, 8 threads, into /work/rel14/build
    SIGNOFF PASS dupion_bre_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
    views: pass

Every own check passed, and the layout is trial x11's byte for byte (DEF
4cfc7c323f774a1c619b89c99e1740cb, run r36). But the slow timing model gave ``clk`` a minimum period of
834.5 ps, over the grade's 833 ps, which ``make check-views`` does not judge. The views were written
from the flow's own extraction, on which the flow's final report read the worst path at -1.2 ps
(``clk period_min = 834.16``), where sign-off's extraction reads +12.3 ps. From sign-off's SPEF, which
is one file for all three corners, the same layout's models give 820.9 ps (slow), 581.6 ps (typical)
and 455.8 ps (fast). Commit 2409e21 writes the views, and ships the SPEF, from sign-off's extraction.

r38. The same command in a clean clone of commit 2409e21 and a new cache folder:

It took 33.1 minutes and ended with exit 0::

    release: commit 2409e21e3488b33961a405bb8d984ccba956703b, 8 threads, into /work/rel14b/build
    SIGNOFF PASS dupion_bre_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
    views: pass

Every own check passed (LLR stages, fetch, SLVT, four-state reset, scan flush of all 16 chains, bus
plan at 833 ps, port skew, LLR span, clock trees at the grade's targets, trace comparison, gate duty
and the saturation monitor run), so no line of ``own check`` was printed and there is no
``tb/pending``. ``record`` is not applicable because ``--record`` wrote ``runs/signoff.csv``, which now
has rows for both levels. The layout is r37's and trial x11's byte for byte (DEF
4cfc7c323f774a1c619b89c99e1740cb), and the views' minimum periods are 820.9, 581.6 and 455.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dupion_bre`` (941 ps)
     - ``dupion_bre_1200`` (833 ps)
   * - worst setup at SS (goal), TT, FF
     - +120.3 ps (+40), +239.2 ps, +281.6 ps
     - +12.3 ps (+10), +131.2 ps, +173.6 ps
   * - worst hold at FF, functional and shift
     - +7.1 ps
     - +7.1 ps
   * - power at the workload (goal), logic (goal)
     - 75.42 mW (78.0), 15.53 mW (20.0)
     - 77.55 mW, 17.39 mW (22.6)
   * - sequential, combinational, clock network, leakage at TT
     - 4.78, 7.81, 2.95, 2.54 mW
     - 5.36, 8.72, 3.31, 2.54 mW
   * - static drop on ``VDD`` / ``VSS``
     - 0.41% / 0.39%
     - 0.43% / 0.40%
   * - ``clk`` insertion at SS, global skew SS / FF, setup skew SS, hold skew FF
     - 363.9, 25.4 / 19.4, 61.2, 38.4 ps (targets 420, 47, 94, 40)
     - the same (targets 375, 41, 83, 40)
   * - mean ``clk`` arrival SS / FF, port registers against it
     - 326.5 / 179.3 ps, 11.3 ps
     - the same
   * - SLVT share, cells synthesized / placed, hold buffers
     - 13.10%, 52,074 / 62,524, 3,687
     - the same layout
   * - bus plan at 833 ps, LLR span
     - 0 of 26 hops below 0 at SS and FF (smallest 47.2 ps setup, 7.3 ps hold), longest 64.0 um
     - the same layout
   * - timing models' ``clk`` minimum period
     - 820.9 / 581.6 / 455.8 ps (slow / typical / fast), ``hclk`` 740.9 ps (slow)
     - the same views

Worst setup path at SS at 833 ps (sign-off's report, ``scripts/path_excerpt.py``, the four slowest of its
stages), in the synthesis unit from the beam selection into a beam's accumulator, through two
length-repair buffers::

    u_synthesis.select[1]$_DFF_P_ -> u_synthesis.g_beam[16].beam_acc[24]$_SDFF_PP0_: slack +12.3 ps, 19 stages
          99.2 ps  max_length13388/Y (BUFx2_ASAP7_75t_R)
          72.7 ps  u_synthesis.select[1]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
          69.8 ps  _068589_/Y (OA22x2_ASAP7_75t_R)
          62.8 ps  max_length7810/Y (BUFx2_ASAP7_75t_L)

At 941 ps the same path is the worst, at +120.3 ps. Worst hold at FF (+7.1 ps), an LLR input behind
its input buffer and two delay cells::

    llr_in[153] -> u_llr_pipe.stage1_q[153]$_DFF_P_: slack +7.1 ps, 5 stages
          29.4 ps  hold9199/Y (HB3xp67_ASAP7_75t_R)
          13.9 ps  hold9200/Y (HB1xp67_ASAP7_75t_R)
          10.0 ps  input544/Y (BUFx2_ASAP7_75t_SL)
           0.9 ps  llr_in[153] (in)

Release 1.3's 744 hold pairs (run r32), read on this layout at FF: mean common-path credit 8.4 ps
(release 1.3: 5.1 ps), hold-check skew 19.3 ps (25.0 ps), 450 pairs (60%) sharing only the root
(94%). The bus plan's table in ``flow/bus_plan.rst`` and this run's picture (``doc/layout.png``) were
made from r37's build, whose layout this run repeats.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) ended ``ci: 7 passed, 0 failed`` on 3a87905
in 14.2 minutes, and on 75f901e, the commit with this record but for this line and the README's item
on the flow's extraction, in 12.8 minutes.
