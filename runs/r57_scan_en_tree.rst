r57: first release attempt, and the scan_en tree
================================================

``make release THREADS=8 SIGNOFF_ARGS=--record`` started on commit c08f69f in a clean checkout, and CI
(``.ci/run`` with an empty HOME) ran beside it on the same commit. CI failed five of eight steps:

.. code-block:: text

   MISS  every SE pin on the scan_en tree (64 not, 0 of them inverted)
   MISS  scan_en tree fanout 64, at most 32
   check_floorplan: 2 misses
   FAIL  constrained  18 of 19 items passed, 167 s
           fail crossings/func: clk to hclk: no bound on the paths to u_ahb_slave.hrdata[0]$_SDFFE_PP0P_/SE,
           u_ahb_slave.hrdata[10]$_SDFFE_PP0P_/SE and 147 more
   ci: 3 passed, 5 failed

Both come from timing ``scan_en`` (run r54). Once the constraints no longer hold it constant,
placement's timing-driven repair buffers its 13,863 SE loads before the scan stitch, with inverter
pairs (``CKINVDCx16`` among them) and leaf nets of up to 64 loads. The stitch follows only buffers from
the port, found one sink and built no tree ("scan_en drives 1 pins through 1 buffers"), so the repair's
tree stayed, and CI's floorplan check counted 64 SE pins behind inverters it does not follow and a
fanout of 64. The steps after it (equivalence, own checks and the four-lane flow) failed on the same
stamp. The second failure is the false path that run r54 gave the paths from ``scan_en`` into the
``hclk`` chain: sign-off's ``constrained`` check wants every crossing bounded, and a false path
overrides the bound.

Fixes (commit 2a7f5f2): the stitch puts every SE pin back onto the enable net and takes out the
buffers and inverters that this leaves without loads (13,863 pins moved and 707 cells taken out,
then 1,092 ``BUFx4`` in three levels, fanout 16, CI's floorplan check clean), and the paths from
``scan_en`` into ``hclk`` are bounded to one ``hclk`` period. The release run was stopped during its
first level, where every check up to mutants had passed; its layouts were not kept.

Trial t3 (commit 2b1acba, ``THREADS=8``) then built both parts. The routed-database ECO found the
three-lane layout at -17.5 ps and hold -2.9 ps and left +30.9 ps and +0.1 ps on its estimates after
changing 147 cells and routing 301 nets. Sign-off's slack and electrical checks passed on both parts,
and both trees met every own target, so the insertion miss of run r56 went with the new ``scan_en``
tree and ``tb/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - trial t3, sign-off at SS and FF
     - three lanes, 833 ps
     - four lanes, 941 ps
   * - worst setup
     - +30.9 ps (``llr_in[203]``)
     - +74.6 ps (``select[3]`` into a beam accumulator)
   * - worst hold at FF
     - +4.6 ps (``llr_in[67]``)
     - +10.8 ps (``hresetn``)
   * - ``clk`` insertion at SS, hold skew at FF
     - 368.1 ps (target 375), 36.2 ps (target 40)
     - 368.6 ps (target 420), 36.9 ps
