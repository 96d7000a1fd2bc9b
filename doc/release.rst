Dupion-BRE release notes
========================

Each release is identified by its commit. A release's views are rebuilt from that commit by
``make release`` in a fresh build folder.

Release 1.8
-----------

Release 1.8 is commit 7c7e495; its release run r58 ran on 6deaa2c, which differs only in the
interface's port table (below). It repairs the register crossing, the power of a full-scale sample
and the timing of ``scan_en``, ships constraint views that stand alone, and lays both parts out
again from sources that hold release 1.7's write-1-to-clear of STATUS bits 2 and 3.

Register crossing (specification, section "Clocks, resets and test"; interface, sections "AHB-Lite
slave" and "Resets"). The crossing is a two-phase handshake: a transfer flips the request and the
answer flips the acknowledge to the same level, so a transfer that follows another at once no
longer waits for a return to zero. Back to back, every transfer through the crossing has four to
seven wait states at 941 and 833 ps (the bench's ``back_to_back``), where release 1.7 took nine in
53 of 924 transfers at 941 ps. After a main reset the ``clk`` side stays closed for 16 ``clk``
cycles and until the ``hclk`` side reports it has seen the reset, and then takes the request level as
it finds it, so no request raised before or around the reset is performed afterwards (the bench's
``reset_sweep``: release 1.7 performed a START answered ERROR in 14 tries). Transfers are taken again
within 12 ``hclk`` cycles after ``rst_n`` rises. ``hresetn`` no longer reaches the ``clk`` side: the
engine and the ``clk`` side run on, a transfer in flight may be performed, and the first transfer after
it is taken at once or after that transfer's answer. At power-on ``hresetn`` must stay low at least
eight ``hclk`` cycles after ``rst_n`` falls.

Beam power. A square of -32768 - 32768j is 2^31, which release 1.7 wrapped to 0 in NOISE and POWER
(the RTL and the reference model had 31 bits). Both now use 32 bits, so every NOISE, POWER, SINR
and BEST is exact for full-scale inputs (case ``fullscale``).

``scan_en`` is timed in functional mode as a ``clk`` input against its 40% budget, to every scan
flop's SE pin, every clock gate's test enable and the SRAM enable masking; its paths into the
``hclk`` chain are bounded to one ``hclk`` period, so the test controller changes it only while
``hclk`` is stopped. The timing models have ``scan_en`` arcs against ``clk``.

The SDC views are flat files, one for each mode and period (``dupion_bre_func_941.sdc``,
``dupion_bre_func_833.sdc`` for the three-lane part, ``dupion_bre_shift.sdc``), each port delay
referenced to a named register clock pin of the delivered layout, and need no file of the sign-off
tool (integration notes, section "Clocks").

The layout flow gains a timing ECO on the routed database (``make route-eco``), which repairs the
last setup misses on the extraction that sign-off reads (run r56), and the scan stitch rebuilds the
``scan_en`` tree after placement's repair (run r57). Release 1.7's metal-only ECO and its make rules
are not part of this release's build; they run at commit a698131.

Release run r58 (``make release THREADS=8 SIGNOFF_ARGS=--record``, clean checkout of 6deaa2c,
fresh build folder, 78.3 min) gave SIGNOFF PASS at ``dupion_bre_1200``, ``dupion_bre`` and
``dupion_bre_l4`` (28 checks each) and every own check of both parts. The three-lane layout has
+96.9 ps of setup at 941 ps and +30.9 ps at 833 ps, +4.6 ps of hold at FF, 16.34 mW of logic power
(76.32 mW in all) and a ``clk`` tree within its 833 ps targets (insertion 368.1 ps, hold skew
36.2 ps). The four-lane layout has +74.6 ps at 941 ps, +10.8 ps of hold, 17.17 mW of logic power
and a hold skew of 36.9 ps, so the miss that release 1.6 carried is gone. ``make check-views``
failed on each part's three timing models, whose new ``scan_en`` arcs had no clock in the interface;
commit 7c7e495 adds it to the interface's port table, and the check then passes on run r58's views
of both parts. Both layouts equal trial t3's by DEF md5 (``95186c91...`` and ``b9a9f4bd...``).

Compatibility. Registers, addresses, ports, pins, the outline and the LLR pin orders are release
1.7's. Firmware sees fewer wait states on back-to-back transfers, ERROR for 16 more ``clk`` cycles after
a main reset, and the first transfer after ``hresetn`` taken without waiting for the ``clk`` side. A
chip takes every view anew: the layouts, netlists, SPEF, timing models and SDC files of both parts.

Release 1.7
-----------

Release 1.7 is commit 5df7ea2; its release run r52 ran on 7b9fe36, which differs only in the
four-lane ECO level's time-outs (below). STATUS bits 2 (PIVOT_SAT) and 3 (COEF_SAT) are write-1-to-clear, so an
interrupt handler can acknowledge a saturation without turning the interrupt off (interface, section
"Saturation report"). Software that never writes 1 to those bits sees release 1.6's behaviour cycle
for cycle. The change is a metal-only ECO on release 1.6's routed databases of both parts
(specification, section "Metal-only change of release 1.7"): the RTL and bench changes are patches in
``eco/``, the new logic (``eco/metal/sat_clear.sv``) is synthesized onto the spare kinds alone,
mapped onto the nearest spares, and wired in by ``flow/eco_metal.tcl``, which rewires pins and routes
only the touched nets, below M6, with a database saved after each step.

Release run r52 (``make release THREADS=8 SIGNOFF_ARGS=--record``, clean checkout of 7b9fe36, fresh
build folder) rebuilt both release 1.6 layouts, whose DEFs equal run r49's (md5 ``27e68381...`` and
``1ba7cd27...``; the base levels were therefore not signed off again), and gave SIGNOFF PASS at
``dupion_bre_eco`` (three lanes, 941 ps) and ``dupion_bre_l4_eco`` (four lanes, 941 ps), every
``eco-`` own check of both parts but the four-lane tree's carried-over hold skew, and both parts' ECO
views (``views: pass``). The three-lane ECO uses 27 spares in five modules (26 patch cells and one
``BUFx4`` before a far load), reroutes 58 nets against a goal of 57, adds, removes, moves and resizes
no cell, and has +47.9 ps of setup at 941 ps, +8.3 ps of hold, and 15.83 mW of logic power.
The four-lane ECO uses 24 spares in four modules (23 and a ``BUFx4``), reroutes 52 nets against a
goal of 51 on M1 to M5 alone, and has +63.4 ps of setup, +8.8 ps of hold and 17.04 mW of logic
power. In r52 its level failed only on equivalence, which left 376 lane product registers undecided
(the patched RTL's synthesis draws the multipliers anew); with four times the tools' time-outs
(commit 5df7ea2) the four-lane part was signed off again in a clean checkout (run r53, 52.1 min): equivalence was again the one failure, with the same 376 registers
undecided after 2,817 s, so the four-lane ECO level is not signed off in release 1.7 (``tb/pending``).

Not shipped: the three-lane 1200 MHz grade on the ECO layout (its level
``signoff/dupion_bre_1200_eco.toml`` misses setup at 833 ps by about 52 ps; release 1.6 stays the
grade's release), and the mask goal on the three-lane layout, where M6 and V5 change in the one STATUS
decode net. Both are in ``tb/pending`` with the attempts of run r50. The design review of the change
(section "Release 1.7 metal-only change", E1 to E16) is answered in the README's open items.

A chip takes anew each part's GDS (metal and via masks M1 to M5 and V1 to V4 change, and M6 and V5 in
the three-lane part), netlist (with the used spares), SPEF and timing models, and keeps the LEF and
its floorplan (integration notes, section "Release 1.7").

Release 1.6
-----------

Release 1.6 is commit 0f6c760. It puts spare cells into the base layers of both parts, so that a fix
found after the base masks are made can be taken by rewiring metal alone, and changes the ``clk``
trees of both parts at two places. The RTL, bench, memories, clocks, modes, ports, outlines, pins
and LLR pin orders are release 1.5's, and so are the synthesized netlists, byte for byte (run r45:
``make rtl-equiv`` and ``make trace-compare`` against 320150b pass for both parts).

Spare cells (Dupion-BRE specification, section "Spare cells"). The three-lane block has 32 modules
and the four-lane derivative 35, each of 36 RVT cells (two ``SDFHx1`` scan flops, 29 gates,
inverters and buffers, a spare ``TIEHIx1``) and three ``TIELOx1``, placed after global placement
where the units' registers are (``flow/spares_base.json``, ``flow/spares_l4.json``, found from release
1.5's placed layouts by ``make spare-plan``), held ``FIXED`` and ``dont_touch`` to the final database,
with every input tied low, every output open and the flops' clocks on the ``clk`` tree (``hclk`` in
the AHB slave's and one crossing module). The set is sized on release 1.2's saturation change, which,
synthesized onto the spare kinds alone (66 cells), fits the spares of each release layout within 16.5
and 28.1 um (run r47). ``make check-spares`` holds all of this in ``make signoff`` for each part and in
CI on the placed designs. The design review of the plan (section "Release 1.6 spare cells and clock
trees", S1 to S16) changed the kind mix, gave the AHB side ``hclk`` flops, added the tie cells, and
found that the scan flush check counted the spare flops, which it now leaves out.

``clk`` trees (specification, section "Clock trees of release 1.6"; run r46). The root buffer stands
at the ``clk`` pin's x and the sinks' median height, set by ``flow/clock_root.tcl`` after the tree is
built. The SRAM clock pins, which the builder balances at SS and which came up to 10 ps late at FF
in release 1.5, are balanced at FF by sizing each SRAM's own gate and buffer, with the trunk rule on
the gates' leaf nets; they now come at most 2.8 and 4.1 ps after the registers' mean at FF. The spare
modules keep 5 um from the global router's tightest area of release 1.5's layout, which the first
release run (r48) overflowed by one track beside a module.

Release run r49 (``make release THREADS=8 SIGNOFF_ARGS=--record``, clean checkout of 0f6c760, fresh
build folder, 57.7 min) gave SIGNOFF PASS at ``dupion_bre_1200``, ``dupion_bre`` and
``dupion_bre_l4`` (28 checks each), every own check of both parts but the four-lane tree's hold skew
(40.3 ps against 40 ps, in ``tb/pending``), and both parts' views (``views: pass``). The three-lane
block meets every target of its tree (hold skew 37.3 ps) with zero global-route overflow and 3,508
hold buffers (0.254 a register, against 0.267 in release 1.5), and signs off with +120.7 ps at 941 ps
and +12.7 ps at 833 ps; the derivative with +83.4 ps. Logic power at the workload is 15.83 mW (941
ps), 17.73 mW (833 ps) and 17.04 mW (four lanes), of which the spares' leakage is about 0.1 uW and
their flops' clocks about 0.09 mW. Open, as the README lists: the derivative's hold skew and its
4,476 hold buffers (0.285 a register, against 0.246), release 1.4's select path in the three-lane
block, and the metal-only path itself, which no patch has yet used.

The views carry the spares: the netlist has them as ``spare_<module>_<n>``, and the integration notes
(section "Spare cells") list every module with its kinds and place and say how a chip-level fix
reaches them.

Release 1.5
-----------

Release 1.5 is commit 320150b. It adds the four-lane derivative: the same RTL, bench, memories,
clocks, modes, ports, edges and LLR pin orders with ``LANES`` = 4, set by the derivative's design
file (``designs/dupion_bre_l4.json``, macro ``BRE_LANES``), with its own netlist, outline, layout,
views and sign-off level (``signoff/dupion_bre_l4.toml``, 941 ps). The three-lane block keeps release
1.4's netlist and layout byte for byte and signs off again at both of its levels. Both parts carry
the cell name ``dupion_bre``, so a chip takes one of them (integration notes, section "Four-lane
part").

The derivative's first synthesis (run r39) has 58,403 cells and 15,705 flops; its outline at 52% of
that netlist is 276.480 x 138.240 um (38,221 um2, the limit is 39,425 um2), and the floorplan script
keeps those areas as the derivative's frozen constants. Its layout needed three changes from the
block's flow settings (runs r40 and r41; Dupion-BRE specification, section "Four-lane derivative";
design review, section "Release 1.5 four-lane derivative"): a 55% density limit on the lane zone's
first 16 um in the band, where the bank field's buses enter it and the first layout overflowed one
track; setup repair to 90 ps, because routing took up to 41 ps of the repair's margin on a
length-repair chain; and a tree with a 20 ps skew limit and leaf clusters of at most 30 um, which
brought the hold skew at FF from 47.5 to 38.3 ps.

The flow's final stage now extracts the layout in OpenROAD. The router's own extraction had read 9.9%
more capacitance than sign-off's and the worst path 13 ps slow (run r39); OpenROAD's equals sign-off's
SPEF. No cell moves for it, and the views were already written from sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes, 941 ps (r43)
     - three lanes, 833 ps (r43)
     - four lanes, 941 ps (r43)
   * - worst setup at SS (goal)
     - +120.3 ps (+40)
     - +12.3 ps (+10)
     - +93.4 ps (+40)
   * - worst hold at FF
     - +7.1 ps
     - +7.1 ps
     - +11.3 ps
   * - refinement, cycles
     - 46,177
     - 46,178
     - 33,674
   * - power / logic at the workload, TT
     - 75.42 / 15.53 mW
     - 77.55 / 17.39 mW
     - 76.29 / 16.53 mW
   * - energy of one refinement
     - 3.277 uJ
     - 
     - 2.417 uJ
   * - ``clk`` insertion SS, hold skew FF
     - 363.9, 38.4 ps
     - the same
     - 384.9, 38.3 ps
   * - die
     - 267.840 x 133.920 um
     - the same
     - 276.480 x 138.240 um
   * - cells placed, SLVT
     - 62,524, 13.10%
     - the same
     - 70,183, 9.17%
   * - hold buffers
     - 3,687
     - the same
     - 3,871 (0.246 a register against 0.267)

Not changed: the three-lane block's worst path (the synthesis unit's select into a beam accumulator):
a register copy fixed the path but moved the signed-off three-lane layout off its zero overflow and
off 833 ps, so it is left for a release that rebuilds that layout (run r42). With four lanes the bench
covers 99.264% of the lines (eight are unreachable with four lanes).

Release 1.4
-----------

Release 1.4 is commit 2409e21. It adds the 1200 MHz speed grade: one layout that signs off both as
the 1.0625 GHz block (``clk`` at 941 ps) and as the grade (833 ps), with its own limits file and
sign-off configuration (``signoff/dupion_bre_1200.toml``). The RTL, the bench and the SRAM models are
release 1.3's, and the die, pins and pin orders release 1.2's. The functional SDC takes the period
from ``CLK_PERIOD``, so both levels time the same files, and the integration notes say how a chip
sets it.

Release 1.3's layout missed 833 ps by 56.6 ps on 989 endpoints, in the lanes' multipliers and round
stage, the reciprocal square root, the power and synthesis units and the correlator (run r32).
Synthesis and the flow now aim at 833 ps, and only the setup repair after the tree may use SLVT
cells, which took 13.10% of the cells. No RTL change was needed, so every cycle at the ports is
release 1.3's, but the refinement figure at 833 ps reads 46,178 cycles, since the bench counts to
the interrupt, which passes the ``hclk`` synchronizer. Branch buffers for each unit's gates
lengthened the clock's common path but added a level to the tree and missed its insertion and hold
skew targets, and were dropped, as was moving the clock root toward the pin (runs r33 to r36;
Dupion-BRE specification, section "Speed grade 1200 MHz"; design review, section "Release 1.4 speed
grade").

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (379a131, r31)
     - release 1.4, 941 ps (r38)
     - release 1.4, 833 ps (r38)
   * - worst setup at SS (goal)
     - +51.4 ps (+40); -56.6 ps at 833 ps (r32)
     - +120.3 ps (+40)
     - +12.3 ps (+10)
   * - worst hold at FF
     - +10.5 ps
     - +7.1 ps
     - +7.1 ps
   * - power at the workload, logic power (goals)
     - 75.12 mW, 15.23 mW (75.9, 20.0)
     - 75.42 mW, 15.53 mW (78.0, 20.0)
     - 77.55 mW, 17.39 mW (logic 22.6)
   * - leakage at TT, SLVT share
     - 2.47 mW, 0%
     - 2.54 mW, 13.10%
     - the same layout
   * - ``clk`` insertion at SS, hold skew at FF (targets 420 / 375 and 40 ps)
     - 357.3 ps, 35.6 ps
     - 363.9 ps, 38.4 ps
     - the same tree
   * - hold buffers (functional)
     - 5,679 (4,119)
     - 3,687 (2,021)
     - the same layout
   * - cells synthesized, placed
     - 49,740, 63,071
     - 52,074, 62,524
     - the same layout
   * - ``clk`` minimum period of the slow model
     - 895.8 ps
     - 820.9 ps
     - the same views

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of commit 2409e21 and a fresh
build folder (run r38) built the layout, signed off both levels, ran every own check, and wrote and
checked the views. It renewed ``runs/signoff.csv`` for both levels. The first release run (r37, commit
9565913) had the same layout and sign-off, but its views came from the flow's own extraction and gave
the slow model a ``clk`` minimum period of 834.5 ps; the views now come from sign-off's extraction.
The run ended with::

    release: commit 2409e21e3488b33961a405bb8d984ccba956703b, 8 threads, into /work/rel14b/build
    SIGNOFF PASS dupion_bre_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
    views: pass

Known limitations of release 1.4: setup at SS at 833 ps has 12.3 ps in hand and hold at FF 7.1 ps;
the grade's insertion target is met by 11.1 ps, which rests on where the builder put the root, not on
a setting; the clock arrivals differ from release 1.3's, so a chip must take release 1.4's views; and
those of release 1.3 below.

Release 1.3
-----------

Release 1.3 folds release 1.2 into the sources and lays the block out anew from RTL, on release 1.2's
die, pins and LLR pin orders. The saturation report of release 1.2 (IRQ_ENABLE.SAT and SAT_INFO) is
now part of ``rtl/``, ``tb/`` and ``model/``, and its two cases are generated into ``tests/cases/`` with
the others; ``eco/`` and the ECO's sign-off configuration are gone, and the ECO scripts stay as the
block's way to make a later change on this release's routed database (Dupion-BRE specification,
sections "Release 1.3" and "ECO path"). Release 1.2 is rebuilt from its own commit, fce21f4, with
``make release`` in a clean checkout of it.

The fold was proved before any other change (run r29): the folded RTL is release 1.2's patched RTL
file for file, its netlist is release 1.2's and is proved equal to it, every bench run gives the same
ports in every cycle, and mutants and coverage are as in release 1.2 (Dupion-BRE verification, section
"Release 1.3 fold"). The bench changed only where the cases' folder required.

The ``clk`` tree now meets its hold skew target at FF. No clock gate stands behind another any more:
each lane's eight group gates and the correlator's four slot gates take ``clk`` with the upper gate's
enable in their own, which keeps every cycle (trace comparison of all eleven bench runs, and
equivalence with release 1.2's netlist). The flow and its settings did not change. The change was
reviewed twice before sign-off, the first plan (gate copies as the tree's leaves) being dropped for
its clock power (Dupion-BRE design review, section "Release 1.3 clock structure"; runs r29 and r30).
The bench gained the run ``sat_access`` and ``make sat-same-cycle``, which try a W1C of DONE and reads
of STATUS and SAT_INFO in the cycle a saturation flag sets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (fce21f4, r28)
     - release 1.3 (379a131, r31)
   * - ``clk`` hold skew at FF (target 40 ps)
     - 49.2 ps, pending
     - 35.6 ps, met
   * - ``clk`` insertion at SS, global skew at SS
     - 414.9 ps, 28.5 ps
     - 357.3 ps, 26.2 ps
   * - worst setup at SS (goal +40 ps), worst hold at FF
     - +65.8 ps, +8.3 ps
     - +51.4 ps, +10.5 ps
   * - power at the workload (goal 75.9 mW), logic power (goal 20 mW)
     - 75.12 mW, 15.23 mW
     - 75.12 mW, 15.23 mW
   * - hold buffers (functional)
     - 4,226 (2,880) and 17 of the ECO
     - 5,679 (4,119)
   * - cells placed, registers
     - 62,172, 13,811
     - 63,071, 13,811
   * - global routing's final overflow
     - one gcell edge one track over (release 1.1's route)
     - none
   * - pins
     - release 1.1's
     - release 1.2's, all 852 with their shapes (``make check-views``)

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of commit 379a131 and a fresh
build folder (run r31) built the layout, signed it off and wrote and checked the views. It renewed
``runs/signoff.csv``, and its layout is run r30's byte for byte. The run ended with::

    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock tree: pass
    views: 852 LEF pins with the shapes of doc/views/release_1_2_pins.lef
    views: pass

Every own check passed, so release 1.3 is signed off with nothing pending. The tree needs more hold
buffers than release 1.2's, although its hold skew is lower; the counts and the likely cause are in
run r30, and the README lists it as open.

Known limitations of release 1.3: those of release 1.1 below but the hold skew, and

* 5,679 hold buffers against release 1.2's 4,226: the pairs that gained one now mostly share only the
  root buffer of the tree, so the hold check credits less of their clock path (run r30);
* the accesses in a saturation flag's cycle are seen only through the monitor of
  ``make sat-same-cycle``, not from the ports, and a saturation in the cycle of START is not tried;
* SAT_INFO[15:8] holds the first tone of the saturated subband, not a single tone;
* the clock insertion is shorter than release 1.2's, so the chip must take release 1.3's timing models.

Release 1.2
-----------

Release 1.2 adds the saturation report to release 1.1: IRQ_ENABLE.SAT, which lets a pivot or
coefficient saturation raise ``irq``, and the register SAT_INFO at 0x020 with the subband of the first
saturation of each kind since START (Dupion-BRE interface, section "Saturation report"). It was made
as a functional ECO on release 1.1's routed database, the way a signed-off block takes a late change:
release 1.1's sources stay as they are, the RTL, bench and model changes are patches in ``eco/``, and
``flow/eco.tcl`` copies the changed registers' cones into the database, sweeps the dead gates, places
only the new cells with every other cell locked, stitches the seven new registers into the scan chains
next to a register on their own clock leaf, repairs, routes only the touched nets and fills
(Dupion-BRE specification, section "Release 1.2: saturation report by ECO"). The change was reviewed
before it was built (Dupion-BRE design review, section "Release 1.2 saturation report").

``make release THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of commit fce21f4 and a fresh
build folder on a new machine (run r28) rebuilt release 1.1's routed database, signed it off, made the
ECO on it, signed that off with ``signoff/dupion_bre_eco.toml`` and wrote and checked both sets of
views. It renewed ``runs/signoff.csv`` for both configurations with the figures that the first release
run of 1.2 (run r26, commit c55031f, the same RTL, patches and flow) had written, so the file did not
change. Commit fce21f4 adds to c55031f the second trace comparison (run r27) and records. The run
ended with::

    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check check-clock-tree: failed, pending in tb/pending
    SIGNOFF PASS dupion_bre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check eco-check-clock-tree: failed, pending in tb/pending
    views: pass
    views: 852 LEF pins with the shapes of build/views/dupion_bre.lef
    views: pass

Every own check passed on both levels but the clock-tree check, whose hold skew target at FF is missed
by release 1.1's tree, which the ECO keeps (``tb/pending``), so release 1.2 is not fully signed off until
that target is met. Hold itself is met at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (42c3e4c, r21)
     - 1.2 (fce21f4, r28)
   * - worst setup at SS, TT, FF
     - +65.8, +184.7, +245.2 ps
     - +65.8, +183.0, +243.9 ps
   * - worst hold at FF
     - +8.1 ps
     - +8.3 ps
   * - power at the workload, TT (estimate)
     - 75.11 mW
     - 75.12 mW
   * - logic power
     - 15.22 mW
     - 15.23 mW
   * - registers, cells placed
     - 13,804, 61,979
     - 13,811, 62,172
   * - ``clk`` insertion and global skew at SS, hold skew at FF
     - 414.8, 28.4, 49.2 ps
     - 414.9, 28.5, 49.2 ps
   * - refinement cycles
     - 46,177
     - 46,177

The ECO against its estimate and its goals (sign-off's ``frozen`` and ``goals`` checks):

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - 1.2
   * - cells added
     - about 400
     - at most 800
     - 476
   * - cells removed
     - about 250
     - 
     - 283
   * - cells resized, moved
     - 
     - 
     - 0, 0
   * - nets rerouted
     - about 1,100
     - at most 2,200
     - 1,616
   * - setup at SS
     - 
     - at least +40 ps
     - +65.8 ps
   * - power at the workload
     - 
     - at most 75.9 mW
     - 75.12 mW

For integration. The outline, die, pins, pin orders, layers and power pins are release 1.1's; the LEF's
852 pins have the same shapes (``make check-views``). The interface gains IRQ_ENABLE bit 1 and SAT_INFO;
with IRQ_ENABLE.SAT clear and 0x020 never accessed, every port behaves as in release 1.1 in functional
mode, and a read of 0x020, which got ERROR, now gets OKAY. The scan chains 7, 8 and 9 are two, three and
two flops longer, so test patterns come from the new chain list in the views. The ``hclk`` minimum
period of the slow timing model rises from 765.6 to 888.4 ps (the new address decode), against the 2.5
ns period; ``clk``'s stays 883.4 ps. The views are written to ``build/eco/views``, release 1.1's to
``build/views``.

Known limitations of release 1.2: those of release 1.1 below, and

* the trace comparison against release 1.1 ends the bench run ``ahb`` at its first transfer to 0x020,
  after which the run's stimulus differs; a second comparison, of the patched RTL with release 1.1's
  AHB slave, covers the whole run, so the one address bound of the AHB slave (``haddr < 12'h024``) is
  compared only up to that transfer (Dupion-BRE verification, section "Release 1.2");
* SAT_INFO[15:8] holds the first tone of the saturated subband, not a single tone;
* the bench cannot place a read of SAT_INFO exactly in the cycle a flag sets.

Release 1.1
-----------

Release 1.1 cuts the block's power at the workload from 134.40 mW to 75.11 mW, with the same
outline, die and pins as release 1.0 and every cycle of the function unchanged. The layout of commit
42c3e4c was built and signed off from a clean checkout by ``make release THREADS=8 SIGNOFF_ARGS=--record``
in a fresh build folder (run r21), which renewed ``runs/signoff.csv``. The run ended with::

    SIGNOFF PASS dupion_bre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check check-clock-tree: failed, pending in tb/pending
    views: pass

Every own check passed but the clock-tree check, whose hold skew target at FF is missed and listed in
``tb/pending`` (below), so release 1.1 is not fully signed off until that target is met. Hold itself
is met at sign-off.

What changed. The RTL freeze was lifted for this change alone. 102 clock gates were added to the 48 of
release 1.0 (specification, section "Clock gating"): one in front of each SRAM's clock pin, inside its
wrapper, one for each lane over the whole lane array when it has no work, and gates on the register
groups that hold their value most of the time (bank read stations, the estimate stream and writer,
the sequencer, the synthesis unit, the reciprocal square root, the power unit, the correlator and the
control registers), in place of their hold multiplexers. 12,179 of the 13,804 registers now sit behind
a gate. The change was reviewed before it was built (Dupion-BRE design review, section "Release 1.1
clock gating"). All eight bench runs give the same ports in every cycle as release 1.0's RTL, and the
refinement still takes 46,177 cycles. The flow repairs setup to a 40 ps margin (run r18), and the
``clk`` insertion target was derived again for the gated tree.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - power at the workload, TT (estimate)
     - 134.40 mW
     - 75.11 mW
   * - macros, 55.0 mW of it the specification's estimates
     - 111.78 mW
     - 59.89 mW
   * - logic: sequential, combinational, clock network
     - 22.62 mW: 9.63, 8.25, 4.74
     - 15.22 mW: 4.75, 7.51, 2.96
   * - leakage
     - 2.471 mW
     - 2.474 mW
   * - clock gates, registers behind a gate
     - 48, 7,497 of 13,804
     - 150, 12,179 of 13,804
   * - cells synthesized, placed
     - 52,583, 62,553
     - 49,454, 61,979
   * - standard-cell area
     - 10,011.8 um2
     - 10,043.0 um2
   * - hold buffers
     - 3,498 (771 on scan paths)
     - 4,226 (999 on scan paths)
   * - worst setup at SS, worst hold at FF
     - +23.2 ps, +11.1 ps
     - +65.8 ps, +8.1 ps
   * - ``clk`` insertion and global skew at SS, hold skew at FF
     - 328.8, 23.0, 39.5 ps
     - 414.8, 28.4, 49.2 ps
   * - refinement cycles
     - 46,177
     - 46,177

The power figures rest on the SRAMs' typical-only models and the specification's per-macro estimates,
so they are estimates. The views are the same files as in release 1.0 (below), written from the new
layout. Pins, pin orders, outline and layers are unchanged, and so are the interface's ports and
registers. The timing models' minimum periods of ``clk`` are 883.4 ps (slow), 624.1 ps (typical) and 483.8 ps (fast), estimates that rest on the SRAMs'
typical-only views.

Known limitations of release 1.1:

* The ``clk`` tree's hold skew at FF is 49.2 ps against its 40 ps target (``tb/pending``). No gated
  layout met it (40.4 to 50.3 ps, runs r17 to r23), because the tree builder balances the gated branches
  against the open tree less closely than one tree's leaves and the ``ICGx1`` delay scales between FF
  and SS unlike the buffers. Hold is met at sign-off, with 4,226 hold
  buffers against release 1.0's 3,498.
* The SRAMs have typical timing views only; paths through them, the macro power and the models'
  minimum periods are estimates.
* The static drop (0.47% on VDD) is computed with the block's own M9 pins as ideal supplies.
* Four mutants survive the bench (Dupion-BRE verification, section "Mutants and coverage"); the
  bench is locked for this release, so no test was added.

Release 1.0
-----------

Release 1.0 hands the Dupion-BRE block to chip integration: the layout of commit 124514f, on the exact
2:1 outline of 267.840 x 133.920 um, built and signed off again from a clean checkout of commit 58abdc5
by ``make release THREADS=8`` in a fresh build folder (run r16). Release 1.0 is identified by that
commit.

The release run ended with::

    SIGNOFF PASS dupion_bre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: pass

and every own check of the project passed. Its layout is byte for byte that of run r15, the first
sign-off of commit 124514f: setup +23.2 ps at SS (941 ps, 5% OCV), hold +11.1 ps at FF, 134.4 mW at
the workload (TT), 0.73% static drop, no DRC marker beyond a stock block's classes, LVS clean, the LLR
bus at exactly three cycles and the operand fetch at four. Run records: ``runs/r15_signoff.rst`` and
``runs/r16_release_1_0.rst``.

Delivered
~~~~~~~~~

``make release`` writes every view into ``build/views`` from the layout that it has just signed off, and
``make check-views`` holds them to the interface and the sign-off constraints:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dupion_bre.gds``
   * - abstract with pins and blockages
     - ``dupion_bre.lef``
   * - timing models at SS, TT and FF
     - ``dupion_bre_slow.lib``, ``dupion_bre_typical.lib``, ``dupion_bre_fast.lib``
   * - routed netlist and its parasitics
     - ``dupion_bre.v``, ``dupion_bre.spef``
   * - constraints of the functional and scan-shift modes
     - ``dupion_bre_func.sdc``, ``dupion_bre_shift.sdc``
   * - LLR pin orders for the demapper and the decoder
     - ``llr_pin_order_west.txt``, ``llr_pin_order_east.txt``
   * - scan chains in shift order
     - ``dupion_bre_scan_chains.txt``

The integration notes (Dupion-BRE integration notes) say how to place, power, clock and time the block
with them, and the bus plan (``flow/bus_plan.rst``) gives every long bus with its routed slack.

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAMs have typical timing views only. Every path through a macro is timed with them at all
  corners with a 10% derate, so the slack of those paths, the timing models' minimum periods and the
  port arcs that reach a macro are estimates.
* The static drop (0.73% on VDD) is computed with the block's own M9 pins as ideal supplies; the
  chip's grid above them is not modelled.
* The plan's clock gate over the whole lane array when idle is not built.
* Three mutants survive the bench (Dupion-BRE verification, section "Mutants and coverage"); no test at the ports
  tells them apart, which was judged by simulation, not proof.
* The ``clk`` tree's hold skew at FF is 39.5 ps against its 40 ps target.
* Sign-off's rtl check rests 454 of 42,905 compare points on 20,000 random cycles rather than a proof.
