Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding below has the case that fails, its severity, the fix now in
the specification (or why there is none), and the test or run that covers it. Cases R1 to R10 come from
the first review, C1 to C5 from a second one. Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 1/L_ii on the diagonal, each solve row ends by multiplying its own finished sum, so 72 solve
       operations take 101 cycles, and four lanes need 37,136 cycles against 36,000.
     - serious
     - The factor is stored pre-scaled (R_i, F_ij, B_ij). A row starts with R_i z_i and ends on the newest
       result, and the contexts alternate every cycle, so no row waits. One empty slot a tone remains
       between the two solves.
     - bench ``test=workload`` (``FIGURE refine_cycles``); ``model/schedule.py`` for 3, 4 and 5 lanes
   * - R2
     - Four repetitions of a stripped I of 20,000 add to 80,000, beyond 17 bits, and wrap.
     - serious
     - Repetitions are scaled before they are added, and the sum saturates at 17 bits. The lanes take
       bits 16:1. The scaling is now log2 R bits (see C3).
     - bench ``test=rep8`` against the model
   * - R3
     - Choosing LANES by cell count could pick a lane count whose schedule misses 144,000 / LANES.
     - serious
     - Stall-free solves and no drain between phases; the schedule table in the specification holds for
       3, 4 and 5 lanes.
     - ``model/schedule.py``; sign-off goal ``refine_lane_cycles``
   * - R4
     - With ``hresetn`` through a synchronizer, the slave is still in reset at the first edge after release,
       so the first transfer completes OKAY while the write is dropped.
     - serious
     - ``hresetn`` resets the AHB slave directly; it is synchronized into ``clk`` only.
     - bench ``test=ahb_reset``
   * - R5
     - ``rst_n`` alone at beat 60 of a resource makes the correlator count beat 61 as beat 0, and every
       later resource is split across two banks. A reset between the two beats of a tone shifts the
       estimate consumer by one beat for good.
     - serious
     - ``fft_first`` frames each resource and the correlator waits for it after a start or a reset.
       ``est_first`` marks the first beat of each set.
     - bench ``test=main_reset``
   * - R6
     - With ``est_ready`` low, the next refinement overwrites tones that were not yet sent, and the stream
       sends a mix of two sets.
     - serious
     - A pass starts only when the tones it writes have been sent from the previous set. The refinement
       time is specified with ``est_ready`` high.
     - bench ``test=stalls``
   * - R7
     - A zero AMAT column with LAMBDA = 0 gives a zero pivot, and all-zero data gives SINR = 0/0.
     - minor
     - LAMBDA is at least 64; a pivot at or below it saturates and sets PIVOT_SAT. SINR divides by at least
       one LSB; ties go to the lower beam.
     - bench ``test=degenerate``
   * - R8
     - The shipped SRAM models OR their writes, so a rewritten word reads the OR of old and new.
     - minor
     - Own overwrite models for all three macros, named in the sign-off configuration.
     - every bench run; bench ``test=ahb`` rewrites a table word and reads it back
   * - R9
     - The cell area and the lane zone were sized without scan flops; the lane zone needed 107% of its
       area.
     - serious
     - The outline is derived from the synthesized area with scan flops; the lane zone is 70 um wide and
       full height; CODE is stacked above CHOL.
     - ``flow/floorplan.py`` utilization report; placement density picture
   * - R10
     - With only M5 crossing a 42 um bank, each strap is fed from one end, and the drop is 12%.
     - serious
     - M5 to M9 straps run over both macro rows, so every macro is fed from all sides.
     - the power-grid drop estimate at the floorplan; sign-off ``ir``
   * - C1
     - ``rst_n`` held for the minimum four cycles ends before the ``hclk`` side has dropped a waiting
       request, so the main side leaves reset, sees the old request and performs it while AHB reports
       ERROR.
     - serious
     - After a main reset the ``clk`` side of the crossing stays disarmed for 16 ``clk`` cycles and until the
       ``hclk`` side reports it closed, then takes the request level as it finds it, and AHB gets ERROR
       until then (specification, section "Clocks, resets and test"). Seeing the request line low was not
       enough: a request raised on a stale armed flag could still be on its way.
     - bench ``test=main_reset,reset_sweep`` (four-cycle ``rst_n`` swept in 0.25 ns steps against START,
       CONFIG and REFSEQ writes in flight, pulse pairs, both resets); ``test=main_reset`` alone did not
       reach the late request
   * - C2
     - With the minimum LAMBDA chosen only from 1/sqrt(LAMBDA), an entry L_ij/L_ii can exceed the format
       while no flag is set.
     - serious
     - The format (Q5.10) and LAMBDA_MIN (1/16) are derived from the largest entry, sqrt((24 + LAMBDA) /
       LAMBDA); every stored entry saturates and sets COEF_SAT.
     - ``model/test_model.py``; bench ``test=degenerate``
   * - C3
     - For 5G QPSK points (+-1 +-j) the strip forms I+Q, so R = 2 near full scale clips at 17 bits with a
       shift of log2 R - 1.
     - serious
     - The symbols are defined as +-1 +-j and each stripped tone is shifted by log2 R.
     - bench ``test=rep8`` against the model
   * - C4
     - ``hresetn`` one ns after a table write is launched resets the crossing's address and data while the
       main side captures them, so a wrong word is written.
     - serious
     - The crossing's address and data registers have no reset; only the request and acknowledge flags
       reset.
     - bench ``test=ahb_reset``
   * - C5
     - A START during refinement has no defined outcome; the memories are single-buffered.
     - serious
     - START, CONFIG and REFSEQ writes and any table access while BUSY get ERROR and change nothing;
       STATUS.BUSY shows the state.
     - bench ``test=ahb``

Release 1.1 clock gating
------------------------

The clock gating of release 1.1 changes the architecture, so its plan went through the same review
before it was built: one reviewer who had no part in it, given the requirements and the plan alone,
worked the gates' enable timing, the SRAM clock pins behind a gate, scan shift, the first access after
each reset and after an idle stretch, and reads of data that a closed gate holds. Scan shift with every
gate open and SRAM read data held between edges showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate's clock pin was fed 100 to 200 ps after the clock pin at SS in release 1.0, against about
       320 ps at the registers, so an enable launched by a register has 485 to 580 ps where a
       register-to-register path has about 715 ps. Three planned enables were not register outputs: the
       address station's (the first fetch cycle's bank decode, up to 200 um from the farthest bank), the
       lane array's "op issued" term, and the chip enables of the shared SRAMs.
     - serious
     - The address stations stay on the open clock. The lane term is ``op_valid``, the sequencer's issue
       register, with the lane's own stage valids. The SRAM gates are x4 cells that sit at the leaves
       (G5), and every enable is formed from registers through a few gates.
     - sign-off ``slack``, setup at SS, which times every gate's enable pin; worst enable +84.1 ps at SS
       (``make gate-enable-slack``, run r21)
   * - G2
     - The reset term of about 100 gates hangs on ``rst``, which also drives the synchronous reset of
       13,804 registers through four or five buffer levels, and the earliest gates leave 440 to 480 ps.
     - moderate
     - None in the RTL. ``rst`` is the reset synchronizer's register, and the repair buffers its tree
       against the gates' required times. A copy of the synchronizer's last stage for the gates was the
       fallback, and was not needed.
     - sign-off ``slack``; the worst path from ``u_reset_sync.rst`` to a gate's enable has +169.4 ps at SS
       (``make gate-enable-slack``, run r21)
   * - G3
     - One ``ICGx1`` a lane drives about 550 registers and eight gates. It can drive only the first buffer
       of a branch, so the lane's registers sit about 190 ps below the gate, and the insertion delay grows.
     - moderate
     - The tree builder builds each lane's branch below its gate and balances it with the open registers;
       the insertion and skew targets are derived again for the gated tree (specification, section
       "Clock trees").
     - ``make check-clock-tree`` at SS and FF (run r21)
   * - G4
     - An ``ICGx1`` in front of an SRAM clock pin (26 fF) gives a 371 ps edge at SS, beyond the macro's
       227 ps and the cells' 320 ps limit, and 190 ps of delay.
     - serious
     - The SRAM gates are ``ICGx4_ASAP7_75t_R`` (``bre_clock_gate`` with ``DRIVE`` = 4): 78 ps and a 99 ps
       edge at SS.
     - sign-off ``clocks`` (clock slew) and ``electrical`` (run r21)
   * - G5
     - If the gate's own clock pin were balanced like a register, the macro would be clocked 190 ps late at
       SS and 81 ps at FF, which costs 85 ps more hold delay on each of the 1,044 SRAM input pins. Fed high
       in the tree, a single-sink gate can't be trimmed below.
     - serious
     - The macro's clock pin is the balanced sink, reached through its gate, and the gate is the x4 cell,
       whose delay scales from FF to SS about as the buffers' do.
     - ``make check-clock-tree``: SRAM clock pins within -11.5 to +13.6 ps of their 20 nearest registers at
       FF; hold buffers by class (run r21)
   * - G6
     - Groups gated by a valid have no reset in their enable, so after a reset in mid-traffic they keep
       their old value where release 1.0 loaded new don't-care values.
     - moderate
     - No fix needed: these registers had no reset in release 1.0 either, and every reader qualifies them
       with a valid bit that resets. The specification says which groups have no reset.
     - ``make trace-compare`` (runs ``main_reset``, ``ahb_reset``); the four-state reset check
   * - G7
     - The plan named only ``rst`` in the enables, but some registers may reset on the synchronized AHB
       reset, and a gate that does not open for it would keep their old value.
     - moderate
     - No gated group resets on ``hresetn``. Its synchronized copy clears only the ``clk`` side of the
       crossing, which stays on the open clock.
     - bench ``test=ahb_reset`` and ``make trace-compare``
   * - G8
     - A gate held open changes nothing at the ports (the 19 SRAM gates and every gate by valid), so the
       bench, the trace comparison and equivalence can't see it; one open SRAM gate costs 2.82 mW.
     - moderate
     - The gate duty run counts each SRAM's clock edges against its accesses and fails on a difference.
       Sign-off's mutant check replaces a mutant that a proof shows to change no output. A held-open gate
       by valid is left to the power figures.
     - ``make gate-duty``, seen to fail with one macro gate held open
   * - G9
     - The power unit's 225 registers can save at most 0.28 mW, not the planned 0.35 mW.
     - minor
     - Estimate corrected (0.27 mW at the measured duty).
     - ``make gate-estimate``
   * - G10
     - The 115 mW total is met through the macro model, which charges the clock pin on every edge; the
       real macro's saving is unknown.
     - minor
     - The total is marked as an estimate on the macro models; the logic figure (at most 20 mW) rests on
       the cells alone.
     - sign-off ``power`` (run r21)
   * - G11
     - The counts look inconsistent: 12 context gates where a lane has two contexts, and 384 read station
       bits where the banks drive 408.
     - minor
     - No fault: three lanes with two contexts and two slot groups each have 12 context gates, and a read
       station holds bits 16:1 of I and Q, 32 of the 34 bits of a bank word (specification, section
       "Correlator").
     - ``make gate-estimate`` counts

Release 1.2 saturation report
-----------------------------

The saturation report adds a register and an interrupt source, so its plan (interface, section
"Saturation report", and the specification's section "Release 1.2: saturation report by ECO" with the
RTL patch) went through the same review before the ECO was laid out. One reviewer who had no part in
it, given the requirements and the plan alone, worked a saturation in the cycle of START and of a
refused START, the interrupt path through the synchronizer with SAT and DONE together, each reset
alone with a flag set and the first access after it, the new registers' scan and clock, the ECO cells'
hold against the existing tree, whether ``sat_band`` belongs to the saturation, and a read of SAT_INFO
in the cycle a flag sets. The reviewer ran the AHB slave, the crossing and the patched register block
in the simulator for the timing cases. Without finding S1 every case behaved as the plan says, and
``sat_band`` was shown to be the saturation's subband in every state of the preparation, the last
result of a subband included.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - SAT_INFO could not be reached: the AHB slave decodes the map itself (``haddr < 0x020`` for the
       first block), so a read of 0x020 got ERROR at once and never entered the crossing, whatever
       ``bre_regs`` decoded.
     - serious
     - The slave's first block ends at 0x024. The patch estimate and the ECO then also cover every
       ``hclk`` register that sees the accepted-transfer condition.
     - bench runs ``ahb``, ``saturation`` and ``sat_reset`` read and write 0x020 (all three failed on the
       patch without the fix); ``make eco-patch`` proves the ECO netlist equal to the patched RTL's
   * - S2
     - A new register hung on an existing clock leaf changes that leaf's load and wire, and the leaf is
       routed again, which moves the arrival at every register on it after the last repair, and the
       repair before routing runs on placement estimates.
     - moderate
     - ``flow/eco.tcl`` picks only leaves with fewer than 40 registers, extracts the routed patch and
       repairs setup and hold once more, also on the data inputs of every register of a touched leaf,
       then routes again.
     - sign-off ``slack`` of the ECO at SS and FF; ``make check-clock-tree`` on the ECO (run records
       r24 and r25)
   * - S3
     - A new register put in a chain next to the nearest scan register may sit on another leaf, or
       another domain, or become the chain's end, so its shift paths see the tree's skew.
     - moderate
     - Each new register hangs on its leaf first, then joins a chain of its domain after the nearest
       register on the same leaf (all seven did), never after a chain's last register; hold is repaired
       in shift paths too, since the flow's constraints leave ``scan_en`` free.
     - ``make check-scan-flush`` on the ECO netlist with its chain list; sign-off ``slack`` in mode
       ``shift`` at FF
   * - S4
     - A field of 0 is also subband 0, so firmware that reads SAT_INFO in the cycle a flag sets and
       STATUS after it takes "subband 0" for the real subband.
     - moderate
     - Interface: read STATUS first and use a field only when its flag was set; a set field is frozen
       until START.
     - bench run ``saturation``: reads around the flag's cycle, each checked against STATUS
   * - S5
     - The flags stay set after a measurement, so setting IRQ_ENABLE.SAT again before START raises
       ``irq`` for the old flags until START clears them.
     - moderate
     - Interface: write START before setting IRQ_ENABLE.SAT again.
     - bench run ``ahb``: setting SAT with a flag set raises ``irq``, as written
   * - S6
     - "Every port behaves cycle for cycle as in release 1.1" does not hold in scan shift: the touched
       chains are longer and may have the other polarity.
     - moderate
     - The specification limits the claim to ``scan_en`` low and points test patterns to the ECO's
       chain list.
     - ``make eco-trace-compare`` (functional runs); the ECO's chain list in its views
   * - S7
     - The plan named no test of either reset alone with a flag set, nor of an access to the new
       register in the first cycle after a reset.
     - moderate
     - Bench tests: ``rst_n`` alone with both flags set, ``hresetn`` alone in mid-refinement, and a read
       of SAT_INFO in the first cycle after each.
     - bench runs ``saturation`` and ``sat_reset``
   * - S8
     - "Two or three ``hclk`` cycles" is too tight when counted from the condition: the flag is
       registered one ``clk`` cycle later, so ``irq`` moves 2.46 to 3.34 ``hclk`` periods after it.
     - minor
     - Interface: 5.9 to 8.5 ns, 2.4 to 3.4 periods, for DONE and SAT alike.
     - bench runs ``ahb`` and ``saturation`` hold ``irq`` to a window around each transfer
   * - S9
     - Counts in the plan: six ungated band registers, not four; six changed register inputs on the
       ``clk`` side, not four; a chain that takes two new registers keeps its polarity.
     - minor
     - Corrected in the specification.
     - none needed
   * - S10
     - SAT_INFO[15:8] holds 64 b, not a single tone, because a coefficient saturation belongs to a
       subband's factor; the field can hold only 0, 64, 128 and 192.
     - minor
     - None in the design: the preparation knows no tone of a clamp. The interface states it.
     - bench runs ``saturation`` and ``sat_reset`` against the model's cases with coefficient
       saturations in subbands 1 and 2

Release 1.3 clock structure
---------------------------

Release 1.3 changes the ``clk`` tree's structure to bring its hold skew at FF within the 40 ps target,
so the plan went through the same review twice. Each time one reviewer who had no part in it, given
the requirements and the plan alone, worked a gate copied across a scan chain boundary, scan shift
with every gate forced open, the SRAM clock pins' gates at FF and SS, a reset of either domain alone
and the LLR port registers' skew against their budget, and recomputed the plan's figures from the
kit's Liberty tables.

The first plan copied every clock gate by leaf cluster (at most 20 registers within 30 um, ``ICGx8DC``
at the cluster's middle), made the copies leaves of the tree and stepped early copies down a ladder
of weaker cells after the tree, on top of the RTL change below. Its review found K1 to K8. K3 was
confirmed by the trial layouts (78.31 mW at the workload against the 75.9 mW goal, run r30), and
the plan was dropped. Scan shift, copies across chain boundaries, either reset alone, the cascades'
removal and the copies' enable timing and slew were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The builder balances the copies' clock pins against the open registers' pins, so a gated
       register arrives one copy delay (37 to 46 ps at SS) after an open one, and the open LLR
       stages sit up to 52 ps before the mean, against their 30 ps budget.
     - serious
     - Plan dropped (K3). In the trial layouts the builder did balance the gates' delay: sign-off's
       ``clocks`` check, which holds each port register to its budget, passed on the trial with the
       copies (run r30, trial 12).
     - sign-off ``clocks``; ``make check-port-skew``
   * - K2
     - The SRAM gates stay ``ICGx4`` on 27 to 30 fF, 18 ps later than the copies at FF, so an open
       address station launching into its SRAM pin reaches 53 ps of hold skew.
     - moderate
     - Plan dropped. In the final layout these are the worst pairs, at 35.6 ps (run r30).
     - ``make clock-pairs``
   * - K3
     - Every copy's clock pin (5.94 fF on the DC cells) toggles every cycle: 617 more of them cost
       about 1.9 mW, against 0.8 mW of margin to the power goal.
     - moderate
     - Confirmed at 78.31 mW (clock network 6.15 mW, release 1.1 2.96 mW), and 76.17 mW with the
       plain ``ICGx5`` copies (2.19 fF). Plan dropped.
     - sign-off ``power`` and ``goals`` on the trials (run r30)
   * - K4
     - The copies are made after the netlist that CI proves equal to the RTL, so a copy on the wrong
       enable net would reach only ``make signoff``.
     - moderate
     - Plan dropped; no gate is copied in the layout.
     - none needed
   * - K5
     - The ladder's slew limit lets it add only 6 to 10 ps at SS, and ``ICGx2`` and ``ICGx1`` exceed
       75 ps of slew at 10 fF.
     - minor
     - Plan dropped.
     - none needed
   * - K6
     - Leaf clusters are limited by count, so 40 copies (about 280 fF) on one leaf would give a slow
       edge and bring back the ``ICGx1``'s corner scaling.
     - minor
     - Plan dropped.
     - none needed
   * - K7
     - The 40 ps target leaves out the scan flop's hold time at FF and the data's early derate; the
       skew at which a one-inverter path needs no delay cell is nearer 30 ps.
     - minor
     - The derivation in the specification (section "Clock trees") now names both. The target stays a
       budget for hold buffers; hold itself is sign-off's ``slack`` at FF in both modes.
     - sign-off ``slack``; ``make hold-classes``
   * - K8
     - The SRAM models have one typical corner, so every figure at an SRAM clock pin is an estimate.
     - minor
     - The records mark them so.
     - none needed

The second plan keeps only the RTL part: no clock gate behind another. Its review found T1 to T5.
Scan shift, either reset alone, the SRAM gates' corner scaling (the ``ICGx4`` slows 1.73 to 1.89 times
from FF to SS, as the buffers do), the port registers' budget, the enable timing, power and glitches
were found sound, and the copy case no longer applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The derivation of the 40 ps target omits the capture flop's hold time at FF (7 to 11 ps) and
       the data's 5% early derate, so a flop, inverter, flop path needs a delay cell from about 31 ps.
     - moderate
     - As K7. The target is kept as a budget for delay cells, and the pairs between 31 and 40 ps are
       left to hold repair, which sign-off's ``slack`` checks at FF in both modes.
     - sign-off ``slack``; ``make hold-classes``
   * - T2
     - The trial's 35.5 ps came from the flow's extraction, while the target and release 1.2's 49.2 ps
       are read on sign-off's.
     - moderate
     - Measured on sign-off's extraction: 35.6 ps, no pair over 40 ps (run r30).
     - ``make check-clock-tree``, ``make clock-pairs``
   * - T3
     - An equivalence check with the registers free may not see a gate on the wrong enable, for
       example the round stage's gate given the result stage's enable.
     - moderate
     - Tried on that fault in a scratch copy: ``make rtl-equiv`` stops undecided (exit 2), naming
       ``g_lane[2].u_lane.round_shift[0]`` as differing, so it fails; the port-trace comparison is
       the second check.
     - ``make rtl-equiv``, ``make trace-compare`` (run r30)
   * - T4
     - Counts: the plan's 11 gates that gain an AND of two enables are one lane's and the
       correlator's; release 1.2's sink classes add up to 13,700 registers, not 13,811.
     - minor
     - Corrected: 28 gates gain an AND, 8 in each of three lanes (two operand slot, two vector slot,
       two accumulator, round and result gates) and 4 in the correlator; the plan and the RTL change's
       commit message said seven a lane. The reading was taken on release 1.1's layout, which
       release 1.2 keeps: 13,700 ``clk`` registers and 104 ``hclk`` ones, before the ECO's seven.
     - none needed
   * - T5
     - The tree is about 64 ps shorter at SS and 33 ps at FF, so a top level balanced to release 1.2's
       timing model would lose that much at the block's ports.
     - moderate
     - The views are written from release 1.3's layout, and the integration notes give the clock
       insertion of both releases.
     - ``make views``, ``make check-views``

Release 1.4 speed grade
-----------------------

The 1200 MHz grade changes the flow's aim, the cells it may use and the clock tree, so its plan
(specification, section "Speed grade 1200 MHz", as first written after run r32) went through the same
review. One reviewer who had no part in it, given the requirements, the specification with the plan
and the two limits files, worked the path budgets at 833 ps at SS and FF, the triangular solves on
the four-cycle fetch, the SLVT count and its leakage, the crossing at the faster clock and the mode
changes, and recomputed the figures from the kit's Liberty tables. It found V1 to V8. The setup and
port budgets, the hold skew target's independence of the period, the fetch and LLR cycle counts, the
crossings' bounds and resets, the shared SDC and the one set of timing models were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A branch buffer adds a ``BUFx24`` level of 35 to 71 ps at SS to the deepest path, so the
       insertion delay comes to 392 to 428 ps against the 375 ps target (release 1.3: 357.3 ps).
     - serious
     - Confirmed: 410.3 ps with the branches (trial x3). The branches were dropped. The open tree
       came to 380.4 ps (run r35), and larger clusters and the root near the pin missed the hold skew
       instead; with the Vt swaps confined to setup repair the open tree came to 363.9 ps (run r36),
       which the release repeats.
     - ``make check-clock-tree``; runs r33 to r37
   * - V2
     - SLVT only in setup repair does not bound the count. At 6.4 to 10.1 times LVT's leakage,
       12% to 20% SLVT would break the 941 ps level's 78.0 mW power goal.
     - serious
     - Measured instead: 10.7% to 16.7% SLVT in the trials, leakage at TT 2.54 to 2.56 mW against
       2.47 mW, power at 941 ps 75.35 to 76.36 mW. The cells that repair swaps are small gates, far
       below the per-cell average the estimate assumed. The count was bounded after all by keeping
       Vt swaps out of every repair but setup repair (run r36: 13.1%). The leakage is reported with
       each release.
     - ``make check-slvt``; sign-off ``power`` at both levels
   * - V3
     - With ``-max_skew 30`` the builder expects routing to add 27 ps, so the global skew may exceed
       the 41 ps target.
     - moderate
     - No change: the trials came to 23.4 to 40.0 ps at SS; the release's figure is in its record.
     - ``make check-clock-tree``
   * - V4
     - The plan's table of failing paths disagrees with itself: credits of 44.9 and 46.0 ps exceed
       10% of the insertion, 1,054 endpoints against sign-off's 989, -57.2 against -56.6 ps.
     - moderate
     - The credit is the timer's (the early clock path also has faster slews: 40.7 ps on the worst
       path, shown in run r32's record); the counts and the worst slack differ between the two
       sessions as the specification now says.
     - run r32
   * - V5
     - ``est_ready`` into the stream's gate enables misses by 38.2 ps, more than SLVT on its whole
       path can give.
     - moderate
     - No change: at 833 ps the flow closed the path with cells and placement (every trial from x1 on
       meets setup at SS).
     - sign-off ``slack`` at 833 ps; ``make setup-paths``
   * - V6
     - The grade has no power goal; at 833 ps the workload comes to about 84.5 mW.
     - moderate
     - The grade's configuration holds its logic power to 22.6 mW (20 mW scaled to 1.2 GHz), as the
       specification asks; the 78.0 mW goal belongs to the 941 ps level. Measured: 78.61 mW in all,
       18.45 mW logic at 833 ps (trial x3).
     - sign-off ``goals`` of ``dupion_bre_1200``
   * - V7
     - Counts that cross into ``hclk`` change with the grade: the interrupt's synchronizer takes one
       ``clk`` cycle more, so a refinement reads 46,178 cycles.
     - minor
     - Confirmed (46,178 in the grade's workload run); the specification says so. The limit is
       48,000.
     - sign-off ``power`` run of ``dupion_bre_1200`` (``FIGURE refine_cycles``)
   * - V8
     - The plan said an added lane stage would lengthen every solve step; it costs 264 cycles in all
       (46,441, inside 48,000).
     - minor
     - Text corrected; the stage stays the fallback for the multipliers.
     - specification

Release 1.5 four-lane derivative
--------------------------------

The four-lane derivative has its own outline, layout and sign-off level, so its plan (specification,
section "Four-lane derivative", as first written on runs r39 and r40) went through the same review.
One reviewer who had no part in it, given the requirements, the plan and the specification, worked
the fetch from the farthest bank to the fourth lane, the triangular recurrences at four lanes, the
cell and pin counts against the outline, the LLR hops on the wider die, the workload's refinement
count against 36,000 cycles and the mode changes, and recomputed the figures from run r40's layout.
It found L1 to L6. The schedule at four lanes (one preparation round, no partial group, 32 passes,
33,674 cycles against 36,000), the outline's derivation, the 850 signal pins on their edges, the
LLR's three stages (longest hop 236 um, about 134 ps to spare at 941 ps), the fetch's four cycles,
the estimate write-back and the modes were found sound, and nothing in the RTL depends on three
lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The tree misses its hold-skew target at FF on run r40: 40.4 ps against 40 ps, from the
       correlator's read data into a y slot of lane 0, sharing one cell; the plan has no action.
     - moderate
     - Tried in run r41: the flow's margins and density moved it between 37.6 and 47.9 ps, the
       builder's skew limit of 20 ps took the 90 ps-margin layout from 47.5 to 42.0 ps, and leaf
       clusters of at most 30 um to 38.3 ps, which the release keeps. The worst pairs of the other
       trials capture at an SRAM clock pin, whose gate path the builder balances at SS only; that
       was not changed, so the margin is 1.7 ps.
     - ``make check-clock-tree PART=l4``; runs r40, r41
   * - L2
     - Setup misses the +40 ps goal on run r40 (+34.0 ps), and the 60 ps repair margin that the
       plan offers is untested on the 16 to 22 cell multiply cones.
     - moderate
     - Tested: at 60 ps a reset path to ``fft_ready`` through a length-repair chain lost 41 ps
       after global routing (+19.5 ps, trial c); at 90 ps every endpoint came out above +80 ps with
       7.4% SLVT (trial e), which the derivative's settings keep.
     - sign-off goal ``setup_slack_func_SS_ns``; ``make check-slvt PART=l4``
   * - L3
     - The fetch's longest hop does not grow by the 8.6 um of width, as the plan said: the fetch
       address to MEAS6's station is 218.1 um (197.9 um at three lanes), the coefficient broadcast
       200.2 um (164.3 um), and no bus plan of the derivative was measured.
     - moderate
     - Text corrected with the measured lengths; ``make bus-slack PART=l4`` times every hop on the
       derivative's routed layout, and ``flow/bus_plan_l4.rst`` holds its table.
     - ``make bus-slack PART=l4`` (own check of ``make signoff PART=l4``)
   * - L4
     - Logic power scaled by area (18.2 mW) leaves out that four lanes and a wider power unit work
       every cycle; by activity it comes to about 20.3 mW, over the 20.0 mW goal.
     - moderate
     - Measured instead: 16.22 mW of logic at the workload on trial c, and the release's figure in
       the README; the estimate is removed from the plan.
     - sign-off goal ``logic_power_mw`` of ``dupion_bre_l4``
   * - L5
     - The scan chains hold up to 1,041 flops, not about 980: the stitch keeps domains apart, so 15
       ``clk`` chains take 1,040 or 1,041 and the ``hclk`` chain 104.
     - minor
     - Text corrected.
     - ``make check-scan-flush PART=l4``
   * - L6
     - By placement the lane zone holds 79.5% of the flops (2,368 of the synthesis unit's 3,765
       among them), not 69%, and the read stations stand 40 to 60 um from their macros' pins, not
       next to them, as section "Operand fetch" said for both parts.
     - minor
     - Text corrected in both sections; the floorplan report's count by instance name is kept and
       named as such.
     - specification

Release 1.6 spare cells and clock trees
---------------------------------------

The spare cells and the two clock-tree changes of release 1.6 went through the same review, once the
first plan (specification, sections "Spare cells" and "Clock trees of release 1.6", the plan files and
the flow's scripts) was written. One reviewer who had no part in it, given the requirements, the
architecture plan and the specification, worked a change in the register block that needs two flops
and a dozen gates, a spare flop clocked from a clock gate, a spare at the four-lane part's lane entry,
the spares inside the scan, equivalence, structure and constraint checks, and their power against the
logic power goal. The reviewer read the logs, clock reports and sign-off timing of the first two trial
layouts (run r45 and trial b of run r46), ran the spare check, the fit, the scan check's wiring part
and the timer's ``check_setup`` on them, and took the other figures from the kit's Liberty tables as
estimates. No layout, gate-level simulation or trial of the metal-only path was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first SRAM clock step (a leaf buffer of its own for each late SRAM, sized on the placement
       estimate) broke the global skew at SS: pins moved up to 29 ps (three lanes) and 43 ps (four
       lanes) before the registers after routing, for 41.8 ps against 41 ps and 52.5 ps against 47 ps,
       while the estimate it decided on was up to 7.6 ps off, and the latest pins at FF stayed late.
     - serious
     - Dropped (run r46). The cause, the minimum-width leaf wires to the SRAM gates, is fixed by giving
       those nets the trunk rule; the SRAM pins' arrivals at both corners are reported after routing.
     - ``make check-clock-tree`` on both parts (SRAM rows); run r46
   * - S2
     - That step's claim that the moved wire hangs on a trunk net was false in 4 of 5 moves, and it
       shifted the registers' mean by up to 4.5 ps with no bound.
     - moderate
     - Moot with S1's fix, which changes no net's driver; the text is corrected.
     - specification
   * - S3
     - Both first trials missed the hold-skew target that release 1.5 met (38.4 and 38.3 ps): 40.8 and
       43.5 ps, then 44.5 and 42.8 ps with the tree evened out after the root move; the root's stated
       reason (equal counts north and south) does not fit a first split that runs east to west, and the
       trials could not tell what the spares, the root and the SRAM step each cost.
     - serious
     - Trials that isolate them (run r46): the step that evens the tree out again is dropped (it added
       2 to 4 ps), the builder's own root gave 47.0 and 41.5 ps and a root at the sinks' centroid 39.6
       and 44.4 ps, against 41.1 and 40.1 ps for the designed root; the reason is restated. The release
       figure is in the README.
     - ``make check-clock-tree`` on both parts; run r46
   * - S4
     - The scan flush check fails once spares are in: the netlist has 13,875 scan flops and the chain
       list 13,811.
     - serious
     - The check leaves tied spare flops (``spare_*`` with ``D``, ``SI`` and ``SE`` on tie cells and an
       open ``QN``) out of its count and fails on one that is untied or on a chain; new bad case
       ``spare_untied.v``.
     - ``make check-scan-flush`` (own check of both parts); ``make test-checks``
   * - S5
     - No step maps a real patch onto spare kinds: the ECO path copies cones in the full library (448
       cells in release 1.2), and the complex gates that synthesis uses most are not in the modules.
     - serious
     - The specification's metal-only path now states the patch module, synthesis onto the spare
       kinds alone, proof and fit, as ``make spare-patch`` and ``make spare-fit`` do for release 1.2's
       change; the claim about complex gates is corrected. The path itself is not run in this release.
     - fit item of ``make check-spares``; specification, section "Metal-only change"
   * - S6
     - The kind mix is short of NOR2: release 1.2's change takes 18 of its 66 cells in ``NOR2xp33``
       against three a module, and a 2-bit status field needs more NOR2, NAND2 and NOR3 than one module.
     - moderate
     - Five ``NOR2xp33``, two ``NAND3xp33`` and two ``NOR3xp33`` a module.
     - fit item of ``make check-spares``
   * - S7
     - A new read term in the register block costs about 55 to 95 ps (estimate), against +66 ps on the
       worst read-data bit at 833 ps, and a metal-only change cannot resize.
     - moderate
     - None in this release; the specification says that a change there must be timed at 833 ps, and
       the fit does not time its paths.
     - sign-off of the later change at both levels
   * - S8
     - Over 90 um an ``xp33`` spare drives a 670 ps edge against the 320 ps limit (estimate); the bound
       reads as a reach that the spares do not have.
     - moderate
     - The bound is stated as coverage; long new wires take the module's ``BUFx4``, and an ``xp33``
       output reaches about 40 um.
     - specification, section "Distance bound"
   * - S9
     - Every spare flop is on ``clk``, though all 104 registers of the AHB slave side are on ``hclk``.
     - moderate
     - Both AHB slave modules and one crossing module have ``hclk`` flops, by the domain of the
       registers nearest to them; the check and the fit hold each module's clock (bad cases
       ``wrong_clock``).
     - ``make check-spares``; ``make test-checks``
   * - S10
     - Each ``TIELOx1`` drives 37 pins, there is no tie-high, and a gate used with fewer inputs then
       costs an inverter.
     - moderate
     - Three tie-lows and a spare ``TIEHIx1`` a module.
     - ``make check-spares``
   * - S11
     - A metal-only route also moves neighbouring wires (release 1.2's ECO rerouted 1,616 nets for
       1,151 touched), and hold can be mended only with the module's buffers and inverter pairs.
     - moderate
     - Stated in the specification's metal-only path; the frozen check allows the metal layers to
       change, and the change's sign-off times them.
     - sign-off of the later change (``[frozen]``, slack)
   * - S12
     - A spare flop rewired to a clock gate's output arrives some tens of ps before the gate's own
       registers (estimate), which the plan did not say.
     - minor
     - Stated; the plan's way is the spare flop's own clock with an enable mux.
     - specification, section "Spare flops"
   * - S13
     - At the four-lane lane entry no spare stands in the box and the final density there is 39.7%,
       but the 516 flops inside are 20 to 29 um from a module, so a change's wires would cross the band.
     - minor
     - None needed; the keep-out box holds.
     - ``make check-spares PART=l4`` (keep-out item)
   * - S14
     - Spare leakage is about 0.1 uW, but the clocked spare flops take about 0.1 mW, which the plan
       did not state.
     - minor
     - Both are reported (``make spare-power``) and given with the release figures.
     - ``logic_power_mw`` goal at every level
   * - S15
     - What each sign-off check does with the spares was not written down; gate-level simulation was
       not run.
     - minor
     - Run on the first trial (run r45): equivalence, structure, crossings, placement and the whole
       timing group passed; the release runs every check, gate-level simulation included.
     - sign-off of all three levels (run r49)
   * - S16
     - The clock-tree table said that each SRAM gate has a leaf of its own, the sizing analysis that the
       kinds' section names was missing, and the fit's test did not exist.
     - minor
     - Texts corrected, the sizing section written, ``scripts/test_spare_fit.py`` added.
     - ``make test-checks``

Release 1.7 metal-only change
-----------------------------

Release 1.7's write-1-to-clear of PIVOT_SAT and COEF_SAT was reviewed after its trials, by one
reviewer who had no part in it, from the requirements, the specification (sections "Spare cells",
"Clock trees of release 1.6" and "Metal-only change of release 1.7"), the interface (sections
"Register map" and "Saturation report" with its table of events in the same cycle), the patch, its
scripts and make targets, and the trial layouts of run r50 as the development build held them (three
lanes with 27 spares after the fit's buffer step, four lanes with 24). The reviewer timed release 1.6
and the three-lane trial again with the timer on the flow's extraction (slow and fast corners, 833
and 941 ps), compared their netlists and DEFs, ran the register block's bench on eight mutants and
the ``sat_clear`` run on the four that it let through, and read the sign-off figures of run r51 and
of the release run on commit 7b9fe36 (its log, read while it ran). Sign-off, the layout flow,
sign-off's extraction, the equivalence checker and gate-level simulation were not run, and the
four-lane trial was not timed again.

.. list-table::
   :header-rows: 1
   :widths: 5 17 48 8 22

   * - id
     - case
     - finding
     - severity
     - settled by
   * - E1
     - A saturation in the cycle of its own flag's clear: the flag stays set and the field takes this
       subband.
     - Implemented. Release 1.6's cone is old_d = rst ? 0 : sat ? 1 : START ? 0 : flag, and
       ``eco/metal/sat_clear.sv`` gives flag_d = old_d & (sat | ~clear), which sets the flag on a
       saturation, clears it on a clear alone and leaves reset and START to the old cone. The band takes
       ``sat_band`` exactly when sat & clear & ~rst, because old_d stands in for ~rst while sat is high.
       The 27 spares of the trial's map were traced by hand to the same functions; ``pivot_band[1]``
       shares the flag's OAI21 (``_09_``), which cannot pick the old band while the capture is on. The
       exact cycle is tested on the RTL only, by tests ``same_cycle_pivot`` and ``same_cycle_coef`` of
       ``tests/eco/regs_tb.sv`` (flag set, and flag clear, before the cycle); their two mutants are
       killed by that bench alone, the ``sat_clear`` run passes them. On the netlist the case rests on
       equivalence. No port-level run meets it, and ``make signoff-eco`` does not run
       ``sat-same-cycle``, whose monitor showed release 1.2's same-cycle accesses at the ports.
     - moderate
     - ``make eco-unit-bench`` (the two tests); sign-off ``equiv`` of both ECO levels. At the ports
       open: a bound monitor like ``sat-same-cycle`` that fails unless a W1C of a flag meets its own
       saturation in a top-level run.
   * - E2
     - A spare gate feeding a clock gate's enable.
     - Not the case. The six changed registers hang on ungated leaves (``clknet_leaf_101_clk`` and
       ``clknet_leaf_102_clk``, ``BUFx12f`` leaf buffers under the root, no gate on the clock path in the
       flow's report), and in the trial's final netlist the 27 used spares drive only other spares and
       the six D pins; no ENA, CLK, SI or SE pin changed its net. The patch's inputs load nets in the
       enable cones of the register block's rdata, wdata, hold, request and config gates. Timed again at
       833 ps, paths through those nets lose up to 24.6 ps, and every one of the five enables keeps at
       least 178.0 ps. Had a patch needed an enable, ``scripts/spare_fit.py`` takes no patch output but
       a flop's D pin and would stop; ``flow/eco_metal.tcl`` and the spare check trust the map, so
       sign-off's ``equiv`` (clocks item) and ``slack`` (gate enables) would be the checks that see it.
     - minor
     - none needed; sign-off ``equiv`` and ``slack`` of both ECO levels
   * - E3
     - Hold at FF on the shortest spare connection.
     - No path runs from an old D net through one spare to D: old D nets pass two spares (NAND2 and
       OAI21, two OAI21, or OAI21 and INV). The shortest paths are ``sat_band`` QN through one
       ``OAI21xp5`` to a band D (``_28_``, ``_32_``, ``_40_``, ``_44_``). The flow's min path through the
       spares is at the fast corner with FF Liberty on the flow's extraction, not slow-only as run r50
       records: +49.0 ps from ``sat_band[1]`` through ``spare_m01_17`` to ``pivot_band[1]``, with 30.3 ps
       of clock skew against it. Timed again, the band D pins have +47.9 to +66.1 ps (release 1.6 +50.8
       to +53.4 ps) and the flags +104.2 and +122.4 ps. Sign-off's worst hold of the three-lane ECO level
       is +8.3 ps at FF in the release run, a floor for these paths. Sign-off uses one set of RC rules
       for both corners, shift mode was not looked at, and the four-lane +67.7 ps is the flow's alone.
       No step repairs hold with spares; it would be a hand edit of the map. The five modules used each
       keep a ``BUFx2`` and an ``INVx2``, and m02, m03 and m07 keep ``INVx1`` cells for a pair.
     - minor
     - sign-off ``slack`` at FF of both ECO levels (run r51, release run)
   * - E4
     - A spare output reaching a scan input, ``scan_en`` or a chain.
     - None does. No spare flop is used (all 64 stay tied), and outside the spares the trial's final
       netlist differs from release 1.6 only at the six D pins; SI, SE and CLK pins are unchanged. Five
       patch inputs are scan links (the QN of ``bus_valid``, ``bus_write``, ``bus_wdata[3]`` and
       ``sat_band[1:0]`` also feed an SI), which the spares only load. The router moved one untouched
       scan-enable leaf net by a jog (``net15227``, from ``load_slew15899`` to SE pins of ``u_regs.hold``,
       ``lambda`` and ``refseq``). ``scripts/check_scan_flush.py`` traces each listed flop's SI back
       through buffers and inverters to its predecessor, checks chain ends, counts and polarity, holds
       every spare flop tied, unloaded and off the list, and simulates a shift through every chain. It
       does not look at the SE pins of chain flops, and a spare buffer put into a chain link would pass
       its trace.
     - minor
     - ``make check-scan-flush`` on the ECO netlist (``eco-check-scan-flush``); sign-off ``slack`` in
       mode ``shift``
   * - E5
     - Equivalence with tied spares left open and used spares rewired.
     - Sign-off's equivalence matches registers, outputs and macro inputs against the patched RTL's
       synthesis with ``scan_en`` = 0. Tied spares reach no compare point and fall out of every cone,
       which is sound, since an open output changes nothing. A tied spare could hide a difference only as
       a pin left on its tie where the map wanted a patch net, with a constant that happens to agree at
       ``scan_en`` = 0; the spare check's "used spares" item holds every mapped pin to its net and every
       other pin to its own module's tie, so the two together cover it. Weaker: nothing proves the patch
       before layout. ``make eco-metal-patch`` only synthesizes, and run r50's wrong decode (address 0)
       was found by sign-off's equivalence after a full layout, although ``eco_1_netlist.v`` is written
       before routing. In the release run the four-lane level's equivalence gave no answer in 313 s.
     - moderate
     - sign-off ``equiv`` of ``dupion_bre_l4_eco`` (open); open: a proof of ``eco_1_netlist.v`` against
       ``make eco-synth`` before routing
   * - E6
     - The register block's read terms at 833 ps, loaded by the change.
     - The decode net ``_015938_`` feeds the OA332 read terms of ``bus_rdata[4:0]``, gains two
       ``NOR3xp33`` inputs and is routed again in full (E10). Timed at 833 ps and SS on the flow's
       extraction, paths through it lose 14.0 to 16.8 ps (worst ``bus_rdata[3]``, 171.6 to 154.8 ps).
       The worst read bit, ``bus_rdata[8]``, is not on it and goes from +31.6 to +31.0 ps, and the
       crossing's QN nets cost at most 24.6 ps on paths with more than 300 ps. The read terms are not at
       risk; the patch is. The flow's worst path (``bus_addr[4]`` through the decode and six spares to
       ``coef_band[0]``) takes 841.9 ps from clock pin to D against the grade's 833 ps period, -108.4 ps,
       and four band D pins fail at 833 ps (-108.2, -98.6, -44.3 and -10.8 ps timed again).
     - minor
     - the timing through the spares of ``make eco-metal-layout``; the grade in E9
   * - E7
     - The flow's estimate that judged every build of run r50.
     - At 941 ps the three-lane trial timed again has -0.2 ps on ``coef_band[0]`` and +9.4 ps on
       ``coef_band[1]`` (release 1.6 +112.8 ps), where sign-off's extraction of the same 27 spares gave
       +47.9 ps; on four lanes the flow gives +28.2 ps and the release run's sign-off, which did not complete, +60.9 ps. The flow
       is 33 to 48 ps pessimistic on these thin spare wires, yet every choice of run r50 was made on it:
       the grade's -104 ps in tb/pending, "about +4 ps at 941 ps", and the budget file of each part. The
       three-lane level meets its +40 ps goal by 7.9 ps. Run r51's ECO views read a slow minimum period of
       884.6 ps, so by sign-off's extraction the grade misses by about 52 ps, not 104 ps.
     - moderate
     - sign-off ``slack`` and ``goals`` of both ECO levels (run r51, release run); open: the grade's
       level signed off on the final patch
   * - E8
     - Where the fit puts the worst path.
     - The path zig-zags over four modules: decode driver ``_055579_`` at (168.9, 50.8) um, NOR3
       ``spare_m07_27`` (163.2, 38.3), AND2 ``m02_11`` (162.4, 65.9), NAND2 ``m01_4`` (169.6, 54.3),
       INV ``m00_30`` (158.8, 54.5), INV ``m02_31`` (164.5, 65.9), OAI21 ``m03_16`` (176.1, 66.4) and
       ``coef_band[0]`` (164.9, 51.8). That is 131 um of hops between a net and a register 5.1 um apart,
       and the NOR3 stage alone takes 157 ps with 284 ps of slew at SS. ``spare_fit.py`` anchors each
       cell at the mean of its ports' registers (the crossing's at y = 30 to 38 um, the sequencer's near
       y = 72 um), not along the path, and the three-lane budget's fanout bound of two added the INV pair.
       Every build of run r50 used this fit, so the grade's attempts varied synthesis and the decode
       alone.
     - moderate
     - open: a fit anchored on the changed registers or along the critical path, signed off at 833 ps
   * - E9
     - The 1200 MHz grade not shipped on the ECO layout.
     - Release 1.6 signed off the grade (run r49, +12.7 ps), and release 1.7 leaves it out under the
       tb/pending row ``eco-1200-grade``. Its figure is the flow's (E7), its "three attempts" list four
       builds, one of them on the wrong decode, and none varied the fit (E8). The specification's
       section still opens by saying that the three-lane block signs off as the grade. Neither
       ``eco-1200-grade`` nor ``eco-layers-m6`` is the name of a check that ``make signoff-eco`` runs, so
       the pending mechanism never tests either row.
     - moderate
     - open: ``dupion_bre_1200_eco`` signed off on the final patch, then on a patch placed as in E8
   * - E10
     - The query's decode net with wires on M6.
     - ``_015938_`` is the only match of its query in the three-lane layout, and the fit's preference for
       nets below M6 is a tie-break only, so it is taken whatever its layers. It was not kept with a new
       branch: the per-net range M2 to M5 that ``tools/eco_net_layers.tcl`` gives every touched net made
       the net's own 7.2 um M6 segment illegal, and the router routed the whole net again (nearly every
       segment changed, both VIA56 removed, the branch to m07 on M2 to M5). So the M6 and V5 change comes from
       the range, not from the branch, against the specification ("its new branch moves one via") and
       the reason in tb/pending. The three-lane frozen table holds M7 up only and
       ``scripts/eco_metal.py compare`` fails on no layer, so a second net changed on M6 would pass too.
     - moderate
     - open: the range of a kept net up to its own top layer (M6 for ``_015938_``), then ``make
       eco-metal-layout eco-metal-compare`` and M6 and V5 back in the three-lane frozen layers
   * - E11
     - Nets rerouted against the goal, and the neighbours that the router moves.
     - The goal counts the nets whose pins change (57 in the three-lane trial), and each trial moved one
       more: ``net15227`` (scan enable) now, ``_002527_`` on four lanes, and in the earlier three-lane
       trial that sign-off's frozen and equivalence checks read (``build/signoff-try``),
       ``clknet_0__014676_``, the tree net from one refseq word's gate to ``u_regs.refseq[191:160]`` (one
       pin access moved 0.144 um, under 0.1 ps by estimate). The frozen ``clock_tree`` item passed that
       layout with "0 changes", so it does not hold clock wires, and ``eco_metal.py compare`` only prints
       a missed goal. The four-lane pending row for the clock tree rests on the tree being frozen by that
       item.
     - moderate
     - ``make check-clock-tree`` on both ECO layouts (it measures); open: a compare that fails on a moved
       clock or scan-enable net
   * - E12
     - The budget files per part.
     - ``eco/metal/sat_clear_l4.sdc`` takes the three-lane arrivals at 833 ps, though the four-lane part
       runs at 941 ps and its decode, five cells deep, arrives 436.3 ps after its launching clock pin
       against 330 ps in the file (316.7 ps on three lanes). Each part keeps the file that gave the
       better flow figure on one build, so neither budget is derived, and the three-lane budget promised
       833 ps where the flow then found -108 ps.
     - minor
     - specification (the budget's derivation)
   * - E13
     - Slew of a weak spare under the buffer rule.
     - ``--buffer-beyond 30`` moves only loads farther than 30 um. In the trial the coefficient
       ``NOR3xp33`` (``spare_m07_27``) keeps loads at 28.3 and 21.2 um and drives 284.1 ps of slew at SS by
       the flow against the 320 ps limit, where run r51 broke the limit at 320.9 ps with loads at 25 and
       40 um. The rule looks at each load's distance, not at the wire a driver carries in all.
     - minor
     - sign-off ``electrical`` (passed in the release run)
   * - E14
     - Mutants of the new logic.
     - The ten listed mutants are killed in the release run, eight of them by the register bench alone.
       Of six more, a clear at address 0 and a capture on the other flag's clear are killed, and four
       survive both benches: a clear at any address (one each for the pivot and the coefficient flag), a
       clear also at SAT_INFO, and a band capture without ``bus_valid``. No test writes 1 to bit 2 or 3
       of another register while a flag is set, or brings two saturations of a kind after a clear while
       the crossing still holds that write. Run r50's wrong decode was such an address fault, which
       equivalence found only because it sat in the netlist and not in the RTL. The mutants change the
       RTL only.
     - moderate
     - open: those mutants in ``eco/mutants.txt`` and tests in ``tests/eco/regs_tb.sv`` that kill them
       (``make eco-mutants``)
   * - E15
     - The trace comparison's run list.
     - ``ECO_TRACE_RUNS`` leaves out ``degenerate``, ``ahb`` and ``sat_clear`` whole. ``ahb`` carries the
       refusals, table accesses and IRQ_ENABLE writes that the change must leave cycle for cycle, and only
       its writes of 0xFFFFFFFF to STATUS may differ. The comparison's ``TRACE_EXPLAIN`` (addresses whose
       transfers may differ, with a reason) could keep it in. The nine runs compared were alike at the
       ports in the release run.
     - minor
     - open: ``make eco-trace-compare`` with ``ahb`` and ``degenerate`` in and STATUS and SAT_INFO
       explained
   * - E16
     - Figures of the specification's section and of run r50.
     - The section says "24 new nets" (run r50 made 26 and 23, the trials 27 and 24), "rewired in M1 to
       M5" (three lanes change M6), -104 ps at 833 ps (the trial with the buffer step has -108.4 ps, run
       r51's views 884.6 ps), and does not describe the buffer step. Run r50 calls the flow's hold figure
       slow-corner only, while its report is at the fast corner, and the tb/pending row's "three
       attempts" lists four builds.
     - minor
     - specification; run r50's record

Release 1.8 register crossing
-----------------------------

The two-phase crossing of release 1.8 changes the architecture of the clock-domain crossing, so its
plan went through the same review: one reviewer who had no part in it, given the requirements, the
specification (section "Clocks, resets and test") and the interface (sections "AHB-Lite slave" and
"Resets"), worked cases cycle by cycle at 941 and 833 ps with synchronizers that may take a change
one cycle late. The RTL and the bench were not read, and nothing was run. The reviewer found no fault
for two ``rst_n`` pulses close together, back-to-back transfers, a transfer refused in the ``clk``
domain, deadlock, the 16-cycle count at both periods, the recovery bound of 12 ``hclk`` cycles, or the
one-period bound on the held payload and answer. The plan's text lacked which registers each reset
clears, which the RTL had settled, so X1 to X3 were answered in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - id
     - failing case
     - severity
     - fix and test
   * - X1
     - ``rst_n`` clears ``ack`` or the held read data: a read whose ``req`` has flipped finds ``ack``
       equal to ``req`` while ``armed`` is still seen high, and ends OKAY with zeros without being
       performed.
     - serious
     - The RTL leaves ``ack``, the read data and the error flag without reset; ``ack`` changes only on an
       answer or at the re-arm. The specification now names what the main reset clears and what it
       leaves. Bench ``test=main_reset,reset_sweep`` (every try judged by what it did).
   * - X2
     - ``hresetn`` resets the synchronizers of ``armed`` or ``ack``: the six-cycle clear of ``req`` then
       runs while the ``clk`` side is armed and the held write is performed again, or a stale ``ack``
       ends the next transfer with the last one's answer.
     - serious
     - The RTL leaves both synchronizers, ``req``, the payload and the held start without the AHB reset;
       the specification names them. Bench ``reset_sweep`` (``hresetn`` alone in the flight, both resets).
   * - X3
     - ``closed`` high through ``hresetn``: the ``clk`` side re-arms while ``req`` is still cleared by the
       six-cycle rule, and performs a write answered ERROR.
     - serious
     - The RTL holds ``closed`` low through ``hresetn`` and clears ``req`` only with ``armed`` seen low;
       the specification says so. Bench ``reset_sweep`` (both resets, swept offsets).
   * - X4
     - Power-on with ``hresetn`` exactly six cycles: in four-state simulation ``req`` can stay unknown.
     - moderate
     - The interface's power-on rule is ``hresetn`` low for at least eight ``hclk`` cycles after
       ``rst_n`` falls; the count of the rule is a shift of ones, known after six cycles. ``make
       check-reset-x`` (four states from X).
   * - X5
     - ``hresetn`` asserted asynchronously lands near an edge, so the payload and ``req`` see it in
       different cycles.
     - moderate
     - The interface and the specification state that ``hresetn`` is asserted and released on ``hclk``
       edges, and the constraints time it as an AHB input with its 1.0 ns budget.
   * - X6
     - The outcomes were stated from the reset pin, but the ``clk`` side acts for two or three cycles
       after it, so a transfer answered in that time gets OKAY and was performed.
     - minor
     - The interface and the specification state the outcomes from the cycle in which the synchronized
       reset takes effect.
   * - X7
     - The bound of eight wait states is not derived, and the first transfer after ``hresetn`` can wait
       for a transfer that the reset cut off.
     - minor
     - The specification gives the register bus's answer times and the bench's four to seven wait
       states (``test=ahb,back_to_back``); the interface allows the first transfer after ``hresetn`` up
       to two more wait states. The bound is measured, not proved.
