r16: release 1.0, from a clean checkout
=======================================

``make release THREADS=8`` in a clean clone of commit 58abdc5, with ``build`` a link to a new, empty
cache folder (``/var/cache/dupion/rel10``). The target checked that the checkout had no changes and the
build folder no stages, then ran ``make signoff`` (synthesis to GDS, the whole sign-off, the own
checks), ``make views`` and ``make check-views``. It took 45 minutes on 8 threads.

::

    PASS  slack        36 of 36 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 662 s
    PASS  gatesim      16 of 16 items passed, 1028 s
    PASS  rtl          7 of 7 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 1466 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  clocks       16 of 16 items passed, 2381 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dupion_bre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF is byte for byte that of run r15, and every sign-off figure equals r15's but the RTL
simulation's run time, so ``record`` passed against ``runs/signoff.csv``: setup +23.2 ps at SS, hold
+11.1 ps at FF, 134.4 mW at the workload, 0.73% static drop. The own checks passed as in r15 (LLR
stages 3, fetch 4, SLVT 0%, four-state reset, scan flush, bus plan 0 of 25 and 0 of 24 hops negative,
port-register skew, LLR span 62.4 um, clock trees), and the views check ended with ``views: pass``::

    note interface: the Ports table gives no clock for scan_in and scan_out; chains 15 on hclk, the rest on clk, from dupion_bre_func.sdc
    note liberty: scan_en is held by set_case_analysis in dupion_bre_func.sdc, so it may have no arcs
    note liberty: htrans[0] is an unread input and has no arcs
    views: pass

The views are those listed in the release note (Dupion-BRE release 1.0). The timing models' minimum
periods of ``clk`` are 923.8 ps (slow), 653.7 ps (typical) and 510.7 ps (fast); they rest on the SRAMs'
typical-only views and are estimates.
