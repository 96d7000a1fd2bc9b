r02: mutant check fails with no mutant on
=========================================

The first ``signoff run --only mutants`` stopped before drawing any mutant:

::

    ERROR mutants      0 of 1 items passed, 42 s
        error run: with no mutant on, run test=workload of dupion_bre_tb does not pass on the RTL
        as Yosys reads it: BENCH FAIL at 28383.147 ns: estimate beat 34 (tone 17, h0-h3) of the
        workload set: expected fd30fe38ffc001010052fffe01f300e6, got 01c8fd30feffffc000020052ff1a01f3

The bench passed on the RTL in the simulator, so the two readings of the RTL differed. The wrong
estimates were whole tones rotated by +j or -j, which is what a wrong reference symbol gives.

Diagnosis. The RTL was read with Yosys's SystemVerilog front end keeping the hierarchy, and each
unit of that reading was replaced in turn by its original source, with the workload run after each
swap. Swapping in the original correlator, lane, sequencer, measurement bank, estimate writer or
estimate stream left the failure. Swapping in the original ``bre_regs`` removed it. There, REFSEQ was
written through ``refseq[32 * refseq_index +: 32]``, which that front end elaborated wrongly.

Fix. ``bre_regs`` writes REFSEQ through a loop over the 16 words and reads it through a word array.

.. list-table::
   :header-rows: 1

   * - run
     - workload, RTL
     - workload, Yosys reading
     - mutants
   * - before
     - pass
     - fail at beat 34
     - error
   * - after
     - pass
     - pass
     - pass, 2 of 2 items, 3 survivors

The three survivors are listed in ``doc/verification.rst`` with the reason none of them shows at the
ports.
