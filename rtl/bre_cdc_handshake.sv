// Toggle handshake that carries one AHB transfer from hclk into the clk domain and its answer back.
// We flip req to ask, and the clk side flips ack to the same level once the register bus has
// answered, so a transfer can follow the last one at once. After a main reset the clk side stays
// disarmed until the hclk side has seen the disarm and is idle, and then takes the request level as
// it finds it, so a request raised before or around the reset is dropped rather than performed.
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

  // An armed pulse cut short by a second reset can still reach alive_sync up to 3 hclk cycles after
  // armed falls and raise req once more. Its echo on closed takes 1 more hclk cycle and 3 clk cycles
  // to come back (12.5 ns at hclk 2.5 ns and clk 833 ps), so we wait 16 clk cycles after the reset's
  // own four before re-arming, and that request is absorbed.
  localparam int DRAIN_CYCLES = 16;

  // hclk cycles of hresetn before req may be cleared. Closing takes up to 3 clk cycles to reach the
  // clk side, and a re-arm just before that up to 3 hclk cycles to reach alive_sync, so we clear req
  // only once a re-arm in that window would already show.
  localparam int CLEAR_CYCLES = 6;

  typedef enum logic [1:0] {
    H_IDLE,
    H_PENDING,
    H_REQUEST
  } h_state_t;

  logic                          hrst;
  h_state_t                      h_state;
  logic                          req;
  logic                          closed;
  logic [CLEAR_CYCLES-1:0]       reset_age;
  logic                          ack_sync;
  logic                          alive_sync;
  logic                          ready;
  logic                          launch;

  // payload, never reset
  logic [11:2]                   req_addr;
  logic                          req_write;
  logic [31:0]                   req_wdata;

  // start of a waiting transfer, never reset
  logic [11:2]                   pending_addr;
  logic                          pending_write;
  logic [31:0]                   pending_wdata;

  // main side
  logic                          req_sync;
  logic                          closed_sync;
  logic                          armed;
  logic                          active;
  logic                          seen;
  logic                          ack;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain;
  logic                          rearm;
  logic                          accept;
  logic                          respond;

  // answer, never reset
  logic [31:0]                   rsp_rdata;
  logic                          rsp_error;

  assign hrst = !hresetn;

  // AHB side synchronizers
  // hresetn leaves them alone, so they show the clk side's real state through an AHB reset.
  bre_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(ack),
    .q(ack_sync)
  );

  bre_sync #(
    .WIDTH(1)
  ) u_alive_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(armed),
    .q(alive_sync)
  );

  // AHB side sequence
  assign ready = alive_sync && (ack_sync == req);
  assign launch = !hrst && ready && ((h_state == H_IDLE && start) || h_state == H_PENDING);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      h_state <= H_IDLE;
    end else begin
      case (h_state)
        H_IDLE: begin
          if (start) begin
            h_state <= ready ? H_REQUEST : H_PENDING;
          end
        end

        H_PENDING: begin
          if (!alive_sync) begin
            h_state <= H_IDLE;
          end else if (ready) begin
            h_state <= H_REQUEST;
          end
        end

        H_REQUEST: begin
          if (ack_sync == req || !alive_sync) begin
            h_state <= H_IDLE;
          end
        end

        default: begin
          h_state <= H_IDLE;
        end
      endcase
    end
  end

  // request level
  // hresetn leaves req alone, because a change would look like a new request to an armed clk side.
  // Only after a long hresetn with the clk side disarmed do we clear it, which sets req at power-on.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      reset_age <= {reset_age[CLEAR_CYCLES-2:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      req <= !req;
    end else if (hrst && reset_age[CLEAR_CYCLES-1] && !alive_sync) begin
      req <= 1'b0;
    end
  end

  // closed to the clk side
  // closed stays low through hresetn and rises one cycle after it at the earliest, so the clk side
  // never re-arms on a req that is still changing.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      closed <= 1'b0;
    end else begin
      closed <= !alive_sync && h_state != H_REQUEST;
    end
  end

  // held start
  // The slave shows the address and write data for one cycle only.
  always_ff @(posedge hclk) begin
    if (!hrst && h_state == H_IDLE && start && !ready) begin
      pending_addr <= start_addr;
      pending_write <= start_write;
      pending_wdata <= start_wdata;
    end
  end

  // payload load
  // The payload changes only when ack_sync matches req, so the clk side has taken the last one.
  always_ff @(posedge hclk) begin
    if (launch) begin
      if (h_state == H_PENDING) begin
        req_addr <= pending_addr;
        req_write <= pending_write;
        req_wdata <= pending_wdata;
      end else begin
        req_addr <= start_addr;
        req_write <= start_write;
        req_wdata <= start_wdata;
      end
    end
  end

  // answer to the slave
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b1;
    if (h_state == H_REQUEST) begin
      if (ack_sync == req) begin
        finish = 1'b1;
        finish_error = rsp_error;
      end else if (!alive_sync) begin
        finish = 1'b1;
      end
    end else if (h_state == H_PENDING) begin
      if (!alive_sync) begin
        finish = 1'b1;
      end
    end
  end

  assign finish_rdata = rsp_rdata;

  // main side synchronizers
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
  ) u_closed_sync (
    .clk(clk),
    .rst(rst),
    .d(closed),
    .q(closed_sync)
  );

  // main side sequence
  assign rearm = !armed && drain == '0 && closed_sync;
  assign accept = armed && !active && (req_sync != seen);
  assign respond = active && bus_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      active <= 1'b0;
      seen <= 1'b0;
      bus_valid <= 1'b0;
      drain <= DRAIN_CYCLES[$bits(drain)-1:0];
    end else begin
      bus_valid <= 1'b0;
      if (!armed) begin
        if (drain != '0) begin
          drain <= drain - 1'b1;
        end else if (closed_sync) begin
          armed <= 1'b1;
          seen <= req_sync;
        end
      end else if (accept) begin
        active <= 1'b1;
        seen <= req_sync;
        bus_valid <= 1'b1;
      end else if (respond) begin
        active <= 1'b0;
      end
    end
  end

  // acknowledge level
  // rst leaves ack alone. Clearing it could match a waiting req and complete a transfer that was
  // never performed, before the hclk side sees armed fall.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (rearm) begin
        ack <= req_sync;
      end else if (respond) begin
        ack <= seen;
      end
    end
  end

  // payload capture
  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      bus_addr <= req_addr;
      bus_write <= req_write;
      bus_wdata <= req_wdata;
    end
  end

  // answer capture
  always_ff @(posedge clk) begin
    if (!rst && respond) begin
      rsp_rdata <= bus_rdata;
      rsp_error <= bus_error;
    end
  end

endmodule
