// Scan shift of the dupion_bre netlist: scan_in words from a file, scan_out printed every cycle
`timescale 1ps/1ps

module scan_flush_tb;

  localparam int HALF_PERIOD = 5000;
  localparam int MAX_CYCLES = 65536;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  stimulus [0:MAX_CYCLES-1];

  logic         fft_ready;
  logic [263:0] llr_out;
  logic         est_valid;
  logic         est_first;
  logic [127:0] est_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;

  // shift mode: resets released, functional inputs at 0
  dupion_bre dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .fft_valid (1'b0),
    .fft_first (1'b0),
    .fft_data  (64'd0),
    .fft_ready (fft_ready),
    .llr_in    (264'd0),
    .llr_out   (llr_out),
    .est_valid (est_valid),
    .est_first (est_first),
    .est_data  (est_data),
    .est_ready (1'b0),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One line a cycle. Line N holds scan_out after N rising edges, so a bit that enters a chain
  // of length L in cycle N shows in line N + L.
  initial begin
    string path;
    int    cycles;

    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN_FLUSH ERROR: +stimulus=FILE and +cycles=N are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN_FLUSH ERROR: +cycles=%0d is out of range", cycles);
    end
    $readmemh(path, stimulus, 0, cycles - 1);

    // scan_in changes and scan_out is sampled while both clocks are low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD / 2);
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      #(HALF_PERIOD / 2);
      clk = 1'b1;
      hclk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      hclk = 1'b0;
    end
    $display("SCAN_FLUSH DONE %0d", cycles);
    $finish;
  end

endmodule
