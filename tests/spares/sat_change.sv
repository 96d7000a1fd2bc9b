// Release 1.2's saturation change (SAT_INFO at 0x020) as a patch on release 1.1's netlist: its new
// registers, and the logic from existing nets to the new D pins of the registers that it changes.
module sat_change (
  input  logic        clk,
  input  logic        rst,

  // register bus from the crossing
  input  logic        bus_valid,
  input  logic [11:2] bus_addr,
  input  logic        bus_write,
  input  logic [1:0]  bus_wdata,

  // status and saturation events
  input  logic        busy,
  input  logic        done,
  input  logic        irq_enable,
  input  logic        pivot_flag,
  input  logic        coef_flag,
  input  logic        pivot_sat,
  input  logic        coef_sat,
  input  logic [1:0]  subband,

  // AHB decode
  input  logic [11:2] haddr,
  input  logic        mapped_old,
  output logic        mapped,

  // D pins of changed registers, release 1.1's cone in
  input  logic        bus_error_old,
  input  logic        rdata0_old,
  input  logic        rdata1_old,
  input  logic        rdata14_old,
  input  logic        rdata15_old,
  output logic        bus_error_d,
  output logic        rdata0_d,
  output logic        rdata1_d,
  output logic        rdata14_d,
  output logic        rdata15_d,
  output logic        irq_main_d
);

  logic [1:0] sat_band;
  logic [1:0] pivot_band;
  logic [1:0] coef_band;
  logic       irq_enable_sat;

  logic       sel_control;
  logic       sel_irq_enable;
  logic       sel_sat_info;
  logic       start_write;
  logic       irq_enable_write;
  logic       sat_read;

  // decode
  assign sel_control = bus_addr == 10'h002;
  assign sel_irq_enable = bus_addr == 10'h004;
  assign sel_sat_info = bus_addr == 10'h008;
  assign start_write = bus_valid && bus_write && sel_control && bus_wdata[0] && !busy;
  assign irq_enable_write = bus_valid && bus_write && sel_irq_enable;
  assign sat_read = bus_valid && sel_sat_info;

  // The AHB slave maps 0x020 to 0x023 as well.
  assign mapped = mapped_old || haddr == 10'h008;

  // SAT_INFO is a register address, never refused, and release 1.1 reads it as 0
  assign bus_error_d = bus_error_old && !sat_read;
  assign rdata0_d = rdata0_old || (sat_read && pivot_flag && pivot_band[0]);
  assign rdata1_d = rdata1_old || (sat_read && pivot_flag && pivot_band[1])
                 || (bus_valid && sel_irq_enable && irq_enable_sat);
  assign rdata14_d = rdata14_old || (sat_read && coef_flag && coef_band[0]);
  assign rdata15_d = rdata15_old || (sat_read && coef_flag && coef_band[1]);
  assign irq_main_d = !rst && ((done && irq_enable) || ((pivot_flag || coef_flag) && irq_enable_sat));

  // sequencer's subband, one cycle late
  always_ff @(posedge clk) begin
    sat_band <= subband;
  end

  // The release holds irq_enable_sat behind the configuration clock gate. A spare flop is on the
  // free-running clock, so its load condition is logic here.
  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_band <= '0;
      coef_band <= '0;
      irq_enable_sat <= 1'b0;
    end else begin
      if (pivot_sat && (!pivot_flag || start_write)) begin
        pivot_band <= sat_band;
      end
      if (coef_sat && (!coef_flag || start_write)) begin
        coef_band <= sat_band;
      end
      if (irq_enable_write) begin
        irq_enable_sat <= bus_wdata[1];
      end
    end
  end

endmodule
