r29: release 1.2 folded into the sources, and release 1.2's clk tree read sink by sink
======================================================================================

The fold
--------

Commit 7a07567 takes release 1.2's patches (``eco/design.patch``, ``model.patch``, ``rtl.patch`` and
``tb.patch`` of fce21f4) into ``design.json``, ``model/``, ``rtl/`` and ``tb/``, moves the two saturation
cases into ``tests/cases/`` and removes ``eco/``. Every proof below ran on that commit, before any other
change of release 1.3.

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - folded ``rtl/`` against release 1.2's patched copy (``build/eco/src/rtl`` of fce21f4)
     - identical, file for file (``diff -r``)
   * - synthesized netlists of the two
     - identical (md5 7d1639b28feae95c70462e80d3c0fb4c)
   * - equivalence checker, release 1.2's patched RTL as reference against the folded netlist
     - equal, 1,943 compare points (430 outputs, 1,063 SRAM pins), registers free, ``scan_en`` = 0
   * - equivalence checker, release 1.2's netlist against the folded netlist, register by register
     - equal (strict mode), ``make rtl-equiv`` as it stood in 7a07567
   * - port traces of all 10 bench runs, folded RTL against release 1.2's patched RTL
     - alike in every ``clk`` and ``hclk`` cycle of every run (``make trace-compare``, reference fce21f4 with
       ``eco/rtl.patch``)
   * - mutants (sign-off)
     - 29 of 30 caught (96.7%), control 17 of 20 (85%), as in release 1.2; survivors G_GRAM,
       prep_any, valid_q and ACT_T
   * - coverage (sign-off)
     - lines 99.755% (1,630 of 1,634), branches 99.247% (527 of 531), as in release 1.2
   * - bench, model and cases
     - sign-off ``bench`` 14 of 14, ``make test-model`` 25 passed, ``make_cases.py --check`` matches

The bench of the fold is release 1.2's patched bench but for the cases' folder. ``load_case`` loses its
folder argument and the special case that read ``sat_info.hex`` only from ``eco/cases/``; every case now
carries that file, which the generator writes for all of them (``workload``, ``rep8`` and ``degenerate``
read 0). The bench's entry in ``design.json`` loses ``eco/cases``. The diff in full:

.. code-block:: diff

   --- release 1.2 (fce21f4, bench with eco/tb.patch)
   +++ fold (7a07567)
   @@ -335,12 +335,11 @@
          end
        endtask

   -    // Only the cases of release 1.2, in eco/cases, carry SAT_INFO.
   -    static task automatic load_case(int slot, string name, string root = "tests/cases/");
   +    static task automatic load_case(int slot, string name);
          string folder;
          logic [127:0] values [$];
          int repetitions;
   -      folder = {root, name, "/"};
   +      folder = {"tests/cases/", name, "/"};
          case_label[slot] = name;
          read_hex_file({folder, "config.hex"}, 1, values);
          case_config[slot] = values[0][31:0];
   @@ -358,11 +357,8 @@
          for (int b = 0; b < SET_BEATS; b++) case_est[slot][b] = values[b];
          read_hex_file({folder, "report.hex"}, REPORT_WORDS, values);
          for (int r = 0; r < REPORT_WORDS; r++) case_report[slot][r] = values[r][31:0];
   -      case_sat_info[slot] = 'x;
   -      if (root == "eco/cases/") begin
   -        read_hex_file({folder, "sat_info.hex"}, 1, values);
   -        case_sat_info[slot] = values[0][31:0];
   -      end
   +      read_hex_file({folder, "sat_info.hex"}, 1, values);
   +      case_sat_info[slot] = values[0][31:0];
          $display("case %s: CONFIG 0x%08h, %0d beats", name, case_config[slot], case_beats[slot]);
        endtask

   @@ -1448,8 +1444,8 @@

        static task automatic test_saturation();
          logic [31:0] status;
   -      load_case(0, "sat_pivot_first", "eco/cases/");
   -      load_case(1, "sat_coef_first", "eco/cases/");
   +      load_case(0, "sat_pivot_first");
   +      load_case(1, "sat_coef_first");
          read_lanes();
          void'(read_ok(SAT_INFO_ADDR, 32'h0));
          void'(write_ok(SAT_INFO_ADDR, 32'hFFFF_FFFF));
   @@ -1489,7 +1485,7 @@
          int first_id;
          int error_count;
          logic [31:0] status;
   -      load_case(0, "sat_coef_first", "eco/cases/");
   +      load_case(0, "sat_coef_first");
          read_lanes();
          program_tables(0);
          sweep_preparation(0, 8);


The release 1.2 tree
--------------------

Before the tree was changed, we read release 1.2's ``clk`` tree (release 1.1's layout, which the ECO
kept) cell by cell from the port to every sink, with the register pairs of the 2,000 worst hold paths,
at FF and SS on sign-off's extraction. The layout was rebuilt from commit fce21f4 (``make final``,
byte for byte release 1.1's DEF, f2d20ba32536714bdd75391a4abe51fd) and signed off on this machine
(SIGNOFF PASS, 29 passed, figures equal to run r21's). ``make clock-pairs`` (``flow/clock_pairs.tcl``
and ``scripts/clock_pairs.py``) was then run on its database and sign-off's SS and FF parasitics.
``make check-clock-tree`` on the same files gave the figures of run r21 again::

    fast   clk   hold_skew       49.2 ps, limit 40 ps: MISSED
    fast   clk   global_skew     27.8 ps, limit 47 ps: met
    slow   clk   insertion      414.8 ps, limit 420 ps: met

Every gated sink of release 1.2 is behind one or two ``ICGx1`` (one ``ICGx4`` at the SRAMs), at
depths 2 to 7 of 6 to 8 cells from the port. Two cascades put 4,687 registers behind two gates: each
lane's array gate in front of the lane's seven group gates, and the correlator's working gate in front
of its four slot gates. The builder balances at SS, where the groups' mean early arrivals lie within
5 ps. At FF the two-gate sinks come 6 to 8 ps earlier than the rest, since the ``ICGx1`` delay shrinks
2.34 times from SS to FF and a buffer's 1.72 to 1.90 times:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - early arrival at FF (ps), mean
     - early arrival at SS (ps), mean
   * - registers behind two gates
     - 4,687
     - 180.9 to 193.1, 187.7
     - 331.8 to 347.6, 340.5
   * - registers behind one gate
     - 7,492
     - 184.8 to 201.1, 194.1
     - 331.8 to 351.6, 342.8
   * - registers behind no gate
     - 1,521
     - 186.1 to 204.9, 195.9
     - 335.6 to 351.3, 342.1
   * - SRAM clock pins (one ``ICGx4``)
     - 19
     - 187.5 to 207.2, 196.0
     - 335.0 to 357.5, 345.5

52 pairs are over 40 ps at FF and 425 over 35 ps. The worst are the correlator's write-data registers,
behind both of its gates, launching into a bank SRAM's clock pin, and the estimate writer's registers
into the estimate SRAMs. All of them part at the root buffer, so the figure also carries the 5% derates
of the whole path on both sides (late over early is about 1.16 at FF). Excerpt of the FF table
(``clock_pairs_fast.rst``):

.. code-block:: text

   Hold skew at the fast corner, capture late minus launch early, over 2000 register pairs of the worst hold paths: worst 49.2 ps, 52 pairs over 40 ps.
   
   ====  ==============================================================================  =====  ============================================================  =====  ============
   skew  launch                                                                          early  capture                                                       late   shared cells
   ====  ==============================================================================  =====  ============================================================  =====  ============
   49.2  u_correlator.corr_wdata_q[25]$_DFF_P_/CLK (8 cells, ICGx1 at depth 4, 2 gates)  183.1  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  232.2  1           
   49.0  u_correlator.corr_wdata_q[14]$_DFF_P_/CLK (8 cells, ICGx1 at depth 4, 2 gates)  183.3  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  232.2  1           
   49.0  u_correlator.corr_wdata_q[9]$_DFF_P_/CLK (8 cells, ICGx1 at depth 4, 2 gates)   183.3  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  232.2  1           
   48.5  u_correlator.corr_wdata_q[21]$_DFF_P_/CLK (8 cells, ICGx1 at depth 4, 2 gates)  183.8  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  232.2  1           
   48.5  u_est_writer.est_wdata[7]$_DFF_P_/CLK (7 cells, ICGx1 at depth 5)               191.5  u_est_stream.u_est_0.u_macro/clk (7 cells, ICGx4 at depth 6)  240.0  3           
   48.5  u_est_writer.est_wdata[46]$_DFF_P_/CLK (7 cells, ICGx1 at depth 5)              191.5  u_est_stream.u_est_0.u_macro/clk (7 cells, ICGx4 at depth 6)  240.0  3           
   48.5  u_correlator.corr_wdata_q[23]$_DFF_P_/CLK (8 cells, ICGx1 at depth 4, 2 gates)  183.7  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  232.2  1           
   48.4  u_correlator.corr_wdata_q[18]$_DFF_P_/CLK (8 cells, ICGx1 at depth 4, 2 gates)  183.8  u_meas_bank_4.u_sram.u_macro/clk (7 cells, ICGx4 at depth 6)  232.2  1           
   ====  ==============================================================================  =====  ============================================================  =====  ============

   
   =======================  =======================  ================
   launch                   capture                  pairs over 40 ps
   =======================  =======================  ================
   register, ICGx1          SRAM, ICGx4              26              
   register, ICGx1 + ICGx1  SRAM, ICGx4              14              
   register, ICGx1          register, ICGx1          9               
   register, ICGx1          register, ICGx1 + ICGx1  2               
   register, ICGx1 + ICGx1  register, ICGx1          1               
   =======================  =======================  ================

Hold buffers by class (``make hold-classes`` on the final netlist): 4,226 in all, 999 on scan paths
(shift mode) and 3,227 in functional mode, of which 310 into SRAM inputs, 34 from input ports, 3 at
the crossing and 2,880 on register-to-register paths.

The reading pointed at the cascades, which runs r18 and r20 had taken out only for the correlator and
in the flow. The next run (r30) takes them out in the RTL for the lanes too.
