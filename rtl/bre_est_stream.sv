// Estimate stream. It owns the four EST memories, whose single port serves the writer first. One read of
// all four at the tone's address gives both beats of a tone: beat 2t goes into the port register and beat
// 2t+1 waits in the upper register. A read is issued before it is known that the port will be free; when
// the port has stalled its data are dropped and the same tone is read again, so the stream runs at one
// beat a cycle.
module bre_est_stream (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          set_begin,
  input  logic [8:0]    written_count,
  input  logic [3:0]    est_we,
  input  logic [7:0]    est_addr,
  input  logic [63:0]   est_wdata,

  output logic          est_valid,
  output logic          est_first,
  output logic [127:0]  est_data,
  input  logic          est_ready,

  output logic [8:0]    sent_count,
  output logic          set_active,
  output logic          set_queued
);

  localparam logic [8:0] SET_TONES = 9'd256;

  logic [8:0]   read_tone;
  logic [8:0]   pending_tone;
  logic [8:0]   issue_tone;
  logic         replay;
  logic         read_pending;
  logic         upper_valid;
  logic [127:0] upper_data;
  logic         port_odd;
  logic         valid_q;

  logic [8:0]   available;
  logic         read_go;
  logic         port_free;
  logic         port_take;
  logic         capture;
  logic         tone_sent;
  logic         set_end;
  logic         set_restart;

  // A set waiting behind an older one is completely written, because its last pass needed the older set
  // sent in full.
  assign available = set_queued ? SET_TONES : written_count;
  assign issue_tone = replay ? pending_tone : read_tone;
  assign read_go = set_active && (replay || read_tone < available) && !read_pending && est_we == '0;
  // The synchronized reset also masks the port register, so no beat is offered in the first reset cycle.
  assign est_valid = valid_q & ~rst;
  assign port_free = !est_valid || est_ready;
  assign port_take = est_valid && est_ready;
  assign capture = read_pending && port_free && !upper_valid;
  assign tone_sent = port_take && port_odd;
  assign set_end = tone_sent && sent_count == SET_TONES - 9'd1;

  // EST memories, write first
  logic [3:0]       est_ce;
  logic [7:0]       est_port_addr;
  logic [3:0][63:0] est_rdata;

  assign est_ce = est_we | {4{read_go}};
  assign est_port_addr = est_we != '0 ? est_addr : issue_tone[7:0];

  bre_sram_256x64 u_est_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (est_ce[0]),
    .we      (est_we[0]),
    .addr    (est_port_addr),
    .wdata   (est_wdata),
    .rdata   (est_rdata[0])
  );

  bre_sram_256x64 u_est_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (est_ce[1]),
    .we      (est_we[1]),
    .addr    (est_port_addr),
    .wdata   (est_wdata),
    .rdata   (est_rdata[1])
  );

  bre_sram_256x64 u_est_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (est_ce[2]),
    .we      (est_we[2]),
    .addr    (est_port_addr),
    .wdata   (est_wdata),
    .rdata   (est_rdata[2])
  );

  bre_sram_256x64 u_est_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (est_ce[3]),
    .we      (est_we[3]),
    .addr    (est_port_addr),
    .wdata   (est_wdata),
    .rdata   (est_rdata[3])
  );

  // Set bookkeeping follows one cycle after the last beat, so that est_ready only reaches register
  // enables. Nothing is read in that cycle, because every tone of the set has been read.
  logic set_ended;
  logic sent_gclk;
  logic read_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_ended <= 1'b0;
    end else begin
      set_ended <= set_end;
    end
  end

  assign set_restart = (set_ended && (set_queued || set_begin)) || (set_begin && !set_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_active <= 1'b0;
      set_queued <= 1'b0;
    end else if (set_restart) begin
      set_active <= 1'b1;
      set_queued <= 1'b0;
    end else if (set_ended) begin
      set_active <= 1'b0;
    end else if (set_begin) begin
      set_queued <= 1'b1;
    end
  end

  // tone counters; a restart wins over a count
  bre_clock_gate u_sent_gate (
    .clk     (clk),
    .en      (rst | set_restart | tone_sent),
    .scan_en (scan_en),
    .gclk    (sent_gclk)
  );

  always_ff @(posedge sent_gclk) begin
    if (rst || set_restart) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_count + 9'd1;
    end
  end

  bre_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rst | set_restart | (read_go & ~replay)),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (rst || set_restart) begin
      read_tone <= '0;
    end else begin
      read_tone <= read_tone + 9'd1;
    end
  end

  // upper register
  logic upper_gclk;

  bre_clock_gate u_upper_gate (
    .clk     (clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (upper_gclk)
  );

  always_ff @(posedge upper_gclk) begin
    upper_data <= {est_rdata[3], est_rdata[2]};
  end

  // read in flight; a read whose data found no room is issued again
  logic read_first;
  logic pending_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      replay <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (read_pending && !capture) begin
        replay <= 1'b1;
      end else if (read_go || set_ended) begin
        replay <= 1'b0;
      end
    end
  end

  bre_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (read_go),
    .scan_en (scan_en),
    .gclk    (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_tone <= issue_tone;
    read_first <= issue_tone == '0;
  end

  // port and upper registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      upper_valid <= 1'b0;
    end else if (capture) begin
      valid_q <= 1'b1;
      upper_valid <= 1'b1;
    end else if (port_take) begin
      valid_q <= upper_valid;
      upper_valid <= 1'b0;
    end
  end

  // The port is cleared in reset, so that a reset leaves no unknown value on it.
  logic port_gclk;

  bre_clock_gate u_port_gate (
    .clk     (clk),
    .en      (rst | capture | (port_take & upper_valid)),
    .scan_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (rst) begin
      est_data <= '0;
      est_first <= 1'b0;
      port_odd <= 1'b0;
    end else if (capture) begin
      est_data <= {est_rdata[1], est_rdata[0]};
      est_first <= read_first;
      port_odd <= 1'b0;
    end else begin
      est_data <= upper_data;
      est_first <= 1'b0;
      port_odd <= 1'b1;
    end
  end

endmodule
