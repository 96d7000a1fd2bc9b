// AHB-Lite slave in the hclk domain. A word transfer to a mapped address is
// passed to the crossing and the data phase is stretched until the answer
// arrives. Size, alignment and decode faults are answered here with the
// two-cycle ERROR response. hresetn resets this unit directly, so the transfer
// in the first cycle after its release is taken.
module bre_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // crossing
  output logic        start,
  output logic [11:2] start_addr,
  output logic        start_write,
  output logic [31:0] start_wdata,
  input  logic        finish,
  input  logic        finish_error,
  input  logic [31:0] finish_rdata,

  // interrupt
  input  logic        irq_main,
  output logic        irq
);

  typedef enum logic [1:0] {
    D_IDLE,
    D_WDATA,
    D_WAIT,
    D_ERROR
  } d_state_t;

  logic        hrst;
  d_state_t    state;
  logic        take;
  logic        mapped;
  logic        fault;
  logic [11:2] write_addr;
  logic        irq_sync;

  assign hrst = !hresetn;

  // address phase
  assign take = hsel && hready && htrans[1] && hreadyout;

  always_comb begin
    mapped = (haddr < 12'h024)
          || (haddr >= 12'h100 && haddr < 12'h140)
          || (haddr >= 12'h200 && haddr < 12'h300)
          || (haddr >= 12'h400 && haddr < 12'hA00)
          || (haddr >= 12'hC00);
    fault = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped;
  end

  // data phase
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= D_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_addr <= '0;
    end else begin
      case (state)
        D_IDLE: begin
          hresp <= 1'b0;
          if (take) begin
            hreadyout <= 1'b0;
            if (fault) begin
              hresp <= 1'b1;
              state <= D_ERROR;
            end else if (hwrite) begin
              write_addr <= haddr[11:2];
              state <= D_WDATA;
            end else begin
              state <= D_WAIT;
            end
          end
        end

        D_WDATA: begin
          state <= D_WAIT;
        end

        D_WAIT: begin
          if (finish) begin
            if (finish_error) begin
              hresp <= 1'b1;
              state <= D_ERROR;
            end else begin
              hreadyout <= 1'b1;
              hrdata <= finish_rdata;
              state <= D_IDLE;
            end
          end
        end

        D_ERROR: begin
          hreadyout <= 1'b1;
          state <= D_IDLE;
        end

        default: begin
          state <= D_IDLE;
        end
      endcase
    end
  end

  // launch
  // A read leaves in its address phase, a write one cycle later with hwdata.
  always_comb begin
    start = 1'b0;
    start_addr = haddr[11:2];
    start_write = 1'b0;
    if (state == D_WDATA) begin
      start = 1'b1;
      start_addr = write_addr;
      start_write = 1'b1;
    end else if (state == D_IDLE && take && !fault && !hwrite) begin
      start = 1'b1;
    end
  end

  assign start_wdata = hwdata;

  // interrupt
  bre_sync #(
    .WIDTH(1)
  ) u_irq_sync (
    .clk(hclk),
    .rst(hrst),
    .d(irq_main),
    .q(irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
