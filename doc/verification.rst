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

Sign-off's mutant check draws its mutants from the RTL. The last run caught enough of them to pass
both bars, and three survived:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no test at the ports catches it
   * - ``bre_sequencer.sv:437``, the case match for G_GRAM stuck at 1 in ``slot_gen``
     - It only feeds the shift and tag fields of empty slots (valid low). Everything that reads
       them is gated by the valid bit.
   * - ``bre_rsqrt.sv:80``, ``valid_q[s] <= valid_q[s-1]`` stuck at 1
     - It only changes stage 6 during a reset, which then copies stage 5; stage 5 is already clear
       from the second reset cycle, and a reset lasts at least four cycles.
   * - ``bre_cdc_handshake.sv:221``, ``bus_done`` stuck at 1 in ``active && bus_done``
     - The answer registers reload on every cycle of an access instead of once; the last load is
       the same, and the ``hclk`` side reads them only after the acknowledge.

These were judged by simulation, not by proof: a copy of the bench folded every output port into a
signature at every clock edge, and for the eight runs and a further random run of about 5,000
transfers with resets the signatures were equal with and without each mutant. They are a known
weakness of the bench: a test that could tell them apart would have to use resets shorter than the
specification allows.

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
       of a reference commit and on the working tree's (``make trace-compare``)
   * - ``scripts/gate_estimate.py``
     - every clock gate of the synthesized netlist has a duty from the workload run and every duty
       its gate; prints the registers and SRAMs behind each gate and the clock pin power it saves
       (``make gate-estimate``)

Each is seen to fail on a small bad input (``tests/cases/`` and the ``test_*.py`` files beside the
scripts), and each fails when its input is missing or cannot be read.
