r03: first pass to GDS and the first whole sign-off
===================================================

Commit 6926fb1, ``make final THREADS=8``, then ``signoff run signoff/dupion_bre.toml``. The flow ran
from synthesis to GDS in about nine minutes: 52,583 synthesized cells at three lanes, placed at the
slow corner with WNS -7.2 ps on one endpoint (``u_correlator.pair_q[5]`` to ``symbols_q[2]``), and the
flow's own final report at +12.2 ps worst slack.

Sign-off passed 19 checks: lock, design, bench, coverage, mutants, size, placement, grid, macros,
routing, drc, lvs, corners, slack (36 of 36 items, setup +24.7 ps, hold +12.0 ps), clocks, sdc,
constrained, exceptions and goals. These failed::

    ERROR rtl          0 of 1 items passed, 44 s
        error run: yosys exited with 1: .../layout/final.v:291572: ERROR: Cannot add cell
        `\scan_en_branch1_0' because a signal with the same name was already created
    FAIL  electrical   12 of 13 items passed, 681 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[15], scan_out[7]
    FAIL  parasitics   0 of 3 items passed, 687 s
        fail SS: 825 of 70910 loaded nets have no or partial parasitics: scan_en_branch1_0, ...

The same read error stopped gatesim on the final netlist, equiv, structure, crossings, power and ir.
``record`` failed because ``runs/signoff.csv`` did not exist yet.

Diagnosis. The scan-enable tree built by ``flow/scan_stitch.tcl`` gave each buffer and its output net
the same name. OpenROAD accepts that, but a Verilog reader does not, and the extractor left those nets
without parasitics. The two unbuffered scan outputs were chains whose port had been tied straight to a
tie cell by synthesis, so no port buffer was left for the stitch to take over.

Fix. Nets and buffers of the tree are now named ``*_net_N`` and ``*_buf_N`` (commit f74cf2b), and the
stitch inserts a buffer on a scan output that has none (commit d4149e5).

Not reliable in this run: ``make picture`` was started while sign-off ran and rebuilt the flow with four
threads (a change to the flow scripts' digest), so sign-off read some files of one build and some of the
next. The figures above are those of the second build, which equal the first's. The picture script is
now outside the flow's inputs.
