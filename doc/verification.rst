Dupion-BRE verification
=======================

The block is verified against the reference model in ``model/``, which is written from the
specification and computes every result bit for bit. The model writes the bench cases into
``tests/cases/``, and the self-checking testbench ``tb/dupion_bre_tb.sv`` drives the block only through
its ports and compares every estimate beat and every report register with them. The testbench was
written from the specification apart from the RTL, without its source.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``test=workload``
     - tables over AHB, a full measurement at one beat in four cycles, the report and all 512 estimate
       beats; prints ``FIGURE refine_cycles`` and ``FIGURE lanes``; the activity for power
   * - ``test=rep8``
     - R = 8 with near-full-scale tones, so the repetition scaling and the 17-bit saturation matter
   * - ``test=degenerate,fullscale``
     - a zero AMAT column, LAMBDA = 64 and all-zero data: PIVOT_SAT, SINR over one LSB, best four 0 to 3.
       Then random full-scale tables and tones (``tests/cases/fullscale``, seed 6007, LAMBDA 176), where
       62 residuals and 103 beam outputs land on -32768 - 32768j, whose power 2^31 NOISE and POWER must
       count; the generator refuses the case unless both kinds occur
   * - ``test=stalls``
     - random gaps on ``fft_valid`` and random ``est_ready`` low phases, then ``est_ready`` held low from
       mid-set through the next measurement: both sets arrive whole and in order
   * - ``test=main_reset,reset_sweep``
     - ``rst_n`` alone in mid-resource and in mid-tone; ERROR while the main side is not released; a
       full correct measurement afterwards. Then a four-cycle ``rst_n`` swept in 0.25 ns steps against
       START, CONFIG and REFSEQ writes in flight, two pulses 1 to 5 cycles apart, both resets together
       and ``hresetn`` alone, each try judged by what is visible afterwards (a transfer answered ERROR
       changed nothing, one answered OKAY was performed before the reset ended and cleared by it); an
       access in the first ``hclk`` cycle after each reset; the ``hclk`` edge after the rise of ``rst_n``
       from which every transfer is taken (printed)
   * - ``test=ahb_reset``
     - ``hresetn`` alone in mid-traffic while the engine completes; a write and a read in the first
       ``hclk`` cycle after it
   * - ``test=ahb,back_to_back``
     - every register, reset values, W1C, ERROR cases, read-only writes, table write and read-back
       including a rewritten word, accesses during BUSY, ``irq``. Then 30 rounds at 941 ps and 30 at
       833 ps of every transfer kind with each address phase in the cycle the last ``hreadyout`` rises:
       four to eight wait states through the crossing, OKAY or refused in the ``clk`` domain, none for a
       size, alignment or address fault, at most eight for ERROR in a main reset
   * - ``test=llr``
     - ``llr_out`` equals ``llr_in`` of three cycles earlier with new data every cycle, across both
       resets (also checked in the background of every run)
   * - ``test=sat_clear``
     - the write-1-to-clear of STATUS bits 2 and 3 through the ports: each bit alone and both, with the
       other flag set or clear, each reset alone in mid-traffic, and an access in the first cycle after
       each reset

Mutants and coverage
--------------------

Sign-off's mutant check draws its mutants from the RTL. On the gated RTL of release 1.1 it caught 28 of
30 (the bar is 26) and 18 of 20 in control logic (the bar is 14). Release 1.0's RTL had 29 of 30 and 18
of 20, but the draw follows each expression's text, so the two draws are not the same mutants. The
survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no run of the bench catches it
   * - ``bre_sequencer.sv:437``, the case match for G_GRAM stuck at 1 in ``slot_gen``
     - It only feeds the shift and tag fields of empty slots (valid low). Everything that reads
       them is gated by the valid bit. Also a survivor in release 1.0.
   * - ``bre_rsqrt.sv:100``, ``valid_q[s] <= valid_q[s-1]`` stuck at 1
     - It only changes a stage's valid during a reset, which the stage before has already cleared, and
       a reset lasts at least four cycles. Also a survivor in release 1.0.
   * - ``bre_est_writer.sv:140``, ``set_begin`` stuck at 0 in the enable of the written count
     - The written count is not cleared when a set begins. No bench run begins a set while the stream
       is idle with a stale count; in ``stalls`` the second set begins while the first is still
       being sent and is fully written by then. This is a gap in the bench.
   * - ``bre_sequencer.sv:1091``, ``prep_any`` stuck at 1
     - It only holds the result registers' gate open, which costs power and changes no value.

The two survivors that release 1.0 also had were judged by simulation: a copy of the bench folded
every output port into a signature at every clock edge, and the signatures were equal with and
without each mutant. The ``set_begin`` survivor was judged the same way with the port trace
comparison (all eight runs equal with it applied). The ``prep_any`` survivor was judged by reading the RTL
only. Runs on earlier versions of the gated RTL also let through lane 1's ``taken_index[1]`` stuck at
0 (the lanes work in lock step and the synthesis unit ORs the indices of all lanes with a valid
result, so the others mask it), bank 7's SRAM address bit 0 inverted at every access (which only
moves each word of that bank to its neighbour's address) and divider 1's quotient load stuck at 0
(its old value is shifted out before the result is read); the run on the released RTL caught or
replaced them. The bench is locked for release 1.1, so no test was added
for the survivors; they are a known weakness. The final figures are those of the release run.

Coverage of lines and branches passes sign-off's bars on the eight runs.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it holds
   * - ``scripts/check_floorplan.py``
     - utilization, outline, keep-outs, pin sides, macro orientation, 16 chains by domain, routing layers
   * - ``scripts/check_llr_stages.py``
     - exactly three flops from every ``llr_in`` bit to its ``llr_out`` bit, and no other source or sink
   * - ``scripts/check_fetch.py``
     - four register stages from the sequencer's address register to a lane operand register, for every
       SRAM
   * - ``scripts/check_slvt.py``
     - SLVT cells at most 25% of the standard cells
   * - ``scripts/check_reset_x.py``
     - a four-state simulation from X: no control output is unknown after reset
   * - ``scripts/check_scan_flush.py``
     - a pattern shifted through every scan chain of the final netlist comes out intact
   * - ``scripts/check_port_skew.py``
     - registers on port paths within 30 ps of their clock's mean arrival, at SS and FF
   * - ``scripts/check_clock_tree.py``
     - insertion delay, global skew and the worst setup and hold skew of register pairs of each clock,
       at SS and FF, against the targets of the specification's clocking section
   * - ``scripts/check_llr_span.py``
     - the longest unbuffered routed span of every LLR bit at most 90 um (the bus plan's rule)
   * - ``scripts/bus_plan_table.py``
     - non-negative routed slack of every bus-plan hop at SS and FF
   * - ``scripts/check_views.py``
     - the hand-off views against the interface's pin edges and layers, the die, the LLR pin orders
       and the sign-off constraints
   * - ``scripts/compare_traces.py``
     - every output port in every ``clk`` and ``hclk`` cycle of the eight bench runs, equal on the RTL
       of a reference commit (release 1.0's by default) and on the working tree's
       (``make trace-compare``). Where the reference shows an unknown value, any value conforms, so a
       register that now resets a cycle sooner, before the reset has reached the ports, passes.
   * - ``tests/trace/sat_same_cycle.sv``
     - in the ``sat_access`` run of ``make sat-same-cycle``, every W1C of DONE and every read of
       STATUS or SAT_INFO that the register block performs in the cycle a saturation flag sets
       behaves as the interface's saturation table says, and each of the three happens at least once
   * - ``tests/trace/sram_edges.sv``
     - in the workload run of ``make gate-duty``, every SRAM's clock edges equal its accesses, so a
       gate held open in front of a macro fails
   * - ``scripts/gate_estimate.py``
     - every clock gate of the synthesized netlist has a duty from the workload run and every duty
       its gate; prints the registers and SRAMs behind each gate and the clock pin power it saves
       (``make gate-estimate``)

Each is seen to fail on a small bad input (``tests/cases/`` and the ``test_*.py`` files beside the
scripts), and each fails when its input is missing or cannot be read.

Release 1.2
-----------

Release 1.2's bench was release 1.1's with ``eco/tb.patch``, in the patched copy that ``make eco-src``
built, and it was written from the interface apart from the RTL patch, without its source. Since
release 1.3 it is ``tb/dupion_bre_tb.sv`` itself (section "Release 1.3 fold"). It keeps
the eight runs and adds two, within the bench's limit of twelve:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it adds
   * - ``test=ahb``
     - IRQ_ENABLE bits 1 and 0 read back; SAT_INFO resets to 0; a write to 0x020 gets OKAY and changes
       nothing; 0x024 to 0x0FC still get ERROR; after a START with random tables SAT_INFO agrees with
       the STATUS flags; with a flag set, ``irq`` stays low until IRQ_ENABLE.SAT is set and falls when
       it is cleared; SAT_INFO reads 0 after the main reset
   * - ``test=saturation``
     - case ``sat_pivot_first``: eight preparations, each started one ``hclk`` later and ended by
       ``rst_n``, read SAT_INFO and STATUS back to back around the cycle the first flag sets, and the
       ``irq`` edge dates the flag; the pivot flag alone raises ``irq``; ``irq`` with DONE and SAT
       together as IRQ_ENABLE steps through 0, 1, 3 and back, and with a W1C of DONE; both fields keep
       their first subband over the saturations of subband 3; START clears them; ``hresetn`` alone in
       mid-refinement with the flags set, and a read of SAT_INFO in the first cycle after it; case
       ``sat_coef_first`` begins a set while the estimate stream is idle with a stale written count
   * - ``test=sat_reset``
     - the same preparation sweep on ``sat_coef_first``; ``rst_n`` alone in mid-refinement with both
       flags set, and SAT_INFO and STATUS read in the first ``hclk`` cycle after it; a full measurement
       with SAT masked, where ``irq`` comes with DONE alone

The two cases come from the model (``tests/cases/sat_pivot_first`` and ``sat_coef_first``, written
by ``model/make_cases.py``; up to release 1.2 they were in ``eco/cases/``). In ``sat_pivot_first`` the pivot saturates in subbands 1 and 3 and the
coefficients clamp in 2 and 3 (SAT_INFO 0x8001), in ``sat_coef_first`` the other way round (0x4002),
so a field that takes a later subband, or the other kind's, fails.

The bench cannot place a read exactly in the cycle in which a flag sets, because the cycle in which
the crossing performs a read is not visible at the ports: the sweep gave reads on both sides of the
flag's cycle, and each is accepted either way. Nor can it see a field that lags its flag by a few
cycles, since two reads are at least five ``hclk`` cycles apart. In release 1.2 a saturation in the
same cycle as a W1C of DONE was not tried; ``test=sat_access`` and ``make sat-same-cycle`` (below) try
it and the read in the flag's cycle. A saturation in the cycle of START cannot happen in operation and
is not tried. Only the first flag's timing is held to ``irq``; the second flag is held only to the
reads around it. These are listed weaknesses.

On the patched RTL, release 1.2's ``make eco-trace-compare`` ran the locked bench of release 1.1 on release 1.1's
RTL and on the patched copy and compares every port in every cycle (run r25). Seven runs are alike in
every cycle of both clocks. In ``ahb`` two kinds of transfer differ, both by the change:

* reads of IRQ_ENABLE, in bit 1 of the read data alone (23 ``hclk`` cycles): the locked bench writes
  the register with bit 1 set, which release 1.1 dropped and release 1.2 keeps;
* transfers to 0x020, which the bench's unmapped-address sweep writes and reads: release 1.1 answered
  ERROR in two cycles, release 1.2 answers OKAY through the register crossing in eight (a read gives
  SAT_INFO, 0 there, and a write is ignored).

The run is alike in every cycle up to the sweep's first transfer to 0x020 (``hclk`` cycle 1,355 of
18,841, and the first 3,598 ``clk`` cycles), and there the comparison of that run ends: every later
transfer of the bench comes five or six cycles later for each such transfer, and the bench then draws
its random stimulus (LLR words, idle bus values) in another order, so the two runs no longer see the
same inputs. The bench's own checks on the patched RTL fail on exactly five checks there, all of the
two kinds above (three IRQ_ENABLE read-backs, the write and the read of 0x020); the comparison allows
no other failed check.

A second comparison covers the rest of ``ahb`` (run r27). It takes the patched RTL with release 1.1's
AHB slave, whose map still ends below 0x020, so that the only difference from the patched RTL is the
slave's address bound, and the sweep keeps release 1.1's timeline. All eight runs are then alike with
release 1.1's RTL in every cycle of both clocks, ``ahb`` to its end (50,055 ``clk`` and 18,841 ``hclk``
cycles), but for 47 ``hclk`` cycles in which the read data show IRQ_ENABLE bit 1: the reads of
IRQ_ENABLE, the data that the crossing returns for a write to it, and the bus holding those data
through the next wait states. So the register block, the sequencer, the interrupt and the crossing of
release 1.2 change nothing else at the ports on the locked bench; what the two comparisons together
leave unshown is the patched slave after the sweep's first transfer to 0x020, whose change is the one
address bound (``haddr < 12'h024``). The comparison script's own tests include a transfer that
changes length with and without its explanation, a difference before it, and masked read data on
reads, on a write's response and on held data (``scripts/test_compare_traces.py``).

Sign-off's mutants on the ECO configuration caught 29 of 30 and 17 of 20 in control logic, with
coverage of 99.76% of lines and 99.25% of branches (ten runs). The ``set_begin`` survivor of release
1.1 is caught by ``saturation``. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no run of the bench catches it
   * - ``bre_sequencer.sv:438``, G_GRAM case match stuck at 1; ``bre_sequencer.sv:1092``,
       ``prep_any`` stuck at 1; ``bre_rsqrt.sv:100``, ``valid_q`` stuck at 1
     - as for release 1.1 above
   * - ``bre_sequencer.sv:1063``, bit 0 of the ``ACT_T`` constant in ``sat_hit``
     - It changes which Cholesky-step clamps count as a coefficient saturation. In 1,500 random
       subbands of the model at LAMBDA = 64, a counted Cholesky-step clamp never came without a Gram
       clamp of the same subband, which comes first and sets COEF_SAT and SAT_INFO alike. This was
       judged from the mutant's text and the model, not by a proof.

Accesses in the flag's cycle
----------------------------

The run ``test=sat_access``, added after release 1.2, tries two rows of the saturation table of the
interface (section "Saturation report"): a W1C of DONE and a read of STATUS or SAT_INFO performed in
the cycle in which a flag sets. Each of the two cases is dated once by the read sweep of
``saturation``. Then a W1C of DONE, a STATUS read and a SAT_INFO read are each repeated back to back
around the dated flag in 21 preparations, at seven ``hclk`` offsets from START and with START held
back by zero to two more ``hclk`` cycles, which moves the crossing's phase against ``clk``. Every
preparation ends with the flag set, DONE clear, the field at its subband and ``irq`` high, and the
reads of the sweep are held to the ``irq`` edge as in ``saturation``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``test=sat_access``
     - cases ``sat_pivot_first`` and ``sat_coef_first``: W1C writes of DONE, STATUS reads and SAT_INFO
       reads around the first flag, each in 21 preparations; after each, STATUS shows BUSY and the flag
       with DONE clear, SAT_INFO its subband and ``irq`` is high; reads never lose a flag they have shown

The ports cannot show which access met the flag, and sign-off does not let the bench reach inside
the block. So ``make sat-same-cycle`` repeats the run with a monitor bound into the register block.
When a W1C of DONE is performed in the flag's cycle, the next cycle must have DONE clear, the flag
set and its field at the subband. When a read is performed in that cycle, it must return the state
before, and the next read of either register must return the flag and the field. The run fails
unless each of the three accesses met a flag at least once. On the working tree 3 writes, 6 STATUS
reads and 6 SAT_INFO reads met one, on PIVOT_SAT in ``sat_pivot_first`` and on COEF_SAT in
``sat_coef_first``.

The monitor was seen to fail on copies of the RTL in the build folder where a W1C of DONE in the
flag's cycle lost the flag, where a read in that cycle returned the new state, and where a read in
that cycle kept the flag from setting. The bench alone passed the second of these, since its reads
may fall on either side of the flag. Bound into ``saturation`` and ``sat_reset``, whose sweeps never
met the flag's cycle, the monitor failed for want of a hit.

DONE is always clear when a flag sets, because START clears it and the preparation runs only while
BUSY is set, so the W1C row is seen only as DONE staying clear. A saturation in the same cycle as
START is still not tried. The sweep's hits rest on the crossing's timing in this RTL: a change of
that timing may move every access off the flag's cycle, and then ``make sat-same-cycle`` fails while
the bench run still passes.

Release 1.3 fold
----------------

Release 1.3 takes release 1.2's patches into the sources (commit 7a07567). Before any other change,
these ran on that commit (run r29):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - proof
     - result
   * - ``rtl/`` against release 1.2's patched copy
     - identical, file for file
   * - synthesized netlists of both
     - identical
   * - equivalence checker, release 1.2's patched RTL against the folded netlist
     - equal at every output and SRAM pin (1,943 points), registers free
   * - equivalence checker, release 1.2's netlist against the folded one
     - equal, register by register
   * - ``make trace-compare``, reference release 1.2 (fce21f4 with ``eco/rtl.patch``)
     - all ten bench runs alike at every port in every ``clk`` and ``hclk`` cycle
   * - sign-off mutants and coverage
     - 29 of 30 and 17 of 20 caught, lines 99.755%, branches 99.247%, as in release 1.2

The bench after the fold is release 1.2's patched bench but for the cases' folder: ``load_case`` reads
every case from ``tests/cases/``, and ``sat_info.hex``, which the generator now writes for every case,
is read for every case, so the special case for ``eco/cases/`` goes (the whole diff is in run r29's
record). Its runs, the check of SAT_INFO included, are unchanged.

The later RTL change of release 1.3, which takes the clock gates out of their cascades, keeps every
cycle: ``make trace-compare`` against release 1.2 is alike in all eleven runs (``sat_access``
included), and ``make rtl-equiv`` proves release 1.2's netlist equal to the new one with the
registers free (settled mode), since the moved gates have no partner by name. On a copy with one
fault (the round stage's gate given the result stage's enable) ``make rtl-equiv`` stopped undecided
with exit 2, naming ``g_lane[2].u_lane.round_shift[0]``, and ``make trace-compare`` failed in every
run from the first estimate beat (run r30). Mutants and coverage after that change are as after the
fold: 29 of 30, 17 of 20, 99.755% and 99.247% (run r30).


Release 1.4 speed grade
-----------------------

Release 1.4 changes neither the RTL nor the bench nor the SRAM models, which are locked for it, so the
function is release 1.3's. What changed is the netlist (synthesis at 833 ps, SLVT cells from setup
repair), and sign-off checks that netlist as before at both levels: every bench run passes on the
synthesized and the routed netlist from three random starts and from all ones, and the routed
netlist is proved equal to the RTL (runs r35 and r38). Mutants and coverage are release 1.3's: 29 of 30 and 17
of 20 caught, lines 99.755%, branches 99.247%. ``make trace-compare`` still finds every port alike in
all eleven runs against release 1.2's patched RTL, since the RTL did not change.

The scan flush models SLVT cells by the RVT cells' models, as it already did for LVT, and flushes all
16 chains of the routed netlist with its SLVT cells. The grade's workload runs with the bench's clock
at 833 ps (``+period_ns=0.833`` ahead of the one that sign-off appends), so its activity and power are
those of the faster clock; its refinement figure reads 46,178 cycles, one more than at 941 ps,
because the bench counts to the interrupt's rise on the ``hclk`` side.

Release 1.5 four-lane derivative
--------------------------------

The lane count now comes from the macro ``BRE_LANES`` (3 unless the design file defines it), so the
three-lane RTL is the same logic: its synthesized netlist is byte-identical to release 1.4's, ``make
rtl-equiv`` proved the two equal (``REF_COMMIT`` 2409e21, settled mode), and ``make trace-compare``
found every port alike in all eleven runs against release 1.4's RTL. The bench and the SRAM models
are locked and unchanged; the bench reads ``LANES`` from the register and holds the refinement to
144,000 / ``LANES`` cycles.

The derivative (``designs/dupion_bre_l4.json``) runs the same eleven runs. Its workload reads
``FIGURE lanes 4`` and ``FIGURE refine_cycles 33674`` (limit 36,000). ``make rtl-equiv PART=l4``
synthesized release 1.4's RTL with its localparam set to four: the netlist is byte-identical to the
derivative's and proved equal, and ``make trace-compare PART=l4`` found all eleven runs alike at the
ports against that reference. Sign-off's mutants at four lanes catch 29 of 30 and 17 of 20, as at
three lanes. Lines reach 99.264% and branches 97.921%, against 99.755% and 99.247% at three lanes,
because eight lines cannot run with four lanes and the bench can't reach them: the clamp of a partial
last group (``bre_sequencer.sv`` line 205; 64 tones divide into groups of four), the preparation's
second round (lines 267 to 269; with four lanes one round covers the eight elements) and its wait
state ``G_HOLD`` (lines 516 and 517; every step is then a pivot step). The other four uncovered lines
are the three-lane block's. Every own check runs for the derivative as for the block (``make signoff
PART=l4``): the scan flush of its 16 chains (up to 1,041 flops), the four-state reset, the gate duty
run with all 19 SRAMs, the saturation monitor run, LLR stages, fetch, SLVT, the bus plan, port skew,
the LLR span and the clock tree.


Release 1.6 spare cells
-----------------------

Release 1.6 keeps release 1.5's RTL and bench, and both parts' synthesized netlists are release 1.5's
byte for byte. ``make rtl-equiv`` and ``make trace-compare`` take release 1.5 (320150b) as their
reference from this release on: both netlists came out identical and proved equal, and all eleven
runs were alike at the ports in both parts (run r45). The four-lane reference gets the part's
``BRE_LANES`` definition in its file list, as release 1.5's package takes the lane count from it.

The spares add registers and gates to the final netlist that the RTL does not have. What each check
of the function does with them:

* sign-off's equivalence check compares the final netlist with the synthesized one register by
  register; the spare flops have a tied ``D`` and no load, and it passed (run r45, and every level of
  run r49), as did the rtl check against the RTL;
* the structure check passed: tied inputs and open outputs are no unread input, constant output or
  badly driven net in its sense;
* gate-level simulation of the final netlist, spares included, is sign-off's gatesim, run at every
  level of the release;
* the scan flush check (``make check-scan-flush``) and CI's floorplan check leave the tied spare flops
  out of their chain counts and fail on a spare flop that is untied or on a chain (bad cases
  ``tests/cases/scan_flush_bad/spare_untied.v`` and the spare flop of ``tests/cases/floorplan_bad``);
  both failed on the first layouts before that, on the 64 extra scan flops;
* mutants and coverage run on the RTL and are release 1.5's (three lanes 29 of 30, 17 of 20,
  99.755% of lines; four lanes the same counts, 99.264%).

The spare check itself (``scripts/check_spares.py``) and the fit (``scripts/spare_fit.py``) pass their
good cases and fail every bad one in ``make test-checks`` (17 and 7 bad cases: a missing, moved,
turned, resized or stray spare, one in a keep-out box or beyond its module's reach, an input on a
functional net or on another module's tie, a flop clocked from a gate or from the wrong clock, a
loaded output, a register too far away, unreadable inputs; a patch with too many flops, a kind that
no spare has, a clock that no module has, and unreadable inputs).

Release 1.7 metal-only change
-----------------------------

The write-1-to-clear of PIVOT_SAT and COEF_SAT is verified on the patched copy of the sources that
``make eco-src`` writes (``eco/*.patch``), at the ECO sign-off levels and by the ``eco-`` own checks
of ``make signoff-eco``:

* The bench's run ``test=sat_clear`` (``eco/tb.patch``) goes through the ports: each flag cleared
  alone, both, and with DONE in one write; writes of 0; a cleared field reading 0 while the other keeps
  its value; a later saturation setting the flag again with its own subband; ``irq`` falling two
  ``hclk`` cycles after the clear's transfer and rising on the next saturation; each reset alone in
  mid-traffic, with an access in the first cycle after it ends. It also makes the existing runs that
  wrote 1 to those bits (``degenerate``, the saturation run's interrupt step) expect or avoid the
  clear.
* The register block's own bench (``tests/eco/regs_tb.sv``, ``make eco-unit-bench``) drives the
  block on exact ``clk`` cycles for what the crossing's jitter keeps the top-level bench from placing:
  a saturation in the cycle of its own flag's clear, one cycle before and after it, the clear of the
  other flag, START with a saturation, DONE's report in the cycle of its clear, ``irq_main``'s
  timing, and reads with stale write data. It fails on release 1.6's RTL (40 checks in 10 of its 14
  tests).
* ``make eco-mutants`` applies each mutant of ``eco/mutants.txt`` (the bit index of each clear and
  of each capture, the same-cycle capture of each band, which of set and clear wins for each flag, a
  clear on a read) and runs both benches; all ten are killed in run r52. Four more that the design
  review found (E14) survive and are open.
* ``make eco-coverage`` finds none of the eight changed lines of ``eco/rtl.patch`` in the ECO
  level's list of unreached lines.
* ``make trace-compare`` at the ECO levels compares the patched RTL with release 1.6's on the patched
  bench's runs that write no 1 to STATUS bits 2 and 3 while a flag may be set (nine runs): alike in
  run r52.
* Sign-off's equivalence compares the ECO netlist with the patched RTL's synthesis, its rtl check
  with the patched RTL, and its gate simulation runs the final ECO netlist.
* ``scripts/test_eco_checks.py`` and ``scripts/test_check_spares_eco.py`` (``make test-checks``) show
  the coverage, mutant, start-layout, DEF comparison, net query and ECO spare checks failing on bad
  inputs.

Release 1.8
-----------

The bench of release 1.8 holds every earlier check and adds three tests, chained behind related runs
because sign-off takes at most twelve bench runs: ``reset_sweep`` after ``main_reset``,
``back_to_back`` after ``ahb`` and ``fullscale`` after ``degenerate`` (table above). Each was seen to fail
on the RTL before its repair and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - test
     - on the RTL before the repair
   * - ``reset_sweep``
     - release 1.7's crossing performed a write answered ERROR after the reset in 14 tries, for
       example "write of 0x00000001 to CONTROL, taken 0.636 ns from the end of the reset, got ERROR, and
       STATUS reads 0x00000001 afterwards"
   * - ``back_to_back``
     - 53 of 924 transfers at 941 ps took nine wait states ("write of 0x9ab45b86 to AMAT entry 231,
       back to back: OKAY after 9 wait states, expected 4 to 8")
   * - ``fullscale``
     - NOISE read 0x2d395835 where the model gives 0x31195835, 62 x 2^31 short, and BEST and SINR
       differed

The sweep of ``reset_sweep`` with BUSY set (a refused write, a read and a refused table read against
a four-cycle ``rst_n``, 137 offsets each) was added after sign-off's mutant check let through the
crossing's answer capture inverted, in trial t2 (run r55): that mutant turns a refused transfer
answered just before the reset into OKAY, and the sweep fails it ("read of AMAT entry 5 with BUSY set:
got OKAY with 0x00000001, expected ERROR"). In the release run the survivors at both part sizes are
the four of the table above.

Coverage of the crossing. Lines 134 and 135 of ``rtl/bre_cdc_handshake.sv`` are the state machine's
default, which no state reaches. The ``else`` of line 123 (a transfer waiting with ``armed`` seen while
the last request is still being answered) is reached only after an ``hresetn`` that cuts a transfer
off, and no bench run makes that wait: ``reset_sweep``'s ``hresetn`` tries always found the answer back
by the first transfer. The wait was exercised only in a directed simulation outside the bench, during
the RTL's development, and stays a gap of the bench. The simulator does not model metastability, so
the sweeps take each synchronizer change at the next edge.
