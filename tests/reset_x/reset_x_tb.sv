// Four-state reset check: every control output of dupion_bre is known after reset
`timescale 1ps/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 50;

  logic          clk;
  logic          hclk;
  logic          rst_n;
  logic          hresetn;

  logic          fft_ready;
  logic [263:0]  llr_out;
  logic          est_valid;
  logic          est_first;
  logic [127:0]  est_data;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic          irq;
  logic [15:0]   scan_out;

  int            failures = 0;
  bit            main_done = 1'b0;
  bit            bus_done = 1'b0;

  // clk at 941 ps, hclk at 2.5 ns
  initial begin
    clk = 1'b0;
    forever begin
      #470 clk = 1'b1;
      #471 clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever #1250 hclk = ~hclk;
  end

  // Every input other than the clocks and resets stays 0.
  dupion_bre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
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
    .hready    (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // main domain: reset, release, then sample at each falling edge
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(fft_ready)) report("fft_ready", cycle);
      if ($isunknown(est_valid)) report("est_valid", cycle);
      if ($isunknown(est_first)) report("est_first", cycle);
      if ($isunknown(scan_out)) report("scan_out", cycle);
    end
    main_done = 1'b1;
  end

  // AHB domain
  initial begin
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge hclk);
      if ($isunknown(hreadyout)) report("hreadyout", cycle);
      if ($isunknown(hresp)) report("hresp", cycle);
      if ($isunknown(irq)) report("irq", cycle);
    end
    bus_done = 1'b1;
  end

  initial begin
    wait (main_done && bus_done);
    if (failures == 0) begin
      $display("RESET_X PASS");
    end else begin
      $error("RESET_X FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1us;
    $error("RESET_X FAIL: watchdog");
    $finish;
  end

  // Only the first miss of each output is printed, to keep the log short.
  string reported[$];

  function automatic void report(string name, int cycle);
    failures++;
    foreach (reported[i]) begin
      if (reported[i] == name) return;
    end
    reported.push_back(name);
    $display("RESET_X MISS %s unknown in cycle %0d after release", name, cycle);
  endfunction

endmodule
