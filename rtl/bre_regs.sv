// Control, status, report and reference-table registers in the clk domain.
// Each access from the crossing is answered with done and an error flag.
// STATUS bits 1 (DONE), 2 (PIVOT_SAT) and 3 (COEF_SAT) are write-1-to-clear; a
// saturation in the cycle of its own flag's clear sets the flag and takes its subband.
// Register accesses finish in the next cycle, while table accesses go
// through the sequencer's table port and finish on its ack. While BUSY is set
// a write to CONFIG, CONTROL or REFSEQ and every table access is refused.
module bre_regs
  import bre_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // register bus from the crossing
  input  logic              bus_valid,
  input  logic [11:2]       bus_addr,
  input  logic              bus_write,
  input  logic [31:0]       bus_wdata,
  output logic              bus_done,
  output logic              bus_error,
  output logic [31:0]       bus_rdata,

  // control
  output logic              start,
  output logic              busy,
  output logic [1:0]        rep_log2,
  output logic [15:0]       lambda,
  output logic [511:0]      refseq,

  // sequencer
  output logic              tbl_req,
  output logic              tbl_we,
  output logic              tbl_sel,
  output logic [7:0]        tbl_addr,
  output logic [63:0]       tbl_wdata,
  input  logic              tbl_ack,
  input  logic [63:0]       tbl_rdata,
  input  logic              prep_done,
  input  logic              pivot_sat,
  input  logic              coef_sat,
  input  logic [1:0]        sat_band,

  // report
  input  logic              report_valid,
  input  logic [31:0]       noise,
  input  logic [19:0]       best,
  input  logic [31:0][15:0] sinr,
  input  logic [31:0][31:0] power,

  // interrupt request, to the hclk domain
  output logic              irq_main
);

  localparam logic [31:0] ID_VALUE = 32'h4252_4501;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_BEST = 12'h014;
  localparam logic [11:0] ADDR_NOISE = 12'h018;
  localparam logic [11:0] ADDR_LANES = 12'h01C;
  localparam logic [11:0] ADDR_SAT_INFO = 12'h020;

  logic        done;
  logic        pivot_flag;
  logic        coef_flag;
  logic        irq_enable;
  logic        irq_enable_sat;
  logic [1:0]  pivot_band;
  logic [1:0]  coef_band;
  logic [31:0] hold;
  logic        tbl_pending;
  logic        tbl_high;

  logic        sel_id;
  logic        sel_config;
  logic        sel_control;
  logic        sel_status;
  logic        sel_irq_enable;
  logic        sel_best;
  logic        sel_noise;
  logic        sel_lanes;
  logic        sel_sat_info;
  logic        sel_refseq;
  logic        sel_sinr;
  logic        sel_power;
  logic        sel_amat;
  logic        sel_code;
  logic        sel_table;
  logic        mapped;
  logic        refused;
  logic        config_write;
  logic        irq_enable_write;
  logic        start_write;
  logic        pivot_clear;
  logic        coef_clear;
  logic        refseq_write;
  logic        hold_write;
  logic        table_request;
  logic        rdata_load;
  logic [31:0] read_value;
  logic [7:0]  amat_word;
  logic [3:0]  refseq_index;
  logic [4:0]  beam_index;

  // decode
  // The table is written and read by word. Yosys's SystemVerilog front end got the write through a
  // part-select at 32 * index wrong, which showed as wrong reference symbols in the mutant bench.
  logic [15:0][31:0] refseq_words;

  assign refseq_words = refseq;
  assign refseq_index = bus_addr[5:2];
  assign beam_index = bus_addr[6:2];
  assign amat_word = bus_addr[10:3] - 8'h80;

  always_comb begin
    sel_id = bus_addr == ADDR_ID[11:2];
    sel_config = bus_addr == ADDR_CONFIG[11:2];
    sel_control = bus_addr == ADDR_CONTROL[11:2];
    sel_status = bus_addr == ADDR_STATUS[11:2];
    sel_irq_enable = bus_addr == ADDR_IRQ_ENABLE[11:2];
    sel_best = bus_addr == ADDR_BEST[11:2];
    sel_noise = bus_addr == ADDR_NOISE[11:2];
    sel_lanes = bus_addr == ADDR_LANES[11:2];
    sel_sat_info = bus_addr == ADDR_SAT_INFO[11:2];
    sel_refseq = bus_addr[11:6] == 6'h04;
    sel_sinr = bus_addr[11:7] == 5'h04;
    sel_power = bus_addr[11:7] == 5'h05;
    sel_amat = bus_addr[11:8] >= 4'h4 && bus_addr[11:8] <= 4'h9;
    sel_code = bus_addr[11:10] == 2'b11;
    sel_table = sel_amat || sel_code;
    mapped = sel_id || sel_config || sel_control || sel_status || sel_irq_enable
          || sel_best || sel_noise || sel_lanes || sel_sat_info || sel_refseq || sel_sinr
          || sel_power || sel_table;
    refused = busy && (sel_table || (bus_write && (sel_config || sel_control || sel_refseq)));
  end

  // load conditions of the held registers
  // Each is the branch of the bus decode below that assigns the group, with mapped and refused worked
  // out for its own address, so that the clock gates see a short path from the crossing's registers.
  always_comb begin
    config_write = bus_valid && bus_write && sel_config && !busy;
    irq_enable_write = bus_valid && bus_write && sel_irq_enable;
    start_write = bus_valid && bus_write && sel_control && bus_wdata[0] && !busy;
    pivot_clear = bus_valid && bus_write && sel_status && bus_wdata[2];
    coef_clear = bus_valid && bus_write && sel_status && bus_wdata[3];
    refseq_write = bus_valid && bus_write && sel_refseq && !busy;
    hold_write = bus_valid && sel_table && !busy && bus_write && !bus_addr[2];
    table_request = bus_valid && sel_table && !busy && !(bus_write && !bus_addr[2]);
    rdata_load = (bus_valid && !sel_table) || (tbl_pending && tbl_ack);
  end

  // read data
  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end else if (sel_config) begin
      read_value = {lambda, 14'd0, rep_log2};
    end else if (sel_status) begin
      read_value = {27'd0, prep_done, coef_flag, pivot_flag, done, busy};
    end else if (sel_irq_enable) begin
      read_value = {30'd0, irq_enable_sat, irq_enable};
    end else if (sel_best) begin
      read_value = {3'd0, best[19:15], 3'd0, best[14:10], 3'd0, best[9:5], 3'd0, best[4:0]};
    end else if (sel_noise) begin
      read_value = noise;
    end else if (sel_lanes) begin
      read_value = 32'(LANES);
    end else if (sel_sat_info) begin
      read_value = {16'd0, coef_flag ? coef_band : 2'd0, 6'd0, 6'd0, pivot_flag ? pivot_band : 2'd0};
    end else if (sel_refseq) begin
      read_value = refseq_words[refseq_index];
    end else if (sel_sinr) begin
      read_value = {16'd0, sinr[beam_index]};
    end else if (sel_power) begin
      read_value = power[beam_index];
    end
  end

  // register accesses and status
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pivot_flag <= 1'b0;
      coef_flag <= 1'b0;
      pivot_band <= '0;
      coef_band <= '0;
      tbl_req <= 1'b0;
      tbl_pending <= 1'b0;
      irq_main <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      start <= 1'b0;
      tbl_req <= 1'b0;

      if (bus_valid) begin
        if (!mapped || refused) begin
          bus_done <= 1'b1;
          bus_error <= 1'b1;
        end else if (sel_table) begin
          bus_error <= 1'b0;
          if (bus_write && !bus_addr[2]) begin
            bus_done <= 1'b1;
          end else begin
            tbl_req <= 1'b1;
            tbl_pending <= 1'b1;
          end
        end else begin
          bus_done <= 1'b1;
          bus_error <= 1'b0;
          if (bus_write) begin
            if (sel_control && bus_wdata[0]) begin
              start <= 1'b1;
              busy <= 1'b1;
              done <= 1'b0;
              pivot_flag <= 1'b0;
              coef_flag <= 1'b0;
            end
            if (sel_status && bus_wdata[1]) begin
              done <= 1'b0;
            end
            if (sel_status && bus_wdata[2]) begin
              pivot_flag <= 1'b0;
            end
            if (sel_status && bus_wdata[3]) begin
              coef_flag <= 1'b0;
            end
          end
        end
      end

      if (tbl_pending && tbl_ack) begin
        tbl_pending <= 1'b0;
        bus_done <= 1'b1;
      end

      // events after the bus, so that a report never loses its DONE
      if (report_valid) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (pivot_sat) begin
        pivot_flag <= 1'b1;
      end
      if (coef_sat) begin
        coef_flag <= 1'b1;
      end

      // the first saturation since START or since its flag's clear keeps its subband, also one in
      // the cycle of START or of that clear
      if (pivot_sat && (!pivot_flag || start_write || pivot_clear)) begin
        pivot_band <= sat_band;
      end
      if (coef_sat && (!coef_flag || start_write || coef_clear)) begin
        coef_band <= sat_band;
      end

      irq_main <= (done && irq_enable) || ((pivot_flag || coef_flag) && irq_enable_sat);
    end
  end

  // configuration and interrupt enable
  logic config_gclk;

  bre_clock_gate u_config_gate (
    .clk(clk),
    .en(rst | config_write | irq_enable_write),
    .scan_en(scan_en),
    .gclk(config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (rst) begin
      rep_log2 <= '0;
      lambda <= '0;
      irq_enable <= 1'b0;
      irq_enable_sat <= 1'b0;
    end else begin
      if (config_write) begin
        rep_log2 <= bus_wdata[1:0];
        lambda <= bus_wdata[31:16];
      end
      if (irq_enable_write) begin
        irq_enable <= bus_wdata[0];
        irq_enable_sat <= bus_wdata[1];
      end
    end
  end

  // reference sequence, one gate a word
  for (genvar word = 0; word < 16; word++) begin : g_refseq
    logic refseq_gclk;

    bre_clock_gate u_refseq_gate (
      .clk(clk),
      .en(rst | (refseq_write & (refseq_index == 4'(word)))),
      .scan_en(scan_en),
      .gclk(refseq_gclk)
    );

    always_ff @(posedge refseq_gclk) begin
      if (rst) begin
        refseq[32 * word +: 32] <= '0;
      end else begin
        refseq[32 * word +: 32] <= bus_wdata;
      end
    end
  end

  // low half of a table write
  logic hold_gclk;

  bre_clock_gate u_hold_gate (
    .clk(clk),
    .en(rst | hold_write),
    .scan_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (rst) begin
      hold <= '0;
    end else begin
      hold <= bus_wdata;
    end
  end

  // table request fields
  logic request_gclk;

  bre_clock_gate u_request_gate (
    .clk(clk),
    .en(rst | table_request),
    .scan_en(scan_en),
    .gclk(request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    if (rst) begin
      tbl_we <= 1'b0;
      tbl_sel <= 1'b0;
      tbl_addr <= '0;
      tbl_high <= 1'b0;
    end else begin
      tbl_we <= bus_write;
      tbl_sel <= sel_code;
      tbl_addr <= sel_code ? {1'b0, bus_addr[9:3]} : amat_word;
      tbl_high <= bus_addr[2];
    end
  end

  // read data to the crossing
  logic rdata_gclk;

  bre_clock_gate u_rdata_gate (
    .clk(clk),
    .en(rdata_load),
    .scan_en(scan_en),
    .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (bus_valid && !sel_table) begin
      bus_rdata <= read_value;
    end else begin
      bus_rdata <= tbl_high ? tbl_rdata[63:32] : tbl_rdata[31:0];
    end
  end

  // table write word
  logic wdata_gclk;

  bre_clock_gate u_wdata_gate (
    .clk(clk),
    .en(bus_valid),
    .scan_en(scan_en),
    .gclk(wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    tbl_wdata <= {bus_wdata, hold};
  end

endmodule
