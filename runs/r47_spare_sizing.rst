r47: sizing the spare set on release 1.2's change
=================================================

Run r47 is the sizing analysis of the spare set: release 1.2's saturation change, the block's one
functional change so far, synthesized onto the spare kinds alone and fitted onto the spares of each
part's release layout (run r49: the three-lane layout of trial m, run r48, and the four-lane one of
trial i, run r46).

The patch
---------

``tests/spares/sat_change.sv`` states the change as a patch on release 1.1's netlist. It holds the
seven new registers (``pivot_band[1:0]``, ``coef_band[1:0]``, ``irq_enable_sat``, ``sat_band[1:0]``)
with their load and reset logic in front of ``D``, the new address decodes and read terms, the AHB
slave's new ``mapped`` term (the old one with 0x020 to 0x023 added), and new ``D`` inputs for
``u_regs.bus_error``, ``bus_rdata[0,1,14,15]`` and ``irq_main``, which take the old cones as inputs.
``irq_enable_sat`` sits behind the configuration block's clock gate in the RTL, but a spare flop is on
the free clock, so its load enable is logic in front of ``D``.

Before it was used, the patch was checked outside the project: release 1.1's register block and AHB
slave (release 1.2's ``eco/rtl.patch`` taken back off today's RTL; the four files equal commit
64ede2b's) with the patch module were proved equal to today's RTL by the equivalence checker from
reset on both clocks, and the synthesized patch equal to the patch module; a deliberately broken patch
failed both. These proofs are not part of the repository's checks.

``make spare-patch`` (``tools/spare_patch.tcl``, every other cell barred) gives 66 cells, and a second
run gives the committed file byte for byte:

================  =====  ================  =====
kind              cells  kind              cells
================  =====  ================  =====
``NOR2xp33``      18     ``AOI21xp5``      4
``INVx1``         8      ``NAND3xp33``     4
``SDFHx1``        7      ``AO22x1``        3
``NAND2xp5``      7      ``OR2x2``         3
``NOR3xp33``      5      ``AND2x2``        1
``OAI21xp5``      5      ``OAI22xp5``      1
================  =====  ================  =====

No ``AOI22``, ``XOR2``, ``XNOR2``, ``INVx2``, buffer or tie cell is used. The patch rebuilds its
decodes from all ten ``bus_addr`` bits and reuses none of release 1.1's decode nets, so it is larger
than a change that reused them would be. With three ``NOR2xp33`` a module (the first plan) it spread
over 11 modules; the reviewed plan has five (design review S6).

The fit
-------

``make spare-fit`` (``scripts/spare_fit.py``) anchors each patch cell at the registers that its
ports reach (``tests/spares/sat_change_ports.txt``) and takes the nearest free spare of its kind, the
flops on a spare flop of their clock (``clk``) first:

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes
     - four lanes
   * - spares, modules
     - 1,248 in 32
     - 1,365 in 35
   * - patch cells placed
     - 66 of 66
     - 66 of 66
   * - modules used (cells)
     - m00 9, m01 23, m02 5, m03 3, m04 4, m05 3, m07 15, m13 1, m14 1, m27 2
     - m00 1, m01 10, m02 20, m03 19, m05 6, m06 1, m09 1, m10 1, m12 3, m13 2, m15 2
   * - farthest spare used
     - 16.5 um (``spare_m27_8``)
     - 28.1 um (``spare_m09_9``)

In the three-lane block m00 to m03 are the register block's modules, m04 and m05 the AHB slave's
(``hclk`` flops, whose gates take the slave's ``mapped`` term), m07 the crossing's ``clk`` module and
m13 and m14 the synthesis unit's nearest, m27 the power unit's; the two ``sat_band`` flops go to m03, 10 and 11 um from the
sequencer's ``subband`` register, and the five register-block flops to m00 and m01 within 15 um. In
the four-lane part m00 to m03 are again the register block's. The fit fails with ``--max-distance
10`` (36 cells missing) and on the bad cases of ``tests/cases/spare_fit_bad`` (too many flops near the
modules, a kind that no spare has, a flop clock that no module has), which ``make test-checks`` runs.

Distance bound
--------------

On the release layouts the farthest register from a spare of each of the 19 kinds is a bank
station's address register, 80.2 to 84.6 um from module m25 in the three-lane block (the bound is
90 um) and 69.3 to 73.7 um from m28 in the four-lane one; the mean is 14.2 to 14.9 um. Runs r45 and
r49 give the routed slack that supports the bound.
