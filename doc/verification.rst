Dupion-BRE verification
=======================

The block is verified against the reference model in ``model/``, which is written from the
specification and computes every result bit for bit. The model writes the bench cases into
``tests/cases/``, and the self-checking testbench ``tb/dupion_bre_tb.sv`` drives the block only through
its ports and compares every estimate beat and every report register with them. The testbench was
written from the specification by an engineer who did not write the RTL.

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
   * - ``test=degenerate``
     - a zero AMAT column, LAMBDA = 64 and all-zero data: PIVOT_SAT, SINR over one LSB, best four 0 to 3
   * - ``test=stalls``
     - random gaps on ``fft_valid`` and random ``est_ready`` low phases, then ``est_ready`` held low from
       mid-set through the next measurement: both sets arrive whole and in order
   * - ``test=main_reset``
     - ``rst_n`` alone in mid-resource and in mid-tone; ERROR while the main side is not released; the
       four-cycle reset with a write waiting in the crossing; a full correct measurement afterwards
   * - ``test=ahb_reset``
     - ``hresetn`` alone in mid-traffic while the engine completes; a write and a read in the first
       ``hclk`` cycle after it
   * - ``test=ahb``
     - every register, reset values, W1C, ERROR cases, read-only writes, table write and read-back
       including a rewritten word, accesses during BUSY, ``irq``
   * - ``test=llr``
     - ``llr_out`` equals ``llr_in`` of three cycles earlier with new data every cycle, across both
       resets (also checked in the background of every run)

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
   * - ``tests/trace/sram_edges.sv``
     - in the workload run of ``make gate-duty``, every SRAM's clock edges equal its accesses, so a
       gate held open in front of a macro fails
   * - ``scripts/gate_estimate.py``
     - every clock gate of the synthesized netlist has a duty from the workload run and every duty
       its gate; prints the registers and SRAMs behind each gate and the clock pin power it saves
       (``make gate-estimate``)

Each is seen to fail on a small bad input (``tests/cases/`` and the ``test_*.py`` files beside the
scripts), and each fails when its input is missing or cannot be read.
