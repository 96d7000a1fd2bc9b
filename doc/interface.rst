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
     - level interrupt, high while STATUS.DONE and IRQ_ENABLE.DONE are both set, or (from release 1.2)
       a saturation flag and IRQ_ENABLE.SAT
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - M5
     - scan shift enable, low in functional mode, timed there as a ``clk`` input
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
refinement. With ``est_ready`` held high, the last beat of a set leaves before DONE sets. A new
refinement never overwrites tone t before tone t of the previous set has been sent: the engine stalls
instead, and the refinement time grows by the stall. Nothing else stalls it, so with no unsent tone of
the previous set a refinement finishes whatever ``est_ready`` does. During a main-domain reset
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
behind a request/acknowledge crossing. A NONSEQ or SEQ transfer with a fault of size, alignment or
address gets the two-cycle ERROR response without wait states, and every other NONSEQ or SEQ transfer,
ERROR or OKAY, has at most eight wait states in ``hclk`` cycles. IDLE and BUSY transfers get a
zero-wait OKAY. An ERROR response takes the usual two cycles (``hreadyout`` low with ``hresp`` high,
then both high). A transfer gets ERROR, and changes nothing, in these cases:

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
     - [0] BUSY; [1] DONE, write 1 to clear; [2] PIVOT_SAT and [3] COEF_SAT, write 1 to clear
       from release 1.7; [4] PREP_DONE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE: ``irq`` follows STATUS.DONE; [1] SAT (from release 1.2): ``irq`` follows PIVOT_SAT or
       COEF_SAT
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
   * - 0x020
     - SAT_INFO (from release 1.2)
     - R
     - 0
     - [1:0] subband of the first pivot saturation; [15:8] first tone of the subband of the first
       coefficient saturation (64 b for subband b)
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
same cycle as DONE sets. BEST, NOISE, SINR and POWER hold the previous report (0 after ``rst_n``) from
START until the whole new report loads into them in one cycle, one ``clk`` cycle before DONE sets.
START clears DONE, PIVOT_SAT, COEF_SAT and PREP_DONE. A write to STATUS clears each of DONE,
PIVOT_SAT and COEF_SAT whose bit is 1 and leaves the others, so one write may clear any mix of the
three (0x2 clears DONE alone, 0xC both saturation flags). Bits 0 and 4 ignore writes. PREP_DONE
sets when the preparation of all four subbands has been written.

The reference symbol of a tone is 2 bits {b1, b0} and stands for (1 - 2 b0) + j (1 - 2 b1), so the four
5G QPSK points without their 1/sqrt(2) factor.

Saturation report
~~~~~~~~~~~~~~~~~

This register and IRQ_ENABLE.SAT are part of the block from release 1.2. STATUS.PIVOT_SAT and
STATUS.COEF_SAT tell that a refinement saturated, and SAT_INFO tells where. Both kinds of saturation
happen in the preparation, which works on one subband at a time (subband b serves tones 64b to
64b+63). A pivot saturation is a pivot at or below 64 in a Cholesky step. A coefficient saturation is
a clamp of a Gram entry, of t_ji with i >= j, of U_ji with i > j, or of a stored F or B entry (the
conjugation of F included), and other lane results of the preparation do not set COEF_SAT
(specification, sections "Preparation" and "Arithmetic").

SAT_INFO[1:0] holds the subband of the first pivot saturation since START or since the last clear
of PIVOT_SAT. SAT_INFO[15:8] holds the first tone of the subband of the first coefficient saturation
since START or since the last clear of COEF_SAT, so 0, 64, 128 or 192: a clamped coefficient belongs
to its subband's factor and reaches every tone of that subband. Each field takes its value in the
cycle in which its STATUS flag sets and reads 0 while its flag is clear. The preparation finishes
one subband before it starts the next, so all saturations of one cycle belong to one subband, and
that one is recorded. Further saturations of a kind whose flag is set change nothing.

From release 1.7 an interrupt handler acknowledges a saturation by writing 1 to its flag. It reads
STATUS, reads SAT_INFO if a flag was set, and writes the set flags back (0x4 after a pivot
saturation). After the clear, the next saturation of that kind in the same measurement sets the flag
again with its own subband. A field of 0 is also a valid subband, so firmware uses a field only when
its flag was set. A field keeps its value until the next START or the next clear of its flag, so the
two reads may come in either order as long as the clear comes after both.

With IRQ_ENABLE.SAT set, ``irq`` is also high while PIVOT_SAT or COEF_SAT is set, with the timing
given for DONE below. It falls once writes have cleared both flags (unless DONE's condition holds),
and it rises again when a later saturation sets a flag. Clearing DONE alone leaves the flags,
SAT_INFO and the interrupt from SAT as they are. Firmware clears both flags (or writes START) before
it sets IRQ_ENABLE.SAT, or flags left from an earlier measurement raise ``irq`` at once.

Where a saturation meets another event, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event in the same cycle
     - outcome
   * - START performed
     - the saturation wins: the flag is set after START and the field holds this saturation's
       subband. It can't happen in operation, because START is refused while BUSY is set and the
       preparation runs only while BUSY is set.
   * - W1C of DONE performed
     - both take effect: DONE clears, the flag sets and the field takes the subband
   * - W1C of its own flag performed (from release 1.7)
     - the saturation wins: the flag is set after the cycle, whether it was set before or not, and
       the field holds this saturation's subband
   * - W1C of the other kind's flag performed (from release 1.7)
     - both take effect: the other flag clears and its field reads 0, and this saturation's flag
       sets and its field takes the subband
   * - read of SAT_INFO or STATUS performed
     - the read returns the state before the cycle, so for a flag that was clear it returns the flag
       clear and the field 0, and the next read returns both set. STATUS and SAT_INFO always agree.
   * - a second saturation of the other kind
     - both flags set, each field takes the subband
   * - START and a W1C write, or either of them and a read
     - can't happen. The register block performs one access a cycle, in the order issued, so a
       saturation meets at most one of them and the rows above apply. A read that follows a clear
       returns the cleared state, or the state that a later saturation set.

``rst_n`` clears both flags, SAT_INFO and IRQ_ENABLE, so ``irq`` falls. ``hresetn`` alone changes
none of them: ``irq`` is low while the ``hclk`` domain is in reset and rises again two or three
``hclk`` cycles after the reset ends if its condition still holds.

With IRQ_ENABLE.SAT clear and 0x020 never accessed, every port behaves cycle for cycle as in release
1.1. Release 1.1 answered 0x020 with ERROR, and release 1.2 answers a read with SAT_INFO and a write
with OKAY, changing nothing. A write of 1 to IRQ_ENABLE bit 1 was ignored in release 1.1.

Software that never writes 1 to STATUS bits 2 and 3 sees every port behave cycle for cycle as in
release 1.6, where a write ignored those bits. A driver of an earlier release that cleared DONE by
writing 0xFFFFFFFF, or any other word with bit 2 or 3 set, now also clears the saturation flags.
Such a driver must write 0x2 instead.

Tables
~~~~~~

AMAT entry n = 96b + 8k + i holds A[b][k][i], the response of element i in phase-shifter setting k for
subband b, in Q1.14 (16384 is 1.0). CODE entry n = 8j + i holds element i of beam j, also in Q1.14.
The SRAMs hold two entries a word. A write to an even entry is held in a holding register, and a write to
the following odd entry writes both to the SRAM. So firmware writes each even entry before its odd
neighbour. A write of an odd entry pairs with the last even entry written, and ``rst_n`` clears the
holding register, so an odd entry written first after it pairs with 0. A read returns the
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
IRQ_ENABLE.DONE are both set in the ``clk`` domain and falls the same time after either clears. From
release 1.2 the same holds for a saturation flag (PIVOT_SAT or COEF_SAT) with IRQ_ENABLE.SAT, and the
two conditions are OR-ed in the ``clk`` domain before the synchronizer. Counted in time, the condition
is registered one ``clk`` cycle after it holds and then passes two synchronizer stages and the output
register, so ``irq`` changes 5.9 to 8.5 ns after the condition at the specified periods (2.4 to 3.4
``hclk`` periods).

Resets
------

``rst_n`` and ``hresetn`` may be asserted independently, each for at least four cycles of its own clock.
``hresetn`` is asserted and released on ``hclk`` edges, as an AHB fabric drives it. At power-on both are
asserted, and ``hresetn`` stays low for at least eight ``hclk`` cycles after ``rst_n`` falls.

``rst_n`` alone resets the whole ``clk`` domain: registers, REFSEQ, the report, BUSY and DONE, the
correlator and the estimate stream. SRAM contents are kept. The reset synchronizer takes ``rst_n`` at the
second ``clk`` edge after it changes (the third if the first sample is metastable). So ``fft_ready`` and
``est_valid`` fall one or two ``clk`` cycles after ``rst_n`` falls, and stay low until the synchronized
reset ends, at the second or third ``clk`` edge after ``rst_n`` rises. The reset takes effect when the
synchronized reset starts. A transfer answered before that gets OKAY and was performed. A transfer
that is waiting in the crossing then gets ERROR, and a write aborted this way may or may not have
been performed. After the reset the ``clk`` side of the crossing stays closed for 16 ``clk``
cycles and until it has seen the ``hclk`` side closed, so no request from before or during the reset is
performed afterwards. Until then transfers get ERROR. Transfers are taken again within 12 ``hclk``
cycles after ``rst_n`` rises, at 941 and at 833 ps. ``irq`` falls.

``hresetn`` alone resets the AHB slave and the ``hclk`` side of the crossing. The ``clk`` side and the
engine keep running: a measurement or refinement completes, and the estimate stream keeps sending. A
transfer that was in flight when the reset came may or may not be performed, and when it is, its
address and data are those of the transfer. The first transfer after ``hresetn`` ends is taken at once,
or once the answer of such a transfer has come back, so it may have up to two more wait states than
the eight of section "AHB-Lite slave". With both resets,
transfers are taken again within 12 ``hclk`` cycles after the later of the two ends.

The LLR stages have no reset.
