r54: scan_en timed in functional mode
=====================================

Trial t1 built both parts from commit 076c8d5 (release 1.7's change folded into the sources, 32-bit
beam power) with the functional constraints no longer holding ``scan_en`` at 0 (``make final``,
``THREADS=6``, about 8 minutes a part side by side), and timed them with sign-off's ``--only
slack,electrical,clocks``: the three-lane layout at ``dupion_bre_1200`` (833 ps) and the four-lane one
at ``dupion_bre_l4``. Both passed.

.. code-block:: text

   dupion_bre_1200:  PASS  electrical   13 of 13 items passed, 304 s
                     PASS  slack        36 of 36 items passed, 305 s
   dupion_bre_l4:    PASS  electrical   13 of 13 items passed, 332 s
                     PASS  slack        36 of 36 items passed, 333 s

With ``scan_en`` free, sign-off times 13,984 endpoints from it at 833 ps. The worst into the ``clk``
domain is an SRAM chip enable, ``u_meas_bank_0.u_sram.u_macro/ce_in``, at +32.9 ps, then the clock
gates' test enables (+58.2 ps and up). The worst overall setup path is a bank address at +20.0 ps.

The paths from ``scan_en`` into the ``hclk`` chain (the AHB slave's and the crossing's registers) fall
under the bound of one ``clk`` period of every ``clk`` to ``hclk`` crossing. Sign-off counts the input
delay from the reference pin's clock arrival and gave them +5.4 ps; the flow gave the same path
+353.9 ps, because it left that arrival out, so the flow would never repair it. Those paths matter
only to the ``hclk`` chain's SE pins, ``scan_en`` stays low in functional operation, and the test
controller changes it with ``hclk`` stopped, so they became a false path with that reason
(``constraints/dupion_bre_func.sdc``; integration notes, section "Scan"). At 941 ps the four-lane part
had +36.9 ps on its worst ``scan_en`` path (into the crossing before that exception) and +40.9 ps
overall.

.. list-table::
   :header-rows: 1

   * - figure, sign-off at SS
     - three lanes, 833 ps
     - four lanes, 941 ps
   * - worst setup
     - +20.0 ps
     - +40.9 ps
   * - worst ``scan_en`` path into ``clk``
     - +32.9 ps (SRAM ``ce_in``)
     - +42.4 ps (SRAM ``ce_in``)
   * - ``scan_en`` into the ``hclk`` chain
     - +5.4 ps, now a false path
     - +36.9 ps, now a false path
   * - worst hold at FF
     - +9.7 ps (``llr_in``)
     - +11.3 ps

Not run on this trial: the rest of sign-off. The crossing was still release 1.7's.
