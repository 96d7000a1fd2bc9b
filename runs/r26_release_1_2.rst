r26: release 1.2, from a clean checkout
=======================================

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit c55031f, with ``build`` a
link to a new, empty cache folder (``/var/cache/dupion/rel12``). The target checked that the checkout
had no changes and the build folder no stages, then ran ``make signoff`` (release 1.1's layout from
synthesis to GDS, its whole sign-off and own checks; then the ECO of release 1.2 on it, its whole
sign-off and own checks), both sets of views and both view checks. It took 44 minutes on 8 threads.

::

    release: commit c55031fb864b12c3e26b95940aea333e96f9ac95, 8 threads, into /work/release12/build
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check check-clock-tree: failed, pending in tb/pending
    eco-patch: the patched netlist is proved equal to the new one in round 6
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 1141 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS dupion_bre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check eco-check-clock-tree: failed, pending in tb/pending
    views: pass
    views: 852 LEF pins with the shapes of build/views/dupion_bre.lef
    views: pass

The DEF of release 1.1's layout is byte for byte that of runs r21 and r25, and the ECO's DEF byte for
byte that of run r25, so every figure of r25's record holds for this run (sign-off's figures of the ECO
are equal but for the simulator's run time). ``--record`` wrote the 18 figures of
``dupion_bre_eco`` into ``runs/signoff.csv`` and left those of ``dupion_bre`` as they were, so
``record`` was not compared on either level.

Own checks on the ECO: LLR stages (3 on all 264 bits), fetch (4 from all 15 read SRAMs), SLVT (0% of
62,172 cells), the four-state reset on the patched RTL, the scan flush through all 16 chains of the
ECO's chain list (chains 7, 8 and 9 now 915, 917 and 915 flops), the bus plan (0 of 26 hops with
negative slack at SS, 0 of 27 at FF), port-register skew (10.4 ps worst, at an FFT input register at
SS), the LLR span (longest 63.2 um), the trace comparison against release 1.1's RTL (seven runs alike
in every cycle, ``ahb`` up to its first transfer to 0x020) and the gate duty run passed. The
clock-tree check missed the hold skew target at FF with release 1.1's figure, 49.2 ps, as listed in
``tb/pending``. On release 1.1's layout the same checks gave the same results as in run r21.

Correction to run r21: its record gives the port-register skew as 8.9 ps worst, which is the largest
late arrival. The check's worst in either direction is 10.0 ps (an FFT input register, early, at SS),
on the same layout, as this run shows; the limit is 30 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r21, and its rebuild here)
     - release 1.2 (r26)
   * - worst setup at SS
     - +65.8 ps
     - +65.8 ps
   * - worst hold at FF
     - +8.1 ps
     - +8.3 ps
   * - power at the workload, TT
     - 75.11 mW
     - 75.12 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 476, 283, 0, 0; 1,616
   * - ``clk`` hold skew at FF
     - 49.2 ps
     - 49.2 ps
   * - port-register skew, sign-off / own check
     - 12.9 / 10.0 ps
     - 13.3 / 10.4 ps
