// Port shell of dupion_bre whose interrupt flag has no reset, so irq stays unknown
module dupion_bre (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          fft_valid,
  input  logic          fft_first,
  input  logic [63:0]   fft_data,
  output logic          fft_ready,
  input  logic [263:0]  llr_in,
  output logic [263:0]  llr_out,
  output logic          est_valid,
  output logic          est_first,
  output logic [127:0]  est_data,
  input  logic          est_ready,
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
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic rst;
  logic held;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
    llr_out <= llr_in;
    est_data <= est_data;
    if (rst) begin
      fft_ready <= 1'b0;
      est_valid <= 1'b0;
      est_first <= 1'b0;
    end else begin
      fft_ready <= fft_valid;
      est_valid <= est_valid & !est_ready;
      est_first <= fft_first;
    end
  end

  always_ff @(posedge hclk) begin
    hrdata <= hrdata;
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= !(hsel && hready && htrans[1]);
      hresp <= 1'b0;
      held <= held | (hsel & hwrite & hready);
    end
  end

  assign irq = held;

endmodule
