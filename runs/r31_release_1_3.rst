r31: release 1.3 from a clean checkout
======================================

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 379a131, with ``build`` a
link to a new, empty cache folder, took 16.7 minutes and ended with exit 0::

    release: commit 379a13119c6d81aa71371280aadce61b6da80f93, 8 threads, into /work/rel13/build
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock tree: pass
    views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
    views: pass

Every own check passed (LLR stages, fetch, SLVT, four-state reset, scan flush of all 16 chains, bus
plan, port skew, LLR span, clock trees, trace comparison against release 1.2, gate duty and the
saturation monitor run), so no line of ``own check`` was printed, and there is no ``tb/pending``.
``record`` is not applicable because ``--record`` writes ``runs/signoff.csv``; its ``dupion_bre`` rows
now hold this run's figures, and the rows of release 1.2's ECO configuration, which left the sources,
were taken out.

The layout is run r30's byte for byte: the final DEF has the same checksum,
fdd0b433869ab001c369b3cd61fa9813, since 379a131 changed only documents, the sign-off goals and
scripts that no stage reads after a8b8ca5. Sign-off's figures equal r30's:

.. list-table::
   :header-rows: 1

   * - figure
     - r31
   * - worst setup at SS (goal +40 ps), TT, FF
     - +51.4 ps, +204.7 ps, +266.0 ps
   * - worst hold (FF, functional and shift)
     - +10.5 ps
   * - power at the workload (goal 75.9 mW), logic (goal 20 mW)
     - 75.12 mW, 15.23 mW
   * - ``clk`` hold skew at FF (target 40 ps), insertion at SS
     - 35.6 ps, 357.3 ps
   * - cells synthesized, placed; cell area
     - 49,740, 63,071; 10,080 um2
   * - static drop on ``VDD``
     - 0.42%
   * - port registers against the mean arrival
     - 10.9 ps (sign-off)

The views' ``clk`` minimum periods are 895.8 ps (slow), 628.3 ps (typical) and 487.1 ps (fast), and
the slow model's ``hclk`` minimum period 666.2 ps, each resting on the SRAMs' typical-only timing
where a path reaches a macro. The same views were written from r30's build and passed the same check.

CI (``.ci/run`` in a fresh clone of 379a131 with an empty ``HOME``) ended ``ci: 7 passed, 0 failed`` in
10 minutes, beside this run.
