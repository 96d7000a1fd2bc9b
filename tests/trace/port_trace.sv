// Port trace of dupion_bre, one line per rising edge of clk and of hclk
module port_trace (
  input logic         clk,
  input logic         hclk,
  input logic         fft_ready,
  input logic [263:0] llr_out,
  input logic         est_valid,
  input logic         est_first,
  input logic [127:0] est_data,
  input logic [15:0]  scan_out,
  input logic [31:0]  hrdata,
  input logic         hreadyout,
  input logic         hresp,
  input logic         irq,
  input logic         hsel,
  input logic [11:0]  haddr,
  input logic [1:0]   htrans,
  input logic         hwrite,
  input logic         hready
);

  string  trace_path;
  int     trace_file = 0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_path)) begin
      $fatal(1, "port_trace: no +port_trace=FILE");
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $fatal(1, "port_trace: cannot write %s", trace_path);
    end
  end

  // The outputs are read in the edge's active region, before any register takes its new value,
  // so each line holds what the ports showed during the cycle that the edge ends.
  always @(posedge clk) begin
    clk_cycle++;
    $fwrite(trace_file, "clk %0d fft_ready=%b llr_out=%h est_valid=%b est_first=%b est_data=%h scan_out=%h\n",
            clk_cycle, fft_ready, llr_out, est_valid, est_first, est_data, scan_out);
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    $fwrite(trace_file, "hclk %0d hrdata=%h hreadyout=%b hresp=%b irq=%b hsel=%b haddr=%h htrans=%h hwrite=%b hready=%b\n",
            hclk_cycle, hrdata, hreadyout, hresp, irq, hsel, haddr, htrans, hwrite, hready);
  end

  final begin
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
  end

endmodule

bind dupion_bre port_trace u_port_trace (.*);
