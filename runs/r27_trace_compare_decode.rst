r27: the trace comparison of release 1.2 to the end of the ahb run
==================================================================

In the development build of run r25 (the ECO of release 1.2, RTL unchanged since release commit
c55031f), ``make eco-trace-compare THREADS=8`` with the second comparison added after the release. The
first comparison (the patched RTL against release 1.1's) ends the locked bench's ``ahb`` run at its
first transfer to 0x020, ``hclk`` cycle 1,355 of 18,841 (run r25). The second takes the patched RTL with
release 1.1's ``bre_ahb_slave.sv``, whose map ends below 0x020 (``haddr < 12'h020``; the patch makes it
``12'h024``), and compares it with release 1.1's RTL on all eight runs::

    PASS ahb: 50055 clk, 18841 hclk lines alike; lines known only where the reference was unknown: 0 clk, 0 hclk
      ahb: 47 hclk lines differ at 0x010: IRQ_ENABLE bit 1 (SAT) keeps the 1 that the bench writes
    PASS: all 8 runs alike at the ports
    bench run build/eco/trace_decode/new/ahb.log failed only on the explained registers: 3 checks

The first attempts failed where the comparison had assigned the read data on the bus to the wrong
transfer: the data that the crossing returns for a write to IRQ_ENABLE (``hclk`` cycle 14,593), and the
same data held through the next transfer's wait states (14,594). The comparison now takes read data
that the bus holds through wait states, ERROR responses, idle cycles and writes as belonging to the
last transfer or the last read that set them, and a write's own last cycle as belonging to the write
as well; an ERROR leaves them as they were. Its tests cover each case, and a change outside the
explained bits still fails (``scripts/test_compare_traces.py``). Release 1.1's own comparison with
release 1.0's RTL (``make trace-compare``) still passes on all eight runs.
