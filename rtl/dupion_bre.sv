// Dupion-BRE top level. The AHB slave and its half of the crossing run on
// hclk, everything else on clk. The correlator fills the twelve measurement
// banks, the sequencer runs the preparation and the tone programs on the
// lanes, and the power and synthesis units build the report while the
// estimate writer and stream send the channel estimates.
module dupion_bre
  import bre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // FFT stream
  input  logic          fft_valid,
  input  logic          fft_first,
  input  logic [63:0]   fft_data,
  output logic          fft_ready,

  // LLR bus
  input  logic [263:0]  llr_in,
  output logic [263:0]  llr_out,

  // estimate stream
  output logic          est_valid,
  output logic          est_first,
  output logic [127:0]  est_data,
  input  logic          est_ready,

  // AHB-Lite
  input  logic          hsel,
  input  logic          hwrite,
  input  logic          hready,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic          irq,

  // scan, stitched by the flow
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  logic                           rst;

  // crossing
  logic                           start;
  logic [11:2]                    start_addr;
  logic                           start_write;
  logic [31:0]                    start_wdata;
  logic                           finish;
  logic                           finish_error;
  logic [31:0]                    finish_rdata;
  logic                           bus_valid;
  logic [11:2]                    bus_addr;
  logic                           bus_write;
  logic [31:0]                    bus_wdata;
  logic                           bus_done;
  logic                           bus_error;
  logic [31:0]                    bus_rdata;

  // control and report
  logic                           refine_start;
  logic                           busy;
  logic [1:0]                     rep_log2;
  logic [15:0]                    lambda;
  logic [511:0]                   refseq;
  logic                           irq_main;
  logic                           tbl_req;
  logic                           tbl_we;
  logic                           tbl_sel;
  logic [7:0]                     tbl_addr;
  logic [63:0]                    tbl_wdata;
  logic                           tbl_ack;
  logic [63:0]                    tbl_rdata;
  logic                           prep_done;
  logic                           pivot_sat;
  logic                           coef_sat;
  logic [1:0]                     sat_band;
  logic                           report_valid;
  logic [31:0]                    report_noise;
  logic [19:0]                    report_best;
  logic [BEAMS-1:0][15:0]         report_sinr;
  logic [BEAMS-1:0][31:0]         report_power;

  // correlator and banks
  logic [3:0]                     corr_bank;
  logic [3:0]                     corr_bank_q;
  logic                           corr_ce;
  logic                           corr_we;
  logic [7:0]                     corr_addr;
  logic [33:0]                    corr_wdata;
  logic [33:0]                    corr_rdata;
  logic                           meas_done;
  logic [SETTINGS-1:0]            bank_ce;
  logic [SETTINGS-1:0]            bank_we;
  logic [SETTINGS-1:0][33:0]      bank_rdata;
  logic [SETTINGS-1:0][31:0]      y_data;
  logic                           fetch_mode;
  logic                           fetch_ce;
  logic [7:0]                     fetch_addr;
  logic [SETTINGS-1:0]            stage_en;
  logic [31:0]                    stage_data;

  // lane op bus
  logic                           op_valid;
  logic                           op_ctx;
  logic                           op_first;
  logic                           op_init;
  logic [3:0]                     op_init_slot;
  logic                           op_conj;
  logic                           op_neg;
  logic [4:0]                     op_src;
  logic                           op_last;
  logic                           op_wb;
  logic [2:0]                     op_dest;
  logic [4:0]                     op_shift;
  logic [7:0]                     op_tag;
  logic [31:0]                    coef;
  logic [LANES-1:0]               yload_en;
  logic                           yload_ctx;

  // lane results and taps
  logic [LANES-1:0]               res_valid;
  logic [LANES-1:0]               res_ctx;
  logic [LANES-1:0][7:0]          res_tag;
  logic [LANES-1:0][31:0]         res_data;
  logic [LANES-1:0]               res_sat;
  logic [LANES-1:0]               tap_valid;
  logic [LANES-1:0]               tap_ctx;
  logic [LANES-1:0][4:0]          tap_src;
  logic [LANES-1:0][7:0]          tap_tag;
  logic [LANES-1:0][31:0]         tap_data;
  logic [LANES-1:0]               lane_ok0;
  logic [LANES-1:0]               lane_ok1;
  logic [LANES-1:0]               lane_busy;

  // power and synthesis
  logic [LANES-1:0]               pw_valid;
  logic [LANES-1:0]               pw_beam;
  logic [LANES-1:0][4:0]          pw_index;
  logic [LANES-1:0][POWER_BITS-1:0] pw_value;
  logic                           refine_finish;

  // estimates
  logic                           set_begin;
  logic                           pass_done;
  logic [8:0]                     pass_end;
  logic [7:0]                     tone_base0;
  logic [7:0]                     tone_base1;
  logic [8:0]                     sent_count;
  logic                           set_queued;
  logic [3:0]                     est_we;
  logic [7:0]                     est_addr;
  logic [63:0]                    est_wdata;
  logic [8:0]                     written_count;

  assign scan_out = '0;

  // resets
  bre_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // AHB side
  bre_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .start        (start),
    .start_addr   (start_addr),
    .start_write  (start_write),
    .start_wdata  (start_wdata),
    .finish       (finish),
    .finish_error (finish_error),
    .finish_rdata (finish_rdata),
    .irq_main     (irq_main),
    .irq          (irq)
  );

  bre_cdc_handshake u_cdc_handshake (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .start        (start),
    .start_addr   (start_addr),
    .start_write  (start_write),
    .start_wdata  (start_wdata),
    .finish       (finish),
    .finish_error (finish_error),
    .finish_rdata (finish_rdata),
    .clk          (clk),
    .rst          (rst),
    .bus_valid    (bus_valid),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_error    (bus_error),
    .bus_rdata    (bus_rdata)
  );

  // registers
  bre_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bus_valid    (bus_valid),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_error    (bus_error),
    .bus_rdata    (bus_rdata),
    .start        (refine_start),
    .busy         (busy),
    .rep_log2     (rep_log2),
    .lambda       (lambda),
    .refseq       (refseq),
    .tbl_req      (tbl_req),
    .tbl_we       (tbl_we),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .prep_done    (prep_done),
    .pivot_sat    (pivot_sat),
    .coef_sat     (coef_sat),
    .sat_band     (sat_band),
    .report_valid (report_valid),
    .noise        (report_noise),
    .best         (report_best),
    .sinr         (report_sinr),
    .power        (report_power),
    .irq_main     (irq_main)
  );

  // LLR bus
  bre_llr_pipe u_llr_pipe (
    .clk     (clk),
    .llr_in  (llr_in),
    .llr_out (llr_out)
  );

  // correlator
  bre_correlator u_correlator (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_data   (fft_data),
    .fft_ready  (fft_ready),
    .start      (refine_start),
    .rep_log2   (rep_log2),
    .refseq     (refseq),
    .corr_bank  (corr_bank),
    .corr_ce    (corr_ce),
    .corr_we    (corr_we),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (corr_rdata),
    .meas_done  (meas_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy_meas  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // correlator port of the banks
  // The read word of a bank comes one cycle after its access, so the
  // return mux is steered by the bank number of the previous cycle.
  always_comb begin
    for (int s = 0; s < SETTINGS; s++) begin
      bank_ce[s] = corr_ce && corr_bank == 4'(s);
      bank_we[s] = corr_we && corr_bank == 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_bank_q <= '0;
    end else begin
      corr_bank_q <= corr_bank;
    end
  end

  always_comb begin
    corr_rdata = bank_rdata[0];
    for (int s = 1; s < SETTINGS; s++) begin
      if (corr_bank_q == 4'(s)) begin
        corr_rdata = bank_rdata[s];
      end
    end
  end

  // measurement banks
  bre_meas_bank u_meas_bank_0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[0]),
    .corr_we    (bank_we[0]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[0]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[0]),
    .stage_data (stage_data),
    .y_data     (y_data[0])
  );

  bre_meas_bank u_meas_bank_1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[1]),
    .corr_we    (bank_we[1]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[1]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[1]),
    .stage_data (stage_data),
    .y_data     (y_data[1])
  );

  bre_meas_bank u_meas_bank_2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[2]),
    .corr_we    (bank_we[2]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[2]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[2]),
    .stage_data (stage_data),
    .y_data     (y_data[2])
  );

  bre_meas_bank u_meas_bank_3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[3]),
    .corr_we    (bank_we[3]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[3]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[3]),
    .stage_data (stage_data),
    .y_data     (y_data[3])
  );

  bre_meas_bank u_meas_bank_4 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[4]),
    .corr_we    (bank_we[4]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[4]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[4]),
    .stage_data (stage_data),
    .y_data     (y_data[4])
  );

  bre_meas_bank u_meas_bank_5 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[5]),
    .corr_we    (bank_we[5]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[5]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[5]),
    .stage_data (stage_data),
    .y_data     (y_data[5])
  );

  bre_meas_bank u_meas_bank_6 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[6]),
    .corr_we    (bank_we[6]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[6]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[6]),
    .stage_data (stage_data),
    .y_data     (y_data[6])
  );

  bre_meas_bank u_meas_bank_7 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[7]),
    .corr_we    (bank_we[7]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[7]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[7]),
    .stage_data (stage_data),
    .y_data     (y_data[7])
  );

  bre_meas_bank u_meas_bank_8 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[8]),
    .corr_we    (bank_we[8]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[8]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[8]),
    .stage_data (stage_data),
    .y_data     (y_data[8])
  );

  bre_meas_bank u_meas_bank_9 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[9]),
    .corr_we    (bank_we[9]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[9]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[9]),
    .stage_data (stage_data),
    .y_data     (y_data[9])
  );

  bre_meas_bank u_meas_bank_10 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[10]),
    .corr_we    (bank_we[10]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[10]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[10]),
    .stage_data (stage_data),
    .y_data     (y_data[10])
  );

  bre_meas_bank u_meas_bank_11 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fetch_mode (fetch_mode),
    .corr_ce    (bank_ce[11]),
    .corr_we    (bank_we[11]),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (bank_rdata[11]),
    .fetch_ce   (fetch_ce),
    .fetch_addr (fetch_addr),
    .stage_en   (stage_en[11]),
    .stage_data (stage_data),
    .y_data     (y_data[11])
  );

  // sequencer with the coefficient memories and the reciprocal square root
  bre_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (refine_start),
    .lambda       (lambda),
    .busy         (busy),
    .tbl_req      (tbl_req),
    .tbl_we       (tbl_we),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .prep_done    (prep_done),
    .pivot_sat    (pivot_sat),
    .coef_sat     (coef_sat),
    .sat_band     (sat_band),
    .meas_done    (meas_done),
    .fetch_mode   (fetch_mode),
    .fetch_ce     (fetch_ce),
    .fetch_addr   (fetch_addr),
    .stage_en     (stage_en),
    .stage_data   (stage_data),
    .op_valid     (op_valid),
    .op_ctx       (op_ctx),
    .op_first     (op_first),
    .op_init      (op_init),
    .op_init_slot (op_init_slot),
    .op_conj      (op_conj),
    .op_neg       (op_neg),
    .op_src       (op_src),
    .op_last      (op_last),
    .op_wb        (op_wb),
    .op_dest      (op_dest),
    .op_shift     (op_shift),
    .op_tag       (op_tag),
    .coef         (coef),
    .yload_en     (yload_en),
    .yload_ctx    (yload_ctx),
    .res_valid    (res_valid),
    .res_ctx      (res_ctx),
    .res_tag      (res_tag),
    .res_data     (res_data),
    .res_sat      (res_sat),
    .lane_ok0     (lane_ok0),
    .lane_ok1     (lane_ok1),
    .finish       (refine_finish),
    .set_begin    (set_begin),
    .pass_done    (pass_done),
    .pass_end     (pass_end),
    .tone_base0   (tone_base0),
    .tone_base1   (tone_base1),
    .sent_count   (sent_count),
    .set_queued   (set_queued)
  );

  // lanes
  // Bank k feeds operand slot y[k] of every lane, straight from its read station.
  // The lane array's clock runs only while an op or an operand load is issued or still in a lane. The
  // lanes move in lock step, so each lane's enable takes its own lane's busy and stays local.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_en;

    assign lane_en = rst | op_valid | (|yload_en) | lane_busy[l];

    bre_lane u_lane (
      .clk          (clk),
      .lane_en      (lane_en),
      .rst          (rst),
      .scan_en      (scan_en),
      .op_valid     (op_valid),
      .op_ctx       (op_ctx),
      .op_first     (op_first),
      .op_init      (op_init),
      .op_init_slot (op_init_slot),
      .op_conj      (op_conj),
      .op_neg       (op_neg),
      .op_src       (op_src),
      .op_last      (op_last),
      .op_wb        (op_wb),
      .op_dest      (op_dest),
      .op_shift     (op_shift),
      .op_tag       (op_tag),
      .coef         (coef),
      .yload_en     (yload_en[l]),
      .yload_ctx    (yload_ctx),
      .yload_data   (y_data),
      .res_valid    (res_valid[l]),
      .res_ctx      (res_ctx[l]),
      .res_tag      (res_tag[l]),
      .res_data     (res_data[l]),
      .res_sat      (res_sat[l]),
      .tap_valid    (tap_valid[l]),
      .tap_ctx      (tap_ctx[l]),
      .tap_src      (tap_src[l]),
      .tap_tag      (tap_tag[l]),
      .tap_data     (tap_data[l]),
      .busy         (lane_busy[l])
    );
  end

  // report
  bre_power u_power (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_tag   (res_tag),
    .res_data  (res_data),
    .res_ctx   (res_ctx),
    .lane_ok0  (lane_ok0),
    .lane_ok1  (lane_ok1),
    .pw_valid  (pw_valid),
    .pw_beam   (pw_beam),
    .pw_index  (pw_index),
    .pw_value  (pw_value)
  );

  bre_synthesis u_synthesis (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (refine_start),
    .pw_valid     (pw_valid),
    .pw_beam      (pw_beam),
    .pw_index     (pw_index),
    .pw_value     (pw_value),
    .finish       (refine_finish),
    .report_valid (report_valid),
    .noise        (report_noise),
    .best         (report_best),
    .sinr         (report_sinr),
    .power        (report_power)
  );

  // estimates
  bre_est_writer u_est_writer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid),
    .tap_ctx       (tap_ctx),
    .tap_src       (tap_src),
    .tap_tag       (tap_tag),
    .tap_data      (tap_data),
    .lane_ok0      (lane_ok0),
    .lane_ok1      (lane_ok1),
    .tone_base0    (tone_base0),
    .tone_base1    (tone_base1),
    .set_begin     (set_begin),
    .pass_done     (pass_done),
    .pass_end      (pass_end),
    .est_we        (est_we),
    .est_addr      (est_addr),
    .est_wdata     (est_wdata),
    .written_count (written_count)
  );

  bre_est_stream u_est_stream (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .set_begin     (set_begin),
    .written_count (written_count),
    .est_we        (est_we),
    .est_addr      (est_addr),
    .est_wdata     (est_wdata),
    .est_valid     (est_valid),
    .est_first     (est_first),
    .est_data      (est_data),
    .est_ready     (est_ready),
    .sent_count    (sent_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .set_active    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .set_queued    (set_queued)
  );

endmodule
