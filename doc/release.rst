Dupion-BRE release 1.0
======================

Release 1.0 hands the Dupion-BRE block to chip integration: the layout of commit 124514f, on the exact
2:1 outline of 267.840 x 133.920 um, built and signed off again from a clean checkout of commit 58abdc5
by ``make release THREADS=8`` in a fresh build folder (run r16). The repository's tag ``v1.0`` marks that
commit.

The release run ended with::

    SIGNOFF PASS dupion_bre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: pass

and every own check of the project passed. Its layout is byte for byte that of run r15, the first
sign-off of commit 124514f: setup +23.2 ps at SS (941 ps, 5% OCV), hold +11.1 ps at FF, 134.4 mW at
the workload (TT), 0.73% static drop, no DRC marker beyond a stock block's classes, LVS clean, the LLR
bus at exactly three cycles and the operand fetch at four. Run records: ``runs/r15_signoff.rst`` and
``runs/r16_release_1_0.rst``.

Delivered
---------

``make release`` writes every view into ``build/views`` from the layout that it has just signed off, and
``make check-views`` holds them to the interface and the sign-off constraints:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dupion_bre.gds``
   * - abstract with pins and blockages
     - ``dupion_bre.lef``
   * - timing models at SS, TT and FF
     - ``dupion_bre_slow.lib``, ``dupion_bre_typical.lib``, ``dupion_bre_fast.lib``
   * - routed netlist and its parasitics
     - ``dupion_bre.v``, ``dupion_bre.spef``
   * - constraints of the functional and scan-shift modes
     - ``dupion_bre_func.sdc``, ``dupion_bre_shift.sdc``
   * - LLR pin orders for the demapper and the decoder
     - ``llr_pin_order_west.txt``, ``llr_pin_order_east.txt``
   * - scan chains in shift order
     - ``dupion_bre_scan_chains.txt``

The integration notes (Dupion-BRE integration notes) say how to place, power, clock and time the block
with them, and the bus plan (``flow/bus_plan.rst``) gives every long bus with its routed slack.

Known limitations
-----------------

* The SRAMs have typical timing views only. Every path through a macro is timed with them at all
  corners with a 10% derate, so the slack of those paths, the timing models' minimum periods and the
  port arcs that reach a macro are estimates.
* The static drop (0.73% on VDD) is computed with the block's own M9 pins as ideal supplies; the
  chip's grid above them is not modelled.
* The plan's clock gate over the whole lane array when idle is not built.
* Three mutants survive the bench (Dupion-BRE verification, section "Mutants and coverage"); no test at the ports
  tells them apart, which was judged by simulation, not proof.
* The ``clk`` tree's hold skew at FF is 39.5 ps against its 40 ps target.
* Sign-off's rtl check rests 454 of 42,905 compare points on 20,000 random cycles rather than a proof.
