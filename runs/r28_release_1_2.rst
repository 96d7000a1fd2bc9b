r28: release 1.2, from a clean checkout of its final commit
===========================================================

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit fce21f4, with ``build`` a
link to a new, empty cache folder (``/var/cache/dupion/rel12c``), on a machine that had not run the
flow before. It repeats run r26 (commit c55031f) on the commit that adds the second trace comparison
(run r27) and the records and documents written after r26; the RTL, the patches in ``eco/``, the flow
and the sign-off configurations are those of r26. The target checked that the checkout had no changes
and the build folder no stages, then ran ``make signoff`` (release 1.1's layout from synthesis to GDS,
its whole sign-off and own checks; then the ECO of release 1.2 on it, its whole sign-off and own
checks), both sets of views and both view checks. It took 104 minutes on 8 threads, with the CI run of
the same commit (``.ci/run`` with an empty ``HOME``: "ci: 9 passed, 0 failed" in 20.5 minutes) sharing
the machine for its first 20; sign-off's ``clocks`` check alone took 46 and 42 minutes of it on the two
levels (19 minutes on the ECO in r26).

::

    release: commit fce21f4775f2f13464ba5a86857483f5b1c4c38d, 8 threads, into /work/release12c/build
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check check-clock-tree: failed, pending in tb/pending
    eco-patch: the patched netlist is proved equal to the new one in round 7
    PASS  slack        36 of 36 items passed, 462 s
    PASS  frozen       7 of 7 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 2523 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS dupion_bre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check eco-check-clock-tree: failed, pending in tb/pending
    views: pass
    views: 852 LEF pins with the shapes of build/views/dupion_bre.lef
    views: pass

The trace comparisons of the ECO (``make eco-trace-compare``, part of ``make signoff``)::

    PASS ahb up to hclk cycle 1355 of 18841: 3598 clk, 1354 hclk lines alike; there a transfer to 0x020 takes another number of cycles, and the rest of the run is not compared
      ahb: 23 hclk lines differ at 0x010: IRQ_ENABLE bit 1 (SAT) keeps the 1 that the bench writes
      ahb: 1 hclk lines differ at 0x020: SAT_INFO is mapped from release 1.2, so the unmapped-address sweep gets OKAY there
    PASS: all 8 runs alike at the ports, ahb only up to a transfer that takes another number of cycles
    PASS ahb: 50055 clk, 18841 hclk lines alike; lines known only where the reference was unknown: 0 clk, 0 hclk
      ahb: 47 hclk lines differ at 0x010: IRQ_ENABLE bit 1 (SAT) keeps the 1 that the bench writes
    PASS: all 8 runs alike at the ports

The second comparison is the patched RTL with release 1.1's AHB slave against release 1.1's RTL (run
r27).

``--record`` rewrote ``runs/signoff.csv`` with the same figures that run r26 had written for both
configurations: the file did not change, so every figure of the r25 and r26 records holds for this
run. The own checks gave the figures of r26 on both levels: LLR stages 3 on all 264 bits, fetch 4 from
all 15 read SRAMs, SLVT 0% (of 62,172 cells on the ECO), the four-state reset, the scan flush through
all 16 chains, the bus plan with no negative hop at SS or FF, port-register skew 10.0 ps (release 1.1)
and 10.4 ps (ECO) worst at SS, LLR span 63.2 um longest, gate duty; the clock-tree check missed the
hold skew target at FF with 49.2 ps on both, as listed in ``tb/pending``.

The patch came out as in r25 and r26 (448 cells copied, 127 nets of the database reused, 67 register
inputs rewired, 283 dead cells swept, 7 registers), but the proof took seven rounds instead of six:
the equivalence checker named 6 differing points after the first round (16 in r25), so the rounds
grew the patch in other steps and one round more before it was proved. The checker lists only some of
the differing points; the patch, which copies whole cones of every named register, ends the same.
Runs r25 and r26 ran on one machine and both took six rounds; this run is the first on a new one. The
patch search and the ECO layout were then run again on this machine (``make eco-final THREADS=8`` in a
copy of this run's build folder, with the ECO's stamps removed, at commit 06dc4d2): seven rounds again,
the same patch files and a DEF equal byte for byte to this run's. So the checker's choice of points
held on one machine and changed with the machine. No other step was seen to vary.

The DEFs of this run, for comparison with later rebuilds (``md5sum``): release 1.1's
``build/final/dupion_bre.def`` f2d20ba32536714bdd75391a4abe51fd, the ECO's
``build/eco/final/dupion_bre.def`` d326e3c53c5f830bc9302a34bf99f0e3. The DEFs of r26 were not kept on
this machine, so the two runs' layouts are compared here by their sign-off figures only.
