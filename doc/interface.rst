Dupion-BRE interface
====================

Dupion-BRE has two clock domains. ``clk`` (941 ps) runs the streams, the LLR bus and all of the
engine. ``hclk`` (2.5 ns, asynchronous to ``clk``) runs only the AHB-Lite slave and its side of the
register crossing. This page gives what is seen at the ports and in the registers, in enough detail to
verify the block from it. The numerical results are defined in the specification (section
"Arithmetic") and by the reference model in ``model/``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 5 6 6 6 6 54

   * - port
     - dir
     - width
     - clock
     - edge
     - layer
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - M5
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - M5
     - main-domain reset, active low, synchronized inside the block
   * - ``hclk``
     - in
     - 1
     -
     - south
     - M5
     - AHB fabric clock
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - M5
     - AHB reset, active low, released by the fabric on an ``hclk`` edge
   * - ``fft_valid``, ``fft_first``
     - in
     - 1
     - clk
     - west
     - M6
     - FFT beat valid, first beat of a resource
   * - ``fft_data``
     - in
     - 64
     - clk
     - west
     - M6
     - tone 2k in bits 31:0, tone 2k+1 in bits 63:32, I in the low 16 bits of each
   * - ``fft_ready``
     - out
     - 1
     - clk
     - west
     - M6
     - beat accepted when ``fft_valid`` and ``fft_ready`` are both high
   * - ``llr_in``
     - in
     - 264
     - clk
     - west
     - M4
     - demapper-to-decoder LLR bus, west side
   * - ``llr_out``
     - out
     - 264
     - clk
     - east
     - M4
     - ``llr_in`` delayed by exactly three ``clk`` cycles, east side
   * - ``est_valid``, ``est_first``
     - out
     - 1
     - clk
     - east
     - M6
     - estimate beat valid, first beat of an estimate set
   * - ``est_data``
     - out
     - 128
     - clk
     - east
     - M6
     - four complex coefficients, 32 bits each
   * - ``est_ready``
     - in
     - 1
     - clk
     - east
     - M6
     - beat taken when ``est_valid`` and ``est_ready`` are both high
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - hclk
     - south
     - M5
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - south
     - M5
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - south
     - M5
     - level interrupt, high while STATUS.DONE and IRQ_ENABLE are both set
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - M5
     - scan shift enable, low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - south
     - M5
     - scan chains, stitched by the layout flow (``scan_out`` is low in the RTL)

Every complex value is packed as ``{Q[15:0], I[15:0]}``, two's complement, I in the low half.

FFT stream
----------

The correlator takes at most one beat in four cycles. ``fft_ready`` is a register output. It is low
during a main-domain reset and for the three cycles after each accepted beat, and high otherwise, even
while no measurement is armed (such beats are accepted and dropped). A resource is 128 beats (256
tones). After a START, or after a main-domain reset, the correlator drops beats until a beat with
``fft_first`` high. That beat is beat 0 of the resource and carries tones 0 and 1. ``fft_first`` is ignored
inside a resource. After beat 127 the correlator again waits for ``fft_first``.

The resources of one measurement come in this order: setting 0 repetition 0, setting 0 repetition 1, up
to setting 11 repetition R-1, where R is set by CONFIG.REP_LOG2. Beat 127 of the last resource is the
last measurement beat. Beats after it are accepted and dropped.

Estimate stream
---------------

An estimate set holds the eight element coefficients h0 to h7 of each of the 256 tones, two beats a tone,
512 beats in all:

.. list-table::
   :header-rows: 1

   * - beat
     - bits 31:0
     - bits 63:32
     - bits 95:64
     - bits 127:96
   * - 2t
     - h0 of tone t
     - h1
     - h2
     - h3
   * - 2t+1
     - h4 of tone t
     - h5
     - h6
     - h7

``est_first`` is high on beat 0 of each set and low on every other beat. ``est_valid``, ``est_first`` and
``est_data`` are register outputs and stay unchanged while ``est_valid`` is high and ``est_ready`` is low.
Tone t of a set is sent once the refinement has written it, so a set starts streaming during its
refinement. A new refinement never overwrites tone t before tone t of the previous set has been sent:
the engine stalls instead, and the refinement time grows by the stall. During a main-domain reset
``est_valid`` is low, and after it the stream holds nothing: a set that was partly sent is dropped and the
next set starts with ``est_first``.

LLR bus
-------

``llr_out`` equals ``llr_in`` of exactly three ``clk`` cycles earlier, in every cycle. The three stages have no
reset and no enable, so the bus keeps running through either reset and in scan shift the stages shift with
their chains.

AHB-Lite slave
--------------

The slave accepts 32-bit transfers at word addresses. Every register and table sits in the ``clk`` domain
behind a request/acknowledge crossing, so every NONSEQ or SEQ transfer has four to eight wait states
in ``hclk`` cycles. IDLE and BUSY transfers get a zero-wait OKAY. An ERROR response takes the usual two
cycles (``hreadyout`` low with ``hresp`` high, then both high). A transfer gets ERROR, and changes
nothing, in these cases:

* ``hsize`` is not 3'b010, or ``haddr[1:0]`` is not 0, or the address is not in the map below,
* the main domain is in reset, or its side of the crossing has not been released after a reset (see
  Resets),
* while STATUS.BUSY is set: a write to CONFIG, CONTROL or REFSEQ, or any read or write in the AMAT or
  CODE windows.

Writes to read-only registers are ignored and get OKAY.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - 0x42524501
     - block identification
   * - 0x004
     - CONFIG
     - RW
     - 0
     - [1:0] REP_LOG2 (R = 1, 2, 4, 8); [31:16] LAMBDA, Q5.10, at least 64 (1/16)
   * - 0x008
     - CONTROL
     - W
     - 0
     - [0] START: writing 1 starts a measurement; reads 0
   * - 0x00C
     - STATUS
     - R, W1C
     - 0
     - [0] BUSY; [1] DONE, write 1 to clear; [2] PIVOT_SAT; [3] COEF_SAT; [4] PREP_DONE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] ``irq`` follows DONE
   * - 0x014
     - BEST
     - R
     - 0
     - best four beams, strongest first: [4:0], [12:8], [20:16], [28:24]
   * - 0x018
     - NOISE
     - R
     - 0
     - noise accumulator bits 42:11
   * - 0x01C
     - LANES
     - R
     - lanes
     - number of multiply-accumulate lanes
   * - 0x100 + 4w
     - REFSEQ[w], w = 0..15
     - RW
     - 0
     - reference symbol of tone t in word t/16, bits 2(t mod 16)+1 : 2(t mod 16)
   * - 0x200 + 4j
     - SINR[j], j = 0..31
     - R
     - 0
     - [15:0] SINR of beam j, Q8.8, saturated at 0xFFFF
   * - 0x280 + 4j
     - POWER[j], j = 0..31
     - R
     - 0
     - beam power accumulator bits 39:8
   * - 0x400 to 0x9FC
     - AMAT
     - RW
     - none
     - measurement matrix, entry n = (address - 0x400)/4
   * - 0xC00 to 0xFFC
     - CODE
     - RW
     - none
     - beam codebook, entry n = (address - 0xC00)/4

Bits not named read 0. STATUS.BUSY is set by START and cleared when the report is complete, in the
same cycle as DONE sets. START clears DONE, PIVOT_SAT, COEF_SAT and PREP_DONE. PIVOT_SAT and
COEF_SAT are sticky until the next START. PREP_DONE sets when the preparation of all four subbands
has been written.

The reference symbol of a tone is 2 bits {b1, b0} and stands for (1 - 2 b0) + j (1 - 2 b1), so the four
5G QPSK points without their 1/sqrt(2) factor.

Tables
~~~~~~

AMAT entry n = 96b + 8k + i holds A[b][k][i], the response of element i in phase-shifter setting k for
subband b, in Q1.14 (16384 is 1.0). CODE entry n = 8j + i holds element i of beam j, also in Q1.14.
The SRAMs hold two entries a word. A write to an even entry is held in a holding register, and a write to
the following odd entry writes both to the SRAM. So firmware writes each even entry before its odd
neighbour, and a write of an odd entry always pairs with the last even entry written. A read returns the
entry from the SRAM. Tables keep their contents through either reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

Only one AHB transfer is in flight, so register accesses are performed in the order issued. The engine's
own use of AMAT and CODE cannot meet an AHB table access, because table accesses get ERROR while
BUSY is set. DONE can be set by the engine in the same cycle as a W1C write to DONE is performed: the
set wins, so DONE stays high. A write of START is judged by BUSY as it stands in the cycle in which the
crossing performs the write: if the report completes in that same cycle, BUSY is still set and the write
gets ERROR.

Interrupt
~~~~~~~~~

``irq`` is a register output in the ``hclk`` domain. It rises two or three ``hclk`` cycles after DONE and
IRQ_ENABLE are both set in the ``clk`` domain and falls the same time after either clears.

Resets
------

``rst_n`` and ``hresetn`` may be asserted independently, each for at least four cycles of its own clock.

``rst_n`` alone resets the whole ``clk`` domain: registers, REFSEQ, the report, BUSY and DONE, the
correlator and the estimate stream. SRAM contents are kept. ``fft_ready`` and ``est_valid`` are low while the
synchronized reset is active, which ends two or three ``clk`` cycles after ``rst_n`` rises. A transfer that is waiting in the
crossing when the reset comes gets ERROR, and a write aborted this way may or may not have been
performed. After the reset the ``clk`` side of the crossing stays closed until it has seen the ``hclk`` side
idle, so no request from before the reset is performed afterwards. Until then transfers get ERROR.
``irq`` falls.

``hresetn`` alone resets the AHB slave and the ``clk`` side of the crossing. The engine keeps running: a
measurement or refinement completes, and the estimate stream keeps sending. The first transfer after
``hresetn`` ends is taken. A transfer that was in flight when the reset came may or may not have been
performed, and when it is performed its address and data are those of the transfer, because the
crossing's address and data registers are not reset.

The LLR stages have no reset.
