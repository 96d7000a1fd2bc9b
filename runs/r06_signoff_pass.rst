r06: first SIGNOFF PASS
=======================

Commit d589dbf (``BUILD=/var/cache/dupion/b4``, ``make final THREADS=8``), then ``signoff run
signoff/dupion_bre.toml -j 8 --record``. The only change from r05 is the renamed tie net, and the flow
gave the same figures (placed -6.1 ps, final report +20.2 ps).

::

    PASS  structure    7 of 7 items passed, 146 s
    PASS  crossings    7 of 7 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 547 s
    PASS  slack        36 of 36 items passed, 558 s
    PASS  rtl          7 of 7 items passed, 1647 s
    PASS  gatesim      16 of 16 items passed, 2023 s
    PASS  ir           2 of 2 items passed, 2326 s
    PASS  drc          3 of 3 items passed, 2639 s
    PASS  mutants      2 of 2 items passed, 2719 s
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - structure, equiv
     - fail (``scan_out[0]``, ``slot_address[25]``)
     - pass
   * - setup slack, SS
     - +26.3 ps
     - +26.3 ps
   * - hold slack, FF
     - +12.8 ps
     - +12.8 ps
   * - power (workload, TT)
     - not run
     - 134.8 mW, of which 111.8 mW the macros' estimates
   * - static drop
     - not run
     - 0.77% (5.4 mV)
   * - mutants caught
     - not run
     - 96.7% of all, 90% of control

The own checks were run on the same layout and passed: LLR stages (3 on all 264 bits), fetch (4 from
all 15 SRAMs), SLVT (0% of 68,499 cells), the four-state reset simulation, the scan shift through all 16
chains, the bus plan's slack and the port-register skew (6.3 ps worst). ``runs/signoff.csv`` holds the
run's figures. Slack through the SRAMs rests on their typical-only views and is an estimate.
