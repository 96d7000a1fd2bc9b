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
     - After any reset the ``clk`` side of the crossing accepts a request only after it has seen the request
       line low, and AHB gets ERROR until then.
     - bench ``test=main_reset`` (four-cycle reset with a waiting write)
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
