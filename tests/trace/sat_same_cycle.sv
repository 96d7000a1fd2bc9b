// Register accesses performed in the cycle in which a saturation flag sets, checked in bre_regs
module sat_same_cycle (
  input logic        clk,
  input logic        rst,
  input logic        bus_valid,
  input logic [11:2] bus_addr,
  input logic        bus_write,
  input logic [31:0] bus_wdata,
  input logic [31:0] bus_rdata,
  input logic        busy,
  input logic        done,
  input logic        prep_done,
  input logic        report_valid,
  input logic        pivot_sat,
  input logic        coef_sat,
  input logic [1:0]  sat_band,
  input logic        pivot_flag,
  input logic        coef_flag,
  input logic [1:0]  pivot_band,
  input logic [1:0]  coef_band
);

  localparam logic [11:2] STATUS_WORD = 10'h003;
  localparam logic [11:2] SAT_INFO_WORD = 10'h008;

  // hits of each access in a flag's cycle
  int write_hits = 0;
  int status_hits = 0;
  int info_hits = 0;
  int errors = 0;

  // what the cycle after a hit must show
  bit write_due = 1'b0;
  bit read_due = 1'b0;
  bit agree_due = 1'b0;
  bit agree_read = 1'b0;
  bit due_pivot = 1'b0;
  bit due_coef = 1'b0;
  bit due_done = 1'b0;
  bit due_info = 1'b0;
  logic [1:0] due_band = '0;
  logic [31:0] due_rdata = '0;

  logic pivot_sets;
  logic coef_sets;
  logic status_read;
  logic info_read;
  logic done_clear;

  assign pivot_sets = pivot_sat && !pivot_flag;
  assign coef_sets = coef_sat && !coef_flag;
  assign status_read = bus_valid && !bus_write && bus_addr == STATUS_WORD;
  assign info_read = bus_valid && !bus_write && bus_addr == SAT_INFO_WORD;
  assign done_clear = bus_valid && bus_write && bus_addr == STATUS_WORD && bus_wdata[1];

  function automatic logic [31:0] status_value(logic pivot, logic coef);
    return {27'd0, prep_done, coef, pivot, done, busy};
  endfunction

  function automatic logic [31:0] info_value(logic pivot, logic coef, logic [1:0] pivot_subband, logic [1:0] coef_subband);
    logic [31:0] value;
    value = '0;
    if (pivot) value[1:0] = pivot_subband;
    if (coef) value[15:8] = 8'(64 * coef_subband);
    return value;
  endfunction

  task automatic report(string message);
    errors++;
    $error("sat_same_cycle: %s", message);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      write_due = 1'b0;
      read_due = 1'b0;
      agree_due = 1'b0;
      agree_read = 1'b0;
    end else begin

      // the cycle after a W1C of DONE met a flag
      if (write_due) begin
        write_due = 1'b0;
        assert (done === due_done) else report($sformatf("DONE %b after a W1C of DONE in the flag's cycle", done));
        assert (!due_pivot || (pivot_flag === 1'b1 && pivot_band === due_band))
          else report($sformatf("PIVOT_SAT %b, subband %0d after a W1C of DONE in its cycle, expected subband %0d",
                                pivot_flag, pivot_band, due_band));
        assert (!due_coef || (coef_flag === 1'b1 && coef_band === due_band))
          else report($sformatf("COEF_SAT %b, subband %0d after a W1C of DONE in its cycle, expected subband %0d",
                                coef_flag, coef_band, due_band));
      end

      // the cycle after a read met a flag: the state before the cycle
      if (read_due) begin
        read_due = 1'b0;
        assert (bus_rdata === due_rdata)
          else report($sformatf("%s read in a flag's cycle returned 0x%08h, the state before was 0x%08h",
                                due_info ? "SAT_INFO" : "STATUS", bus_rdata, due_rdata));
      end

      // the next read after such a read shows the flag and its field
      if (agree_read) begin
        agree_read = 1'b0;
        assert (bus_rdata === due_rdata)
          else report($sformatf("%s read after the flag's cycle returned 0x%08h, expected 0x%08h",
                                due_info ? "SAT_INFO" : "STATUS", bus_rdata, due_rdata));
      end
      if (agree_due && (status_read || info_read)) begin
        agree_due = 1'b0;
        agree_read = 1'b1;
        due_info = info_read;
        due_rdata = info_read ? info_value(pivot_flag || due_pivot, coef_flag || due_coef, due_pivot ? due_band : pivot_band,
                                           due_coef ? due_band : coef_band)
                              : status_value(pivot_flag || due_pivot, coef_flag || due_coef);
      end

      // an access performed in the cycle a flag sets
      if (pivot_sets || coef_sets) begin
        due_pivot = pivot_sets;
        due_coef = coef_sets;
        due_band = sat_band;
        if (done_clear) begin
          write_hits++;
          write_due = 1'b1;
          due_done = report_valid;
          $display("sat_same_cycle: W1C of DONE performed as %s sets at %0.3f ns", pivot_sets ? "PIVOT_SAT" : "COEF_SAT",
                   $realtime);
        end
        if (status_read || info_read) begin
          if (status_read) status_hits++;
          if (info_read) info_hits++;
          read_due = 1'b1;
          agree_due = 1'b1;
          due_info = info_read;
          due_rdata = info_read ? info_value(pivot_flag, coef_flag, pivot_band, coef_band)
                                : status_value(pivot_flag, coef_flag);
          $display("sat_same_cycle: %s read performed as %s sets at %0.3f ns", info_read ? "SAT_INFO" : "STATUS",
                   pivot_sets ? "PIVOT_SAT" : "COEF_SAT", $realtime);
        end
      end
    end
  end

  final begin
    $display("sat_same_cycle: %0d W1C of DONE, %0d STATUS reads and %0d SAT_INFO reads met a flag in its cycle",
             write_hits, status_hits, info_hits);
    if (write_hits == 0) $error("sat_same_cycle: no W1C of DONE was performed in the cycle of a saturation flag");
    if (status_hits == 0) $error("sat_same_cycle: no STATUS read was performed in the cycle of a saturation flag");
    if (info_hits == 0) $error("sat_same_cycle: no SAT_INFO read was performed in the cycle of a saturation flag");
  end

endmodule

bind bre_regs sat_same_cycle u_sat_same_cycle (.*);
