// Cycle-level bench of bre_regs for the write-1-to-clear saturation flags
module regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register words on the bus
  localparam logic [11:2] CONTROL_WORD = 10'h002;
  localparam logic [11:2] STATUS_WORD = 10'h003;
  localparam logic [11:2] IRQ_ENABLE_WORD = 10'h004;
  localparam logic [11:2] SAT_INFO_WORD = 10'h008;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] PIVOT_SAT = 32'h4;
  localparam logic [31:0] COEF_SAT = 32'h8;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_SAT = 32'h2;

  localparam int PIVOT = 0;
  localparam int COEF = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bus_valid = 1'b0;
  logic [11:2] bus_addr = '0;
  logic bus_write = 1'b0;
  logic [31:0] bus_wdata = '0;
  logic pivot_sat = 1'b0;
  logic coef_sat = 1'b0;
  logic [1:0] sat_band = '0;
  logic report_valid = 1'b0;
  wire bus_done;
  wire bus_error;
  wire [31:0] bus_rdata;
  wire irq_main;
  wire start;
  wire busy;
  wire [1:0] rep_log2;
  wire [15:0] lambda;
  wire [511:0] refseq;
  wire tbl_req;
  wire tbl_we;
  wire tbl_sel;
  wire [7:0] tbl_addr;
  wire [63:0] tbl_wdata;

  bre_regs dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .bus_valid(bus_valid),
    .bus_addr(bus_addr),
    .bus_write(bus_write),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .start(start),
    .busy(busy),
    .rep_log2(rep_log2),
    .lambda(lambda),
    .refseq(refseq),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(1'b0),
    .tbl_rdata(64'd0),
    .prep_done(1'b0),
    .pivot_sat(pivot_sat),
    .coef_sat(coef_sat),
    .sat_band(sat_band),
    .report_valid(report_valid),
    .noise(32'd0),
    .best(20'd0),
    .sinr('0),
    .power('0),
    .irq_main(irq_main)
  );

  initial begin : clock
    forever #5 clk = ~clk;
  end

  initial begin : watchdog
    #100us;
    $fatal(1, "watchdog: the register bench still runs after 100 us");
  end

  int errors = 0;
  longint cycle = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $error("%s, cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic logic [31:0] flag_of(int kind);
    return (kind == PIVOT) ? PIVOT_SAT : COEF_SAT;
  endfunction

  // SAT_INFO holds the subband in [1:0] for a pivot and 64 times it in [15:8] for a coefficient
  function automatic logic [31:0] field_of(int kind, logic [1:0] band);
    return (kind == PIVOT) ? {30'd0, band} : {16'd0, band, 14'd0};
  endfunction

  function automatic string kind_name(int kind);
    return (kind == PIVOT) ? "pivot" : "coefficient";
  endfunction

  // Inputs change 2 ns after a rising edge and the next edge takes them. The one-cycle inputs
  // fall again after it, and an access must be answered with done and no error at that edge.
  task automatic tick();
    bit access;
    access = bus_valid;
    @(posedge clk);
    #2;
    cycle++;
    bus_valid = 1'b0;
    bus_write = 1'b0;
    bus_wdata = '0;
    pivot_sat = 1'b0;
    coef_sat = 1'b0;
    report_valid = 1'b0;
    if (access && (bus_done !== 1'b1 || bus_error !== 1'b0)) begin
      fail($sformatf("access to word 0x%03h answered with done %b error %b", bus_addr, bus_done, bus_error));
    end
  endtask

  task automatic idle(int count);
    repeat (count) tick();
  endtask

  // inputs of the coming cycle
  task automatic put_write(logic [11:2] word, logic [31:0] data);
    bus_valid = 1'b1;
    bus_addr = word;
    bus_write = 1'b1;
    bus_wdata = data;
  endtask

  task automatic put_read(logic [11:2] word);
    bus_valid = 1'b1;
    bus_addr = word;
    bus_write = 1'b0;
  endtask

  task automatic put_saturation(int kind, logic [1:0] band);
    if (kind == PIVOT) pivot_sat = 1'b1;
    else coef_sat = 1'b1;
    sat_band = band;
  endtask

  task automatic write_word(logic [11:2] word, logic [31:0] data);
    put_write(word, data);
    tick();
  endtask

  task automatic read_word(logic [11:2] word, output logic [31:0] data);
    put_read(word);
    tick();
    data = bus_rdata;
  endtask

  // STATUS then SAT_INFO, two cycles with no event; each field is 0 exactly while its flag is clear,
  // because no test here saturates in subband 0
  task automatic expect_state(logic [31:0] status, logic [31:0] sat_info, string when);
    logic [31:0] status_read;
    logic [31:0] info_read;
    read_word(STATUS_WORD, status_read);
    read_word(SAT_INFO_WORD, info_read);
    if (status_read !== status || info_read !== sat_info) begin
      fail($sformatf("STATUS 0x%08h SAT_INFO 0x%08h %s, expected 0x%08h and 0x%08h", status_read, info_read, when,
                     status, sat_info));
    end
    if (status_read[2] != (info_read[1:0] != 0) || status_read[3] != (info_read[15:8] != 0)) begin
      fail($sformatf("STATUS 0x%08h and SAT_INFO 0x%08h disagree %s", status_read, info_read, when));
    end
  endtask

  task automatic expect_irq(logic level, string when);
    if (irq_main !== level) fail($sformatf("irq_main %b %s, expected %b", irq_main, when, level));
  endtask

  task automatic begin_test(string name, logic [31:0] enable);
    test_name = name;
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    idle(1);
    write_word(IRQ_ENABLE_WORD, enable);
    write_word(CONTROL_WORD, 32'h1);
    idle(1);
    expect_state(BUSY, 32'h0, "after START");
  endtask

  task automatic saturate(int kind, logic [1:0] band);
    put_saturation(kind, band);
    tick();
  endtask

  // tests

  // Each flag alone, then both in one write; irq_main follows the flags one cycle later.
  task automatic test_clear_each();
    begin_test("clear_each", IRQ_SAT);
    saturate(PIVOT, 2'd1);
    saturate(COEF, 2'd2);
    idle(1);
    expect_state(BUSY | PIVOT_SAT | COEF_SAT, 32'h0000_8001, "after both saturations");
    expect_irq(1'b1, "with both flags");

    write_word(STATUS_WORD, PIVOT_SAT);
    expect_irq(1'b1, "in the cycle after the pivot flag's clear");
    idle(1);
    expect_irq(1'b1, "with the coefficient flag left");
    expect_state(BUSY | COEF_SAT, 32'h0000_8000, "after the pivot flag's clear");

    write_word(STATUS_WORD, COEF_SAT);
    expect_irq(1'b1, "at the edge that clears the last flag");
    idle(1);
    expect_irq(1'b0, "one cycle after both flags are clear");
    expect_state(BUSY, 32'h0, "after the coefficient flag's clear");
    expect_irq(1'b0, "with both flags clear");

    // the next saturations take their own subbands
    saturate(PIVOT, 2'd3);
    expect_irq(1'b0, "at the edge of the next saturation");
    idle(1);
    expect_irq(1'b1, "one cycle after the next saturation");
    saturate(COEF, 2'd1);
    expect_state(BUSY | PIVOT_SAT | COEF_SAT, 32'h0000_4003, "after saturations since the clears");

    write_word(STATUS_WORD, PIVOT_SAT | COEF_SAT);
    expect_irq(1'b1, "at the edge of the clear of both flags");
    idle(1);
    expect_irq(1'b0, "one cycle after the clear of both flags");
    expect_state(BUSY, 32'h0, "after the clear of both flags");
  endtask

  // Zeros, and ones outside bits 1 to 3, change nothing, also with a saturation in the cycle.
  task automatic test_write_zero();
    begin_test("write_zero", IRQ_SAT);
    saturate(PIVOT, 2'd2);
    saturate(COEF, 2'd1);
    write_word(STATUS_WORD, 32'h0);
    expect_state(BUSY | PIVOT_SAT | COEF_SAT, 32'h0000_4002, "after a write of 0");
    write_word(STATUS_WORD, 32'hFFFF_FFF1);
    expect_state(BUSY | PIVOT_SAT | COEF_SAT, 32'h0000_4002, "after a write of ones outside the flags and DONE");
    put_write(STATUS_WORD, 32'h0);
    put_saturation(PIVOT, 2'd3);
    tick();
    put_write(STATUS_WORD, DONE);
    put_saturation(COEF, 2'd3);
    tick();
    expect_state(BUSY | PIVOT_SAT | COEF_SAT, 32'h0000_4002, "after later saturations in the cycles of writes of 0");
    expect_irq(1'b1, "with both flags");
  endtask

  // A saturation in the cycle of its own flag's clear wins and records its subband; irq_main
  // stays high throughout.
  task automatic test_same_cycle(int kind);
    begin_test($sformatf("same_cycle_%s", kind_name(kind)), IRQ_SAT);
    saturate(kind, 2'd1);
    idle(1);
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd1), "after the first saturation");

    put_write(STATUS_WORD, flag_of(kind));
    put_saturation(kind, 2'd2);
    tick();
    expect_irq(1'b1, "at the edge of the clear and the saturation");
    idle(1);
    expect_irq(1'b1, "one cycle after the clear and the saturation");
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd2), "after a saturation in the cycle of its flag's clear");
    expect_irq(1'b1, "after the clear and the saturation");

    // and with the flag clear before the cycle
    write_word(STATUS_WORD, flag_of(kind));
    expect_state(BUSY, 32'h0, "after a clear alone");
    put_write(STATUS_WORD, flag_of(kind));
    put_saturation(kind, 2'd3);
    tick();
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd3), "after a clear and a saturation with the flag clear");
  endtask

  // A saturation one cycle before the clear is cleared with its flag; one a cycle after it sets
  // the flag again, and a read in its cycle still shows the flag clear.
  task automatic test_next_cycles(int kind);
    logic [31:0] status;
    begin_test($sformatf("next_cycles_%s", kind_name(kind)), IRQ_SAT);
    saturate(kind, 2'd1);
    saturate(kind, 2'd2);
    write_word(STATUS_WORD, flag_of(kind));
    idle(1);
    expect_state(BUSY, 32'h0, "after a saturation in the cycle before the clear, with the flag set");
    expect_irq(1'b0, "after the clear");

    // the flag lives one cycle, and so does irq_main
    saturate(kind, 2'd2);
    write_word(STATUS_WORD, flag_of(kind));
    expect_irq(1'b1, "one cycle after the saturation");
    idle(1);
    expect_irq(1'b0, "one cycle after the clear");
    expect_state(BUSY, 32'h0, "after a saturation in the cycle before the clear, with the flag clear");

    saturate(kind, 2'd1);
    write_word(STATUS_WORD, flag_of(kind));
    put_read(STATUS_WORD);
    put_saturation(kind, 2'd3);
    tick();
    status = bus_rdata;
    if (status !== BUSY) fail($sformatf("STATUS 0x%08h read in the cycle of a saturation after the clear, expected 0x%08h", status, BUSY));
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd3), "after a saturation in the cycle after the clear");
    expect_irq(1'b1, "after a saturation in the cycle after the clear");
  endtask

  // Reads with ones in bus_wdata clear nothing: a saturation in the cycle of a read, with the flag
  // set, neither clears the flag nor moves its field.
  task automatic test_read_wdata(int kind);
    logic [31:0] data;
    begin_test($sformatf("read_wdata_%s", kind_name(kind)), IRQ_SAT);

    // the flag clear and no saturation
    put_read(STATUS_WORD);
    bus_wdata = 32'hFFFF_FFFF;
    tick();
    data = bus_rdata;
    if (data !== BUSY) fail($sformatf("STATUS 0x%08h read with ones in bus_wdata, expected 0x%08h", data, BUSY));
    expect_state(BUSY, 32'h0, "after a STATUS read with ones in bus_wdata");
    expect_irq(1'b0, "after a STATUS read with ones in bus_wdata");

    saturate(kind, 2'd1);
    idle(1);
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd1), "after the first saturation");

    // a STATUS read with the flag bits in bus_wdata and a saturation
    put_read(STATUS_WORD);
    bus_wdata = PIVOT_SAT | COEF_SAT;
    put_saturation(kind, 2'd2);
    tick();
    data = bus_rdata;
    if (data !== (BUSY | flag_of(kind))) begin
      fail($sformatf("STATUS 0x%08h read in the cycle of a saturation, expected 0x%08h", data, BUSY | flag_of(kind)));
    end
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd1),
                 "after a STATUS read with the flag bits in bus_wdata and a saturation");
    expect_irq(1'b1, "after a STATUS read with the flag bits in bus_wdata and a saturation");

    // reads of other registers with the flag bits in bus_wdata and a saturation
    put_read(SAT_INFO_WORD);
    bus_wdata = PIVOT_SAT | COEF_SAT;
    put_saturation(kind, 2'd3);
    tick();
    data = bus_rdata;
    if (data !== field_of(kind, 2'd1)) begin
      fail($sformatf("SAT_INFO 0x%08h read in the cycle of a saturation, expected 0x%08h", data, field_of(kind, 2'd1)));
    end
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd1),
                 "after a SAT_INFO read with the flag bits in bus_wdata and a saturation");

    put_read(IRQ_ENABLE_WORD);
    bus_wdata = PIVOT_SAT | COEF_SAT;
    put_saturation(kind, 2'd2);
    tick();
    data = bus_rdata;
    if (data !== IRQ_SAT) begin
      fail($sformatf("IRQ_ENABLE 0x%08h read in the cycle of a saturation, expected 0x%08h", data, IRQ_SAT));
    end
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd1),
                 "after an IRQ_ENABLE read with the flag bits in bus_wdata and a saturation");
    expect_irq(1'b1, "after the reads with the flag bits in bus_wdata");
  endtask

  // The clear of one flag leaves the other, whose saturation comes in the same cycle.
  task automatic test_other_flag(int kind);
    int other;
    other = 1 - kind;
    begin_test($sformatf("other_flag_%s", kind_name(kind)), IRQ_SAT);
    saturate(kind, 2'd1);
    saturate(other, 2'd2);
    put_write(STATUS_WORD, flag_of(other));
    put_saturation(kind, 2'd3);
    tick();
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd1), "after the other flag's clear with a later saturation");

    // the flag clear, the other set: the clear takes the other, the saturation sets the flag
    saturate(other, 2'd3);
    write_word(STATUS_WORD, flag_of(kind));
    expect_state(BUSY | flag_of(other), field_of(other, 2'd3), "after the clear of the flag");
    put_write(STATUS_WORD, flag_of(other));
    put_saturation(kind, 2'd2);
    tick();
    expect_state(BUSY | flag_of(kind), field_of(kind, 2'd2), "after the other flag's clear with a saturation");
    expect_irq(1'b1, "with the flag set");
  endtask

  // START and a saturation share a cycle, and the clear and the next saturation the cycle after:
  // the bus performs one access a cycle, so START and a clear never meet.
  task automatic test_start_cycle();
    begin_test("start_cycle", IRQ_SAT);
    saturate(PIVOT, 2'd1);
    saturate(COEF, 2'd2);
    report_valid = 1'b1;
    tick();
    expect_state(DONE | PIVOT_SAT | COEF_SAT, 32'h0000_8001, "after the report");

    put_write(CONTROL_WORD, 32'h1);
    put_saturation(PIVOT, 2'd3);
    tick();
    put_write(STATUS_WORD, PIVOT_SAT);
    put_saturation(COEF, 2'd1);
    tick();
    expect_state(BUSY | COEF_SAT, 32'h0000_4000, "after START with a saturation, then a clear with a saturation");

    put_write(STATUS_WORD, COEF_SAT);
    put_saturation(PIVOT, 2'd2);
    tick();
    expect_state(BUSY | PIVOT_SAT, 32'h0000_0002, "after the clear of the other flag with a saturation");
  endtask

  // DONE's set wins over its clear, and the flags of the same write still clear.
  task automatic test_done_report();
    begin_test("done_report", IRQ_DONE | IRQ_SAT);
    saturate(PIVOT, 2'd1);
    saturate(COEF, 2'd2);
    report_valid = 1'b1;
    tick();
    write_word(STATUS_WORD, DONE);
    expect_state(PIVOT_SAT | COEF_SAT, 32'h0000_8001, "after the clear of DONE alone");

    report_valid = 1'b1;
    tick();
    put_write(STATUS_WORD, DONE);
    report_valid = 1'b1;
    tick();
    expect_state(DONE | PIVOT_SAT | COEF_SAT, 32'h0000_8001, "after a clear of DONE in the cycle of the report");

    put_write(STATUS_WORD, DONE | PIVOT_SAT | COEF_SAT);
    report_valid = 1'b1;
    tick();
    idle(1);
    expect_irq(1'b1, "with DONE and IRQ_ENABLE.DONE");
    expect_state(DONE, 32'h0, "after a clear of DONE and both flags in the cycle of the report");

    write_word(STATUS_WORD, DONE);
    expect_irq(1'b1, "at the edge of the clear of DONE");
    idle(1);
    expect_irq(1'b0, "one cycle after the clear of DONE");
    expect_state(32'h0, 32'h0, "after the clear of DONE");
  endtask

  // irq_main with both enables: DONE keeps it high while the flags clear
  task automatic test_irq_sources();
    begin_test("irq_sources", IRQ_DONE | IRQ_SAT);
    saturate(COEF, 2'd3);
    report_valid = 1'b1;
    tick();
    write_word(STATUS_WORD, COEF_SAT);
    idle(2);
    expect_irq(1'b1, "with DONE left");
    write_word(STATUS_WORD, DONE);
    idle(1);
    expect_irq(1'b0, "with DONE and the flags clear");
    saturate(PIVOT, 2'd1);
    expect_irq(1'b0, "at the edge of a saturation after the clears");
    idle(1);
    expect_irq(1'b1, "one cycle after a saturation after the clears");
    write_word(IRQ_ENABLE_WORD, IRQ_DONE);
    idle(1);
    expect_irq(1'b0, "with IRQ_ENABLE.SAT clear");
    write_word(IRQ_ENABLE_WORD, IRQ_SAT);
    idle(1);
    expect_irq(1'b1, "with IRQ_ENABLE.SAT set again");
    expect_state(PIVOT_SAT, 32'h0000_0001, "after the saturation after the clears");
  endtask

  // the reset clears the flags, their fields and IRQ_ENABLE
  task automatic test_reset();
    logic [31:0] enable;
    begin_test("reset", IRQ_SAT);
    saturate(PIVOT, 2'd2);
    write_word(STATUS_WORD, PIVOT_SAT);
    saturate(PIVOT, 2'd3);
    saturate(COEF, 2'd1);
    rst = 1'b1;
    idle(2);
    rst = 1'b0;
    idle(1);
    expect_irq(1'b0, "after the reset");
    expect_state(32'h0, 32'h0, "after the reset");
    read_word(IRQ_ENABLE_WORD, enable);
    if (enable !== 32'h0) fail($sformatf("IRQ_ENABLE 0x%08h after the reset", enable));
  endtask

  initial begin : tests
    test_clear_each();
    test_write_zero();
    test_same_cycle(PIVOT);
    test_same_cycle(COEF);
    test_next_cycles(PIVOT);
    test_next_cycles(COEF);
    test_read_wdata(PIVOT);
    test_read_wdata(COEF);
    test_other_flag(PIVOT);
    test_other_flag(COEF);
    test_start_cycle();
    test_done_report();
    test_irq_sources();
    test_reset();
    $display("register bench: 14 tests, %0d clk cycles", cycle);
    if (errors != 0) $fatal(1, "BENCH FAIL: %0d check(s) failed", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
