// Four-phase request/acknowledge crossing that carries one AHB transfer from
// hclk into the clk domain and its answer back. The AHB side loads the payload
// and raises req. The main side passes the transfer to the register bus,
// returns read data and an error flag, and holds ack until req falls. After
// any reset the main side stays disarmed until it has seen req low, so a
// request from before the reset is never executed, and its armed flag goes
// back to hclk so that the AHB side can answer ERROR instead of waiting.
module bre_cdc_handshake (
  // AHB side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic [11:2] start_addr,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        finish,
  output logic        finish_error,
  output logic [31:0] finish_rdata,

  // main side
  input  logic        clk,
  input  logic        rst,
  output logic        bus_valid,
  output logic [11:2] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  // After an AHB reset the main side needs a few hclk cycles to re-arm and
  // report it, so a transfer started in that window waits instead of failing.
  localparam int SETTLE_CYCLES = 7;

  typedef enum logic [1:0] {
    H_IDLE,
    H_PENDING,
    H_REQUEST
  } h_state_t;

  logic        hrst;
  h_state_t    h_state;
  logic [2:0]  settle;
  logic        req;
  logic        tag;
  logic        ack_sync;
  logic        alive_sync;
  logic        ack_match;

  // payload, never reset
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        req_tag;

  // main side
  logic        hresetn_sync;
  logic        side_rst;
  logic        req_sync;
  logic        armed;
  logic        active;
  logic        ack;
  logic        outstanding;
  logic        accept;
  logic        respond;
  logic        bus_tag;

  // answer, never reset
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        rsp_tag;

  assign hrst = !hresetn;

  // AHB side synchronizers
  bre_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .rst(hrst),
    .d(ack),
    .q(ack_sync)
  );

  bre_sync #(
    .WIDTH(1)
  ) u_alive_sync (
    .clk(hclk),
    .rst(hrst),
    .d(armed),
    .q(alive_sync)
  );

  // AHB side sequence
  // Each transfer carries a tag bit that comes back with the answer. An ack
  // with the wrong tag belongs to a transfer that was aborted on a stale
  // alive flag but still executed. We drop req for it and raise req again.
  assign ack_match = ack_sync && (rsp_tag == tag);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      h_state <= H_IDLE;
      settle <= 3'(SETTLE_CYCLES);
      req <= 1'b0;
      tag <= 1'b0;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      case (h_state)
        H_IDLE: begin
          if (start) begin
            tag <= !tag;
            if (alive_sync && !ack_sync) begin
              req <= 1'b1;
              h_state <= H_REQUEST;
            end else begin
              h_state <= H_PENDING;
            end
          end
        end

        H_PENDING: begin
          if (alive_sync && !ack_sync) begin
            req <= 1'b1;
            h_state <= H_REQUEST;
          end else if (!alive_sync && settle == 3'd0) begin
            h_state <= H_IDLE;
          end
        end

        H_REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            h_state <= ack_match ? H_IDLE : H_PENDING;
          end else if (!alive_sync) begin
            req <= 1'b0;
            h_state <= H_IDLE;
          end
        end

        default: begin
          h_state <= H_IDLE;
        end
      endcase
    end
  end

  // payload load
  // The payload changes only at start, while req is low, so neither an AHB
  // reset nor a new transfer can move it under a main side capture.
  always_ff @(posedge hclk) begin
    if (!hrst && h_state == H_IDLE && start) begin
      req_addr <= start_addr;
      req_write <= start_write;
      req_wdata <= start_wdata;
      req_tag <= !tag;
    end
  end

  // answer to the slave
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b1;
    if (h_state == H_REQUEST) begin
      if (ack_sync) begin
        finish = ack_match;
        finish_error = rsp_error;
      end else if (!alive_sync) begin
        finish = 1'b1;
      end
    end else if (h_state == H_PENDING) begin
      if (!alive_sync && settle == 3'd0) begin
        finish = 1'b1;
      end
    end
  end

  assign finish_rdata = rsp_rdata;

  // main side synchronizers
  // req_sync keeps sampling through every reset, so that the main side never
  // arms on a reset value while an old request is still high.
  bre_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(req),
    .q(req_sync)
  );

  bre_sync #(
    .WIDTH(1)
  ) u_hresetn_sync (
    .clk(clk),
    .rst(rst),
    .d(hresetn),
    .q(hresetn_sync)
  );

  assign side_rst = rst || !hresetn_sync;

  // register bus in flight
  // Only a main reset clears this flag, because the register bus keeps an
  // access going through an AHB reset and its answer must drain first.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else if (bus_valid) begin
      outstanding <= 1'b1;
    end else if (bus_done) begin
      outstanding <= 1'b0;
    end
  end

  // main side sequence
  assign accept = armed && !active && !ack && req_sync;
  assign respond = active && bus_done;

  always_ff @(posedge clk) begin
    if (side_rst) begin
      armed <= 1'b0;
      active <= 1'b0;
      ack <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      if (!armed) begin
        if (!req_sync && !outstanding) begin
          armed <= 1'b1;
        end
      end else if (ack) begin
        if (!req_sync) begin
          ack <= 1'b0;
        end
      end else if (active) begin
        if (bus_done) begin
          active <= 1'b0;
          ack <= 1'b1;
        end
      end else if (req_sync) begin
        active <= 1'b1;
        bus_valid <= 1'b1;
      end
    end
  end

  // payload capture
  always_ff @(posedge clk) begin
    if (!side_rst && accept) begin
      bus_addr <= req_addr;
      bus_write <= req_write;
      bus_wdata <= req_wdata;
      bus_tag <= req_tag;
    end
  end

  // answer capture
  always_ff @(posedge clk) begin
    if (!side_rst && respond) begin
      rsp_rdata <= bus_rdata;
      rsp_error <= bus_error;
      rsp_tag <= bus_tag;
    end
  end

endmodule
