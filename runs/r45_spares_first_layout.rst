r45: release 1.5's netlists, and the first layouts with spare cells
===================================================================

Run r45 is the first step of release 1.6: the proofs that the netlists stay release 1.5's, and the
first layouts of both parts with the spare modules of the first plan (31 cells and two tie-low cells a
module; the flow at commit 9c8b344 without its later fixes), built with ``make final`` in build
folders of their own (trial a of each part).

Netlists
--------

The RTL is release 1.5's, so the synthesized netlists are too: synthesis of the working tree gave the
files of release 1.5's release run byte for byte (three lanes md5 ``dc734e2e...``, four lanes
``cd599d86...``). ``make rtl-equiv`` and ``make trace-compare`` with release 1.5 (320150b) as reference,
for both parts:

.. code-block:: text

   rtl-equiv: the two netlists are identical
   Verdict: EQUIVALENT (exit 0): ... mode settled, with registers free ... boxes, compared at their pins alone: 19
   PASS: all 11 runs alike at the ports

The four-lane part's reference gets ``+define+BRE_LANES=4`` in its file list, since release 1.5 takes
the lane count from that macro (the Makefile's ``REF_DEFINES``); release 1.4's package, which fixed
``LANES = 3``, is still handled by setting the constant.

Spares in the layout
--------------------

The modules went in after global placement: 32 in the three-lane block, 35 in the four-lane part. Two
faults of the first script were found and fixed before the trials counted: the tap cells were not
seen as obstacles (the flow sources the hook inside a procedure, so the script's own procedure read an empty
global list, and detailed placement then failed on 11 spares over taps, DPL-0033), and the flops'
``CLK`` pins were left open, since their pin type is ``CLOCK``, not ``SIGNAL`` (the spare check found
it on all 64 flops). The first own-check run of ``scripts/check_spares.py`` on the routed three-lane
DEF then passed every item; the farthest register from a module of each kind was 84.5 um against the
90 um bound.

Sign-off on trial a, with ``--only`` groups and its own ``--out``:

========================================  ==========================================================
check                                     result
========================================  ==========================================================
placement, structure, equiv, crossings    PASS (three-lane block at 941 ps)
timing group at 833 ps (three lanes)      PASS: slack 36 of 36, clocks, electrical, sdc, constrained,
                                          exceptions, corners, parasitics; WNS +24.7 ps at SS
timing group at 941 ps (four lanes)       slack, electrical, corners, parasitics PASS (+57.9 ps at
                                          SS); the rest was stopped
========================================  ==========================================================

So the spares break no sign-off check: tied inputs and open outputs pass the structure check, the
equivalence check proves the final netlist with its 64 extra registers against the synthesized one,
and the timer sees no unconstrained endpoint. The scan flush check failed on the spare flops (13,875
scan flops against 13,811 in the chain list, design review S4) and was fixed to leave tied spare flops
out. ``make spare-power`` on trial a: 0.09 uW of leakage and 0.094 mW of internal power in the spares
at TT, against 2.53 mW of leakage in the block.

The clock trees of trial a missed their targets (the SRAM clock step of that version, run r46). Its
routed timing at 941 ps served for the distance bound (``make spare-reach``):

====================================  =========  =========================
nearest module at least (um)          registers  least setup slack at SS
====================================  =========  =========================
0                                     13,802     +132.5 ps
30                                    708        +161.9 ps
45                                    12         +165.5 ps
60                                    5          +279.9 ps
====================================  =========  =========================

The routed two-pin nets of 40 to 60 um take 0.122 ps a um at the median (1,835 nets), those of 60 to
80 um 0.159 ps a um (43 nets).
