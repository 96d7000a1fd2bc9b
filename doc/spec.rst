Dupion-BRE specification
========================

Dupion-BRE is the beam-refinement and channel-reconstruction engine of a 5G mmWave handset modem.
The modem carries two of them, one for each antenna module. Firmware steps the module's eight-element
array through twelve known phase-shifter settings while the base station sends repeated reference-signal
resources. The block correlates the FFT output of those resources against the known reference sequence,
and then reconstructs for every tone the eight-element channel vector by regularized least squares. From
the channel it forms 32 virtual beams, and it reports their power, their SINR against the measured noise
floor, and the best four. The channel estimates leave on a stream to the rest of the receiver.

The block also carries the modem's 264-bit demapper-to-decoder LLR bus from its west edge to its east
edge through three pipeline stages, because the bus has to cross the block's slot in the floorplan.

It is one flat block in ASAP7 with 19 SRAM macros, clocked at 1.0625 GHz (941 ps). The ports, the
streams and the registers are given in the interface document (Dupion-BRE interface). This document
gives the function, the arithmetic, the schedule, the clocking and the physical plan.

Operation
---------

A measurement goes like this:

1. Firmware writes the measurement matrix (AMAT), the beam codebook (CODE), the reference sequence
   (REFSEQ) and CONFIG (repetitions R and the regularization LAMBDA), and sets START.
2. The block prepares the regularized Gram matrix of each of the four subbands and its Cholesky factor
   from AMAT while the measurement runs.
3. The correlator takes 12 R resources from the FFT stream: R repetitions of each setting in turn. It strips
   the reference symbols and adds the repetitions of setting s into measurement bank s.
4. After the last beat the lanes run the refinement over the 256 tones. The estimates stream out as they
   are written, and the synthesis unit accumulates the noise floor and the beam powers.
5. The synthesis unit computes the SINR of each beam and the best four. STATUS.DONE sets, BUSY
   clears, and ``irq`` rises if enabled.

A refinement with four lanes finishes within 36,000 cycles of the last measurement beat, with
``est_ready`` held high. With L lanes the limit is 144,000 / L cycles. The design works for 3 to 5
lanes, and the block is built with ``LANES`` = 3 (``rtl/bre_pkg.sv``), the count that comes nearest
the planned 50,000 cells (run r01 in ``runs/``).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``bre_llr_pipe``
     - three 264-bit stages of the LLR bus, no reset, no enable
   * - ``bre_correlator``
     - FFT input registers, framing, reference strip, repetition scaling, read-modify-write into the banks
   * - ``bre_meas_bank`` (x12)
     - measurement SRAM, port mux between correlator and fetch, address and read stations
   * - ``bre_sequencer``
     - preparation and tone programs, coefficient SRAMs (AMAT, CHOL, CODE) and their fetch, table port
   * - ``bre_lane`` (x LANES)
     - complex multiply-accumulate lane with two tone contexts
   * - ``bre_rsqrt``
     - pipelined reciprocal square root, one result a cycle
   * - ``bre_power``
     - squares of residuals and beam outputs
   * - ``bre_synthesis``
     - noise and beam accumulators, SINR division, best four, report registers
   * - ``bre_est_writer``, ``bre_est_stream``
     - writes of the estimates into EST0 to EST3, and the 128-bit output stream
   * - ``bre_ahb_slave``, ``bre_regs``
     - AHB-Lite slave in the ``hclk`` domain, registers and table port in the ``clk`` domain
   * - ``bre_cdc_handshake``, ``bre_sync``, ``bre_reset_sync``, ``bre_clock_gate``
     - crossing, synchronizers, reset synchronizer and clock-gate wrapper

Correlator
----------

Each tone x = I + jQ is multiplied by the conjugate of its reference symbol s = a + jb (a, b = +1 or -1).
That needs no multiplier::

    re = a I + b Q
    im = a Q - b I

The results are 17-bit. Each is then shifted right by n = REP_LOG2 bits with rounding (add 2^(n-1) first
when n > 0), so that the sum of R full-scale repetitions still fits 17 bits. The first repetition of a setting
writes the scaled value into the bank word of its tone, and later ones add to it, saturating each of I and Q
at -65,536 and 65,535. A beat is handled in four cycles, two reads and two writes of the single-port bank.

For example, with R = 2 and symbol 1 + j, the tone I = Q = 20,000 gives re = 40,000 and im = 0. Each
repetition is scaled to 20,000, and the two add up to 40,000 without clipping.

A bank word is ``{Q[16:0], I[16:0]}``. The lanes use bits 16:1 of each as their 16-bit operand y[s].

Preparation
-----------

For each subband b (tones 64b to 64b+63), with A the 12 x 8 block of AMAT for b::

    G = A^H A + LAMBDA I = L L^H

The factor is stored pre-scaled in CHOL, 64 complex entries a subband: R_i = 1/L_ii, the forward rows
F_ij = L_ij / L_ii (j < i) and the backward rows B_ij = conj(L_ji) / L_ii (j > i). A solve row then starts
with R_i times its own input and ends on the product with the newest result, so the solves never wait for
a division. The preparation runs on the lanes, while the measurement is being accumulated:

* Gram. Each tone context of each lane takes one column i of A into its operand slots (through the read
  stations of the measurement banks) and runs the projection program on it, which leaves column i of
  A^H A in its vector slots.
* Cholesky. Step j (j = 0 to 7) computes in every context t_ji = G_ji - sum over k < j of conj(U_kj) U_ki,
  where U = L^H and the U_kj of earlier steps are broadcast from a scratch area of AMAT. The pivot
  d_j = t_jj + LAMBDA goes through the reciprocal square root, and every context scales its t_ji by
  r_j = 1/sqrt(d_j) to get U_ji.
* Pre-scaling. R_i = r_i, F_ij = conj(r_i U_ji) and B_ij = r_i U_ij are written to CHOL.

With three lanes there are six contexts for eight columns, so columns 6 and 7 take a second round. The
preparation took 4,165 cycles with three lanes and 2,893 with four or five in a simulation of the
sequencer with the real lanes, less than the 6,144 cycles of the shortest measurement (R = 1 at one beat in four cycles), so it never delays the refinement.

Refinement
----------

The lanes work in lock step. One coefficient (AMAT, CHOL or CODE entry) is read a cycle and broadcast to
every lane, and each lane multiplies it by one of its own operands. A lane holds two tone contexts; each
has the 12 measurements y[0..11] of its tone and one vector v[0..7] that holds z, then w, then h in place.
A tone group is one tone a lane, and a pass is two groups, one a context. The contexts alternate every
cycle, so a result is needed again at the earliest four cycles after it was issued, which is the lane's
latency.

For each tone, in each context:

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 10

   * - phase
     - operation
     - cycles
     - shift
   * - projection
     - z_i = sum over k of conj(A_ki) y_k
     - 96
     - 16
   * - forward solve
     - w_i = R_i z_i - sum over j < i of F_ij w_j
     - 36
     - 10
   * - gap
     - one empty slot, because backward row 7 needs w_7
     - 1
     -
   * - backward solve
     - h_i = R_i w_i - sum over j > i of B_ij h_j, i from 7 down to 0
     - 36
     - 10
   * - residual
     - r_k = y_k - sum over i of A_ki h_i, sent to the power unit
     - 96
     - 12
   * - beams
     - b_j = sum over i of conj(C_ji) h_i, j = 0..31, sent to the power unit
     - 256
     - 14
   * - total
     -
     - 521
     -

The measurements of the next groups are loaded into the operand slots during the beam phase, when only
the vector slots are read. The power unit squares the residuals and beam outputs, so the squares cost no
lane cycles. The synthesis unit accumulates the noise floor N over all residuals of the 256 tones and
each beam's power P_j over the tones. Then::

    SINR_j = min(65535, floor(P_j * 256 / max(N, 1)))

is computed by two sequential dividers, and the best four beams are kept in a sorted list in which a beam
replaces an entry only when its SINR is strictly greater, so ties go to the lower beam index.

Groups never cross a subband. Subband b has ceil(64/L) groups of L consecutive tones; in the last group
of a subband some lanes may have no tone, and their results are dropped. Both contexts of a pass may
belong to different subbands, since each context fetches its own coefficients on its own cycles.

The estimate writer takes h from lane l's operand reads during beam l (which read h_0 to h_7 in order) and
writes two elements a word into EST0 to EST3. Since only one lane is written during each beam, the
single-port EST banks never see two writes in a cycle.

Arithmetic
----------

Every lane result is formed the same way. A lane multiplies 16-bit complex operands exactly (four 16 x 16
products), adds or subtracts the product into a 40-bit accumulator, and at the end of an output rounds and
saturates::

    out = sat16((acc + 2^(S-1)) >> S)      (arithmetic shift, each of I and Q)

with S the shift of the phase above (Gram 18, Cholesky and pre-scaling 10). sat16 clamps to -32,768 and
32,767. The residual's accumulator starts at y_k shifted left by 12. No accumulator can overflow: the
largest sum is twelve products of 2^30.5, below 2^35.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - format
     - range
   * - FFT tones, measurements y, z, w, h, residuals, beams
     - 16-bit integer
     - full scale 32,767
   * - bank words
     - 17-bit integer
     - saturating
   * - AMAT, CODE entries
     - Q1.14
     - +-2.0
   * - Gram entries, U, R_i, F_ij, B_ij, LAMBDA
     - Q5.10
     - +-32.0
   * - pivot d_j
     - 17-bit, Q5.10
     - 
   * - noise N, beam powers P_j
     - 44-bit and 40-bit unsigned
     - exact

The reciprocal square root returns r = floor(sqrt(floor(2^30 / d))), which equals floor(2^15 / sqrt(d)),
so r is 1/sqrt(d) in Q5.10 when d is in Q5.10. It is pipelined, with two divide steps or one root step a stage, 14 stages in all,
and takes one pivot a cycle.

LAMBDA must be at least 64 (1/16). Then R_i is at most 4.0, and with AMAT entries of modulus up to
sqrt(2), \|F_ij\| and \|B_ij\| stay below sqrt((24 + LAMBDA)/LAMBDA) = 19.6, inside Q5.10. A pivot at or below
64 (which with a legal LAMBDA only a lost column gives) saturates r at 4096 and sets STATUS.PIVOT_SAT.
A clamp of a Gram entry, of t_ji with i >= j, of U_ji with i > j, or of a stored F or B entry (the
conjugation of F included) sets STATUS.COEF_SAT, and other lane results of the preparation do not.
For example, two elements with equal phases in all twelve settings and LAMBDA = 64 give
G_00 = G_11 = 12 + 1/16 and G_10 = 12, so L_11^2 is about 2 LAMBDA and F_10 is about
12 / sqrt(12.06 x 0.125) = 9.8, which fits.

Schedule and cycle budget
-------------------------

A pass takes 2 x 521 = 1,042 cycles. The passes for L lanes and the limit:

.. list-table::
   :header-rows: 1

   * - LANES
     - groups
     - passes
     - pass cycles
     - limit
     - margin for fill, drain and the report
   * - 3
     - 88
     - 44
     - 45,848
     - 48,000
     - 2,152
   * - 4
     - 64
     - 32
     - 33,344
     - 36,000
     - 2,656
   * - 5
     - 52
     - 26
     - 27,092
     - 28,800
     - 1,708

Fill takes the first y loads (2L cycles), the four-cycle fetch and the lane latency, about 20 cycles. The
drain is the last results through the power unit and the accumulators, about 10 cycles. The report takes
two dividers of 17 cycles for 16 beams each, about 300 cycles, and ``irq`` is then synchronized into
``hclk`` in about 8 ``clk`` cycles. ``model/schedule.py`` counts this for each LANES, and the testbench's
workload run measures it (``FIGURE refine_cycles``).

Memories
--------

All memories are single-port ASAP7 SRAM macros clocked by ``clk``. While ``scan_en`` is high every chip
enable is held low.

.. list-table::
   :header-rows: 1
   :widths: 20 8 20 52

   * - macro
     - count
     - names
     - contents
   * - ``fakeram7_256x34``
     - 12
     - MEAS0 to MEAS11
     - accumulated measurements of setting s, word t = tone t
   * - ``fakeram_256x64``
     - 1
     - AMAT
     - words 0-191: A, two entries a word; words 192-255: preparation scratch
   * - ``fakeram_256x64``
     - 4
     - EST0 to EST3
     - EST e word t = {h_2e+1, h_2e} of tone t
   * - ``fakeram7_128x64``
     - 1
     - CHOL
     - 32 words a subband, two pre-scaled entries a word
   * - ``fakeram7_128x64``
     - 1
     - CODE
     - 32 beams x 8 elements, two entries a word

CHOL entry e of a subband is at word 32b + e/2 (even e in the low half). The forward entry (i, j), j <= i,
is e = i(i+1)/2 + j, where j = i holds R_i. The backward entry (i, j), i < j, is e = 36 + 7i - i(i-1)/2 +
(j - i - 1).

The shipped simulation models of the 256-word macros OR each write into the old word, and the 128-word
macro ships none, so the project keeps its own overwrite models in ``tb/models/`` and names them in the
sign-off configuration.

Operand fetch
~~~~~~~~~~~~~

A fetch takes exactly four cycles from the sequencer's address register to a lane's operand register:
address station, SRAM, read station, operand register. Each hop is one cycle of wire and logic. The
address stations stand beside their macros, while placement pulls the read stations 40 to 60 um toward
the lanes, so the SRAM's read data carries the longer wire (about 140 um from the farthest macro pin,
design review L6). The triangular solves are recurrences that run on this
fetch, so the distance from the lanes to the farthest bank can't be pipelined away. It is closed by the
floorplan (below). Assertions in the sequencer check the alignment in simulation.

Clocks, resets and test
-----------------------

``clk`` drives one tree for every register, every clock gate and all 19 SRAM clock pins. ``hclk`` drives
only the AHB slave and the ``hclk`` side of the crossings. The two are asynchronous.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - AHB transfer request (``req``), ``hclk`` to ``clk``
     - two-flop synchronizer on a toggle; address, write flag and data held in registers without reset
       from the toggle until the acknowledge matches
   * - acknowledge (``ack``), read data, error flag, ``clk`` to ``hclk``
     - two-flop synchronizer on a toggle; read data and error flag held until the next transfer is answered
   * - main side armed (``armed``), ``clk`` to ``hclk``
     - two-flop synchronizer
   * - ``hclk`` side closed (``closed``), ``hclk`` to ``clk``
     - two-flop synchronizer
   * - DONE and IRQ_ENABLE to ``irq``
     - two-flop synchronizer, then a register
   * - ``rst_n`` into ``clk``
     - two-flop reset synchronizer

No ASAP7 scan flop has an asynchronous reset, so every register resets synchronously. The behaviour of
each reset alone is given in the interface document (section "Resets"). In short, no port accepts a
transfer while the logic behind it is in reset: ``fft_ready`` and ``est_valid`` are low in a main reset, and
the AHB slave answers ERROR for registers in the ``clk`` domain until that side of the crossing has been
released.

The transfer crossing is a two-phase handshake. The ``hclk`` side flips ``req`` to ask, once ``armed``
is seen and ``ack`` equals ``req``, and loads the address, write flag and data in the same cycle. The
``clk`` side takes them when the synchronized ``req`` differs from the last level it took, and flips
``ack`` to that level when the register bus has answered. A register answers in the next ``clk``
cycle and a table access when the sequencer's table port acknowledges it. Nothing returns to zero,
so a transfer that follows another at once waits only for its own round trip: four to seven wait
states in the bench at 941 and at 833 ps (``test=ahb,back_to_back``), the most for an odd table write.

A main reset takes effect at the second or third ``clk`` edge after ``rst_n`` falls. It clears
``armed``, the ``clk`` side's busy flag, the last level taken and ``bus_valid``, and loads a count of 16
``clk`` cycles. It leaves ``ack``, the held read data and error flag and the payload alone, because a
cleared ``ack`` could equal a waiting ``req`` and end a transfer that was never performed. The ``hclk``
side sees ``armed`` fall within three ``hclk`` cycles, answers a waiting transfer with ERROR and
raises ``closed``. Once the count has run out and ``closed`` is seen, the ``clk`` side takes the
request level as it finds it, sets ``ack`` to it and arms again. A request raised before or around the
reset, even on an ``armed`` that was still high in ``hclk``, is therefore dropped and never performed.
A transfer answered before the reset took effect gets OKAY and was performed. The 16 cycles cover an
``armed`` pulse cut short by a second reset: its echo needs at most three ``hclk`` cycles to arrive,
one to close and three ``clk`` cycles to come back, 12.5 ns at 833 ps.

``hresetn`` is asserted and released on ``hclk`` edges and timed as an AHB input. It resets the AHB
slave, the ``hclk`` side's state and ``closed``, which stays low through it, so the ``clk`` side never
arms while ``req`` may still change. It leaves ``req``, the payload, the held start and the
synchronizers of ``armed`` and ``ack`` alone, and never reaches the ``clk`` side. A flip of ``req``
would look like a new request to an armed ``clk`` side, so a transfer in flight is performed, and the
first transfer after ``hresetn`` waits for its answer, at most two more ``hclk`` cycles. ``req`` is
cleared only once ``hresetn`` has lasted six ``hclk`` cycles and ``armed`` is seen low, which is how it
gets a value at power-on.

Full scan uses 16 chains stitched by location after placement. No chain mixes ``clk`` and ``hclk``
registers, so no lockup latches are needed, and no chain ends on the first stage of a synchronizer. Once
the clock tree is built, each chain is reordered so that the flops of one clock leaf follow each other,
in their order along the chain, with the first and last flop kept in place (``flow/scan_reorder.tcl``).
Shift paths then stay inside one leaf, where the skew is a few picoseconds. In run r15 this took the leaf
changes along the chains from 7,581 to 1,016, and the hold buffers on scan paths from 7,849 (run r06) to
771. Every clock gate is an ICG cell behind ``bre_clock_gate``, with the test enable on ``scan_en``, so
every gate is open while the chains shift (section "Clock gating").

Clock gating
~~~~~~~~~~~~

Release 1.1 puts 102 clock gates in front of the registers and SRAMs that hold their value most of the
time, in addition to the 48 of release 1.0, which held the lanes' operand slots, the synthesis
accumulators and the correlator's working registers. Release 1.0's sign-off power report at the workload
(134.40 mW) showed where the power went: 56.78 mW came from the macro models, of which 19 x 2.859 mW
was the internal power of the SRAM clock pins, charged on every edge whether ``ce_in`` was high or not,
and the 13,804 registers drew 9.63 mW, mostly at their clock pins. A register that holds its value costs
about 1.25 uW at the workload when its clock runs, and 0.002 uW behind a closed gate.

We use two kinds of gate. A group that the RTL loads only under a condition (``if (load) q <= d``, with
or without a reset) moves to a gated clock whose enable is exactly that condition, the reset included,
and its hold multiplexer goes away. Such a group changes on exactly the same edges as before, in any
state. A pipeline whose registers loaded on every edge, valid or not, is gated by the valid that enters
it, or by any work in flight for a whole unit. Its data registers then hold their last valid value
instead of loading don't-care values, which is allowed only where every reader qualifies them with the
valid. These groups had no reset in release 1.0 and have none now, so after a reset they hold their old
value until their next valid; the valid bits themselves reset.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - registers
     - enable
     - kind
     - open cycles at the workload
   * - SRAM clock pins, in each wrapper
     - 19 (``ICGx4``)
     - 19 macros
     - the macro's chip enable; ``ce_in`` stays ``ce & ~scan_en``
     - exact
     - MEAS 1.38%, EST 0.68%, AMAT 26.3%, CHOL 8.6%, CODE 30.3%
   * - lane array, one gate a lane
     - 3
     - 933
     - reset, an op issued (``op_valid``), an operand load, or a valid in any lane stage
     - busy
     - 65.1%
   * - lane accumulators, round and result stages
     - 12
     - 660
     - the lane's enable and: product valid of that context; round and result valid
     - exact, busy
     - 8.9 to 32.3%
   * - reciprocal square root
     - 1
     - 576
     - reset, an input, or a valid in any stage
     - busy
     - 0.66%
   * - power unit, input and square stages
     - 6
     - 225
     - reset, a counted result; reset, the input stage's valid
     - busy
     - 5.0 to 5.2%
   * - bank read stations
     - 12
     - 384
     - staging or a fetch read
     - exact
     - 0.40%
   * - estimate stream
     - 5
     - 286
     - capture, a beat taken, a read issued, set start (port, upper, pending, counters)
     - exact
     - 0.34 to 0.71%
   * - estimate writer
     - 4
     - 185
     - element taken, even or odd element, pass done
     - exact, busy
     - 0.08 to 2.83%
   * - correlator
     - 5
     - 199
     - busy or start; for the four slot groups that and the stage bits that load each group
     - exact
     - 4.1 to 16.5%
   * - control and table registers (``bre_regs``)
     - 21
     - 670
     - reset or the write or access that assigns them (one gate for each reference sequence word)
     - exact
     - 0.02 to 0.98%
   * - sequencer
     - 9
     - 439
     - their load conditions (pass, groups, entries, roots, results, pivot, table write words)
     - exact, busy
     - 0.04 to 1.01%
   * - synthesis unit
     - 5
     - 312
     - their load conditions (sum, select, dividers, ranking)
     - exact
     - 0.07 to 7.79%

Open cycles are from a simulation of the workload run (``make gate-duty``), which also checks that every
SRAM gets exactly one clock edge for each access. In all, 12,179 of the 13,804 registers sit behind a
gate. The operand fetch path (address stations, coefficient and issue registers), the LLR stages, the
one-cycle flags and the crossings stay on the open clock: the fetch has no cycle to spare for an
enable, the LLR stages load every cycle, and the flags change too often to gain.

Estimate before layout (``make gate-estimate``, clock pin power only, with the figures above): the new
gates save 51.90 mW of SRAM clock pin power and 5.05 mW of register clock pin power, which gives about
77 mW at the workload, about 60 mW of it in the macros (55 mW of the specification's fixed per-macro
estimates) and about 17.6 mW of logic. The clock buffers below a closed gate stop as well, which this
estimate leaves out. Figures that rest on the macro models are estimates: the models are typical-only
and charge the clock pin on every edge.

Enable timing. A gate's clock pin lies higher in the tree than the registers it feeds, so its enable
has less of the cycle than a register-to-register path. Every enable is therefore formed from registers
through a few gates: ``op_valid`` is the sequencer's issue register, each lane's gate takes its own
lane's stage valids, and the SRAM gates take the chip enable that their macro took before. The address
stations stay on the open clock, because their enable would be the combinational bank decode of the
first fetch cycle. The gates in front of the SRAMs are ``ICGx4_ASAP7_75t_R`` (``DRIVE`` = 4), because an
``ICGx1`` gives a 370 ps edge into the 26 fF of a macro clock pin at SS.

Resets. Every exact group with a reset has the reset in its enable, so the gate opens for it. No gated
group resets on the AHB reset, which reaches no ``clk`` register. The lanes' stage valids are behind the lane gate,
and the enable includes the reset, so they clear within the reset's four cycles.

Scan. In shift every gate is open through its test enable, and every SRAM's ``ce_in`` is low, so the
macros neither read nor write. In capture the gates follow their functional enables.

No gate stands behind another (since release 1.3). Up to release 1.2 each lane's gate fed the lane's
operand slot, accumulator, round and result gates, 24 in all, and the correlator's working gate fed its
four slot gates, so 4,687 registers sat behind two gates. Those gates now take ``clk`` themselves, each
with the upper gate's enable ANDed into its own (``lane_en & y_load``, ``work_en & launch`` and so on),
which opens them on exactly the same edges: a lower gate's latch is transparent while the upper gate's
output is low and so samples its enable in the same low phase of ``clk``. The lane's valids and operand
stage stay on the lane gate, which moved into the lane module. The reason is the clock tree's hold skew
(section "Clock trees"). The change keeps every cycle: the port traces of all bench runs equal release
1.2's (``make trace-compare``), and release 1.2's netlist is proved equal to the new one
(``make rtl-equiv``, registers free, every output and SRAM pin).

Clock trees
~~~~~~~~~~~

``clk`` enters at the middle of the south edge (x = 133.8 um), inside the lane zone, and has 13,707
register sinks (13,700 up to release 1.1), 150 clock gates (48 up to release 1.0) and the 19 SRAM
clock pins. ``hclk`` enters beside it, 0.192 um east,
and clocks only the 104 registers of the AHB slave and the ``hclk`` side of the crossings, which
placement keeps in a patch of 13 x 10 um just above the AHB pins (x = 141 to 154 um in run r15).
The tree builder builds both trees from the settings below
(``CTS_ARGS`` in ``flow/config.mk``, with ``flow/cts.tcl`` before it and ``flow/post_cts.tcl`` after it).

The root buffer of ``clk`` (``BUFx24_ASAP7_75t_R``) stands 48 um north of the pin, at (138.5, 48.1) um
in run r15, in the lane zone, where 72% of the sinks are. It drives one ``BUFx24`` for the west half of
the die, at (107.8, 76.7) um, from which the trunk reaches the bank field and the west edge over the
band, and one for the east half, at (186.5, 50.0) um, for the coefficient column, the estimate field
and the east edge. Three to five more levels lead to 532 leaf buffers. The LLR stages and the other
port registers are leaves of the same tree.

.. list-table::
   :header-rows: 1

   * - choice
     - setting
     - reason
   * - cells
     - ``BUFx12f``, ``BUFx16f``, ``BUFx24`` (RVT), root ``BUFx24``
     - buffers only, so every sink sees the same edge; RVT for the standby leakage; few, strong
       sizes keep five to seven levels from the root to the 40 um clusters
   * - leaves
     - at most 40 sinks within 40 um
     - 40 clock pins (about 0.6 fF each) and 40 um of wire load a ``BUFx12f`` at the builder's
       37.5 ps slew aim, well inside the 60 ps limit at TT; in run r09, 24-sink clusters needed six
       levels and 320 ps of insertion
   * - skew limit of the builder
     - 30 ps (``-max_skew``)
     - with it the builder balanced its tree to 16.8 ps and expected routing to add 27 ps
       (CTS-0912), inside the 47 ps target; with no limit, run r14's tree came to 41.9 ps and routed
       to 47.8 ps
   * - SRAM clock pins
     - each macro's pin behind its gate and a buffer of its own; the gates fed from leaves that
       hold only clock gates (19 gates on 7 or 8 leaves in release 1.6), which take the trunk rule
       from release 1.6 (section "Clock trees of release 1.6")
     - each pin loads 25 fF, as much as 40 register pins. Hung on a register leaf (run r08), a
       macro delayed that leaf by up to 120 ps and broke the slew limit
   * - clock gates
     - placed with their group, built and balanced below the gate, none behind another
     - placement puts each ``ICGx1`` at the middle of the registers that it drives, and the builder
       feeds it from the ungated tree at the depth where its own branch below makes up the rest: the
       48 gates' clock pins arrive 123 to 197 ps after the pin at SS (run r15), against about 320 ps
       at the registers; the 150 gates of release 1.1 at 149 to 324 ps (run r21), against 386 to
       415 ps; those of release 1.3 at 150 to 267 ps (run r30), against 331 to 357 ps
   * - layers
     - M4 to M7 (``MIN_CLK_ROUTING_LAYER``), estimated with M5's resistance
     - keeps the trees off the pin-access layers M2 and M3; the platform's estimate for clock wire
       is 51.4 ohm/um (``setRC.tcl``), M5 has 19.3
   * - trunk rule
     - ``clock_trunk``, double width and double spacing on M4 to M7, on the nets of the ``clk`` tree
       above its leaves
     - halves the trunk's resistance and keeps coupling off the most shared part of the tree; the
       leaves keep the default rule for pin access
   * - ``hclk``
     - the same cells, one level of leaves
     - 104 sinks in 13 x 10 um above the AHB pins

Release 1.1 put most registers and every SRAM behind a gate, and its tree missed the hold skew
target at FF (49.2 ps, runs r17 to r28). Run r29 read that tree sink by sink: 4,687 registers sat
behind two ``ICGx1`` in cascade (each lane's gate in front of its eight group gates, the correlator's
working gate in front of its four slot gates), 7,492 behind one and 1,521 behind none. The builder
balances at SS, where the three groups' mean arrivals lay within 3 ps, but the ``ICGx1`` delay grows
2.34 times from FF to SS where the buffers' grows 1.72 to 1.90 times, so at FF the two-gate
branches came 6 to 8 ps earlier than the rest, and the worst pairs were two-gate registers launching
into SRAM clock pins. Since release 1.3 no gate stands behind another (section "Clock gating"), so
every gated register passes exactly one gate, and the tree is also one to two levels shorter: the
registers' late arrivals are 331 to 357 ps at SS and 181 to 200 ps at FF (run r30), against 386 to
415 ps and 212 to 240 ps, and the SRAM clock pins lie within -4.4 to +9.7 ps of their 20 nearest
registers at FF (release 1.1: -11.5 to +13.6 ps). A first attempt that
copied every gate by leaf cluster and made the copies leaves of the tree came to 37.7 to 43.6 ps and
cost 1.1 to 3.2 mW of clock power, over the power goal, and was dropped (run r30, design review,
section "Release 1.3 clock structure").

The targets come from the setup and hold budgets of the 941 ps period:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - insertion delay of ``clk``
     - at most 420 ps at SS (340 ps up to release 1.0)
     - the 5% derate counts late on the launch and early on the capture clock path below their common
       point, up to 10% of the insertion for pairs that part at the root (the fetch buses, the LLR
       stages). Release 1.0 allowed 34 ps for it, 3.6% of the period, with an open tree of 340 ps.
       Since release 1.1 most registers sit below a gate, which adds the ``ICGx1`` and the first
       buffer of its branch (about 40 ps each at SS), so 420 ps and 42 ps, 4.5% of the period
   * - global skew of ``clk``
     - at most 47 ps at every corner, late arrivals
     - 5% of the period; the port registers must also stay within 30 ps of their clock's mean
   * - setup skew, launch minus capture
     - at most 94 ps at SS
     - 10% of the period, over the 2,000 most critical register pairs
   * - hold skew, capture minus launch
     - at most 40 ps at FF
     - ``SDFHx1`` launches 43 ps after its clock at FF and one inverter adds about 5 ps, against the
       8 ps hold uncertainty. The capture flop's own hold time (7 to 11 ps at FF) and the data's 5%
       early derate take about 10 ps more, so a one-inverter path needs a delay cell from about 31 ps
       of skew; pairs between that and 40 ps are left to hold repair (design review, T1). The figure
       counts the derates of the whole clock path on both sides, the shared part too, which the hold
       check itself credits back
   * - ``hclk``
     - insertion at most 150 ps, skew at most 25 ps
     - no path of ``hclk`` crosses the die

``make check-clock-tree`` measures these from the routed database at SS and FF on sign-off's
extraction, by floorplan region, and fails on a miss. The figures of the signed-off layout are in the
README and its run record. Section "Speed grade 1200 MHz" derives
the same targets for 833 ps, and the one layout is held to the stricter of the two.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``clk``
     - 941 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF; uncertainty 28 ps setup, 8 ps hold;
       833 ps at SS for the 1200 MHz grade (section "Speed grade 1200 MHz")
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
   * - scan shift
     - both clocks at 10 ns
   * - FFT stream
     - 425 ps input and output budget
   * - LLR bus
     - 520 ps input and output budget, exactly three cycles
   * - estimate stream
     - 425 ps
   * - AHB and ``irq``
     - 1.0 ns each way
   * - other ports
     - 40% of their clock's period
   * - port registers
     - within 30 ps of the mean clock arrival
   * - operand fetch
     - four cycles, one per hop

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loads 4 fF. SLVT cells are at most 25% of all cells,
for the handset's standby budget; LVT and RVT are free.

Flow margins
~~~~~~~~~~~~

Up to release 1.0 the flow repaired setup with no margin, because sign-off's setup slack had come out
above the flow's own final figure (+26.3 against +20.2 ps in runs r05 and r06, +33.4 against +26.9 ps
in run r08). Since run r19 it repairs setup to 40 ps at SS (``SETUP_SLACK_MARGIN``): in run r18 one
correlator path through five wire-length buffers, left at +21 ps or better by the repair after global
routing, came out at -11.8 ps at sign-off, a loss of at least 33 ps. With the margin, sign-off's worst
setup slack is +65.8 ps (run r21). The flow repairs hold to 12 ps beyond the 8 ps uncertainty
(``HOLD_SLACK_MARGIN``), because its hold estimate reads better than sign-off. On the layout of run r08,
``make hold-margin`` compared the global-route estimate with sign-off's extraction at FF on the 19,829
endpoints below 40 ps: the estimate was higher by 0.7 ps at the median, 8.0 ps at the 99th
percentile and 22.2 ps at most, on an SRAM write-data pin that the estimate put at 40 ps. 12 ps covers
the 99th percentile with 4 ps to spare, and the endpoints that the repair brings down to the margin are
the well-estimated ones: with 12 ps, sign-off's worst hold slack at FF was +10.2 ps. Up to run r07 the
margin was 20 ps, and hold was built from chains of ``BUFx2`` because the platform's don't-use list
bars the kit's delay cells. The flow now frees ``HB1xp67`` to ``HB4xp67`` for hold repair alone
(``flow/hold_repair.tcl``).

Floorplan
---------

The outline is a 2:1 rectangle with its long side east-west, in the slot between the FFT and the decoder.
The data flow west to east: FFT in, correlator, banks, lanes, estimate banks, stream out. Signal routing
uses M1 to M7; M8 and M9 carry power only. The north edge has no pins, because the RF control block abuts
it.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - north row
     - middle band
     - south row
   * - west edge
     - logic
     - LLR stage 1, FFT input, correlator
     - logic
   * - bank field
     - MEAS0-5 in three pin-facing pairs
     - correlator writes, address and read stations
     - MEAS6-11 in three pin-facing pairs
   * - lane zone
     - LLR stage 2, lanes
     - lanes, sequencer, rsqrt, power unit
     - lanes, AHB slave, registers, clock and scan pins
   * - coefficient column
     - AMAT, pins west
     - logic
     - CHOL and CODE stacked, pins west
   * - estimate field
     - EST0-1, pin-facing pair
     - synthesis unit, estimate writer
     - EST2-3, pin-facing pair
   * - east edge
     - logic
     - estimate stream, LLR stage 3
     - logic

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2e791bd (``LANES`` = 3). From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is derived once from the frozen
netlist (run r05, ``build/floorplan/floorplan_report.txt``) and is fixed from then on:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized
     - 8,148.8 um2 (52,583 cells, 13,804 flops)
   * - growth of the flops to scan flops
     - 1,006.3 um2
   * - 19 SRAM macros
     - 8,734.2 um2
   * - core area at 52%
     - (8,148.8 + 1,006.3 + 8,734.2) / 0.52 = 34,402 um2
   * - core height h, from h (2h + 2m) = 34,402 um2 with the margin m = 2.16 um
     - 130.07 um, snapped to the 2.16 um grid (two rows and the M4 pitch): 129.600 um
   * - die, exactly 2:1
     - 133.920 x 267.840 um = 35,869 um2
   * - core
     - 263.520 x 129.600 um = 34,152 um2, 52.38% utilization

The floorplan script keeps these frozen areas as constants, and later netlists are placed in the same
outline. The clock gates of release 1.1 removed enable multiplexers, so its netlist has 7,878.7 um2 of
standard cells (49,454 cells) and fills the core to 51.59%. The script stops if a netlist grows past 1.05
times the frozen area.

The RTL freeze was lifted for the clock gating of release 1.1, for release 1.3's fold of release
1.2 and its removal of cascaded clock gates (reason: the hold-skew reading of release 1.2's tree, run
r29), and for release 1.5's lane macro, which lets the four-lane derivative set ``LANES`` from its
design file (the three-lane netlist stays byte-identical, run r39). For release 1.1 the reason is
the power report of release 1.0 (run r16, ``power/instances.tsv`` of sign-off): every SRAM took its clock
on every edge, which the macro models charge whether the macro is enabled or not, most registers took
every edge while holding their value, and the plan's gate over the whole lane array had not been built.
The change was reviewed before it was built (Dupion-BRE design review, section "Release 1.1 clock
gating"), and it changes no cycle at the ports (section "Clock gating" below).

The core width 2h + 2m falls on the 0.432 um grid of the sites and the M3 and M5 pitches by itself,
because 2m is ten grid steps. Before this derivation (up to run r07) the die was 269.568 x 133.920 um,
an aspect of 2.013, because the width had been snapped from the area and not from the aspect.

Macros are placed R0 (pins west) or MY (pins east) so that their M4 pins face a logic channel, and are
never rotated. The floorplan script (``flow/floorplan.py``) derives every coordinate from the synthesized
area at 52% utilization of cells and macros; its sizes and the bus plan (``flow/bus_plan.rst``) record the
numbers of the current run. The LLR bus crosses over the north macro row on M6, with stage 1 at the west
edge, stage 2 at the north end of the lane zone and stage 3 at the east edge.

The side pins sit in the band between the bank rows (y = 46.2 to 87.8 um). The 264 LLR pins of each
side are on M4 at a pitch of three tracks (0.144 um), so ``llr_in[n]`` and ``llr_out[n]`` share a
height and the bus spans 37.9 um. The stream pins lie on M6 at two tracks (0.128 um), centred on the
same band (FFT 8.4 um, estimates 16.6 um). Up to run r07 all side pins were on M4 at 0.096 um, and
every overflowed gcell edge of global routing lay where they entered the block. The south pins are on
M5 at four tracks, with ``clk`` at the middle of the die.

Each edge's port registers are kept in a region that fills the band between the bank rows and is wide
enough for a density of 30% (10.4 um in the west, 12.5 um in the east). Placement alone pulls them
against the region's inner edge, towards their far drivers and loads (116 flops in one 1 um column in run r09), so after global
placement they are set out in columns over the region in the order of their pins
(``flow/port_registers.tcl``), each about level with its pin. LLR stage 2 has a region of its own at
the north end of the lane zone.

Power
-----

The grid has M1 and M2 rails and M5 to M9 straps over the whole core, the macro rows included, so that
each macro's M4 supply pins are fed by M5 and M6 from every side. The block's ``VDD`` and ``VSS`` pins are
its M9 straps. The static drop limit is 3% a rail, with 3 mW for each 256-word macro and 2 mW for each
128-word macro. That limit is for this block alone: the chip's own grid above it has a share of its own.

Saturation report (release 1.2, by ECO)
---------------------------------------

Release 1.2 added IRQ_ENABLE.SAT and the SAT_INFO register (interface, section "Saturation report") to
the taped-out layout of release 1.1, as a functional ECO on its routed database. The sources of release
1.1 (``rtl/``, ``tb/``, ``model/``, the flow scripts) stayed as they were, so that ``make`` still rebuilt
release 1.1's database exactly, and the RTL, bench and model changes were patches in ``eco/``, which
``make eco-src`` applied to a copy in the build folder. This section describes that ECO as it was
built. Release 1.3 folds it into the sources (section "Release 1.3"), and release 1.2 builds from its
own commit (fce21f4).

RTL change
~~~~~~~~~~

We add seven registers, change the inputs of six existing ones and widen the AHB slave's map by one word:

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - register
     - clock
     - function
   * - ``u_sequencer.sat_band[1:0]``
     - ``clk``
     - the subband under preparation, taken in the cycle that forms ``pivot_sat`` and ``coef_sat``,
       so both arrive in ``bre_regs`` with the subband they belong to
   * - ``u_regs.pivot_band[1:0]``, ``u_regs.coef_band[1:0]``
     - ``clk``
     - the subband of the first saturation of each kind since START, loaded when the saturation comes
       while the flag is clear or in the cycle of START, reset by ``rst``
   * - ``u_regs.irq_enable_sat``
     - gate ``u_config_gate``
     - IRQ_ENABLE bit 1, written with bit 0 and under the same gate
   * - ``u_regs.irq_main`` (changed)
     - ``clk``
     - ``(DONE and IRQ_ENABLE.DONE) or ((PIVOT_SAT or COEF_SAT) and IRQ_ENABLE.SAT)``
   * - ``u_regs.bus_rdata[0, 1, 14, 15]``, ``u_regs.bus_error`` (changed)
     - as before
     - the read data of 0x020 and of IRQ_ENABLE bit 1, and 0x020 mapped
   * - ``u_ahb_slave`` address decode (changed)
     - ``hclk``
     - 0x020 mapped, so that its transfers enter the crossing instead of getting ERROR at once

``irq_main`` stays the only source of the ``irq`` synchronizer in ``hclk``, so the crossing is the same
two-flop synchronizer as before and ``irq`` keeps its timing. The band registers need no gate of their
own: they are six flops on the ungated tree (``sat_band``, ``pivot_band`` and ``coef_band``), about
7.5 uW of clock pin power at the workload. The preparation moves to the next subband only after the last CHOL write of the current
one (state ``G_ENTRY_END``), which comes after the last lane result and the last clamp of that subband,
so ``sat_band`` belongs to the saturation. The bench checks it against the model in cases whose first
saturations lie in different subbands.

The coefficient field gives the first tone of a subband (64 b) and not a single tone, because a
coefficient saturation is a clamp in the preparation of one subband's factor, which serves all of
that subband's tones. Two saturations of one cycle are always of one subband.

Patch estimate
~~~~~~~~~~~~~~

The estimate is read from the RTL change. Registers of the ``clk`` side: ``bus_error``, the four
``bus_rdata`` bits and ``irq_main``, each through a read multiplexer or an OR of a few terms, about 10
cells each, and the seven new registers with about 5 cells of input logic each. Registers of the
``hclk`` side: widening the AHB slave's map changes the condition under which a transfer is taken,
which every register loaded on an accepted transfer sees: the slave's state and response and its
write address, and the crossing's request, address, data, direction and tag, about 60 registers at
3 to 4 cells each above a new decode of about 30 cells. Synthesis of the patched RTL restructures
logic far from the change (49,701 cells against 49,454), so a cone is copied down to nets that the
release builds in exactly the same way, and most of the old cones of these registers are left dead.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - quantity
     - estimate
   * - endpoints changed (register inputs)
     - about 70
   * - registers added
     - 7
   * - cells copied into the database
     - about 350
   * - cells added by timing repair (hold buffers on the new paths)
     - about 40
   * - cells added
     - about 400
   * - cells removed (old cones left without a load)
     - about 250
   * - nets touched (new, loaded, unloaded, scan and clock leaves)
     - about 1,100

The ECO came out at 476 cells added (436 of 448 copied cells, 7 registers, 33 of timing repair), 283
removed, none of release 1.1's cells resized or moved, and 1,616 nets rerouted (runs r25, r26 and r28).
More cells were copied than estimated because the checker's rounds copy a named register's whole cone
by structure. The ECO script touched 1,151 nets (1,125 before the first routing, 26 after the repair
on the routed wires); sign-off counts 1,616 nets whose wires differ from release 1.1's. The
difference was not traced net by net: an incremental detailed route may also rewire untouched
neighbours of the nets it routes, which is the likely cause.

A first estimate, before the design review, counted only the ``clk`` side (about 120 cells added),
because the first RTL patch had missed the AHB slave's map (design review, section "Release 1.2
saturation report", finding S1).

Its own targets, set in the ECO's sign-off configuration as goals at twice the estimate: at most 800
cells added and 2,200 nets rerouted, setup slack at SS of +40 ps or more (the flow's margin), and power
at the workload of at most 75.9 mW (release 1.1 plus 1%) besides the power goals of release 1.1.

How the patch is found
~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_patch.py`` compares the synthesized netlists of release 1.1 and of the patched RTL. A
register input whose cone is built alike in both (the same cells over the same registers and ports)
is unchanged. Of the rest, each is evaluated on random words at every register, port and macro
output, through each cell's Liberty function, and one whose word differs is changed. A change that
shows only on a rare input (one AHB address) can escape the words, so the patch is then proved:
``make eco-patch`` applies it to release 1.1's routed netlist with the netlist step of
``flow/eco.tcl`` and compares the result with the new netlist in the equivalence checker, register by
register. Every register that the checker still finds different is added, its cone copied by
structure alone, and the round repeats. The patch is applied to release 1.1's routed netlist, whose
timing repair has resized and rebuilt logic since synthesis, and reuses only nets that this netlist
drives. The patch of release 1.2 was proved in the sixth round (67 register inputs, 5 by the words and
62 named by the checker, 448 cells copied, 127 nets of the database used as they are, 283 cells left
dead; run r25). In run r28 the checker named other registers after the first rounds and the same
patch was proved in the seventh round: which differing registers it lists changed with the machine.

ECO steps
~~~~~~~~~

``flow/eco.tcl`` runs on a copy of release 1.1's ``6_final.odb`` and saves a database after each step:

1. Netlist. The copied cells and the new registers (as their scan twins ``SDFH``) are created, the
   changed endpoints are moved to their new cones, and the cells of the old cones that drive nothing any
   more are swept (``eco_1_netlist.odb``).
2. Placement. Fill cells are taken out, each new cell starts at the mean of the pins it connects to,
   and detailed placement runs with every other cell locked, so only new cells move.
3. Clock. Each new register hangs on the nearest leaf net of its own branch that has fewer than the
   tree's 40 registers: the ungated ``clk`` tree for the band registers, ``u_config_gate``'s branch for
   ``irq_enable_sat``.
4. Scan. Each new register joins a ``clk`` chain right after the nearest scan register on its own
   leaf, so that the shift path between them sees no skew, and never after a chain's last register, so
   all 16 chains keep their ends. Each added register inverts the rest of its chain once, and the ECO
   writes its own chain list (``scan_chains_leaf.txt``) with each chain's length and polarity
   (``eco_2_place.odb``).
5. Repair. Slew, setup at the flow's 40 ps margin and hold with the delay cells, in functional and
   shift paths alike (the flow's constraints leave ``scan_en`` free), run on placement estimates with
   every cell and net of release 1.1 that the patch did not touch marked don't-touch
   (``eco_3_repair.odb``).
6. Routing. The wires of every net whose pins changed are destroyed, global routing runs incrementally,
   and detailed routing routes them (``eco_4_route.odb``).
7. Repair after routing. The new registers add load and wire to their clock leaves, which moves the
   arrival at every register on those leaves. Parasitics are extracted, and setup and hold are repaired
   once more, now also on the data inputs of every register on a touched leaf, and routed again
   (``eco_5_route.odb``).
8. Fill. Release 1.1's fill cells go back wherever no new cell stands, and new fill closes the rest
   (``6_1_fill.odb``). The flow's own final report and GDS merge then run on it.

With ``scan_en`` low, the ports behave cycle for cycle as in release 1.1 while IRQ_ENABLE.SAT is clear
and 0x020 is never accessed. In scan shift they don't: the touched chains are longer and may have the
other polarity, so test patterns of release 1.1 must be regenerated from the ECO's chain list.

Release 1.3
-----------

Release 1.3 folds release 1.2 into the sources and lays the block out anew from RTL, on the same die,
pins and pin orders.

Fold. ``rtl/``, ``tb/``, ``model/`` and ``design.json`` take the patches of release 1.2's ``eco/`` as their
own source, and the two saturation cases join the other generated cases in ``tests/cases/``, written
by ``model/make_cases.py`` from fixed seeds. Every case now carries ``sat_info.hex``, so the bench reads
it for every case and has no special case for the saturation cases' folder. ``eco/``, the patched copy
and release 1.2's ECO sign-off configuration leave the sources. The folded RTL is the patched RTL of
release 1.2 letter for letter, and its synthesized netlist is the same file as release 1.2's. The
proofs of the fold (equivalence, port traces, mutants, coverage) are in the verification document,
section "Release 1.3 fold". Release 1.2 itself builds from a checkout of fce21f4 with ``make release``.

Clock structure. No clock gate stands behind another (section "Clock gating"); the flow and its
settings are unchanged. Sections "Clock trees" and the run records r29 to r31 give the reason and the
figures.

ECO path
~~~~~~~~

The functional ECO scripts (``flow/eco.tcl`` for release 1.2's cell path, ``flow/eco_metal.tcl``
with ``scripts/spare_fit.py``, ``scripts/net_query.py`` and ``scripts/eco_metal.py`` for release 1.7's
metal-only path) stay in the tree, with release 1.7's patches in ``eco/`` and its three sign-off
configurations in ``eco/signoff/``. Their make rules are not part of the build: they run at commit
a698131, where ``make signoff-eco`` builds and signs off release 1.7's change. A later functional
change on a routed database takes them back into the Makefile with its own patches.

The layout flow has one ECO of its own, on timing. After routing, ``make route-eco``
(``flow/route_eco.tcl``) extracts the routed database with OpenROAD, as sign-off does, times it with
the tree propagated, repairs the setup paths below 30 ps with a few cells of each, and hold only where
that broke it, legalizes the changed cells alone and routes only their nets again. The routed database
stays as ``5_4_routed.odb`` and the ECO writes ``5_route.odb``, from which the final stage builds the
GDS. On release 1.8's three-lane layout it changed about a hundred cells (run r56).


Speed grade 1200 MHz
--------------------

The product's faster part runs the engine at 1.2 GHz. Release 1.4 closes one layout that signs off
both as the 1.0625 GHz block (941 ps) and as the 1200 MHz grade (833 ps). The grade has its own limits
file, the 941 ps limits with ``clk`` at 833 ps in the functional mode, and its own sign-off
configuration (``signoff/dupion_bre_1200.toml``); the port delays, the outline, the pins and every
other limit are the same. Both configurations time the same constraint files: the functional SDC
takes the period from the mode variable ``CLK_PERIOD`` (941 or 833), and the budgets that the
specification sizes by the period follow it (40% for ``rst_n``, ``scan_en`` and the ``clk`` scan ports,
one period for the crossings' bounds). Synthesis and the flow build the layout at 833 ps, and the
workload power of the grade is taken with the bench's clock at 833 ps.

Nothing in the RTL depends on the period, so the cycle counts inside the ``clk`` domain stay: the LLR
path is exactly three cycles and the fetch four. A refinement at three lanes takes 46,177 cycles at
941 ps and 46,178 at 833 ps (38.5 us at 1.2 GHz, against 43.5 us), because the bench counts up to the
interrupt, which passes the ``hclk`` synchronizer and so takes one ``clk`` cycle more at the faster
clock. Scan shift stays at 10 ns for both clocks. The grade is chosen only by
the clock that the chip applies; no register or mode pin tells the grades apart.

What fails at 833 ps
~~~~~~~~~~~~~~~~~~~~

Release 1.3's layout, timed by sign-off at 833 ps (run r32), misses setup at SS by 56.6 ps on 989 of
28,807 endpoints (13.98 ns in all); hold is unchanged (+10.5 ps at FF). Every path that fails passes
at 941 ps with 51.4 ps or more to spare, so each class needs 108 ps less at most. ``make setup-paths``
lists the failing endpoints with their paths and ``scripts/setup_classes.py`` sorts them by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - worst (ps)
     - common-path credit (ps, mean)
     - what it needs, and why
   * - lane multiply (operand to product)
     - 189
     - -57.2
     - 44.9
     - faster cells on the multiplier cone: 16 to 22 cells deep, 92% LVT, and launch and capture
       already share the lane's branch of the tree
   * - triangular recurrence (round stage to the solution slots and result)
     - 531
     - -36.1
     - 13.8
     - the clock tree's common path, then cells: the round stage's gate and the slots' gates hang on
       separate branches that part near the root, so the derates count on most of the tree
   * - lane accumulate (product to accumulator)
     - 43
     - -29.5
     - 15.8
     - common path and cells, as above
   * - reciprocal square root (divider rows)
     - 122
     - -41.3
     - 46.0
     - faster cells; the rows are 23 cells deep and share their branch already
   * - beam power, synthesis unit, correlator
     - 45, 46, 23
     - -49.3, -37.0, -41.3
     - 17.5, 19.2, 29.1
     - common path and cells: each unit's gates are separate sinks of the open tree
   * - ports (``est_ready`` to the stream's gate enables)
     - 2
     - -38.2
     - 0
     - cells and placement: the 425 ps input budget leaves 380 ps with the uncertainty, and a gate's
       enable must arrive before the gate's clock, which is earlier than the registers'
   * - LLR stages (``llr_in`` to the first stage)
     - 48
     - -6.9
     - 0
     - hold repair that respects the 833 ps setup check: the paths are an input buffer and two or three
       RVT delay cells, which hold at FF needs only in part
   * - crossing unit (held transfer address to the register read data, ``clk`` to ``clk``)
     - 2
     - -16.7
     - 23.0
     - faster cells; the crossings themselves keep 363 ps or more at their one-period bound
   * - SRAM output, SRAM input, other
     - 0, 0, 3
     - none, none, -40.0
     - (not read)
     - the fetch and write stations meet 833 ps as placed; the three others are the sequencer's
       eigenvalue registers into the reciprocal square root's operand, cells as above

The worst miss is 6.8% of the period, and the recurrences' and the multipliers' paths are within the
reach of cell choice and tree sharing. An RTL change is made only where a path report at 833 ps shows
a path that no cell, placement or tree choice closes. The report's own session counts 1,054 endpoints
where sign-off counts 989, since it times each register's data pin as one endpoint also where sign-off
merges them, and its worst path reads 0.6 ps lower (-57.2 ps). The common-path credit is the timer's
own figure, which is larger than the derates alone give because the early clock path also takes the
faster slews.

Levers
~~~~~~

The changes, in the order that the path report justified them, and what the trials of run r33 and
r34 showed:

1. Synthesis and every repair of the flow aim at 833 ps. Synthesis then builds faster adders and
   multipliers (2,300 cells more, 52,074 in all), and setup repair keeps its 40 ps margin at the
   grade's period. This alone, with the next item, closed every class (trial x1: +16.4 ps at SS).
2. SLVT on the critical cones only. The flow loads the SLVT libraries but bars their cells
   everywhere, and only the setup repair after the tree and after global routing may take them, on
   paths that miss (``flow/setup_repair.tcl``). The repair's threshold-voltage swap does not heed the
   don't-use list, so Vt swaps are off in every other repair (``SKIP_VT_SWAP``); before that the
   floorplan's repair had put 6,886 SLVT cells into the netlist ahead of placement (run r36).
   Synthesis, the tree, slew and hold repair keep to RVT and LVT. The release has 13.1% SLVT cells,
   and the leakage at TT rose from 2.47 to about 2.55 mW, because most of them are small gates on the
   multiplier, divider and round cones. ``make check-slvt`` holds the share to 25%.
3. Branch buffers, tried and dropped. Each lane, the power unit, the correlator, the synthesis unit
   and the sequencer got one ``BUFx24`` at the centre of their ``clk`` sinks, where release 1.2's
   outer gate stood (trial x3). Launch and capture inside a unit then shared the branch: 10 ps more
   setup at SS, and the mean common-path credit of release 1.3's hold pairs rose from 5.1 to 11.6 ps.
   But the branch is one more level on the deepest path (the lanes' gated registers), so the
   insertion delay at SS rose to 410.3 ps and the hold skew at FF to 43.6 ps, over both targets
   below, and the flow needed no fewer delay cells (3,573 against 3,437 without it). Larger leaf
   clusters under the branches (trial x4a) came to 398.0 and 47.0 ps.
4. Root near the pin, tried and dropped. With the flow at 833 ps the builder puts the root buffer
   86 um above the ``clk`` pin, so the port's driver takes 35 ps to reach it (23 ps in release 1.3).
   Moving the root toward the pin after the tree (trials x5, x7, x8) brought the insertion to 352.6
   to 360.5 ps, but unbalanced the root's children, and the hold skew at FF came to 45.5 to 53.1 ps
   even after the tree was evened out again.

The release keeps the open tree of release 1.3 (items 1 and 2 only). With the Vt swaps confined to
the setup repair (run r36) the builder put the root 62 um above the pin instead of 86 um, and the
insertion delay at SS came to 363.9 ps, inside the 375 ps target, with every other target of the
tree met. That followed from the different netlist at placement, not from a setting of the tree, so
a later layout may again come close to the target. A trial that gave the ``clk`` port's net the trunk
rule gained nothing (run r35).

No class needed a new pipeline stage. An added stage in the lanes would cost 6 cycles a pass, 264 in
all (46,441 cycles at three lanes, inside 48,000), and stays the fallback should a later change leave
the multipliers short.

Clock-tree targets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of section "Clock trees" scale with the period as they were derived, and the one layout
is held to the stricter set:

.. list-table::
   :header-rows: 1

   * - figure
     - 941 ps
     - 833 ps
     - derivation
   * - insertion delay of ``clk`` at SS
     - 420 ps
     - 375 ps
     - 10% of the insertion (the derate on both sides below the root) at most 4.5% of the period
   * - global skew of ``clk``
     - 47 ps
     - 41 ps
     - 5% of the period
   * - setup skew at SS
     - 94 ps
     - 83 ps
     - 10% of the period
   * - hold skew at FF
     - 40 ps
     - 40 ps
     - does not depend on the period
   * - ``hclk``
     - 150 ps, 25 ps
     - 150 ps, 25 ps
     - unchanged

Bus plan, crossing and modes at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus plan keeps its stations: each bus over 60 um still gets one cycle a hop, and ``make bus-slack``
times every entry at SS and FF at 833 ps (``flow/bus_plan.rst``). Setup at 941 ps then has 108 ps more
on every entry, and hold does not change with the period.

The crossing's scheme does not change. The request, acknowledge, alive and interrupt flags pass two
flops, and the held address, data and answer are bounded to one ``clk`` period (833 ps) from launch
to capture, well inside the two-cycle synchronizer delay. At 1.2 GHz the first synchronizer stage has
one period less its clock-to-output, the wire and the second stage's setup time to resolve. On the
routed layout the request synchronizer's first stage has 657 ps of setup slack at SS at 833 ps (765 ps
at 941 ps), which is that time; the main reset synchronizer's has 264 ps, because hold delay cells
sit on its short path. The clk side samples the 400 MHz fabric's request three
times per ``hclk`` period instead of 2.7 times, which the handshake does not count on.

Mode changes are the same as at 941 ps: ``scan_en`` selects shift at 10 ns on both clocks, and the
functional mode runs either grade. The views (LEF, Liberty at SS, TT and FF, netlist, SPEF) are one set
for both grades, written from sign-off's extraction; the integration notes give each grade's SDC and
clock arrivals. With the flow's own extraction, whose worst path read 13 ps slower than sign-off's,
the slow model's minimum period came to 834.5 ps (run r37); from sign-off's it is 820.9 ps.

Four-lane derivative
--------------------

The four-lane derivative is the block built with ``LANES`` = 4. It takes about 17% more standard-cell
area than the three-lane block and finishes a refinement in 27% fewer cycles. The RTL, the testbench,
the memories, the clocks and modes, the ports with their edges and the LLR pin orders are those of the
three-lane block. The design file ``designs/dupion_bre_l4.json`` defines ``BRE_LANES`` = 4, from which
``rtl/bre_pkg.sv`` takes ``LANES`` (3 when the macro is not defined), and ``design.json`` stays the
three-lane block. The derivative has its own netlist, outline, layout, views and sign-off level. The
make targets build it into ``build/l4`` with ``PART=l4``, at 941 ps. Both parts carry the cell name
``dupion_bre``, so a chip takes one of them. Firmware tells them apart by the LANES register (interface,
section "Register map"), which reads 4 here.

The testbench's workload run on the RTL prints ``FIGURE lanes`` 4 and ``FIGURE refine_cycles`` 33,674
(run r39), against the specification's limit of 144,000 / 4 = 36,000 cycles. That is 330 cycles above
the 33,344 pass cycles of section "Schedule and cycle budget", as at three lanes (46,177 against 45,848
cycles, 329 more).

Size
~~~~

Synthesis at 941 ps gives 58,403 cells and 15,705 flops, with 9,246.7 um2 of standard cells and
1,144.9 um2 of scan growth (run r39), well inside the specification's limit of 124,000 cells. The
three-lane RTL synthesized at the same period gives 49,740 cells, 13,811 flops, 7,896.5 um2 and
1,006.8 um2 (the release netlist, synthesized at 833 ps, has 52,074 cells). ``make unit-sizes`` gives
each combinational cell to the unit that owns most of the first registers it reaches. From three lanes
to four, each row rounded on its own:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - standard cells (um2)
   * - fourth lane (``g_lane[3]``)
     - +7,569
     - +1,811
     - +1,213.2
   * - lanes 0 to 2
     - -337
     - 0
     - -16.7
   * - power unit
     - +783
     - +77
     - +101.6
   * - synthesis unit
     - +511
     - 0
     - +40.5
   * - sequencer, estimate writer and all other units
     - +137
     - +6
     - +11.6
   * - total
     - +8,663
     - +1,894
     - +1,350.1 (+17%)

The new lane is as large as the others (1,224.2 um2 a lane on average, 1,233.5 um2 at three lanes), and
the first three lanes moved only by the scatter of synthesis. The scan growth rises by 138.1 um2, of
which 132.0 um2 is in the new lane. The power unit has an input and square stage of 77 flops for each
lane (231 flops become 308). The synthesis unit's lane sum adds a fourth square at the same width and
with no new register.

Outline
~~~~~~~

The outline is derived from the first four-lane netlist as in section "RTL freeze":

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized (run r39)
     - 9,246.7 um2 (58,403 cells, 15,705 flops)
   * - growth of the flops to scan flops
     - 1,144.9 um2
   * - 19 SRAM macros
     - 8,734.2 um2
   * - core area at 52%
     - (9,246.7 + 1,144.9 + 8,734.2) / 0.52 = 36,780 um2
   * - core height h, from h (2h + 2m) = 36,780 um2 with the margin m = 2.16 um
     - 134.53 um, snapped to the 2.16 um grid: 133.920 um
   * - die, exactly 2:1
     - 138.240 x 276.480 um = 38,221 um2
   * - core
     - 272.160 x 133.920 um = 36,448 um2, 52.47% utilization

The floorplan script keeps these areas as the derivative's frozen constants (``--part l4``) and stops if
a later four-lane netlist grows past 1.05 times them. The die is within the specification's limit of
39,425 um2, and 4.320 um taller and 8.640 um wider than the three-lane die (133.920 x 267.840 um). Only
the lane zone widens, from 124.990 to 133.630 um. The bank field (75.890 um), the coefficient column
(16.720 um) and the estimate field (45.232 um) keep their widths. The lane zone holds 69.0% of the flops
by instance name (64.7% at three lanes), and its estimated cell density rises from 36.4% to 40.1%
(``build/l4/floorplan/floorplan_report.txt``).

Lane zone and operand fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes have no region of their own. Placement spreads the four of them over the lane zone between
the bank field and the coefficient column, as it did the three. The twelve banks in the west put out
408 bits (12 x 34), their read stations keep the 384 operand bits, and each of these bits now loads
eight y slots (four lanes, two contexts) instead of six. The fourth lane adds loads to the buses but
no hop, so every hop of the fetch stays one cycle (address station, SRAM, read station, operand
register). The hops do grow by more than the 8.6 um of width, because placement moves the stations
with the wider lane zone (design review L6): on the release's layout the fetch address reaches
MEAS6's station over 218.0 um (197.9 um at three lanes), the coefficient broadcast spans 154.0 um, and
the y bus 83.7 um from a read station to a lane. ``make bus-slack PART=l4`` times every hop at SS and
FF, and ``flow/bus_plan_l4.rst`` holds the derivative's table.

The floorplan script counts the lane zone's flops by instance name (69.0% at four lanes, 64.7% at
three). By placement the zone holds more, 79.5% in run r40, because placement also pulls 2,368 of the
synthesis unit's 3,765 flops into its east end. Run r40's global route overflowed by one track where
the bank field's y and operand buses enter the zone in the band, so for the derivative the floorplan
script holds the first 16 um of the lane zone in the band to 55% cell density during global
placement. With it the global route had no overflow in any trial (run r41).

LLR crossing and pins
~~~~~~~~~~~~~~~~~~~~~

The LLR bus keeps its three stages on the wider die, with stage 1 at the west edge, stage 2 in its
region at the north end of the lane zone (x = 127.872 to 161.568 um, y = 125.280 to 136.080 um) and
stage 3 at the east edge. On the release's layout the longest hops are 235.6 um (stage 1 to 2) and
215.8 um (stage 2 to 3), with +332.8 and +344.2 ps of setup at SS, and the longest unbuffered span is
62.4 um against the 90 um rule. ``make check-llr`` finds all 264 bits passing three flops.

The pins keep release 1.2's edges, layers, pitches and order, at positions that the floorplan script
derives from the outline. The side pins are centred on the band between the bank rows, now y = 46.2
to 92.1 um, so they stand 2.16 um higher than on the three-lane die (the stream pins 2.176 um, on
their track grid). ``llr_in[0]`` and ``llr_out[0]`` are at y = 50.124 um and bit 263 at 87.996 um. The
south pins keep their order around ``clk`` at the middle of the new width (x = 138.25 um), 4.416 um
further east than before. ``make check-views PART=l4`` holds the derivative's LEF to release 1.2's
names, layers, shapes, edges, orders and pitches at its own positions.

Flow settings
~~~~~~~~~~~~~

``flow/config_l4.mk`` takes the block's settings and changes two. Setup is repaired to 90 ps at SS
instead of 40 ps: the first layout (run r40) lost 16 ps from global routing to sign-off on the lanes'
multiply paths, and with a 60 ps margin a reset path to ``fft_ready`` lost 41 ps, because its
length-repair chain first runs 55 um away from the pin (run r41, trial c). The tree builder's skew
limit is 20 ps and its leaf clusters at most 30 um across, which the hold skew needs (below).

Clock tree
~~~~~~~~~~

The targets come from the budgets of the 941 ps period (the derate's share of the insertion, 5% and
10% of the period, and the hold skew that the flop's launch and the hold uncertainty allow), not from
the die, so they are those of section "Clock trees". The larger die lengthens the way from the ``clk``
pin to the farthest corner by its 4.3 um of extra height and half of its 8.6 um of extra width, about
10 ps of trunk.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - basis
     - release layout
   * - insertion delay of ``clk`` at SS
     - at most 420 ps
     - the derate on both sides below the root, 10% of the insertion, within 4.5% of the period
     - 384.9 ps
   * - global skew of ``clk``
     - at most 47 ps at every corner
     - 5% of the period
     - 34.6 ps at SS, 20.9 ps at FF
   * - setup skew at SS
     - at most 94 ps
     - 10% of the period, over the 2,000 most critical pairs
     - 72.4 ps
   * - hold skew at FF
     - at most 40 ps
     - the launch of ``SDFHx1`` and one inverter against the 8 ps hold uncertainty
     - 38.3 ps
   * - ``hclk``
     - insertion at most 150 ps, skew at most 25 ps
     - no path of ``hclk`` crosses the die
     - 98.2 ps, 15.1 ps at SS

The hold skew is the spread of the registers' arrivals at FF (about 22 ps on every trial) plus the
early and late derates on the clock paths below the point that the two registers share, which for
most pairs is only the root. With the block's tree settings it came to 40.4 ps on run r40 and moved
between 37.6 and 47.9 ps with the repair margin and the placement density (run r41). The worst pairs
launched at a register and captured at an SRAM clock pin behind its ``ICGx4``, which the builder
balances at SS, where the gate is slow, so that it comes late at FF. A skew limit of 20 ps took the
layout with the 90 ps margin from 47.5 to 42.0 ps, and leaf clusters of 30 um, whose shorter leaf
wires spread less, to 38.3 ps.

Root of the ``clk`` tree. In release 1.5 the root buffer (``BUFx24``) stood where the builder put it,
at the centre of its first level, (126.5, 61.8) um, 12 um west of the ``clk`` pin. From release 1.6
the tree script sets it at the pin's x and the sinks' median height in both parts (section "Clock
trees of release 1.6"), (138.0, 65.3) um in the derivative's release layout, after legalization.

Power grid, scan and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` lays the same grid over the larger core, with the same straps and pitches. The static
drop limit stays at 3% a rail with the same per-macro estimates; the release's layout drops 0.42%.

The scan chains are stitched by location after global placement (``flow/scan_stitch.tcl``) into the
same 16 chains, and the stitch keeps the clock domains apart: 15 ``clk`` chains of 1,040 or 1,041 flops
and one ``hclk`` chain of 104 (three lanes: 913 or 914, and 104). Shift stays at 10 ns, so a load takes
10.41 us.

The logic power at the workload (TT, 941 ps) is measured by sign-off: 16.53 mW on the release's
layout (run r43), against 15.53 mW for the three-lane block (run r38), within the 20.0 mW goal; the
design review's estimate by activity (L4) had come to 20.3 mW. Four lanes and the wider power unit work
every cycle of the refinement, but the derivative has less SLVT (9.2% against 13.1%) and its
refinement is 27% shorter (33,674 against 46,177 cycles), so the energy of one refinement falls from
3.277 uJ to 2.417 uJ (76.29 mW in all).

Sign-off level
~~~~~~~~~~~~~~

The derivative signs off at the level ``dupion_bre_l4`` (``signoff/dupion_bre_l4.toml``). It differs
from the three-lane block's 941 ps level in the design file, the build folder (``build/l4``) and the
limits file, which caps the cells at 124,000, holds the bench at exactly 4 lanes, the refinement at
144,000 / ``LANES`` cycles and the die at 39,425 um2. The main clock is 941 ps, and the goals are:

* setup slack at SS of at least +40 ps
* logic power at the workload (``power_mw - macro_power_mw``) of at most 20.0 mW
* the energy of one refinement (``power_mw`` x refinement cycles x 0.941 ns), recorded beside the
  three-lane block's

The constraint files, the common sign-off settings, the port budgets, the uncertainties, the drop limit
and the routing layers are the three-lane block's. ``make signoff PART=l4`` runs the level and every
own check of the derivative, whose rows in ``tb/pending`` take the prefix ``l4-``, and ``make
release`` signs off both parts and writes and checks the views of each.

At four lanes 12 lines of the RTL are not reached by the bench (99.264% of lines, against 99.755% at
three lanes). Eight of them cannot be reached with four lanes: the clamp of a partial last group
(64 tones divide into groups of four), the preparation's second round (two rounds of lanes cover the
eight elements in one), and the waits that only that round takes. The other four are the three-lane
block's.


Spare cells
-----------

From release 1.6 both parts carry spare cells in their base layers, so that a fix found after the
base masks are made can be taken by rewiring metal and vias alone. The spares are tied-off gates and
flops in small groups (spare modules) placed where later changes are likely. They are added by the
flow after global placement; the RTL and the synthesized netlists are those of release 1.5.

Kinds and counts
~~~~~~~~~~~~~~~~

Every module holds the same 36 cells and three ``TIELOx1`` cells. The kinds are those that a change
mapped onto simple cells needs: two- and three-input gates in both polarities, the simple complex
gates, a 2:1 multiplexer and parity, inverters and buffers to mend drive and polarity, a tie-high
for gates used with fewer inputs, and flops. Synthesis of the block itself uses larger complex
gates (``AO32``, ``OA332``, ``AO21``) most; a change is not copied in those, but synthesized again
onto the spare kinds alone (below). The kit has no multiplexer cell, so a mux is an ``AO22x1`` with
one select inverted by a spare inverter. All cells are RVT (``_ASAP7_75t_R``).

.. list-table::
   :header-rows: 1

   * - kind
     - cells a module
     - use in a change
   * - ``SDFHx1``
     - 2
     - a new register, in the block's only flop form: a scan flop without asynchronous reset
   * - ``NOR2xp33``
     - 5
     - decodes and a synchronous reset in front of ``D``; the kind that release 1.2's change used
       most (18 of its 66 cells)
   * - ``NAND2xp5``
     - 3
     - decodes and enables
   * - ``NAND3xp33``, ``NOR3xp33``
     - 2 each
     - wider decodes
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - the same without an inverter; an OR2 joins a new term to an old cone
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``
     - 2 each
     - enables and priority terms
   * - ``OAI22xp5``
     - 1
     -
   * - ``AO22x1``
     - 2
     - 2:1 multiplexer (read paths, load enables)
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - compares and parity
   * - ``INVx1``, ``INVx2``
     - 3 and 1
     - polarity, mux selects, a hold pair
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - drive for a longer new wire
   * - ``TIEHIx1``
     - 1
     - a constant high for a gate used with fewer inputs

The three-lane block has 32 modules (1,248 cells with the ties) and the four-lane derivative 35
(1,365 cells).

Sizing from the block's own change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set is sized on release 1.2's saturation change, the one functional change that the block has
had. ``tests/spares/sat_change.sv`` states it as a patch on release 1.1's netlist: the seven new
registers (``pivot_band``, ``coef_band``, ``irq_enable_sat``, ``sat_band``), the new decodes and read
terms, and new ``D`` cones of the five changed registers and of ``irq_main``, which take the old
cones as inputs. Synthesis onto the spare kinds alone (``make spare-patch``, every other cell barred)
gives ``tests/spares/sat_change_patch.v``, 66 cells: 7 flops and 59 gates (18 ``NOR2xp33``, 8
``INVx1``, 7 ``NAND2xp5``, 5 ``NOR3xp33``, 5 ``OAI21xp5``, 4 ``AOI21xp5``, 4 ``NAND3xp33``, 3
``AO22x1``, 3 ``OR2x2``, one ``AND2x2`` and one ``OAI22xp5``). ``scripts/spare_fit.py`` (``make
spare-fit``) maps it onto the spares of a layout: each patch cell is anchored at the mean place of
the registers that its ports reach (``tests/spares/sat_change_ports.txt`` names them), and takes the
nearest free spare of its kind, flops first. The release figures (run r47) give the modules used and
the farthest spare. The fit is part of the spare check, and it fails on a patch that does not fit
within the distance bound (``tests/cases/spare_fit_bad``).

Modules and places
~~~~~~~~~~~~~~~~~~

The modules stand where the block's registers are, with more where changes are likely: the register
block, the AHB slave and the crossing, the sequencer, the synthesis unit and the lanes' control hold
the control state that changes touch; the lane contexts, the correlator and the data units get a few
so that every register has a module within the distance bound. ``scripts/spare_plan.py`` (``make
spare-plan``) finds the places by query from release 1.5's placed layout of each part: it splits each
unit's registers into as many clusters as the unit has modules and puts a module at each cluster's
centre, moved to the nearest free place that keeps 1 um from every keep-out box. A module's flops
take ``hclk`` where most of the 40 registers nearest to its point are on ``hclk`` (by the chain list),
which gives both AHB slave modules and one crossing module ``hclk`` flops. The result is committed as
``flow/spares_base.json`` and ``flow/spares_l4.json``.

.. list-table::
   :header-rows: 1

   * - unit (registers matched by name)
     - modules
   * - register block (``u_regs``)
     - 4
   * - AHB slave (``u_ahb_slave``)
     - 2, ``hclk`` flops
   * - crossing (``u_cdc_handshake``)
     - 2, one with ``hclk`` flops
   * - sequencer (``u_sequencer``)
     - 4
   * - synthesis unit (``u_synthesis``)
     - 4
   * - control of each lane (``g_lane[i].u_lane`` outside its contexts)
     - 2 a lane
   * - contexts of each lane (``g_lane[i].u_lane.g_context``)
     - 1 a lane
   * - correlator (``u_correlator``)
     - 2
   * - power unit, estimate writer, estimate stream
     - 1 each
   * - bank field (``u_meas_bank_*``)
     - 2

No module stands in the LLR stations (the three port-register regions), over or within 4 um of a
macro (which covers the channels between macros), in the pin channels between facing SRAMs, within
5 um of the global router's tightest area of release 1.5's layout of the part (its ``GRT-9011``
line), or, in the four-lane part, in the lane entry under its 55% density limit. These are the plan's
keep-out boxes, and the spare check holds every spare cell out of them. The tightest area came in
after the first three-lane release run (run r48): a synthesis-unit module 1 um from that area, at
the lane zone's edge by the coefficient column, left one M2 track over capacity there, and 5 um
further west it left none.

The flow (``flow/spares.tcl``, after the scan chains in the global-placement hook) lays each module's
cells side by side on the three rows nearest its point, past the tap cells, and writes where each
cell went (``spares.txt``). A module spans about 5.5 x 0.8 um.

Tie-off and outputs
~~~~~~~~~~~~~~~~~~~

Each module's three ``TIELOx1`` cells drive every input of its cells but the flops' clock pins,
about 30 pins each, so nothing in a spare ever toggles. No output of a spare is connected, the
``TIEHIx1`` included. A tie cell has no timing arc, and the constraints set no fanout limit, so the
tie nets need no buffering (the repair says so with RSZ-9918 and leaves them); the spare check holds
that each tie net carries only its own module's pins.

Spare flops
~~~~~~~~~~~

A spare flop's ``CLK`` is a sink of the ungated tree of its module's clock, so the builder balances it
with the registers and a change can use the flop without touching the tree; its arrival is that of its
leaf. ``D``, ``SI`` and ``SE`` are tied low. The cell has no reset pin, like every register of the
block: a change that needs a reset puts a spare ``NOR2xp33`` or ``AND2x2`` in front of ``D``, with the
reset as synthesis builds it from ``rst_n``'s synchronizer. A register that must be gated takes the
spare flop's own clock and an enable mux (``AO22x1``) on ``D``, since there is no spare clock gate.
Rewiring the flop's ``CLK`` to a clock gate's output is possible in metal, but it arrives up to some
tens of ps before the gate's own registers, whose branch the tree balanced without it, so it needs
its hold checked as a new path.

The spare flops are on no scan chain. A spare with a tied ``D`` and no load has nothing to test, and
the chains, their lengths and the shift checks stay those of release 1.5; the scan flush check
leaves tied spare flops (``spare_*``) out of its count and fails if one is on a chain or untied. A
used spare flop can join a chain in the same metal change: its ``SE`` goes to the scan enable net of
its neighbour and its ``SI`` to the neighbour's scan output, which is a change of the chain list and
of the flush test. Left off the chain, its stuck-at faults are untested, which the change's record
must state.

Threshold voltage and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are RVT, the block's slowest and least leaky flavour, because a metal-only change cannot
swap thresholds later and a spare spends its life tied off. At TT their leakage is about 0.1 uW for
the whole set, against 2.5 mW for the block; the clocked spare flops cost about 0.1 mW of internal
power. ``make spare-power`` reports both on the final database, and the release figures give them;
they are part of the logic power that the sign-off power check measures against the 20.0 mW goal
(22.6 mW at 833 ps).

Held from insertion to the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are placed ``FIXED`` at insertion, and every spare and tie net is set ``dont_touch``, so
that detailed placement, the clock tree, the setup, slew and hold repairs and routing neither move,
resize, buffer nor remove them. The spare check (``make check-spares``, an own check of ``make
signoff`` for each part, and run by CI on each part's placed design) compares the final DEF with the
plan and the insertion record: the kinds, counts and names of every module; each cell's master, point,
orientation and ``FIXED`` status; each module within 8 um of its point and out of the keep-out boxes;
every input on a tie net of its own module and every flop clock on its module's clock tree; every
output unloaded; the distance bound; and the fit of release 1.2's change.

Distance bound
~~~~~~~~~~~~~~

Every register of the design has a module holding each spare kind within 90 um (Manhattan, from the
register's place to the nearest spare of the kind). The farthest registers are the bank stations'
address registers beside the SRAM pin channels of the bank field's top row (about 84 um), where no
module may stand; the mean is about 15 um. The bound is one of coverage: it says how far a change
may have to reach, not that every spare can drive that far. The routed timing at 941 ps supports it
(``make spare-reach`` on the three-lane release layout, run r49): the 15 registers farther than 45 um
from their nearest module have at least 159 ps of setup slack at SS, and the 5 beyond 60 um at least
300 ps, while a detour of twice 90 um through one spare gate costs about 100 ps (the layout's long
two-pin nets take 0.15 ps a um at the median, and a spare gate some 25 ps). A spare with an ``xp33`` output drives only about 40 um within
the slew limit, so a long new wire takes the module's ``BUFx4``. At 833 ps the synthesis unit's
registers have too little slack for a spare in series on their worst paths, which a change there
must avoid.

Metal-only change
~~~~~~~~~~~~~~~~~

A later fix starts on this release's routed database. Sign-off's ``[frozen]`` table then holds the
base layers: ``start`` is this release's final DEF, and ``keep`` lists ``base_layers`` (the same cells
in the same places, fill included), ``ports``, ``pins``, ``pin_order`` and ``outline``. The change is
written as RTL and proved as in section "ECO path", but its logic is not copied from the new
netlist, whose cells are mostly of other kinds: it is stated as a patch module, synthesized onto the
spare kinds alone (as ``make spare-patch`` does for release 1.2's change), proved against the new
RTL, and mapped onto free spares by ``scripts/spare_fit.py``. The ECO script then reconnects those
spares (their tie connections removed) instead of placing new cells. What that path leaves out of
the flow is every step that adds or moves a cell: placement, the tree, timing and hold repair, fill.
Only global routing (incremental) and detailed routing run, on the changed nets, and sign-off runs
as for any release. The router may also move neighbouring wires (release 1.2's ECO rerouted 1,616
nets for 1,151 touched), which the frozen check allows on the metal layers and the sign-off timing
then judges. Timing is mended by the choice of spares (a spare buffer on a long new wire) and hold by
a spare buffer or inverter pair, not by delay cells. Release 1.6 writes no patch and runs no trial of
this path.


Clock trees of release 1.6
--------------------------

Two changes to both parts' ``clk`` trees, made by the tree scripts right after the builder and before
any repair (``flow/post_cts.tcl``).

Root position. ``flow/clock_root.tcl`` puts the root buffer at the ``clk`` pin's x and at the median
height of the tree's sinks (register clock pins, the clock gates and the spare flops). The pin stands
at the middle of the south edge, so the trunk rises straight from it with no jog and is the shortest
way from the pin into the tree; the median height puts as many sinks above the root as below it, so
that the first level's north and south branches, which the builder places by the sinks, are equally
far from the root on average. The builder had put the root at the centre of its first level, which
moved with every netlist: release 1.5 had it 4 um east of the pin in the three-lane block and 12 um
west of it in the four-lane one, and 20 um north of the median in this release's first trial.
Detailed placement legalizes the root where it is put: it stands at (133.2, 63.5) um in the
three-lane release layout and at (138.0, 65.3) um in the four-lane one (run r49). The tree is not
rebuilt around the moved root: a trial that evened the tree out again after the move (run r46) gave
more hold skew in both parts. Over the trials of run r46 the designed root gave 41.1 and 40.1 ps of
hold skew where the builder's own root gave 47.0 and 41.5 ps.

SRAM clock pins at FF. The builder balances at SS. An SRAM's branch ends in its wrapper's clock gate
(``ICGx4``), a ``BUFx24`` and the macro's 25 fF pin, and it holds more wire than a register's branch:
the trunks to the die's edges, a leaf wire of 30 to 50 um (the builder feeds several SRAM gates from
one leaf) and the wire to the pin. Wire delay shrinks far less from SS to FF than cell delay does. On
the estimate of release 1.5's three-lane tree one SRAM branch took 0.50 of its SS delay at FF against
0.47 for the registers: the trunks to its leaf came 5.3 ps late at FF, the leaf wire 5.4 ps (16.2 ps at
SS, 13.0 at FF), the pin wire 2.4 ps. So SRAM pins that arrived with the registers at SS came up to 14
ps after them at FF, where the hold checks into the macros are made, and the builder's balance cannot
be moved to FF (run r46). ``flow/sram_clock.tcl`` answers it in each part's tree:

* The nets that feed SRAM clock gates take the trunk rule (double width and spacing), which halves
  the leaf wires' resistance.
* Each SRAM pin is balanced against the registers' mean early arrival at FF by the cells of its own
  branch, which no other sink shares: the gate (``ICGx1`` to ``ICGx5``) and the buffer behind it
  (``BUFx6f`` to ``BUFx24``) take the sizes that put the pin nearest to 1 ps before that mean on the
  placement estimate. Smaller cells load the long wires less, so the late pins take ``ICGx2`` and
  ``BUFx12f`` mostly, and they then lead at SS. A pin may lead by no more than 5% of the period (the
  global skew target) less 12 ps for routing, counted from the latest register, because the global
  skew counts the SRAM pins.

The step reports each SRAM's sizes and its offsets at both corners, and the clock-tree report gives
them after routing on sign-off's extraction. A first design that gave each late SRAM a leaf buffer of
its own was dropped (run r46, trial a): its estimate was several ps off after routing, and pins moved
early at SS set the global skew.


Metal-only change of release 1.7
--------------------------------

Release 1.7 makes STATUS.PIVOT_SAT and STATUS.COEF_SAT write-1-to-clear (interface, section
"Saturation report"). It is built as a metal-only ECO on release 1.6's routed databases of both
parts: the three-lane block, which signs off at 941 ps and as the 1200 MHz grade at 833 ps, and the
four-lane derivative at 941 ps. The cells of release 1.6 stay where they are, fill included, and the
new logic is made of spare cells (section "Spare cells") that are rewired in M1 to M5. This section
follows the path of section "Metal-only change" through this first use of it.

RTL change
~~~~~~~~~~

The change touches six registers of the register block and adds none: ``u_regs.pivot_flag`` and
``u_regs.coef_flag``, which now also clear on a write of 1 to their STATUS bit, and
``u_regs.pivot_band[1:0]`` and ``u_regs.coef_band[1:0]``, which now also take the subband of a
saturation that comes in the cycle of their flag's clear. The RTL and bench changes are patches in
``eco/`` (``eco/rtl.patch``, ``eco/tb.patch`` and the design files' patches), which ``make eco-src``
applies to a copy of the sources in the build folder. The sources themselves stay release 1.6's, and
so does the bench's lock. No spare flop is used, so the scan chains and their list stay release
1.6's as well.

The patch
~~~~~~~~~

``eco/metal/sat_clear.sv`` states the change as logic on release 1.6's netlist, from nets that
already exist to the six D pins. For each changed register it takes the register's present D net,
which is the release 1.6 cone and is kept and reused, and puts a little logic behind it::

   flag_d = old_d & (sat | ~clear)
   band_d = (sat & clear & old_flag_d) ? sat_band : old_band_d

``clear`` is a write to STATUS with the flag's bit set. A saturation wins over the clear of its own
flag, and a band register takes the subband of a saturation in the cycle of that clear. Everything
else, START and reset included, is still done by the old cones. The old flag D is 0 under reset and
1 with a saturation otherwise, so in the band's capture it stands in for the reset, and the patch
needs no reset net of its own.

The ports file ``eco/metal/sat_clear_ports.txt`` says where each input comes from, as
``REGISTER/PIN`` or as ``query SCOPE: EXPRESSION``. The block's flops have only a ``QN`` output, so
the patch takes most signals complemented. Where it needs a true value (pin ``Q`` in the file), it
uses an inverter that is already on the register's ``QN``, the one nearest the spares that take it.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - patch input
     - layout net
     - arrival in the budget (ps)
   * - ``bus_valid_n``, ``bus_write_n``, ``bus_wdata_n[3:2]``
     - ``QN`` of the crossing's registers ``bus_valid``, ``bus_write``, ``bus_wdata[3:2]``
     - 130
   * - ``other_address``
     - the layout's decode of any address but STATUS, found by the query
       ``u_cdc_handshake: ~(bus_addr == 3)``
     - 330
   * - ``pivot_sat``, ``coef_sat``
     - output of the inverter on the ``QN`` of ``u_sequencer.pivot_sat`` and ``coef_sat``, beside the
       register block
     - 200
   * - ``sat_band_n[1:0]``
     - ``QN`` of ``u_sequencer.sat_band[1:0]``
     - 150
   * - ``pivot_flag_old``, ``coef_flag_old``, ``pivot_band_old[1:0]``, ``coef_band_old[1:0]``
     - D nets of the six changed registers (release 1.6's cones)
     - 450

``scripts/net_query.py`` answers a query from the layout's netlist. It evaluates every net whose cone
reaches only the named registers over all values of those registers, through the cells' Liberty
functions, and lists the nets that equal the expression. A vector compares from its lowest bit, as
in the RTL, so ``bus_addr == 3`` is the STATUS address for ``bus_addr[11:2]``. ``scripts/spare_fit.py``
then takes the match whose driver stands nearest the changed registers, one with no wire on M6 or
above first. In run r50 each part had one match: ``_015938_`` in the three-lane layout, four cells
deep and with wires on M6, and ``_017962_`` in the four-lane one, five cells deep and below M6.

Synthesis onto the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-metal-patch`` synthesizes the patch onto the spare kinds alone (``tools/spare_patch.tcl``)
for a budget at 833 ps, given per part in ``eco/metal/sat_clear_base.sdc`` and
``eco/metal/sat_clear_l4.sdc``. The arrivals of the crossing's registers, the decode, the saturation
events and the old cones in the table above were measured in release 1.6 at the slow corner beside
the register block, and each D pin keeps 150 ps for setup, uncertainty and the spare wires. The
three-lane file also bounds the fanout of each patch cell at two and puts 6 fF on every output,
because the spares stand 10 to 15 um apart and a weak cell with several spread loads was the worst
stage. The builds of run r50, each timed by the flow on the routed and extracted layout:

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - build
     - cells
     - setup at 833 ps, SS
   * - three lanes, for area, with the 13-input decode rebuilt from the address registers (nine
       levels of ``xp33`` cells)
     - 26
     - -343 ps
   * - three lanes, for area, with a decode net that the query's first version took for STATUS (it
       decoded address 0, and sign-off's equivalence check named the six registers)
     - 22
     - -257 ps
   * - three lanes, for the budget, with the 13-input decode from the address registers
     - 28
     - -216 ps
   * - three lanes, for the budget with fanout and load bounds, with the layout's decode
     - 26
     - -104 ps
   * - four lanes, for the budget without those bounds, with the layout's decode
     - 23
     - +23.9 ps at 941 ps

These are the flow's own estimates, not sign-off's. With the bounds the four-lane patch came out
118 ps short at 941 ps, so each part keeps the budget that served it. No build reached 833 ps on the
three-lane layout, so its 1200 MHz grade is not shipped on the ECO layout (tb/pending). Figures of
the release run are in the release note.

The fit
~~~~~~~

``make eco-metal-fit`` runs ``scripts/spare_fit.py --map`` on the part's routed layout. Each patch
cell is anchored at the registers of its ports and takes the nearest free spare of its kind, within
the spare plan's distance bound of 90 um. In run r50 the three-lane patch's 26 cells fit in five
modules, each within 13.1 um of its anchor, and the four-lane patch's 23 cells in four modules,
within 21.6 um. A weak spare (an ``xp33`` kind) whose load lies more than 30 um away then gets the
free spare ``BUFx4`` nearest to it, which takes those loads (``--buffer-beyond``). The first release
run without it (r51) broke sign-off's 320 ps slew limit by 0.9 ps at two inputs 25 and 40 um from
the status decode's ``NOR3xp33``; with the buffer each part's patch has one ``BUFx4`` more. The map lists each spare with its pins and nets, and from it ``scripts/eco_metal.py`` writes
the edits for the layout stage and the goal of nets rerouted.

Layout
~~~~~~

``make eco-metal-layout`` runs ``flow/eco_metal.tcl`` on a copy of release 1.6's routed and filled
database, which ``make eco-start`` holds to the DEF of release 1.6's run r49 by its checksum:

1. Netlist. The input nets are found in the database as the ports file says, and the 24 new nets are
   created. Each changed D pin is cut from its old net and connected to the patch output. Each used
   spare's pins move from their tie net, or from the open output, to the patch nets, with its
   ``dont_touch`` lifted for the move and put back after it. The step fails if the cell count
   changed or an input pin floats. The replaced cones stay in place with their inputs driven, and
   now feed the patch (``eco_1_netlist.odb``).
2. Routing. The new nets and the nets that lost pins lose their wires and are routed again. A net
   that only gains pins keeps its wires, and the router adds the branches. Global routing runs
   incrementally and then detailed routing, with the router's per-net layer range M2 to M5 on every
   touched net (the hook ``tools/eco_net_layers.tcl``). Both routers keep the flow's range of M2 to
   M7 for every other net (``eco_2_route.odb``).
3. Extraction and timing through the spares, then the flow's final report and GDS (``make
   eco-final``).

A first attempt narrowed the global layer range instead. That made every existing wire above M5
illegal, so the detailed router rerouted the whole block and left 1,021 violations (run r50).
Without the per-net range on the nets that keep their wires, their new branches went up to M7. No
timing repair was needed. Had it been, only spare buffers and routing could have been used.

Masks and nets
~~~~~~~~~~~~~~

A metal-only change at chip level is priced by the masks that it changes, so the goal is that M6 to
M9 and their vias from V5 up stay release 1.6's. Sign-off's ``[frozen]`` table holds this, with
``keep`` = ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``, ``clock_tree``, and
``layers`` = M6 to M9 and V5 to V9 on the four-lane level. On the three-lane layout the decode net
``_015938_`` has wires on M6, and its new branch moves one via between M5 and M6, so M6 and V5 change
in that one net; the three-lane levels hold M7 to M9 and V6 to V9, and the miss is listed in
tb/pending. ``make eco-metal-compare`` (``scripts/eco_metal.py
compare``) compares the ECO's DEF with release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run r50
     - three lanes
     - four lanes
   * - layers changed (goal M1 to M5, V1 to V4)
     - M1 to M6, V1 to V5 (M6 and V5 in one net)
     - M1 to M5, V1 to V4
   * - cells added, removed, resized or moved (goal 0)
     - 0
     - 0
   * - nets rerouted, against the goal
     - 58 against 56 (15 layout nets into the patch, 26 new, 15 tie nets)
     - 50 against 50 (15, 23, 12)

With the buffer of the release layouts the goals are one net higher (57 and 51); the release
note gives the release's figures.

The goal was set from each patch before its first layout, as the nets whose pins change. The two
extra three-lane nets were not touched by the script, and the detailed router moved them to clear
spacing.
Figures of the release run are in the release note.

Sign-off and verification
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-eco`` signs off the part's shipped ECO levels: ``dupion_bre_eco`` on the three-lane
ECO database and ``dupion_bre_l4_eco`` on the four-lane one. ``dupion_bre_1200_eco`` is written for
the grade but not shipped. Each includes the locked
limits file of its base level. The RTL checks run on the patched RTL, and equivalence compares the
final netlist with the synthesized netlist of the patched RTL (``make eco-synth``). The change is
verified by:

* the bench's run ``test=sat_clear``, through the ports, in both parts,
* a cycle-level bench of the register block (``tests/eco/regs_tb.sv``, ``make eco-unit-bench``) for
  the same-cycle cases, which the crossing's jitter keeps the top-level bench from placing on a given
  cycle,
* hand-written mutants of the new logic (``eco/mutants.txt``, ``make eco-mutants``), each of which one
  of the two benches must catch,
* coverage of the changed lines of ``eco/rtl.patch`` (``make eco-coverage``),
* trace comparison with release 1.6 on the runs that write no 1 to STATUS bits 2 and 3 while a flag
  may be set,
* gate simulation of the final netlist.
