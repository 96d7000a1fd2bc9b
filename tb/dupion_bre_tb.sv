// Self-checking top-level testbench of dupion_bre
module dupion_bre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] CONTROL_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] BEST_ADDR = 12'h014;
  localparam logic [11:0] NOISE_ADDR = 12'h018;
  localparam logic [11:0] LANES_ADDR = 12'h01C;
  localparam logic [11:0] SAT_INFO_ADDR = 12'h020;
  localparam logic [11:0] REFSEQ_ADDR = 12'h100;
  localparam logic [11:0] SINR_ADDR = 12'h200;
  localparam logic [11:0] POWER_ADDR = 12'h280;
  localparam logic [11:0] AMAT_ADDR = 12'h400;
  localparam logic [11:0] CODE_ADDR = 12'hC00;
  localparam logic [31:0] ID_VALUE = 32'h4252_4501;

  localparam int DONE_BIT = 1;
  localparam int PIVOT_SAT_BIT = 2;
  localparam int COEF_SAT_BIT = 3;
  localparam int PREP_DONE_BIT = 4;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_SAT = 32'h2;
  localparam logic [31:0] PIVOT_FIELD = 32'h0000_0003;
  localparam logic [31:0] COEF_FIELD = 32'h0000_FF00;
  localparam logic [31:0] FLAG_BITS = 32'h0000_000C;

  localparam int AMAT_ENTRIES = 384;
  localparam int CODE_ENTRIES = 256;
  localparam int REFSEQ_WORDS = 16;
  localparam int BEAMS = 32;
  localparam int REPORT_WORDS = 3 + 2 * BEAMS;
  localparam int RESOURCE_BEATS = 128;
  localparam int SET_BEATS = 512;
  localparam int MAX_BEATS = 12 * 8 * RESOURCE_BEATS;
  localparam int REFINE_LANE_CYCLES = 144000;
  localparam int CASE_SLOTS = 2;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_ABORTED = 2;

  localparam int EST_HIGH = 0;
  localparam int EST_LOW = 1;
  localparam int EST_RANDOM = 2;

  // accesses around the first saturation flag
  localparam int ACCESS_READ_PAIR = 0;
  localparam int ACCESS_DONE_W1C = 1;
  localparam int ACCESS_STATUS = 2;
  localparam int ACCESS_SAT_INFO = 3;

  // Both saturation cases saturate each kind again in the last subband, after the first saturations.
  localparam int LAST_SAT_SUBBAND = 3;
  localparam logic [31:0] STATUS_BUT_PREP_DONE = 32'hFFFF_FFEF;

  // reset sweep: the registers read back, how a write shows, and the kinds of reset
  localparam int SLOT_STATUS = 0;
  localparam int SLOT_CONFIG = 1;
  localparam int SLOT_REFSEQ = 2;
  localparam int SLOT_FIRST = 3;
  localparam int SWEEP_SLOTS = 4;
  localparam int SHOWS_NOT = 0;
  localparam int SHOWS = 1;
  localparam int SHOWS_EITHER = 2;
  localparam int SWEEP_MAIN = 0;
  localparam int SWEEP_DOUBLE = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int SWEEP_AHB = 3;
  localparam int SWEEP_POLLS = 3;
  localparam real SWEEP_STEP_NS = 0.25;
  localparam real SWEEP_COARSE_NS = 0.4;
  localparam real SWEEP_FIRST_NS = -40.0;
  localparam real SWEEP_NEAR_NS = -16.0;
  localparam real SWEEP_LAST_NS = 20.0;

  // reset sweep with BUSY set
  localparam logic [31:0] BUSY_CONFIG = 32'h0B40_0003;
  localparam logic [31:0] REFUSED_CONFIG = 32'h0280_0001;
  localparam real BUSY_FIRST_NS = -10.0;
  localparam real BUSY_LAST_NS = 24.0;
  localparam logic [11:0] BUSY_TABLE_ADDR = AMAT_ADDR + 12'h014;
  localparam int BUSY_WRITE = 0;
  localparam int BUSY_READ = 1;
  localparam int BUSY_TABLE = 2;
  localparam int BUSY_KINDS = 3;

  // wait states of a transfer through the crossing
  localparam int WAITS_LEAST = 4;
  localparam int WAITS_MOST = 8;
  localparam int B2B_ROUNDS = 30;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic fft_valid = 1'b0;
  logic fft_first = 1'b0;
  logic [63:0] fft_data = '0;
  wire fft_ready;
  logic [263:0] llr_in = '0;
  wire [263:0] llr_out;
  wire est_valid;
  wire est_first;
  wire [127:0] est_data;
  logic est_ready = 1'b0;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  wire hready;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // a second slave on the bus owns hready while its own data phase waits
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_phase ? other_ready : hreadyout;

  dupion_bre dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_valid(fft_valid),
    .fft_first(fft_first),
    .fft_data(fft_data),
    .fft_ready(fft_ready),
    .llr_in(llr_in),
    .llr_out(llr_out),
    .est_valid(est_valid),
    .est_first(est_first),
    .est_data(est_data),
    .est_ready(est_ready),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real clk_period = 0.941;
  real hclk_period = 2.5;
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint watchdog_cycles = 200000;

  // xorshift state, so that a run repeats on every simulator
  int unsigned random_state = 32'h1234_5678;

  // test cases from the reference model
  logic [31:0] case_config [CASE_SLOTS];
  logic [31:0] case_refseq [CASE_SLOTS][REFSEQ_WORDS];
  logic [31:0] case_amat [CASE_SLOTS][AMAT_ENTRIES];
  logic [31:0] case_code [CASE_SLOTS][CODE_ENTRIES];
  logic [63:0] case_fft [CASE_SLOTS][MAX_BEATS];
  int case_beats [CASE_SLOTS];
  logic [127:0] case_est [CASE_SLOTS][SET_BEATS];
  logic [31:0] case_report [CASE_SLOTS][REPORT_WORDS];
  logic [31:0] case_sat_info [CASE_SLOTS];
  string case_label [CASE_SLOTS];

  // Main clock domain
  //
  // Every input of the clk domain changes a quarter period after a rising edge, and the
  // registered outputs are sampled at the same moment, so the value seen at tick n is the
  // one the block holds until edge n+1.

  longint cycle = 0;
  bit main_checks = 1'b0;

  // main reset
  int rst_low_left = 16;
  longint rst_fall_tick = 0;
  longint rst_rise_tick = -1000;
  longint rst_rise_hcycle = -1000;
  longint rst_rise_late = -1000;
  real rst_fall_time = 0.0;
  real rst_rise_time = -1000.0;

  // rst_n pulses at set times, which the reset sweep places between clk edges
  bit rst_timed = 1'b0;
  bit rst_seen = 1'b0;
  bit timed_pending = 1'b0;
  real timed_delay = 0.0;
  real timed_low = 0.0;
  real timed_gap = 0.0;
  int timed_pulses = 1;

  // LLR bus
  logic [263:0] llr_history [3];
  int llr_driven = 0;

  // FFT stream
  typedef struct packed {
    logic first;
    logic last;
    logic [63:0] data;
  } beat_t;

  beat_t fft_queue [$];
  logic fft_last = 1'b0;
  bit fft_taken = 1'b0;
  int fft_gap_max = 0;
  int fft_gap_left = 0;
  bit [2:0] accept_history = '0;
  longint fft_accepted = 0;
  longint last_beat_cycle = -1;

  // estimate stream
  int est_mode = EST_HIGH;
  int est_phase_left = 0;
  int est_expect [$];
  int est_beat = 0;
  int est_sets_done = 0;
  longint est_received = 0;
  bit est_ignore = 1'b1;
  bit est_stalled = 1'b0;
  logic est_first_held = 1'b0;
  logic [127:0] est_data_held = '0;

  // irq timing
  longint irq_rise_cycle = -1;
  logic irq_last = 1'b0;

  // irq at each hclk tick, kept for the last 256 ticks
  logic irq_trace [256];
  longint irq_rise_hcycle = -1;
  logic irq_hlast = 1'b0;

  // AHB master
  //
  // Transfers are queued and issued in order with the usual pipelining: the address phase
  // of the next transfer is held while the data phase of the current one waits. Each
  // transfer carries its expected response, which is checked when it completes.

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;

  // transfer records, indexed by transfer number
  logic [11:0] transfer_address [int];
  logic transfer_write [int];
  logic [31:0] transfer_wdata [int];
  logic [2:0] transfer_size [int];
  logic [1:0] transfer_trans [int];
  logic transfer_select [int];
  int transfer_other_waits [int];
  logic transfer_after_main_reset [int];
  int transfer_expect [int];
  logic [31:0] transfer_expected [int];
  logic [31:0] transfer_mask [int];

  int ahb_queue [$];
  int address_phase = 0;
  int data_phase = 0;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  int ahb_next_id = 0;
  int ahb_completed = 0;
  int ahb_taken = 0;
  int ahb_result [int];
  logic [31:0] ahb_rdata [int];
  longint ahb_taken_tick [int];
  longint ahb_done_tick [int];
  real ahb_taken_time [int];
  real ahb_done_time [int];
  bit address_late = 1'b0;
  longint hcycle = 0;
  bit ahb_checks = 1'b0;
  bit bus_took = 1'b0;
  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic earlier_ready = 1'b1;
  logic earlier_resp = 1'b0;
  int data_waits = 0;
  int other_left = 0;
  int hreset_low_left = 8;
  int hreset_low_ticks = 0;
  longint hreset_fall_tick = -1000;
  longint hreset_rise_tick = -1000;
  real hreset_rise_time = -1000.0;

  // test state
  int lanes = 4;
  logic [31:0] amat_image [AMAT_ENTRIES];
  logic [31:0] code_image [CODE_ENTRIES];

  // reset sweep and back-to-back figures
  int recovery_okay_worst = -1;
  int recovery_error_worst = -1;
  int recovery_tries = 0;
  int both_okay_worst = -1;
  int both_error_worst = -1;
  int probe_tries = 0;
  int probe_error_last = 0;
  int probe_okay_first = 99;
  int hreset_first_okay = 0;
  int hreset_tries = 0;
  int wait_histogram [17];
  int waits_least = 99;
  int waits_most = -1;
  string waits_most_name = "";
  int reset_errors_seen = 0;

  // Checks and test steps, kept in a class so that the simulator compiles each once
  class bench;

    static function automatic int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    static task automatic finish_run();
      $display("test %s ends at %0.3f ns, clk cycle %0d, after %0d AHB transfers", test_name, $realtime, cycle, ahb_completed);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d check(s) failed in test %s", errors, test_name);
      end
      $finish;
    endtask

    static task automatic fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= 10) begin
        finish_run();
      end
    endtask

    static function automatic string register_name(logic [11:0] address);
      if (address >= CODE_ADDR) return $sformatf("CODE entry %0d", (address - CODE_ADDR) >> 2);
      if (address >= AMAT_ADDR && address < 12'hA00) return $sformatf("AMAT entry %0d", (address - AMAT_ADDR) >> 2);
      if (address >= POWER_ADDR && address < 12'h300) return $sformatf("POWER[%0d]", (address - POWER_ADDR) >> 2);
      if (address >= SINR_ADDR && address < POWER_ADDR) return $sformatf("SINR[%0d]", (address - SINR_ADDR) >> 2);
      if (address >= REFSEQ_ADDR && address < 12'h140) return $sformatf("REFSEQ[%0d]", (address - REFSEQ_ADDR) >> 2);
      case (address)
        ID_ADDR: return "ID";
        CONFIG_ADDR: return "CONFIG";
        CONTROL_ADDR: return "CONTROL";
        STATUS_ADDR: return "STATUS";
        IRQ_ENABLE_ADDR: return "IRQ_ENABLE";
        BEST_ADDR: return "BEST";
        NOISE_ADDR: return "NOISE";
        LANES_ADDR: return "LANES";
        SAT_INFO_ADDR: return "SAT_INFO";
        default: return $sformatf("address 0x%03h", address);
      endcase
    endfunction

    // Reads one hex value a line and fails unless the file has exactly `count` lines.
    static task automatic read_hex_file(string path, int count, output logic [127:0] values [$]);
      int fd;
      string line;
      logic [127:0] value;
      values = {};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        finish_run();
      end
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        if (line.len() > 1) begin
          if ($sscanf(line, "%h", value) != 1) begin
            fail($sformatf("%s: unreadable line '%s'", path, line));
            finish_run();
          end
          values.push_back(value);
        end
      end
      $fclose(fd);
      if (values.size() != count) begin
        fail($sformatf("%s has %0d lines, expected %0d", path, values.size(), count));
        finish_run();
      end
    endtask

    static task automatic load_case(int slot, string name);
      string folder;
      logic [127:0] values [$];
      int repetitions;
      folder = {"tests/cases/", name, "/"};
      case_label[slot] = name;
      read_hex_file({folder, "config.hex"}, 1, values);
      case_config[slot] = values[0][31:0];
      repetitions = 1 << case_config[slot][1:0];
      read_hex_file({folder, "refseq.hex"}, REFSEQ_WORDS, values);
      for (int w = 0; w < REFSEQ_WORDS; w++) case_refseq[slot][w] = values[w][31:0];
      read_hex_file({folder, "amat.hex"}, AMAT_ENTRIES, values);
      for (int n = 0; n < AMAT_ENTRIES; n++) case_amat[slot][n] = values[n][31:0];
      read_hex_file({folder, "code.hex"}, CODE_ENTRIES, values);
      for (int n = 0; n < CODE_ENTRIES; n++) case_code[slot][n] = values[n][31:0];
      case_beats[slot] = 12 * repetitions * RESOURCE_BEATS;
      read_hex_file({folder, "fft.hex"}, case_beats[slot], values);
      for (int b = 0; b < case_beats[slot]; b++) case_fft[slot][b] = values[b][63:0];
      read_hex_file({folder, "est.hex"}, SET_BEATS, values);
      for (int b = 0; b < SET_BEATS; b++) case_est[slot][b] = values[b];
      read_hex_file({folder, "report.hex"}, REPORT_WORDS, values);
      for (int r = 0; r < REPORT_WORDS; r++) case_report[slot][r] = values[r][31:0];
      read_hex_file({folder, "sat_info.hex"}, 1, values);
      case_sat_info[slot] = values[0][31:0];
      $display("case %s: CONFIG 0x%08h, %0d beats", name, case_config[slot], case_beats[slot]);
    endtask

    // The synchronized reset starts two clk edges after rst_n falls and ends two or three
    // after it rises, so the port registers must be low from fall+4 to rise+2.
    static function automatic bit main_quiet(longint tick);
      if (tick < rst_fall_tick + 4) return 1'b0;
      return !rst_n || tick <= rst_rise_tick + 2;
    endfunction

    static function automatic bit main_settling(longint tick);
      return !rst_n || tick <= rst_rise_late + 6 || tick < rst_fall_tick + 4;
    endfunction

    static task automatic main_reset_pulse(int low_cycles);
      rst_low_left = low_cycles;
      wait (!rst_n);
      wait (rst_n);
    endtask

    static task automatic wait_cycles(int count);
      longint target;
      target = cycle + longint'(count);
      wait (cycle >= target);
    endtask

    // AHB transfers, checked by the master when they complete
    static function automatic int issue(logic [11:0] address, bit write, logic [31:0] wdata, int expect_kind,
                                 logic [31:0] expected = '0, logic [31:0] mask = '0, logic [2:0] size = SIZE_WORD,
                                 logic [1:0] trans = TRANS_NONSEQ, bit select = 1'b1, int other_waits = 0,
                                 bit after_main_reset = 1'b0);
      int id;
      id = ahb_next_id;
      transfer_address[id] = address;
      transfer_write[id] = write;
      transfer_wdata[id] = wdata;
      transfer_size[id] = size;
      transfer_trans[id] = trans;
      transfer_select[id] = select;
      transfer_other_waits[id] = other_waits;
      transfer_after_main_reset[id] = after_main_reset;
      transfer_expect[id] = expect_kind;
      transfer_expected[id] = expected;
      transfer_mask[id] = mask;
      ahb_queue.push_back(id);
      ahb_next_id++;
      return id;
    endfunction

    static function automatic int write_ok(logic [11:0] address, logic [31:0] data);
      return issue(address, 1'b1, data, EXPECT_OKAY);
    endfunction

    static function automatic int read_ok(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      return issue(address, 1'b0, '0, EXPECT_OKAY, expected, mask);
    endfunction

    static function automatic int read_any(logic [11:0] address);
      return issue(address, 1'b0, '0, EXPECT_OKAY);
    endfunction

    static function automatic int write_err(logic [11:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD);
      return issue(address, 1'b1, data, EXPECT_ERROR, '0, '0, size);
    endfunction

    static function automatic int read_err(logic [11:0] address, logic [2:0] size = SIZE_WORD);
      return issue(address, 1'b0, '0, EXPECT_ERROR, '0, '0, size);
    endfunction

    static function automatic string result_name(int result);
      case (result)
        RESULT_OKAY: return "OKAY";
        RESULT_ERROR: return "ERROR";
        default: return "aborted by the AHB reset";
      endcase
    endfunction

    static function automatic string transfer_name(int id);
      string size_note;
      size_note = (transfer_size[id] == SIZE_WORD) ? "" : $sformatf(" (hsize %0d)", transfer_size[id]);
      if (transfer_write[id]) begin
        return $sformatf("write of 0x%08h to %s%s", transfer_wdata[id], register_name(transfer_address[id]), size_note);
      end
      return $sformatf("read of %s%s", register_name(transfer_address[id]), size_note);
    endfunction

    static function automatic bit own_transfer(int id);
      return transfer_select[id] && transfer_trans[id][1];
    endfunction

    static task automatic ahb_wait(int id);
      wait (ahb_completed > id);
    endtask

    static task automatic ahb_sync();
      wait (ahb_completed == ahb_next_id);
    endtask

    static task automatic wait_hclk(int count);
      longint target;
      target = hcycle + longint'(count);
      wait (hcycle >= target);
    endtask

    static task automatic ahb_reset_pulse(int low_cycles);
      hreset_low_left = low_cycles;
      wait (!hresetn);
      wait (hresetn);
    endtask

    // Reads a register that the test needs; the read must get OKAY.
    static task automatic read_value(logic [11:0] address, output logic [31:0] data);
      int id;
      id = read_any(address);
      ahb_wait(id);
      data = ahb_rdata[id];
    endtask

    // Polls ID until the crossing answers; returns the number of ERROR responses seen first.
    static task automatic wait_alive(output int error_count);
      int id;
      error_count = 0;
      id = issue(ID_ADDR, 1'b0, '0, EXPECT_NONE);
      ahb_wait(id);
      while (ahb_result[id] != RESULT_OKAY) begin
        error_count++;
        if (error_count > 20) begin
          fail("the register crossing still answers ERROR after 20 transfers");
          finish_run();
        end
        id = issue(ID_ADDR, 1'b0, '0, EXPECT_NONE);
        ahb_wait(id);
      end
      if (ahb_rdata[id] !== ID_VALUE) fail($sformatf("ID reads 0x%08h", ahb_rdata[id]));
    endtask

    // test steps
    static task automatic read_lanes();
      logic [31:0] data;
      read_value(LANES_ADDR, data);
      if (data < 3 || data > 5) begin
        fail($sformatf("LANES reads %0d, outside 3 to 5", data));
      end else begin
        lanes = int'(data);
      end
    endtask

    static task automatic program_registers(int slot);
      void'(write_ok(CONFIG_ADDR, case_config[slot]));
      for (int w = 0; w < REFSEQ_WORDS; w++) void'(write_ok(REFSEQ_ADDR + 12'(4 * w), case_refseq[slot][w]));
      ahb_sync();
    endtask

    static task automatic program_tables(int slot);
      program_registers(slot);
      for (int n = 0; n < AMAT_ENTRIES; n++) void'(write_ok(AMAT_ADDR + 12'(4 * n), case_amat[slot][n]));
      for (int n = 0; n < CODE_ENTRIES; n++) void'(write_ok(CODE_ADDR + 12'(4 * n), case_code[slot][n]));
      ahb_sync();
    endtask

    static task automatic start_measurement(int slot);
      void'(write_ok(CONTROL_ADDR, 32'h1));
      ahb_sync();
      est_expect.push_back(slot);
      last_beat_cycle = -1;
      void'(read_ok(STATUS_ADDR, 32'h1));
      ahb_sync();
      wait_hclk(4);
      if (irq !== 1'b0) fail("irq high after START cleared DONE");
    endtask

    // Queues `count` beats of a case from `first_beat` on, behind `padding` beats without
    // fft_first. With `noisy`, inner beats may carry fft_first and a few beats come between
    // resources; the correlator must ignore both.
    static task automatic queue_beats(int slot, int first_beat, int count, int padding, bit noisy);
      beat_t beat;
      for (int j = 0; j < padding; j++) begin
        beat.first = 1'b0;
        beat.last = 1'b0;
        beat.data = {random_word(), random_word()};
        fft_queue.push_back(beat);
      end
      for (int b = first_beat; b < first_beat + count; b++) begin
        if (noisy && b % RESOURCE_BEATS == 0 && b > 0) begin
          for (int j = random_below(4); j > 0; j--) begin
            beat.first = 1'b0;
            beat.last = 1'b0;
            beat.data = {random_word(), random_word()};
            fft_queue.push_back(beat);
          end
        end
        beat.first = b % RESOURCE_BEATS == 0;
        if (noisy && b % RESOURCE_BEATS != 0 && random_below(16) == 0) beat.first = 1'b1;
        beat.last = b == case_beats[slot] - 1;
        beat.data = case_fft[slot][b];
        fft_queue.push_back(beat);
      end
    endtask

    // Beats while idle or after the last measurement beat are dropped, fft_first or not.
    static task automatic queue_spare_beats(int count);
      beat_t beat;
      for (int j = 0; j < count; j++) begin
        beat.first = j % 2 == 0;
        beat.last = 1'b0;
        beat.data = {random_word(), random_word()};
        fft_queue.push_back(beat);
      end
    endtask

    static task automatic wait_irq(int limit);
      longint deadline;
      deadline = cycle + longint'(limit);
      wait (irq === 1'b1 || cycle > deadline);
      wait_cycles(1);
      if (irq !== 1'b1) begin
        fail($sformatf("no irq within %0d clk cycles of the last measurement beat (cycle %0d), %0d estimate beats received",
                       limit, last_beat_cycle, est_received));
        finish_run();
      end
      if (last_beat_cycle < 0 || irq_rise_cycle < last_beat_cycle) begin
        fail($sformatf("irq rose at cycle %0d, before the last measurement beat (cycle %0d)", irq_rise_cycle, last_beat_cycle));
      end
    endtask

    static task automatic wait_irq_level(bit level, string what);
      longint deadline;
      deadline = hcycle + 6;
      wait (irq === level || hcycle > deadline);
      if (irq !== level) fail($sformatf("irq still %b six hclk cycles after %s", irq, what));
    endtask

    static function automatic logic [11:0] report_address(int r);
      if (r == 0) return STATUS_ADDR;
      if (r == 1) return BEST_ADDR;
      if (r == 2) return NOISE_ADDR;
      if (r < 3 + BEAMS) return SINR_ADDR + 12'(4 * (r - 3));
      return POWER_ADDR + 12'(4 * (r - 3 - BEAMS));
    endfunction

    // STATUS shows DONE and the flags of the report, with BUSY clear.
    static task automatic check_report(int slot);
      void'(read_ok(STATUS_ADDR, case_report[slot][0] | 32'h2));
      for (int r = 1; r < REPORT_WORDS; r++) void'(read_ok(report_address(r), case_report[slot][r]));
      ahb_sync();
    endtask

    static task automatic wait_sets(int count, int limit);
      longint deadline;
      deadline = cycle + longint'(limit);
      wait (est_sets_done >= count || cycle > deadline);
      if (est_sets_done < count) begin
        fail($sformatf("%0d estimate set(s) and %0d beats arrived, expected %0d sets", est_sets_done, est_beat, count));
        finish_run();
      end
    endtask

    static task automatic check_reset_values();
      for (int a = 0; a < 12'h20; a = a + 4) begin
        void'(read_ok(12'(a), (12'(a) == ID_ADDR) ? ID_VALUE : (12'(a) == LANES_ADDR) ? lanes : 32'h0));
      end
      for (int w = 0; w < REFSEQ_WORDS; w++) void'(read_ok(REFSEQ_ADDR + 12'(4 * w), 32'h0));
      for (int j = 0; j < BEAMS; j++) void'(read_ok(SINR_ADDR + 12'(4 * j), 32'h0));
      for (int j = 0; j < BEAMS; j++) void'(read_ok(POWER_ADDR + 12'(4 * j), 32'h0));
      ahb_sync();
    endtask

    // One measurement of a case: START, the beats, irq, the report and the estimate set.
    static task automatic run_case(int slot, int padding, bit noisy, int set_count);
      start_measurement(slot);
      queue_beats(slot, 0, case_beats[slot], padding, noisy);
      queue_spare_beats(6);
      wait (last_beat_cycle >= 0);
      wait_irq(REFINE_LANE_CYCLES / 3 + 20000);
      check_report(slot);
      wait_sets(set_count, 20000);
    endtask

    // tests
    static task automatic test_workload();
      string name;
      int refine_cycles;
      if (!$value$plusargs("case=%s", name)) name = "workload";
      load_case(0, name);
      read_lanes();
      $display("FIGURE lanes %0d", lanes);
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_tables(0);
      queue_spare_beats(10);
      wait (fft_queue.size() == 0 && !fft_valid);

      est_mode = EST_HIGH;
      start_measurement(0);
      queue_beats(0, 0, case_beats[0], 3, 1'b0);
      queue_spare_beats(6);
      wait (last_beat_cycle >= 0);
      wait_irq(REFINE_LANE_CYCLES / 3 + 20000);
      refine_cycles = int'(irq_rise_cycle - last_beat_cycle);
      $display("FIGURE refine_cycles %0d", refine_cycles);
      if (refine_cycles > REFINE_LANE_CYCLES / lanes) begin
        fail($sformatf("refinement took %0d clk cycles, the limit for %0d lanes is %0d", refine_cycles, lanes,
                       REFINE_LANE_CYCLES / lanes));
      end
      check_report(0);
      wait_sets(1, 20000);

      // irq follows DONE and IRQ_ENABLE; ones outside DONE clear the flags of a saturating case
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h0));
      ahb_sync();
      wait_irq_level(1'b0, "IRQ_ENABLE was cleared");
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      ahb_sync();
      wait_irq_level(1'b1, "IRQ_ENABLE was set again");
      void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFD));
      void'(read_ok(STATUS_ADDR, (case_report[0][0] & ~FLAG_BITS) | 32'h2));
      void'(write_ok(STATUS_ADDR, 32'h2));
      ahb_sync();
      wait_irq_level(1'b0, "DONE was cleared");
      void'(read_ok(STATUS_ADDR, case_report[0][0] & ~FLAG_BITS));
      ahb_sync();
      wait_cycles(100);
      if (irq !== 1'b0) fail("irq rose again with DONE cleared");
    endtask

    static task automatic test_case(string default_case);
      string name;
      if (!$value$plusargs("case=%s", name)) name = default_case;
      load_case(0, name);
      read_lanes();
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_tables(0);
      est_mode = EST_HIGH;
      run_case(0, 5, 1'b0, 1);
    endtask

    static task automatic test_degenerate();
      logic [31:0] status;
      test_case("degenerate");
      read_value(STATUS_ADDR, status);
      if (!status[PIVOT_SAT_BIT]) fail($sformatf("STATUS 0x%08h without PIVOT_SAT after a lost AMAT column", status));

      // with every SINR equal, ties go to the lower beam index
      if (case_report[0][2] == 0) void'(read_ok(BEST_ADDR, 32'h0302_0100));

      // ones but DONE clear the flags, then DONE clears alone, and START keeps the report
      void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFD));
      void'(read_ok(STATUS_ADDR, status & ~FLAG_BITS));
      void'(write_ok(STATUS_ADDR, 32'h2));
      void'(read_ok(STATUS_ADDR, status & ~FLAG_BITS & ~32'h2));
      void'(write_ok(CONTROL_ADDR, 32'h1));
      void'(read_ok(STATUS_ADDR, 32'h1));
      void'(read_ok(BEST_ADDR, case_report[0][1]));
      ahb_sync();
      wait_irq_level(1'b0, "DONE was cleared");
    endtask

    static task automatic test_stalls();
      string first_case;
      string second_case;
      if (!$value$plusargs("case=%s", first_case)) first_case = "workload";
      if (!$value$plusargs("case2=%s", second_case)) second_case = "degenerate";
      load_case(0, first_case);
      load_case(1, second_case);
      read_lanes();
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_tables(0);

      // gaps on fft_valid, stray fft_first, and random est_ready
      fft_gap_max = 6;
      est_mode = EST_RANDOM;
      start_measurement(0);
      queue_beats(0, 0, case_beats[0], 7, 1'b1);
      queue_spare_beats(4);
      wait (last_beat_cycle >= 0);

      // est_ready falls in the middle of a tone and stays low through the next measurement
      wait (est_sets_done > 0 || est_beat >= 81);
      est_mode = EST_LOW;
      if (est_sets_done > 0) fail("the first set was complete before the stall");
      wait_irq(REFINE_LANE_CYCLES / 3 + 20000);
      check_report(0);
      void'(write_ok(STATUS_ADDR, 32'h2));
      program_tables(1);
      start_measurement(1);
      void'(read_ok(BEST_ADDR, case_report[0][1]));
      fft_gap_max = 0;
      queue_beats(1, 0, case_beats[1], 2, 1'b1);
      wait (last_beat_cycle >= 0);

      // The refinement must wait for the tones of the first set that are still unsent, so
      // no report may come within a whole refinement time.
      wait_cycles(REFINE_LANE_CYCLES / lanes + 2000);
      if (irq !== 1'b0 || irq_rise_cycle > last_beat_cycle) begin
        fail("irq rose while the stream still held unsent tones of the previous set");
      end
      void'(read_ok(STATUS_ADDR, 32'h1, 32'h3));
      void'(read_ok(BEST_ADDR, case_report[0][1]));
      void'(read_ok(NOISE_ADDR, case_report[0][2]));
      ahb_sync();
      if (est_sets_done != 0) fail("the first estimate set completed while est_ready was low");

      est_mode = EST_RANDOM;
      wait_irq(REFINE_LANE_CYCLES / 3 + 40000);
      check_report(1);
      wait_sets(2, 40000);
    endtask

    // A minimum-length main reset against a waiting write. The write may have been performed
    // before the reset or not at all, and never after it, so every register reads its reset
    // value afterwards and the next transfers get their own data.
    static task automatic main_reset_during_write(int delay, logic [11:0] address);
      int id;
      int error_count;
      id = issue(address, 1'b1, 32'h1, EXPECT_NONE);
      wait (ahb_taken > id);
      wait_cycles(delay);
      rst_low_left = 4;
      ahb_wait(id);
      if (ahb_result[id] == RESULT_ABORTED) fail("write aborted with no AHB reset");
      wait_alive(error_count);
      void'(read_ok(STATUS_ADDR, 32'h0));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));
      ahb_sync();
      $display("main reset %0d clk cycles after the write to %s was taken: %s", delay, register_name(address),
               result_name(ahb_result[id]));
    endtask

    static task automatic test_main_reset();
      int first_id;
      int error_count;
      load_case(0, "workload");
      read_lanes();
      for (int delay = 0; delay < 12; delay++) begin
        main_reset_during_write(delay, (delay % 2 == 0) ? CONTROL_ADDR : IRQ_ENABLE_ADDR);
      end

      // reset in the middle of a resource, with accesses during it
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_tables(0);
      est_mode = EST_HIGH;
      start_measurement(0);
      queue_beats(0, 0, case_beats[0], 0, 1'b0);
      wait (fft_accepted >= 3 * RESOURCE_BEATS + 60);
      rst_low_left = 1000000;
      wait (!rst_n);
      wait_hclk(6);
      void'(read_err(ID_ADDR));
      void'(write_err(CONFIG_ADDR, case_config[0]));
      void'(read_err(STATUS_ADDR));
      ahb_sync();

      // a write and a read in the first hclk cycle after the reset
      first_id = issue(IRQ_ENABLE_ADDR, 1'b1, 32'h1, EXPECT_ERROR, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1);
      void'(issue(ID_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
      wait_cycles(4);
      rst_low_left = 0;
      ahb_sync();
      if (ahb_result[first_id + 1] == RESULT_OKAY && ahb_rdata[first_id + 1] !== ID_VALUE) begin
        fail($sformatf("ID read just after rst_n rose: 0x%08h", ahb_rdata[first_id + 1]));
      end
      wait_alive(error_count);
      $display("crossing released after %0d ERROR responses", error_count + 1 + (ahb_result[first_id + 1] != RESULT_OKAY));
      check_reset_values();
      if (irq !== 1'b0) fail("irq high after the main reset");
      fft_queue = {};
      wait (!fft_valid);

      // framing after the reset: the stream restarts in the middle of a resource
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_registers(0);
      est_mode = EST_RANDOM;
      start_measurement(0);
      queue_beats(0, 5 * RESOURCE_BEATS + 61, 67, 0, 1'b0);
      queue_beats(0, 0, case_beats[0], 0, 1'b0);
      wait (last_beat_cycle >= 0);

      // reset in the middle of a tone on the estimate stream
      wait (est_beat >= 301 || est_sets_done > 0);
      est_mode = EST_LOW;
      if (est_sets_done > 0) fail("estimate set finished before the reset point");
      wait_cycles(20);
      main_reset_pulse(6);
      est_mode = EST_HIGH;
      wait_alive(error_count);
      check_reset_values();
      wait_cycles(1000);

      // a full measurement afterwards
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_registers(0);
      run_case(0, 3, 1'b0, 1);

      // irq falls with the main reset, and the report clears
      if (irq !== 1'b1) fail("irq low with DONE and IRQ_ENABLE set");
      main_reset_pulse(5);
      wait_irq_level(1'b0, "the main reset");
      wait_alive(error_count);
      check_reset_values();
    endtask

    // An AHB reset with a write in flight. The write may or may not have been performed, but
    // never with other data or at another address, and the first transfers after the reset are
    // taken.
    static task automatic ahb_reset_during_write(int delay, int word);
      int id;
      int first_id;
      int next_word;
      logic [31:0] old_value;
      logic [31:0] data;
      old_value = case_refseq[0][word];
      next_word = (word + 1) % REFSEQ_WORDS;
      id = issue(REFSEQ_ADDR + 12'(4 * word), 1'b1, ~old_value, EXPECT_NONE);
      wait (ahb_taken > id);
      wait_hclk(delay);
      hreset_low_left = 4 + delay % 3;
      wait (!hresetn);
      first_id = read_ok(REFSEQ_ADDR + 12'(4 * next_word), case_refseq[0][next_word]);
      void'(read_ok(CONFIG_ADDR, case_config[0]));
      ahb_sync();
      if (ahb_taken_tick[first_id] != hreset_rise_tick + 1) begin
        fail($sformatf("first transfer after hresetn taken at hclk tick %0d, hresetn rose at %0d",
                       ahb_taken_tick[first_id], hreset_rise_tick));
      end
      read_value(REFSEQ_ADDR + 12'(4 * word), data);
      if (data !== old_value && data !== ~old_value) begin
        fail($sformatf("REFSEQ[%0d] reads 0x%08h after its write of 0x%08h was cut by hresetn (old value 0x%08h)",
                       word, data, ~old_value, old_value));
      end
      void'(write_ok(REFSEQ_ADDR + 12'(4 * word), old_value));
      ahb_sync();
    endtask

    static task automatic test_ahb_reset();
      int id;
      int first_id;
      load_case(0, "workload");
      read_lanes();
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      program_tables(0);
      for (int delay = 0; delay < 10; delay++) ahb_reset_during_write(delay, delay);
      for (int w = 0; w < REFSEQ_WORDS; w++) void'(read_ok(REFSEQ_ADDR + 12'(4 * w), case_refseq[0][w]));
      void'(read_ok(CONFIG_ADDR, case_config[0]));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h1));
      ahb_sync();

      // the engine runs on through AHB resets in the measurement, the refinement and the stream
      est_mode = EST_RANDOM;
      start_measurement(0);
      queue_beats(0, 0, case_beats[0], 2, 1'b0);
      for (int pulse = 0; pulse < 6; pulse++) begin
        if (pulse == 2) wait (last_beat_cycle >= 0);
        if (pulse == 4) wait (est_beat >= 200 || est_sets_done > 0);
        for (int j = 0; j < 3; j++) begin
          id = issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE);
          void'(issue(IRQ_ENABLE_ADDR, 1'b1, 32'h1, EXPECT_NONE));
        end
        wait (ahb_taken > id);
        wait_hclk(pulse % 4);
        hreset_low_left = 4 + pulse;
        wait (!hresetn);
        if (pulse % 2 == 0) begin
          first_id = write_ok(IRQ_ENABLE_ADDR, 32'h1);
          void'(read_ok(IRQ_ENABLE_ADDR, 32'h1));
        end else begin
          first_id = read_ok(CONFIG_ADDR, case_config[0]);
          void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
        end
        ahb_sync();
        if (ahb_taken_tick[first_id] != hreset_rise_tick + 1) begin
          fail("first transfer after hresetn not taken in the first hclk cycle");
        end
      end
      wait (last_beat_cycle >= 0);
      wait_irq(REFINE_LANE_CYCLES / 3 + 20000);
      check_report(0);
      wait_sets(1, 20000);
    endtask

    static function automatic bit unmapped(int address);
      return (address >= 12'h024 && address < 12'h100) || (address >= 12'h140 && address < 12'h200) ||
             (address >= 12'h300 && address < 12'h400) || (address >= 12'hA00 && address < 12'hC00);
    endfunction

    static task automatic check_table_images(int stride);
      for (int n = 0; n < AMAT_ENTRIES; n = n + stride) void'(read_ok(AMAT_ADDR + 12'(4 * n), amat_image[n]));
      for (int n = 0; n < CODE_ENTRIES; n = n + stride) void'(read_ok(CODE_ADDR + 12'(4 * n), code_image[n]));
      ahb_sync();
    endtask

    static task automatic test_ahb();
      int error_count;
      logic [31:0] pattern [REFSEQ_WORDS];
      logic [31:0] held;
      logic [31:0] status;
      logic [31:0] status_again;
      int id;
      longint deadline;
      read_lanes();
      check_reset_values();
      void'(read_ok(SAT_INFO_ADDR, 32'h0));

      // IDLE and BUSY transfers get a zero-wait OKAY, and another slave's transfers are not ours
      void'(issue(CONFIG_ADDR, 1'b1, 32'hFFFF_FFFF, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_IDLE));
      void'(issue(CONFIG_ADDR, 1'b1, 32'hFFFF_FFFF, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_BUSY));
      void'(issue(CONFIG_ADDR, 1'b1, 32'h0100_0002, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 3));
      void'(issue(IRQ_ENABLE_ADDR, 1'b1, 32'h1, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 0));
      void'(issue(ID_ADDR, 1'b0, '0, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 2));
      void'(read_ok(CONFIG_ADDR, 32'h0));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));

      // our address phase waits while the other slave holds hready low
      void'(issue(CONFIG_ADDR, 1'b1, 32'h0040_0001, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 5));
      void'(write_ok(CONFIG_ADDR, 32'h0080_0002));
      void'(issue(ID_ADDR, 1'b0, '0, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 4));
      void'(read_ok(CONFIG_ADDR, 32'h0080_0002));
      void'(issue(CONFIG_ADDR, 1'b0, '0, EXPECT_OKAY, 32'h0080_0002, '1, SIZE_WORD, TRANS_SEQ));

      // fields
      void'(write_ok(CONFIG_ADDR, 32'hFFFF_FFFF));
      void'(read_ok(CONFIG_ADDR, 32'hFFFF_0003));
      void'(write_ok(CONFIG_ADDR, 32'h1234_5678));
      void'(read_ok(CONFIG_ADDR, 32'h1234_0000));
      void'(write_ok(CONFIG_ADDR, 32'h0400_0002));
      void'(read_ok(CONFIG_ADDR, 32'h0400_0002));
      void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h3));
      void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFE));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h2));
      void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFD));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h1));
      void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFC));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));
      void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFF));
      void'(read_ok(STATUS_ADDR, 32'h0));
      void'(write_ok(CONTROL_ADDR, 32'hFFFF_FFFE));
      void'(read_ok(STATUS_ADDR, 32'h0));
      void'(read_ok(CONTROL_ADDR, 32'h0));
      for (int w = 0; w < REFSEQ_WORDS; w++) begin
        pattern[w] = random_word();
        void'(write_ok(REFSEQ_ADDR + 12'(4 * w), pattern[w]));
      end
      for (int w = 0; w < REFSEQ_WORDS; w++) void'(read_ok(REFSEQ_ADDR + 12'(4 * w), pattern[w]));

      // writes to read-only registers are ignored
      void'(write_ok(ID_ADDR, 32'hA5A5_5A5A));
      void'(write_ok(BEST_ADDR, 32'hFFFF_FFFF));
      void'(write_ok(NOISE_ADDR, 32'hFFFF_FFFF));
      void'(write_ok(LANES_ADDR, 32'hFFFF_FFFF));
      void'(write_ok(SAT_INFO_ADDR, 32'hFFFF_FFFF));
      for (int j = 0; j < BEAMS; j = j + 5) begin
        void'(write_ok(SINR_ADDR + 12'(4 * j), 32'hFFFF_FFFF));
        void'(write_ok(POWER_ADDR + 12'(4 * j), 32'hFFFF_FFFF));
      end
      void'(read_ok(ID_ADDR, ID_VALUE));
      void'(read_ok(LANES_ADDR, lanes));
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      void'(read_ok(STATUS_ADDR, 32'h0));
      void'(read_ok(BEST_ADDR, 32'h0));
      void'(read_ok(NOISE_ADDR, 32'h0));
      for (int j = 0; j < BEAMS; j = j + 5) begin
        void'(read_ok(SINR_ADDR + 12'(4 * j), 32'h0));
        void'(read_ok(POWER_ADDR + 12'(4 * j), 32'h0));
      end

      // unmapped and misaligned addresses and other sizes get ERROR and change nothing
      for (int a = 0; a < 4096; a = a + 4) begin
        if (unmapped(a)) begin
          void'(write_err(12'(a), 32'hFFFF_FFFF));
          void'(read_err(12'(a)));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        void'(write_err(CONFIG_ADDR + 12'(offset), 32'h0));
        void'(read_err(CONFIG_ADDR + 12'(offset)));
        void'(write_err(REFSEQ_ADDR + 12'(offset), 32'h0));
        void'(write_err(AMAT_ADDR + 12'(offset), 32'h0));
        void'(read_err(CODE_ADDR + 12'(offset)));
      end
      for (int size = 0; size < 8; size++) begin
        if (3'(size) != SIZE_WORD) begin
          void'(write_err(CONFIG_ADDR, 32'h0, 3'(size)));
          void'(read_err(CONFIG_ADDR, 3'(size)));
          void'(write_err(REFSEQ_ADDR, 32'h0, 3'(size)));
          void'(write_err(AMAT_ADDR + 12'h4, 32'h0, 3'(size)));
        end
      end
      void'(read_ok(CONFIG_ADDR, 32'h0400_0002));
      for (int w = 0; w < REFSEQ_WORDS; w++) void'(read_ok(REFSEQ_ADDR + 12'(4 * w), pattern[w]));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));
      ahb_sync();

      // every table entry written and read back
      for (int n = 0; n < AMAT_ENTRIES; n++) begin
        amat_image[n] = random_word();
        void'(write_ok(AMAT_ADDR + 12'(4 * n), amat_image[n]));
      end
      for (int n = 0; n < CODE_ENTRIES; n++) begin
        code_image[n] = random_word();
        void'(write_ok(CODE_ADDR + 12'(4 * n), code_image[n]));
      end
      check_table_images(1);

      // a rewritten word reads its new value, with bits cleared as well as set
      for (int n = 0; n < 16; n++) begin
        amat_image[n] = ~amat_image[n];
        void'(write_ok(AMAT_ADDR + 12'(4 * n), amat_image[n]));
      end
      for (int n = 240; n < CODE_ENTRIES; n++) begin
        code_image[n] = ~code_image[n];
        void'(write_ok(CODE_ADDR + 12'(4 * n), code_image[n]));
      end
      for (int n = 0; n < 16; n++) void'(read_ok(AMAT_ADDR + 12'(4 * n), amat_image[n]));
      for (int n = 240; n < CODE_ENTRIES; n++) void'(read_ok(CODE_ADDR + 12'(4 * n), code_image[n]));

      // an even entry waits in the holding register, which both tables share
      held = ~amat_image[20];
      void'(write_ok(AMAT_ADDR + 12'(4 * 20), held));
      void'(read_ok(AMAT_ADDR + 12'(4 * 20), amat_image[20]));
      void'(write_ok(CODE_ADDR + 12'(4 * 7), 32'h1357_9BDF));
      code_image[6] = held;
      code_image[7] = 32'h1357_9BDF;
      void'(read_ok(CODE_ADDR + 12'(4 * 6), code_image[6]));
      void'(read_ok(CODE_ADDR + 12'(4 * 7), code_image[7]));
      void'(write_ok(AMAT_ADDR + 12'(4 * 21), 32'h2468_ACE0));
      amat_image[20] = held;
      amat_image[21] = 32'h2468_ACE0;
      void'(read_ok(AMAT_ADDR + 12'(4 * 20), amat_image[20]));
      void'(read_ok(AMAT_ADDR + 12'(4 * 21), amat_image[21]));

      // while BUSY, CONFIG, CONTROL, REFSEQ and the tables are closed
      void'(write_ok(IRQ_ENABLE_ADDR, 32'h1));
      void'(write_ok(CONTROL_ADDR, 32'h1));
      void'(read_ok(STATUS_ADDR, 32'h1));
      void'(write_err(CONFIG_ADDR, 32'h0100_0001));
      void'(read_ok(CONFIG_ADDR, 32'h0400_0002));
      void'(write_err(CONTROL_ADDR, 32'h1));
      void'(write_err(REFSEQ_ADDR + 12'(4 * 3), ~pattern[3]));
      void'(read_ok(REFSEQ_ADDR + 12'(4 * 3), pattern[3]));
      void'(read_err(AMAT_ADDR + 12'(4 * 5)));
      void'(write_err(AMAT_ADDR + 12'(4 * 4), 32'h0));
      void'(write_err(AMAT_ADDR + 12'(4 * 5), 32'h0));
      void'(read_err(CODE_ADDR + 12'(4 * 9)));
      void'(write_err(CODE_ADDR + 12'(4 * 8), 32'h0));
      void'(write_err(CODE_ADDR + 12'(4 * 9), 32'h0));
      void'(read_ok(ID_ADDR, ID_VALUE));
      void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFF));
      void'(read_ok(STATUS_ADDR, 32'h1, 32'h3));
      ahb_sync();
      if (irq !== 1'b0) fail("irq high while BUSY");

      // the preparation finishes on its own, with no measurement beats
      deadline = cycle + 12000;
      status = 0;
      while (!status[PREP_DONE_BIT] && cycle < deadline) read_value(STATUS_ADDR, status);
      if ((status & 32'hFFFF_FFF3) !== 32'h11) begin
        fail($sformatf("STATUS 0x%08h after START with no beats, expected BUSY and PREP_DONE", status));
      end

      // The random tables may saturate the preparation. Their subbands are not known here, so
      // SAT_INFO is only held to its fields and flags, and irq stays low until SAT is enabled.
      id = read_any(SAT_INFO_ADDR);
      ahb_wait(id);
      if (ahb_result[id] == RESULT_OKAY) check_sat_fields(ahb_rdata[id], status, "after the preparation of random tables");
      read_value(STATUS_ADDR, status_again);
      if (status_again !== status) fail($sformatf("STATUS 0x%08h, then 0x%08h with no event between", status, status_again));
      if (status[COEF_SAT_BIT:PIVOT_SAT_BIT] != 0) begin
        if (irq !== 1'b0) fail("irq high with a saturation flag while IRQ_ENABLE.SAT is clear");
        irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set with a flag");
        irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b1, 1'b0, "IRQ_ENABLE.SAT was cleared");
      end else begin
        $display("the random tables saturate nothing, so irq from SAT is not tried in this run");
      end

      // a main reset ends BUSY, clears the registers and keeps the tables
      main_reset_pulse(8);
      wait_alive(error_count);
      check_reset_values();
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      check_table_images(3);
      void'(read_ok(AMAT_ADDR + 12'(4 * 4), amat_image[4]));
      void'(read_ok(AMAT_ADDR + 12'(4 * 5), amat_image[5]));
      void'(read_ok(CODE_ADDR + 12'(4 * 8), code_image[8]));
      void'(read_ok(CODE_ADDR + 12'(4 * 9), code_image[9]));
      ahb_sync();
    endtask

    // Saturation report

    static function automatic logic [31:0] flag_of_field(logic [31:0] field);
      return (field == PIVOT_FIELD) ? (32'h1 << PIVOT_SAT_BIT) : (32'h1 << COEF_SAT_BIT);
    endfunction

    // The kind that saturates first is the one in the lower subband.
    static function automatic logic [31:0] first_field(int slot);
      return (case_sat_info[slot][1:0] < case_sat_info[slot][15:14]) ? PIVOT_FIELD : COEF_FIELD;
    endfunction

    static task automatic check_sat_fields(logic [31:0] sat_info, logic [31:0] status, string when);
      if ((sat_info & ~(PIVOT_FIELD | COEF_FIELD)) != 0 || sat_info[13:8] != 0 ||
          (!status[PIVOT_SAT_BIT] && (sat_info & PIVOT_FIELD) != 0) || (!status[COEF_SAT_BIT] && (sat_info & COEF_FIELD) != 0)) begin
        fail($sformatf("SAT_INFO 0x%08h with STATUS 0x%08h %s", sat_info, status, when));
      end
    endtask

    // irq takes a change of its condition two or three hclk cycles after the clk domain, so it
    // keeps its level for two cycles after the address phase of the transfer that makes the
    // change, and has the new level two cycles after the transfer completes.
    static task automatic expect_irq(int id, logic old_level, logic new_level, string what);
      ahb_wait(id);
      wait (hcycle >= ahb_done_tick[id] + 6);
      for (longint tick = ahb_taken_tick[id]; tick <= hcycle; tick++) begin
        if (tick <= ahb_taken_tick[id] + 2 && irq_trace[tick % 256] !== old_level) begin
          fail($sformatf("irq %b at hclk cycle %0d, %0d after the address phase, before %s could reach it",
                         irq_trace[tick % 256], tick, tick - ahb_taken_tick[id], what));
        end
        if (tick >= ahb_done_tick[id] + 2 && irq_trace[tick % 256] !== new_level) begin
          fail($sformatf("irq %b at hclk cycle %0d, %0d after the transfer completed, after %s",
                         irq_trace[tick % 256], tick, tick - ahb_done_tick[id], what));
        end
      end
    endtask

    // One write alone on a settled bus, and irq judged against it.
    static task automatic irq_write_step(logic [11:0] address, logic [31:0] data, logic old_level, logic new_level, string what);
      int id;
      ahb_sync();
      wait_hclk(4);
      id = write_ok(address, data);
      expect_irq(id, old_level, new_level, what);
    endtask

    static task automatic wait_status(int bit_index, int limit, output logic [31:0] status);
      longint deadline;
      deadline = cycle + longint'(limit);
      read_value(STATUS_ADDR, status);
      while (!status[bit_index] && cycle < deadline) begin
        wait_cycles(200);
        read_value(STATUS_ADDR, status);
      end
      if (!status[bit_index]) begin
        fail($sformatf("STATUS 0x%08h, bit %0d still clear after %0d clk cycles", status, bit_index, limit));
        finish_run();
      end
    endtask

    // START with IRQ_ENABLE.SAT set: the flags of the last measurement clear with it, so irq falls,
    // and SAT_INFO reads 0 until the first saturation.
    static task automatic start_saturating(int slot, logic irq_before);
      int id;
      ahb_sync();
      wait_hclk(4);
      id = write_ok(CONTROL_ADDR, 32'h1);
      est_expect.push_back(slot);
      last_beat_cycle = -1;
      irq_rise_hcycle = -1;
      expect_irq(id, irq_before, 1'b0, "START cleared the flags");
      void'(read_ok(STATUS_ADDR, 32'h1));
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      ahb_sync();
    endtask

    // The first saturation raises irq alone: the other kind comes a subband later.
    static task automatic wait_first_saturation(int slot);
      longint deadline;
      logic [31:0] field;
      field = first_field(slot);
      deadline = cycle + 12000;
      wait (irq === 1'b1 || cycle > deadline);
      if (irq !== 1'b1) begin
        fail($sformatf("no irq within 12000 clk cycles of START with IRQ_ENABLE.SAT set (case %s)", case_label[slot]));
        finish_run();
      end
      void'(read_ok(STATUS_ADDR, 32'h1 | flag_of_field(field), 32'h1F));
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot] & field));
      ahb_sync();
    endtask

    // After the preparation both fields hold their first subband, whatever saturated later.
    static task automatic check_prepared(int slot);
      logic [31:0] status;
      wait_status(PREP_DONE_BIT, 12000, status);
      if ((status & 32'h1F) !== (case_report[slot][0] | 32'h1)) begin
        fail($sformatf("STATUS 0x%08h after the preparation of case %s, expected 0x%08h", status, case_label[slot],
                       case_report[slot][0] | 32'h1));
      end
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
      ahb_sync();
    endtask

    static task automatic check_sat_report(int slot);
      check_report(slot);
      if (!$isunknown(case_sat_info[slot])) void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
      ahb_sync();
    endtask

    // SAT_INFO and STATUS are read in turn from `delay` hclk cycles after START until irq has
    // risen for the first saturation. The irq edge dates the flag to two or three hclk cycles
    // before it, so a read that completed three cycles before the edge must show the field and
    // flag clear, and one whose address phase was taken two cycles before the edge or later must
    // show them set. Reads between are free, but the fields only ever take their case's value
    // and nothing clears again. The preparation is then ended by a main reset. Other kinds of
    // access repeat one transfer instead (a W1C of DONE, or a read of STATUS or of SAT_INFO), and
    // are followed by reads of both registers once irq has risen. START waits `start_delay` more
    // hclk cycles, which moves the phase of the crossing against clk.
    static task automatic watch_preparation(int slot, int delay, output longint rise_after, output int between,
                                            output int between_set, input int kind = ACCESS_READ_PAIR,
                                            input int start_delay = 0);
      int ids [$];
      int id;
      int error_count;
      longint start_tick;
      longint rise;
      logic [31:0] field;
      logic [31:0] flag;
      logic [31:0] seen;
      logic [31:0] shown;
      logic [31:0] value;
      bit early;
      bit late;
      field = first_field(slot);
      flag = flag_of_field(field);
      if ((case_sat_info[slot] & field) == 0) begin
        fail($sformatf("case %s saturates first in subband 0, where SAT_INFO cannot show it", case_label[slot]));
        finish_run();
      end
      void'(write_ok(CONFIG_ADDR, case_config[slot]));
      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      ahb_sync();
      wait_hclk(4 + start_delay);
      if (irq !== 1'b0) fail("irq high before START with the flags clear");
      irq_rise_hcycle = -1;
      id = write_ok(CONTROL_ADDR, 32'h1);
      ahb_wait(id);
      start_tick = ahb_done_tick[id];
      wait_hclk(delay);
      while ((irq_rise_hcycle < 0 || hcycle < irq_rise_hcycle + 24) && hcycle < start_tick + 6000) begin
        case (kind)
          ACCESS_DONE_W1C: id = write_ok(STATUS_ADDR, 32'h1 << DONE_BIT);
          ACCESS_STATUS: id = read_any(STATUS_ADDR);
          ACCESS_SAT_INFO: id = read_any(SAT_INFO_ADDR);
          default: begin
            ids.push_back(read_any(SAT_INFO_ADDR));
            id = read_any(STATUS_ADDR);
          end
        endcase
        ids.push_back(id);
        ahb_wait(id);
      end
      if (irq_rise_hcycle < 0) begin
        fail($sformatf("no irq within 6000 hclk cycles of START for the saturations of case %s", case_label[slot]));
        finish_run();
      end
      rise = irq_rise_hcycle;
      rise_after = rise - start_tick;

      seen = '0;
      between = 0;
      between_set = 0;
      // a read that got ERROR has failed already and shows nothing
      foreach (ids[n]) begin
        id = ids[n];
        if (ahb_result[id] != RESULT_OKAY || transfer_write[id]) continue;
        value = ahb_rdata[id];
        early = ahb_done_tick[id] <= rise - 3;
        late = ahb_taken_tick[id] >= rise - 2;
        if (transfer_address[id] == SAT_INFO_ADDR) begin
          if ((value & ~(PIVOT_FIELD | COEF_FIELD)) != 0 || ((value & PIVOT_FIELD) != 0 && (value & PIVOT_FIELD) != (case_sat_info[slot] & PIVOT_FIELD)) ||
              ((value & COEF_FIELD) != 0 && (value & COEF_FIELD) != (case_sat_info[slot] & COEF_FIELD))) begin
            fail($sformatf("SAT_INFO 0x%08h in the preparation of case %s, whose fields are 0x%08h", value, case_label[slot],
                           case_sat_info[slot]));
          end
          shown = '0;
          shown[PIVOT_SAT_BIT] = (value & PIVOT_FIELD) != 0;
          shown[COEF_SAT_BIT] = (value & COEF_FIELD) != 0;
          if (!late && !early) between++;
          if (!late && !early && (shown & flag) != 0) between_set++;
        end else begin
          if ((value & 32'h1F) != (value & 32'h0C | 32'h1)) begin
            fail($sformatf("STATUS 0x%08h in the preparation, expected BUSY and no more than the flags", value));
          end
          shown = value & 32'h0C;
        end
        if (early && (shown & flag) != 0) begin
          fail($sformatf("%s reads 0x%08h at hclk cycles %0d to %0d, though irq rose only at %0d for the first saturation",
                         register_name(transfer_address[id]), value, ahb_taken_tick[id], ahb_done_tick[id], rise));
        end
        if (late && (shown & flag) == 0) begin
          fail($sformatf("%s reads 0x%08h at hclk cycles %0d to %0d, though irq rose at %0d for the first saturation",
                         register_name(transfer_address[id]), value, ahb_taken_tick[id], ahb_done_tick[id], rise));
        end
        if ((seen & ~shown) != 0) begin
          fail($sformatf("%s reads 0x%08h at hclk cycle %0d after an earlier read showed flags 0x%02h", register_name(transfer_address[id]),
                         value, ahb_done_tick[id], seen));
        end
        seen = seen | shown;
      end

      // the flag, its field and irq from SAT stay through the accesses
      if (kind != ACCESS_READ_PAIR) begin
        void'(read_ok(STATUS_ADDR, 32'h1 | flag, 32'h3 | flag));
        void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot] & field, field));
        ahb_sync();
        if (irq !== 1'b1) fail($sformatf("irq low with %s set and IRQ_ENABLE.SAT after the accesses of the preparation",
                                         (field == PIVOT_FIELD) ? "PIVOT_SAT" : "COEF_SAT"));
      end

      main_reset_pulse(4);
      wait_irq_level(1'b0, "the main reset");
      wait_alive(error_count);
    endtask

    // The first edge dates the saturation; later runs start their reads around it, one hclk
    // cycle later each time, so that reads fall on every phase against the flag.
    static task automatic sweep_preparation(int slot, int runs);
      longint rise_after;
      int between;
      int between_set;
      int delay;
      int total;
      int total_set;
      delay = 0;
      total = 0;
      total_set = 0;
      for (int run = 0; run < runs; run++) begin
        watch_preparation(slot, delay, rise_after, between, between_set);
        total += between;
        total_set += between_set;
        delay = int'(rise_after) - 40 + run;
        if (delay < 0) delay = 0;
      end
      $display("case %s: irq %0d hclk cycles after START; in %0d preparations %0d SAT_INFO reads spanned the flag, %0d of them saw it",
               case_label[slot], rise_after, runs, total, total_set);
    endtask

    // Each kind of access is swept over three START phases and seven hclk offsets around the dated
    // flag. Its transfers come about seven hclk cycles apart, so the offsets cover one spacing and
    // the phases move the crossing's latency, until some access is performed in the flag's cycle.
    static task automatic sweep_accesses(int slot);
      longint dated;
      longint rise_after;
      int between;
      int between_set;
      int delay;
      string kind_name [4];
      kind_name[ACCESS_DONE_W1C] = "W1C of DONE";
      kind_name[ACCESS_STATUS] = "STATUS read";
      kind_name[ACCESS_SAT_INFO] = "SAT_INFO read";
      watch_preparation(slot, 0, dated, between, between_set);
      for (int kind = ACCESS_DONE_W1C; kind <= ACCESS_SAT_INFO; kind++) begin
        for (int phase = 0; phase < 3; phase++) begin
          for (int offset = 0; offset < 7; offset++) begin
            delay = int'(dated) - 24 + offset;
            watch_preparation(slot, delay, rise_after, between, between_set, kind, phase);
          end
        end
        $display("case %s: %s swept over 21 preparations, irq %0d hclk cycles after START, %0d in the last",
                 case_label[slot], kind_name[kind], dated, rise_after);
      end
    endtask

    // With DONE, the flags and both enables, irq goes low only when neither condition is left.
    static task automatic irq_with_done(int slot);
      logic [31:0] flags;
      flags = case_report[slot][0];
      irq_write_step(IRQ_ENABLE_ADDR, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE was cleared");
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b0, 1'b1, "IRQ_ENABLE.DONE was set with DONE");
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b1, 1'b1, "IRQ_ENABLE.SAT was added");
      irq_write_step(STATUS_ADDR, 32'h2, 1'b1, 1'b1, "DONE was cleared with the flags set");
      void'(read_ok(STATUS_ADDR, flags));
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b1, 1'b0, "IRQ_ENABLE.SAT was cleared with DONE clear");
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set again");

      // SAT_INFO ignores writes, and ones outside the flags leave them
      irq_write_step(SAT_INFO_ADDR, 32'hFFFF_FFFF, 1'b1, 1'b1, "a write to SAT_INFO");
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
      void'(read_ok(STATUS_ADDR, flags));
      void'(read_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      irq_write_step(STATUS_ADDR, ~FLAG_BITS, 1'b1, 1'b1, "a write of ones outside the flags to STATUS");
      void'(read_ok(STATUS_ADDR, flags));
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
      irq_write_step(SAT_INFO_ADDR, 32'h0, 1'b1, 1'b1, "a write of zero to SAT_INFO");
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
      void'(read_err(SAT_INFO_ADDR + 12'h4));
      void'(write_err(SAT_INFO_ADDR + 12'h4, 32'h0));
      ahb_sync();
    endtask

    // hresetn alone leaves the flags, SAT_INFO and IRQ_ENABLE; irq is low in the reset and rises
    // again after it. The first transfer after the reset is taken in its first cycle.
    static task automatic ahb_reset_with_flags(int slot);
      int first_id;
      ahb_sync();
      wait_hclk(4);
      if (irq !== 1'b1) fail("irq low with a flag and IRQ_ENABLE.SAT set before the AHB reset");
      hreset_low_left = 5;
      wait (!hresetn);
      first_id = read_ok(SAT_INFO_ADDR, case_sat_info[slot]);
      void'(read_ok(STATUS_ADDR, case_report[slot][0] | 32'h1, 32'h1F));
      void'(read_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      ahb_sync();
      if (ahb_taken_tick[first_id] != hreset_rise_tick + 1) begin
        fail($sformatf("first transfer after hresetn taken at hclk cycle %0d, hresetn rose at %0d", ahb_taken_tick[first_id],
                       hreset_rise_tick));
      end
      wait (hcycle >= hreset_rise_tick + 10);
      for (longint tick = hreset_fall_tick + 1; tick <= hreset_rise_tick + 10; tick++) begin
        if (tick <= hreset_rise_tick + 1 && irq_trace[tick % 256] !== 1'b0) begin
          fail($sformatf("irq %b at hclk cycle %0d, in the AHB reset from %0d to %0d", irq_trace[tick % 256], tick,
                         hreset_fall_tick, hreset_rise_tick));
        end
        if (tick >= hreset_rise_tick + 4 && irq_trace[tick % 256] !== 1'b1) begin
          fail($sformatf("irq %b at hclk cycle %0d, %0d after hresetn rose with a flag and IRQ_ENABLE.SAT set",
                         irq_trace[tick % 256], tick, tick - hreset_rise_tick));
        end
      end
    endtask

    // A measurement of a saturating case with irq from SAT alone, up to the report.
    static task automatic saturating_measurement(int slot, logic irq_before);
      start_saturating(slot, irq_before);
      queue_beats(slot, 0, case_beats[slot], 3, 1'b0);
      queue_spare_beats(6);
      wait_first_saturation(slot);
      check_prepared(slot);
      wait (last_beat_cycle >= 0);
    endtask

    static task automatic test_saturation();
      logic [31:0] status;
      load_case(0, "sat_pivot_first");
      load_case(1, "sat_coef_first");
      read_lanes();
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      void'(write_ok(SAT_INFO_ADDR, 32'hFFFF_FFFF));
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      void'(read_ok(STATUS_ADDR, 32'h0));
      void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));
      program_tables(0);
      sweep_preparation(0, 8);

      // a whole measurement with the pivot flag alone first, then both and DONE
      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      program_registers(0);
      est_mode = EST_HIGH;
      saturating_measurement(0, 1'b0);
      wait_status(DONE_BIT, REFINE_LANE_CYCLES / 3 + 20000, status);
      check_sat_report(0);
      irq_with_done(0);
      wait_sets(1, 20000);

      // The second set begins on an idle stream, after a whole set was written and sent, so
      // nothing of it may leave before the refinement writes it. START clears the flags of the
      // first measurement, and the coefficient flag comes alone this time.
      program_tables(1);
      saturating_measurement(1, 1'b1);

      // hresetn in mid-refinement
      wait_cycles(15000);
      ahb_reset_with_flags(1);
      wait_status(DONE_BIT, REFINE_LANE_CYCLES / 3 + 20000, status);
      check_sat_report(1);
      wait_sets(2, 20000);
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[1]));
      ahb_sync();
    endtask

    static task automatic test_sat_access();
      load_case(0, "sat_pivot_first");
      load_case(1, "sat_coef_first");
      read_lanes();
      program_tables(0);
      sweep_accesses(0);
      program_tables(1);
      sweep_accesses(1);
    endtask

    static task automatic test_sat_reset();
      int first_id;
      int error_count;
      logic [31:0] status;
      load_case(0, "sat_coef_first");
      read_lanes();
      program_tables(0);
      sweep_preparation(0, 8);

      // rst_n in mid-refinement with both flags set
      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      program_registers(0);
      est_mode = EST_HIGH;
      saturating_measurement(0, 1'b0);
      wait_cycles(15000);
      void'(read_ok(STATUS_ADDR, case_report[0][0] | 32'h1, 32'h1F));
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[0]));
      ahb_sync();
      wait_hclk(4);
      if (irq !== 1'b1) fail("irq low with both flags and IRQ_ENABLE.SAT set");
      rst_low_left = 1000000;
      wait (!rst_n);
      wait_irq_level(1'b0, "rst_n fell with the flags set");
      void'(read_err(SAT_INFO_ADDR));
      void'(write_err(IRQ_ENABLE_ADDR, IRQ_SAT));
      ahb_sync();

      // a read of SAT_INFO and of STATUS in the first hclk cycle after the reset
      first_id = issue(SAT_INFO_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1);
      void'(issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
      wait_cycles(4);
      rst_low_left = 0;
      ahb_sync();
      for (int id = first_id; id < first_id + 2; id++) begin
        if (ahb_result[id] == RESULT_ABORTED) fail($sformatf("%s aborted with no AHB reset", transfer_name(id)));
        if (ahb_result[id] == RESULT_OKAY && ahb_rdata[id] !== 32'h0) begin
          fail($sformatf("%s just after rst_n rose: 0x%08h", transfer_name(id), ahb_rdata[id]));
        end
      end
      if (ahb_taken_tick[first_id] > rst_rise_hcycle + 2) fail("read of SAT_INFO not issued in the first hclk cycle after rst_n rose");
      wait_alive(error_count);
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      check_reset_values();
      if (irq !== 1'b0) fail("irq high after the main reset");
      fft_queue = {};
      wait (!fft_valid);
      wait_cycles(200);
      if (irq_rise_cycle > rst_fall_tick) fail("irq rose after the main reset");

      // SAT masked: the flags come in the preparation, irq only with DONE
      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_DONE));
      program_registers(0);
      run_case(0, 3, 1'b0, 1);
      void'(read_ok(SAT_INFO_ADDR, case_sat_info[0]));
      irq_write_step(STATUS_ADDR, 32'h2, 1'b1, 1'b0, "DONE was cleared with IRQ_ENABLE.SAT clear");
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set with the flags");

      // and rst_n clears them again, so irq falls
      main_reset_pulse(5);
      wait_irq_level(1'b0, "the main reset");
      wait_alive(error_count);
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      check_reset_values();
      wait_cycles(100);
      if (irq !== 1'b0) fail("irq rose again after the main reset");
    endtask

    // Write-1-to-clear saturation flags

    // SAT_INFO with one kind's field (PIVOT_FIELD or COEF_FIELD) set to a subband
    static function automatic logic [31:0] sat_field(logic [31:0] field, int subband);
      return (field == PIVOT_FIELD) ? 32'(subband) : 32'(subband) << 14;
    endfunction

    // the subband of a kind's first saturation, then of its second
    static function automatic int sat_subband(int slot, logic [31:0] field, int seen);
      if (seen > 0) return LAST_SAT_SUBBAND;
      return (field == PIVOT_FIELD) ? int'(case_sat_info[slot][1:0]) : int'(case_sat_info[slot][15:14]);
    endfunction

    // SAT_INFO, then STATUS. A flag that sets between the two reads shows in STATUS alone, so only
    // a field without its flag is wrong here; callers that expect a settled state check both.
    static task automatic read_sat_state(output logic [31:0] status, output logic [31:0] sat_info, input string when);
      int id;
      id = read_any(SAT_INFO_ADDR);
      void'(read_any(STATUS_ADDR));
      ahb_wait(id + 1);
      sat_info = ahb_rdata[id];
      status = ahb_rdata[id + 1];
      check_sat_fields(sat_info, status, when);
    endtask

    static task automatic expect_sat_state(logic [31:0] status, logic [31:0] sat_info, string when,
                                           logic [31:0] status_mask = '1);
      logic [31:0] status_read;
      logic [31:0] info_read;
      read_sat_state(status_read, info_read, when);
      if ((status_read & status_mask) !== (status & status_mask) || info_read !== sat_info) begin
        fail($sformatf("STATUS 0x%08h and SAT_INFO 0x%08h %s, expected 0x%08h (mask 0x%08h) and 0x%08h", status_read,
                       info_read, when, status, status_mask, sat_info));
      end
    endtask

    static task automatic wait_sat_irq(longint deadline, string what);
      wait (irq === 1'b1 || cycle > deadline);
      if (irq !== 1'b1) begin
        fail($sformatf("irq still low at clk cycle %0d, waiting for %s", cycle, what));
        finish_run();
      end
    endtask

    // STATUS read back to back until every flag of `flags` is set
    static task automatic poll_flags(logic [31:0] flags, longint deadline, string what);
      logic [31:0] status;
      read_value(STATUS_ADDR, status);
      while ((status & flags) != flags && cycle < deadline) read_value(STATUS_ADDR, status);
      if ((status & flags) != flags) begin
        fail($sformatf("STATUS 0x%08h at clk cycle %0d, still waiting for %s", status, cycle, what));
        finish_run();
      end
    endtask

    // irq tells of a flag while none is set; with one set, STATUS is polled for the other
    static task automatic wait_new_flag(logic [31:0] kept, longint deadline, string what);
      if (kept == 0) wait_sat_irq(deadline, what);
      else poll_flags(FLAG_BITS & ~kept, deadline, what);
    endtask

    // An interrupt handler in the preparation. Each flag that sets is read with its field, which
    // must name the kind's first saturating subband or, after a clear, the last subband, and is
    // cleared alone, so that irq falls and rises again with the next saturation. The handler
    // keeps up because each subband's preparation lasts hundreds of clk cycles. A flag in `keep`
    // stays set after its second saturation.
    static task automatic clear_on_irq(int slot, logic [31:0] keep);
      logic [31:0] status;
      logic [31:0] sat_info;
      logic [31:0] fresh;
      logic [31:0] expected;
      logic [31:0] kept;
      logic [31:0] kept_info;
      logic [31:0] fields [2];
      logic [31:0] flags [2];
      int seen [2];
      longint deadline;
      fields[0] = PIVOT_FIELD;
      fields[1] = COEF_FIELD;
      flags[0] = flag_of_field(PIVOT_FIELD);
      flags[1] = flag_of_field(COEF_FIELD);
      seen[0] = 0;
      seen[1] = 0;
      kept = '0;
      kept_info = '0;
      deadline = cycle + 12000;
      while (seen[0] < 2 || seen[1] < 2) begin
        wait_new_flag(kept, deadline, $sformatf("saturation %0d of the preparation of case %s", seen[0] + seen[1] + 1,
                                                case_label[slot]));
        read_sat_state(status, sat_info, "after a saturation in the preparation");
        fresh = status & FLAG_BITS & ~kept;
        for (int k = 0; k < 2; k++) begin
          if ((fresh & flags[k]) == 0) continue;
          if (seen[k] == 2) begin
            fail($sformatf("STATUS 0x%08h: a third saturation of one kind in case %s", status, case_label[slot]));
            continue;
          end
          expected = sat_field(fields[k], sat_subband(slot, fields[k], seen[k]));
          if ((sat_info & fields[k]) !== expected) begin
            fail($sformatf("SAT_INFO 0x%08h with STATUS 0x%08h for saturation %0d of its kind, expected the field 0x%08h",
                           sat_info, status, seen[k] + 1, expected));
          end
          seen[k]++;
          if (seen[k] == 2 && (keep & flags[k]) != 0) begin
            kept |= flags[k];
            kept_info |= expected;
          end
        end
        if ((fresh & ~kept) != 0) begin
          irq_write_step(STATUS_ADDR, fresh & ~kept, 1'b1, kept != 0, $sformatf("a W1C of STATUS 0x%08h", fresh & ~kept));
          expect_sat_state(32'h1 | kept, kept_info, "after the clear of the flags that set", STATUS_BUT_PREP_DONE);
        end
      end
      expect_sat_state(32'h1 | kept, kept_info, "after the preparation's last saturation", STATUS_BUT_PREP_DONE);
    endtask

    // The first kind waits for the other kind's flag. Then each flag is cleared alone, the other
    // field staying, and both set again in the last subband.
    static task automatic clear_in_turn(int slot);
      logic [31:0] first;
      logic [31:0] second;
      longint deadline;
      first = first_field(slot);
      second = PIVOT_FIELD ^ COEF_FIELD ^ first;
      deadline = cycle + 12000;
      wait_sat_irq(deadline, "the first saturation");
      expect_sat_state(32'h1 | flag_of_field(first), case_sat_info[slot] & first, "after the first saturation",
                       STATUS_BUT_PREP_DONE);
      poll_flags(flag_of_field(second), deadline, "the first saturation of the other kind");
      expect_sat_state(32'h1 | FLAG_BITS, case_sat_info[slot], "after the first saturation of each kind", STATUS_BUT_PREP_DONE);
      irq_write_step(STATUS_ADDR, flag_of_field(second), 1'b1, 1'b1, "the clear of one flag with the other set");
      expect_sat_state(32'h1 | flag_of_field(first), case_sat_info[slot] & first, "after the clear of the second flag alone",
                       STATUS_BUT_PREP_DONE);
      irq_write_step(STATUS_ADDR, flag_of_field(first), 1'b1, 1'b0, "the clear of the last flag set");
      expect_sat_state(32'h1, 32'h0, "after the clear of both flags in turn", STATUS_BUT_PREP_DONE);
      wait_sat_irq(deadline, "a saturation in the last subband");
      poll_flags(FLAG_BITS, deadline, "both saturations of the last subband");
      expect_sat_state(32'h1 | FLAG_BITS, sat_field(PIVOT_FIELD, LAST_SAT_SUBBAND) | sat_field(COEF_FIELD, LAST_SAT_SUBBAND),
                       "after the saturations of the last subband", STATUS_BUT_PREP_DONE);
    endtask

    // reads of STATUS and SAT_INFO and writes of IRQ_ENABLE, to be cut by a reset
    static function automatic int queue_traffic(logic [31:0] enable);
      int first;
      first = ahb_next_id;
      for (int j = 0; j < 3; j++) begin
        void'(issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE));
        void'(issue(SAT_INFO_ADDR, 1'b0, '0, EXPECT_NONE));
        void'(issue(IRQ_ENABLE_ADDR, 1'b1, enable, EXPECT_NONE));
      end
      return first;
    endfunction

    // The reset must cut the traffic, and a read of it that got OKAY shows the state from before.
    static task automatic check_traffic(int first, logic [31:0] status, logic [31:0] sat_info, string reset_name);
      int results [3];
      results = '{0, 0, 0};
      for (int id = first; id < first + 9; id++) begin
        results[ahb_result[id]]++;
        if (ahb_result[id] != RESULT_OKAY || transfer_write[id]) continue;
        if (transfer_address[id] == STATUS_ADDR && (ahb_rdata[id] & STATUS_BUT_PREP_DONE) !== status) begin
          fail($sformatf("STATUS 0x%08h read around %s, expected 0x%08h", ahb_rdata[id], reset_name, status));
        end
        if (transfer_address[id] == SAT_INFO_ADDR && ahb_rdata[id] !== sat_info) begin
          fail($sformatf("SAT_INFO 0x%08h read around %s, expected 0x%08h", ahb_rdata[id], reset_name, sat_info));
        end
      end
      $display("%s in traffic: %0d transfers OKAY, %0d ERROR, %0d aborted", reset_name, results[RESULT_OKAY],
               results[RESULT_ERROR], results[RESULT_ABORTED]);
      if (results[RESULT_OKAY] == 9) fail($sformatf("all 9 transfers completed before %s", reset_name));
    endtask

    // rst_n in the measurement beats with transfers going on: it clears the flags, SAT_INFO and
    // IRQ_ENABLE, so irq falls, and transfers from the first hclk cycle after it get ERROR or the
    // reset values.
    static task automatic main_reset_in_traffic(logic [31:0] status, logic [31:0] sat_info);
      int first;
      int first_after;
      int error_count;
      ahb_sync();
      if (last_beat_cycle >= 0) fail("the measurement beats ended before the main reset");
      if (irq !== 1'b1) fail("irq low with a flag and IRQ_ENABLE.SAT set before the main reset");
      first = queue_traffic(IRQ_SAT);
      wait (ahb_taken > first + 2);
      rst_low_left = 1000000;
      wait (!rst_n);
      wait_irq_level(1'b0, "rst_n fell with a flag and IRQ_ENABLE.SAT set");
      ahb_sync();
      check_traffic(first, status, sat_info, "rst_n");
      void'(read_err(SAT_INFO_ADDR));
      void'(write_err(STATUS_ADDR, FLAG_BITS));
      ahb_sync();

      first_after = issue(SAT_INFO_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1);
      void'(issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
      void'(issue(IRQ_ENABLE_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
      wait_cycles(4);
      rst_low_left = 0;
      ahb_sync();
      for (int id = first_after; id < first_after + 3; id++) begin
        if (ahb_result[id] == RESULT_ABORTED) fail($sformatf("%s aborted with no AHB reset", transfer_name(id)));
        if (ahb_result[id] == RESULT_OKAY && ahb_rdata[id] !== 32'h0) begin
          fail($sformatf("%s just after rst_n rose: 0x%08h", transfer_name(id), ahb_rdata[id]));
        end
      end
      if (ahb_taken_tick[first_after] > rst_rise_hcycle + 2) fail("read of SAT_INFO not issued in the first hclk cycle after rst_n rose");
      $display("transfers from the first hclk cycle after rst_n rose: %s, %s, %s", result_name(ahb_result[first_after]),
               result_name(ahb_result[first_after + 1]), result_name(ahb_result[first_after + 2]));
      wait_alive(error_count);
      expect_sat_state(32'h0, 32'h0, "after the main reset");
      check_reset_values();
      if (irq !== 1'b0) fail("irq high after the main reset");
      fft_queue = {};
      wait (!fft_valid);
    endtask

    // hresetn in the measurement beats with transfers going on changes none of the flags, SAT_INFO
    // and IRQ_ENABLE; irq is low in the reset and back two or three hclk cycles after it, and the
    // first transfer after it is taken in its first cycle.
    static task automatic ahb_reset_in_traffic(logic [31:0] status, logic [31:0] sat_info, logic [31:0] enable);
      int first;
      int first_after;
      ahb_sync();
      wait_hclk(4);
      if (last_beat_cycle >= 0) fail("the measurement beats ended before the AHB reset");
      if (irq !== 1'b1) fail("irq low with the flags and IRQ_ENABLE.SAT set before the AHB reset");
      first = queue_traffic(enable);
      wait (ahb_taken > first + 2);
      wait_hclk(2);
      hreset_low_left = 5;
      wait (!hresetn);
      first_after = read_ok(SAT_INFO_ADDR, sat_info);
      void'(read_ok(STATUS_ADDR, status, STATUS_BUT_PREP_DONE));
      void'(read_ok(IRQ_ENABLE_ADDR, enable));
      ahb_sync();
      check_traffic(first, status, sat_info, "hresetn");
      if (ahb_taken_tick[first_after] != hreset_rise_tick + 1) begin
        fail($sformatf("first transfer after hresetn taken at hclk cycle %0d, hresetn rose at %0d", ahb_taken_tick[first_after],
                       hreset_rise_tick));
      end
      wait (hcycle >= hreset_rise_tick + 10);
      for (longint tick = hreset_fall_tick + 1; tick <= hreset_rise_tick + 10; tick++) begin
        if (tick <= hreset_rise_tick + 1 && irq_trace[tick % 256] !== 1'b0) begin
          fail($sformatf("irq %b at hclk cycle %0d, in the AHB reset from %0d to %0d", irq_trace[tick % 256], tick,
                         hreset_fall_tick, hreset_rise_tick));
        end
        if (tick >= hreset_rise_tick + 4 && irq_trace[tick % 256] !== 1'b1) begin
          fail($sformatf("irq %b at hclk cycle %0d, %0d after hresetn rose with the flags and IRQ_ENABLE.SAT set",
                         irq_trace[tick % 256], tick, tick - hreset_rise_tick));
        end
      end
    endtask

    static task automatic test_sat_clear();
      logic [31:0] status;
      logic [31:0] last_info;
      longint quiet_from;
      load_case(0, "sat_pivot_first");
      load_case(1, "sat_coef_first");
      last_info = sat_field(PIVOT_FIELD, LAST_SAT_SUBBAND) | sat_field(COEF_FIELD, LAST_SAT_SUBBAND);
      read_lanes();
      void'(write_ok(STATUS_ADDR, FLAG_BITS));
      void'(read_ok(STATUS_ADDR, 32'h0));
      void'(read_ok(SAT_INFO_ADDR, 32'h0));
      program_tables(0);

      // each flag cleared as irq brings it, the last pivot saturation left set, then rst_n
      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      est_mode = EST_HIGH;
      start_saturating(0, 1'b0);
      queue_beats(0, 0, case_beats[0], 3, 1'b0);
      clear_on_irq(0, flag_of_field(PIVOT_FIELD));
      main_reset_in_traffic(32'h1 | flag_of_field(PIVOT_FIELD), sat_field(PIVOT_FIELD, LAST_SAT_SUBBAND));

      // the flags cleared in turn, then hresetn, writes that clear nothing and the report
      program_tables(1);
      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
      start_saturating(1, 1'b0);
      queue_beats(1, 0, case_beats[1], 3, 1'b0);
      queue_spare_beats(6);
      clear_in_turn(1);
      ahb_reset_in_traffic(32'h1 | FLAG_BITS, last_info, IRQ_SAT);
      wait_status(PREP_DONE_BIT, 12000, status);
      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, last_info, "after the preparation");
      irq_write_step(STATUS_ADDR, 32'h0, 1'b1, 1'b1, "a write of 0 to STATUS");
      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, last_info, "after a write of 0 to STATUS");
      irq_write_step(STATUS_ADDR, ~(FLAG_BITS | 32'h2), 1'b1, 1'b1, "a write of ones outside DONE and the flags");
      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, last_info, "after a write of ones outside DONE and the flags");
      wait_status(DONE_BIT, REFINE_LANE_CYCLES / 3 + 20000, status);
      check_report(1);
      expect_sat_state(32'h2 | FLAG_BITS | 32'h10, last_info, "with the report");
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b1, 1'b1, "IRQ_ENABLE.DONE was added");
      irq_write_step(STATUS_ADDR, 32'h2 | FLAG_BITS, 1'b1, 1'b0, "the clear of DONE and both flags in one write");
      expect_sat_state(32'h10, 32'h0, "after the clear of DONE and both flags in one write");
      wait_sets(1, 20000);

      // a START brings back the first subbands; both flags cleared in one write, DONE not set
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b0, 1'b0, "IRQ_ENABLE.SAT was cleared");
      start_saturating(1, 1'b0);
      wait_status(PREP_DONE_BIT, 12000, status);
      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, case_sat_info[1], "after a preparation with no clear since START");
      if (irq !== 1'b0) fail("irq high with the flags and IRQ_ENABLE.SAT clear");
      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set with both flags");
      irq_write_step(STATUS_ADDR, FLAG_BITS, 1'b1, 1'b0, "the clear of both flags in one write");
      expect_sat_state(32'h11, 32'h0, "after the clear of both flags in one write");
      quiet_from = cycle;
      wait_cycles(2000);
      if (irq !== 1'b0 || irq_rise_cycle > quiet_from) fail("irq rose after the clear of both flags, with no saturation left");
    endtask

    static task automatic test_llr();
      wait_cycles(200);
      main_reset_pulse(4);
      wait_cycles(60);
      ahb_reset_pulse(4);
      wait_cycles(60);
      rst_low_left = 12;
      hreset_low_left = 5;
      wait (!rst_n && !hresetn);
      wait (rst_n && hresetn);
      wait_cycles(300);
    endtask

    // Tests of a run in turn

    static function automatic longint watchdog_of(string name);
      case (name)
        "rep8": return 200000;
        "stalls": return 300000;
        "main_reset": return 220000;
        "ahb": return 120000;
        "llr": return 10000;
        "saturation": return 320000;
        "sat_reset": return 260000;
        "sat_access": return 400000;
        "sat_clear": return 160000;
        "reset_sweep": return 900000;
        "back_to_back": return 200000;
        default: return 150000;
      endcase
    endfunction

    static task automatic run_test(string name);
      case (name)
        "workload": test_workload();
        "rep8": test_case("rep8");
        "degenerate": test_degenerate();
        "fullscale": test_case("fullscale");
        "stalls": test_stalls();
        "main_reset": test_main_reset();
        "ahb_reset": test_ahb_reset();
        "ahb": test_ahb();
        "llr": test_llr();
        "saturation": test_saturation();
        "sat_reset": test_sat_reset();
        "sat_access": test_sat_access();
        "sat_clear": test_sat_clear();
        "reset_sweep": test_reset_sweep();
        "back_to_back": test_back_to_back();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Both resets, an empty stream and fresh counts, so that the next test starts as after power-up
    static task automatic restart();
      int error_count;
      ahb_sync();
      fft_queue = {};
      fft_gap_max = 0;
      est_mode = EST_HIGH;
      address_late = 1'b0;
      rst_low_left = 8;
      hreset_low_left = 6;
      wait (!rst_n);
      wait (rst_n && hresetn);
      wait (!fft_valid);
      est_expect = {};
      est_beat = 0;
      est_sets_done = 0;
      est_received = 0;
      last_beat_cycle = -1;
      irq_rise_cycle = -1;
      irq_rise_hcycle = -1;
      wait_alive(error_count);
    endtask

    // Reset sweep
    //
    // One write meets a four-cycle rst_n that falls at a swept time around its address phase.
    // A write taken before rst_n rose must leave nothing behind: with ERROR it changed nothing, and
    // with OKAY it was performed before the reset ended and then cleared. A write taken after
    // rst_n rose is performed exactly when it gets OKAY. hresetn aborts the write instead, which
    // then may or may not be performed, but never after a later transfer. Each try reads back
    // STATUS (START shows as BUSY), CONFIG, REFSEQ[3] and IRQ_ENABLE. The transfers after the
    // reset, from its first hclk cycle until one gets OKAY, write IRQ_ENABLE, because BUSY
    // refuses none of its writes.

    static function automatic logic [11:0] sweep_register(int slot);
      case (slot)
        SLOT_STATUS: return STATUS_ADDR;
        SLOT_CONFIG: return CONFIG_ADDR;
        SLOT_REFSEQ: return REFSEQ_ADDR + 12'h00C;
        default: return IRQ_ENABLE_ADDR;
      endcase
    endfunction

    // what the slot reads after its write
    static function automatic logic [31:0] sweep_value(int slot);
      case (slot)
        SLOT_STATUS: return 32'h1;
        SLOT_CONFIG: return 32'h07C0_0002;
        SLOT_REFSEQ: return 32'hEDCB_A987;
        default: return 32'h1;
      endcase
    endfunction

    // reset values, or the values that an AHB reset must keep
    static function automatic logic [31:0] sweep_baseline(int slot, bit kept);
      if (!kept) return 32'h0;
      case (slot)
        SLOT_CONFIG: return 32'h0100_0001;
        SLOT_REFSEQ: return 32'h1234_5678;
        default: return 32'h0;
      endcase
    endfunction

    static function automatic logic [31:0] sweep_mask(int slot);
      return (slot == SLOT_STATUS) ? 32'h3 : '1;
    endfunction

    static function automatic string sweep_request(int slot);
      return $sformatf("write of 0x%08h to %s", sweep_value(slot), (slot == SLOT_STATUS) ? "CONTROL" : register_name(sweep_register(slot)));
    endfunction

    static function automatic int sweep_write(int slot, bit after_main_reset);
      logic [11:0] address;
      address = (slot == SLOT_STATUS) ? CONTROL_ADDR : sweep_register(slot);
      return issue(address, 1'b1, sweep_value(slot), EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0,
                   after_main_reset);
    endfunction

    // A write taken within a picosecond of the rise of rst_n may go either way.
    static function automatic int sweep_shows(int id, bit main_reset, real rise);
      if (!ahb_taken_time.exists(id) || ahb_result[id] == RESULT_ERROR) return SHOWS_NOT;
      if (main_reset && ahb_taken_time[id] < rise - 0.001) return SHOWS_NOT;
      if (main_reset && ahb_taken_time[id] < rise + 0.001) return SHOWS_EITHER;
      return (ahb_result[id] == RESULT_OKAY) ? SHOWS : SHOWS_EITHER;
    endfunction

    // hclk edges after `since`, up to the one that took the transfer
    static function automatic int edges_after(int id, real since);
      return int'($ceil((ahb_taken_time[id] - since) / hclk_period - 0.0001));
    endfunction

    static task automatic timed_reset(int cycles);
      timed_delay = 0.0;
      timed_low = real'(cycles) * clk_period;
      timed_pulses = 1;
      timed_pending = 1'b1;
      wait (!timed_pending);
    endtask

    static task automatic sweep_restore();
      int error_count;
      timed_reset(8);
      wait_alive(error_count);
      for (int slot = SLOT_CONFIG; slot < SWEEP_SLOTS; slot++) void'(write_ok(sweep_register(slot), sweep_baseline(slot, 1'b1)));
      ahb_sync();
    endtask

    // One try. rst_n falls `offset` ns from the planned address phase of the write, twice with
    // `gap` clk cycles between for SWEEP_DOUBLE, and hresetn falls `hreset_at` hclk cycles into
    // its data phase for SWEEP_AHB and SWEEP_BOTH (-1: as the address phase would be driven).
    static task automatic sweep_try(int mode, int slot, real offset, int hreset_at, int gap,
                                    output int result, output bit seen);
      int id;
      int first_id;
      int poll_id;
      int okay_edges;
      int edges;
      int polls;
      int lead;
      int firsts;
      int firsts_okay;
      int read_ids [SWEEP_SLOTS];
      int shows [SWEEP_SLOTS];
      bit main_reset;
      bit aborts;
      bit prompt;
      bit good;
      real rise;
      real ended;
      string scene;
      logic [31:0] value [SWEEP_SLOTS];
      logic [31:0] base;
      logic [31:0] performed;

      main_reset = mode != SWEEP_AHB;
      aborts = mode == SWEEP_AHB || mode == SWEEP_BOTH;
      case (mode)
        SWEEP_MAIN: scene = $sformatf("rst_n falling at %0.2f ns, the address phase at 0", offset);
        SWEEP_DOUBLE: scene = $sformatf("two rst_n pulses %0d clk cycles apart, the first falling at %0.2f ns, the address phase at 0",
                                          gap, offset);
        SWEEP_BOTH: scene = $sformatf("rst_n falling at %0.2f ns, the address phase at 0, hresetn %0d hclk cycles into the data phase",
                                        offset, hreset_at);
        default: scene = $sformatf("hresetn falling %0d hclk cycles into the data phase", hreset_at);
      endcase

      // the write is issued `lead` hclk cycles after the reset is armed and taken 1.75 cycles later
      lead = (offset < -1.75 * hclk_period) ? int'($ceil(-offset / hclk_period - 1.75)) : 0;
      ahb_sync();
      wait_hclk(1);
      if (main_reset) begin
        timed_delay = (lead + 1.75) * hclk_period + offset;
        timed_low = 4.0 * clk_period;
        timed_pulses = (mode == SWEEP_DOUBLE) ? 2 : 1;
        timed_gap = real'(gap) * clk_period;
        timed_pending = 1'b1;
      end
      wait_hclk(lead);
      id = sweep_write(slot, 1'b0);
      if (aborts) begin
        wait_hclk(1 + hreset_at);
        hreset_low_left = 4 + random_below(3);
        wait (!hresetn);
      end

      // the first access after the resets and the next ones, back to back
      first_id = sweep_write(SLOT_FIRST, main_reset);
      if (mode == SWEEP_AHB) transfer_expect[first_id] = EXPECT_OKAY;
      if (main_reset) begin
        for (int j = 0; j < SWEEP_POLLS; j++) void'(sweep_write(SLOT_FIRST, 1'b1));
      end
      ahb_sync();
      wait (!timed_pending);
      rise = main_reset ? rst_rise_time : -1000.0;
      ended = rise;
      if (aborts && hreset_rise_time > ended) ended = hreset_rise_time;
      if (ahb_result[id] == RESULT_ABORTED && !aborts) fail($sformatf("%s: %s aborted with no AHB reset", scene, transfer_name(id)));

      // taken in the first hclk cycle after the resets, unless the swept write still held the bus
      prompt = ahb_taken_time[first_id] - ended < 1.75 * hclk_period + 0.002;
      if (mode == SWEEP_AHB) hreset_tries++;
      if (mode == SWEEP_AHB && prompt && ahb_result[first_id] == RESULT_OKAY) hreset_first_okay++;
      if (!prompt && !(ahb_done_time.exists(id) && ahb_done_time[id] > ahb_taken_time[first_id] - 0.001)) begin
        fail($sformatf("%s: %s taken %0.3f ns after the reset ended, not in the first hclk cycle", scene,
                       transfer_name(first_id), ahb_taken_time[first_id] - ended));
      end

      // Once the crossing takes a transfer after rst_n, it takes every later one.
      if (main_reset) begin
        okay_edges = -1;
        polls = 0;
        poll_id = id;
        while (okay_edges < 0) begin
          if (poll_id >= ahb_next_id) begin
            polls++;
            if (polls > 40) begin
              fail($sformatf("%s: the crossing still answers ERROR 40 transfers after the reset", scene));
              finish_run();
            end
            void'(sweep_write(SLOT_FIRST, 1'b0));
            ahb_sync();
          end
          if (ahb_taken_time.exists(poll_id) && ahb_taken_time[poll_id] > ended + 0.001 && ahb_result[poll_id] != RESULT_ABORTED) begin
            edges = edges_after(poll_id, ended);
            if (ahb_result[poll_id] == RESULT_OKAY) begin
              okay_edges = edges;
            end else if (mode == SWEEP_BOTH) begin
              if (edges > both_error_worst) both_error_worst = edges;
            end else if (edges > recovery_error_worst) begin
              recovery_error_worst = edges;
            end
          end
          poll_id++;
        end
        for (int n = poll_id; n < ahb_next_id; n++) begin
          if (ahb_result[n] != RESULT_OKAY) begin
            fail($sformatf("%s: %s got ERROR at hclk edge %0d after the reset, after a transfer at edge %0d got OKAY", scene,
                           transfer_name(n), edges_after(n, ended), okay_edges));
          end
        end
        if (prompt && mode == SWEEP_BOTH) begin
          if (okay_edges > both_okay_worst) both_okay_worst = okay_edges;
        end else if (prompt) begin
          recovery_tries++;
          if (okay_edges > recovery_okay_worst) recovery_okay_worst = okay_edges;
        end
      end

      // what the registers show
      for (int k = 0; k < SWEEP_SLOTS; k++) read_ids[k] = issue(sweep_register(k), 1'b0, '0, EXPECT_NONE);
      ahb_sync();
      for (int k = 0; k < SWEEP_SLOTS; k++) shows[k] = SHOWS_NOT;
      shows[slot] = sweep_shows(id, main_reset, rise);
      firsts = 0;
      firsts_okay = 0;
      for (int n = first_id; n < read_ids[0]; n++) begin
        if (transfer_address[n] != IRQ_ENABLE_ADDR || !transfer_write[n]) continue;
        firsts++;
        firsts_okay += ahb_result[n] == RESULT_OKAY;
        case (sweep_shows(n, main_reset, rise))
          SHOWS: shows[SLOT_FIRST] = SHOWS;
          SHOWS_EITHER: if (shows[SLOT_FIRST] == SHOWS_NOT) shows[SLOT_FIRST] = SHOWS_EITHER;
          default: ;
        endcase
      end
      result = ahb_result[id];
      seen = 1'b0;
      for (int k = 0; k < SWEEP_SLOTS; k++) begin
        if (ahb_result[read_ids[k]] != RESULT_OKAY) begin
          fail($sformatf("%s: read of %s after the try got %s", scene, register_name(sweep_register(k)),
                         result_name(ahb_result[read_ids[k]])));
          value[k] = 'x;
          continue;
        end
        value[k] = ahb_rdata[read_ids[k]] & sweep_mask(k);
        base = sweep_baseline(k, !main_reset) & sweep_mask(k);
        performed = sweep_value(k) & sweep_mask(k);
        if (k == slot && value[k] === performed) seen = 1'b1;
        case (shows[k])
          SHOWS: good = value[k] === performed;
          SHOWS_NOT: good = value[k] === base;
          default: good = value[k] === base || value[k] === performed;
        endcase
        if (good) continue;
        if (k == SLOT_FIRST) begin
          fail($sformatf("%s: of %0d writes of 0x%08h to IRQ_ENABLE from %0.3f ns after the end of the reset, %0d got OKAY, %s",
                         scene, firsts, sweep_value(SLOT_FIRST), ahb_taken_time[first_id] - ended, firsts_okay,
                         $sformatf("and IRQ_ENABLE reads 0x%08h afterwards, expected 0x%08h", value[k], (shows[k] == SHOWS) ? performed : base)));
        end else if (k == slot) begin
          fail($sformatf("%s: %s, taken %0.3f ns from the end of the reset, got %s, and %s reads 0x%08h afterwards, expected 0x%08h",
                         scene, transfer_name(id), ahb_taken_time[id] - ended, result_name(ahb_result[id]),
                         register_name(sweep_register(k)), value[k], (shows[k] == SHOWS) ? performed : base));
        end else begin
          fail($sformatf("%s: %s reads 0x%08h after the try, expected 0x%08h", scene, register_name(sweep_register(k)),
                         value[k], base));
        end
      end

      // an aborted write is not performed later either
      if (aborts) begin
        wait_hclk(20);
        for (int k = 0; k < SWEEP_SLOTS; k++) begin
          if (shows[k] == SHOWS_EITHER) read_ids[k] = issue(sweep_register(k), 1'b0, '0, EXPECT_OKAY);
        end
        ahb_sync();
        for (int k = 0; k < SWEEP_SLOTS; k++) begin
          if (shows[k] == SHOWS_EITHER && (ahb_rdata[read_ids[k]] & sweep_mask(k)) !== value[k]) begin
            fail($sformatf("%s: %s reads 0x%08h, 20 hclk cycles after it read 0x%08h, so the aborted write came after a later transfer",
                           scene, register_name(sweep_register(k)), ahb_rdata[read_ids[k]] & sweep_mask(k), value[k]));
          end
        end
      end

      if (mode == SWEEP_AHB) begin
        if (value[SLOT_STATUS][0] !== 1'b0) begin
          sweep_restore();
        end else begin
          for (int k = SLOT_CONFIG; k < SWEEP_SLOTS; k++) begin
            if (value[k] !== sweep_baseline(k, 1'b1)) void'(write_ok(sweep_register(k), sweep_baseline(k, 1'b1)));
          end
          ahb_sync();
        end
      end
    endtask

    // One write of IRQ_ENABLE alone on the bus, `delay` hclk cycles after a four-cycle rst_n, and
    // IRQ_ENABLE read back once the crossing answers. Returns the hclk edges from the rise of
    // rst_n to the one that took the write, and whether it got OKAY.
    static task automatic probe_after_reset(int delay, real shift, output int edges, output bit okay);
      int id;
      int read_id;
      int reads;
      logic [31:0] expected;
      ahb_sync();
      wait_hclk(1);
      timed_delay = shift;
      timed_low = 4.0 * clk_period;
      timed_pulses = 1;
      timed_pending = 1'b1;
      wait (!timed_pending);
      wait_hclk(delay);
      id = sweep_write(SLOT_FIRST, 1'b0);
      ahb_sync();
      edges = edges_after(id, rst_rise_time);
      okay = ahb_result[id] == RESULT_OKAY;
      expected = okay ? sweep_value(SLOT_FIRST) : 32'h0;
      reads = 0;
      do begin
        reads++;
        if (reads > 40) begin
          fail("the crossing still answers ERROR 40 transfers after a four-cycle rst_n");
          finish_run();
        end
        read_id = issue(IRQ_ENABLE_ADDR, 1'b0, '0, EXPECT_NONE);
        ahb_sync();
      end while (ahb_result[read_id] != RESULT_OKAY);
      if (ahb_rdata[read_id] !== expected) begin
        fail($sformatf("%s taken at hclk edge %0d after rst_n rose got %s, and IRQ_ENABLE reads 0x%08h afterwards, expected 0x%08h",
                       transfer_name(id), edges, result_name(ahb_result[id]), ahb_rdata[read_id], expected));
      end
    endtask

    // Reset sweep with BUSY set
    //
    // A four-cycle rst_n falls at a swept time against a CONFIG write or an AMAT read, both
    // refused while BUSY is set, or a read of CONFIG, from before the address phase to after the
    // answer. A transfer answered before the reset takes effect keeps its answer even while the
    // acknowledge is still on its way to hclk, so a refused transfer always gets ERROR, and a read
    // of CONFIG taken before rst_n rose returns CONFIG as it was before the reset when it gets
    // OKAY. A transfer taken after the rise gets ERROR for the 16 clk cycles in which the crossing
    // stays closed.

    static function automatic int busy_transfer(int kind);
      case (kind)
        BUSY_WRITE: return issue(CONFIG_ADDR, 1'b1, REFUSED_CONFIG, EXPECT_NONE);
        BUSY_READ: return issue(CONFIG_ADDR, 1'b0, '0, EXPECT_NONE);
        default: return issue(BUSY_TABLE_ADDR, 1'b0, '0, EXPECT_NONE);
      endcase
    endfunction

    static function automatic string busy_name(int kind);
      case (kind)
        BUSY_WRITE: return $sformatf("write of 0x%08h to CONFIG", REFUSED_CONFIG);
        BUSY_READ: return $sformatf("read of CONFIG holding 0x%08h", BUSY_CONFIG);
        default: return $sformatf("read of %s", register_name(BUSY_TABLE_ADDR));
      endcase
    endfunction

    static task automatic busy_start();
      void'(write_ok(CONFIG_ADDR, BUSY_CONFIG));
      void'(write_ok(CONTROL_ADDR, 32'h1));
      void'(read_ok(STATUS_ADDR, 32'h1, 32'h1));
      ahb_sync();
    endtask

    static task automatic busy_try(int kind, real offset, output int result, output bit flight);
      int id;
      int check_id;
      int lead;
      int error_count;
      bit performed;
      real taken;
      real closed_until;
      logic [31:0] expected;
      string scene;

      // the transfer is taken 1.75 hclk cycles after it is issued, as in sweep_try
      busy_start();
      lead = (offset < -1.75 * hclk_period) ? int'($ceil(-offset / hclk_period - 1.75)) : 0;
      wait_hclk(1);
      timed_delay = (lead + 1.75) * hclk_period + offset;
      timed_low = 4.0 * clk_period;
      timed_pulses = 1;
      timed_pending = 1'b1;
      wait_hclk(lead);
      id = busy_transfer(kind);
      ahb_sync();
      wait (!timed_pending);

      // the answer
      result = ahb_result[id];
      taken = ahb_taken_time[id];
      closed_until = rst_rise_time + 16.0 * clk_period;
      flight = rst_fall_time > taken - 0.001 && rst_fall_time < ahb_done_time[id];
      performed = 1'b0;
      scene = $sformatf("rst_n falling %0.2f ns after the address phase of a %s with BUSY set", rst_fall_time - taken,
                        transfer_name(id));
      if (result == RESULT_ABORTED) begin
        fail($sformatf("%s: aborted with no AHB reset", scene));
      end else if (taken < rst_rise_time + 0.001) begin
        if (kind != BUSY_READ && result != RESULT_ERROR) begin
          fail($sformatf("%s: got OKAY with 0x%08h, expected ERROR (refused while BUSY, or cut by the reset)", scene,
                         ahb_rdata[id]));
        end else if (kind == BUSY_READ && result == RESULT_OKAY && ahb_rdata[id] !== BUSY_CONFIG) begin
          fail($sformatf("%s: got OKAY with 0x%08h, expected 0x%08h from before the reset (or ERROR)", scene, ahb_rdata[id],
                         BUSY_CONFIG));
        end
      end else if (taken < closed_until) begin
        if (result != RESULT_ERROR) begin
          fail($sformatf("%s: taken %0.3f ns after rst_n rose, with the crossing closed, got OKAY", scene, taken - rst_rise_time));
        end
      end else if (result == RESULT_OKAY) begin
        performed = kind == BUSY_WRITE;
        if (kind == BUSY_READ && ahb_rdata[id] !== 32'h0) begin
          fail($sformatf("%s: taken %0.3f ns after rst_n rose, got OKAY with 0x%08h, expected the reset value 0", scene,
                         taken - rst_rise_time, ahb_rdata[id]));
        end
      end

      // CONFIG after the reset
      wait_alive(error_count);
      expected = performed ? REFUSED_CONFIG : 32'h0;
      check_id = issue(CONFIG_ADDR, 1'b0, '0, EXPECT_OKAY);
      ahb_sync();
      if (ahb_rdata[check_id] !== expected) begin
        fail($sformatf("%s: got %s, and CONFIG reads 0x%08h after the reset, expected 0x%08h", scene, result_name(result),
                       ahb_rdata[check_id], expected));
      end
    endtask

    static task automatic busy_sweep();
      int steps;
      int result;
      int error_count;
      int okay [BUSY_KINDS];
      int refused [BUSY_KINDS];
      int flights [BUSY_KINDS];
      string counts [BUSY_KINDS];
      bit flight;

      steps = int'((BUSY_LAST_NS - BUSY_FIRST_NS) / SWEEP_STEP_NS) + 1;
      okay = '{0, 0, 0};
      refused = '{0, 0, 0};
      flights = '{0, 0, 0};
      timed_reset(8);
      wait_alive(error_count);
      for (int step = 0; step < steps; step++) begin
        for (int kind = 0; kind < BUSY_KINDS; kind++) begin
          busy_try(kind, BUSY_FIRST_NS + step * SWEEP_STEP_NS, result, flight);
          if (result == RESULT_OKAY) okay[kind]++;
          if (result == RESULT_ERROR) refused[kind]++;
          if (flight && result == ((kind == BUSY_READ) ? RESULT_OKAY : RESULT_ERROR)) flights[kind]++;
        end
      end

      // summary
      for (int kind = 0; kind < BUSY_KINDS; kind++) begin
        counts[kind] = $sformatf("%s: %0d OKAY, %0d ERROR, %0d %s with rst_n falling in the data phase", busy_name(kind), okay[kind],
                                 refused[kind], flights[kind], result_name((kind == BUSY_READ) ? RESULT_OKAY : RESULT_ERROR));
      end
      $display("reset sweep, rst_n with BUSY set over %0d tries each from %0.1f to %0.1f ns in steps of %0.2f ns, %s, %s, %s",
               steps, BUSY_FIRST_NS, BUSY_LAST_NS, SWEEP_STEP_NS, counts[BUSY_WRITE], counts[BUSY_READ], counts[BUSY_TABLE]);

      // The answer in flight is the case this sweep is for.
      for (int kind = 0; kind < BUSY_KINDS; kind++) begin
        if (flights[kind] == 0) begin
          fail($sformatf("reset sweep with BUSY set: rst_n never fell in the data phase of a %s that got %s", busy_name(kind),
                         result_name((kind == BUSY_READ) ? RESULT_OKAY : RESULT_ERROR)));
        end
      end
    endtask

    static task automatic test_reset_sweep();
      int steps;
      int result;
      int results [3];
      int slots [3];
      int seen_count;
      int tries;
      int modes [3];
      string mode_name [4];
      real first;
      real step_ns;
      bit seen;
      bit okay;
      int edges;
      slots = '{SLOT_STATUS, SLOT_CONFIG, SLOT_REFSEQ};
      modes = '{SWEEP_MAIN, SWEEP_DOUBLE, SWEEP_BOTH};
      mode_name[SWEEP_MAIN] = "rst_n alone";
      mode_name[SWEEP_DOUBLE] = "two rst_n pulses";
      mode_name[SWEEP_BOTH] = "rst_n and hresetn";
      mode_name[SWEEP_AHB] = "hresetn alone";
      rst_timed = 1'b1;

      // Only rst_n alone reaches back to where the crossing has opened again before the write,
      // in fine steps. A pair of pulses spans about eight more nanoseconds.
      foreach (modes[m]) begin
        case (modes[m])
          SWEEP_MAIN: first = SWEEP_FIRST_NS;
          SWEEP_DOUBLE: first = SWEEP_NEAR_NS - 8.0;
          default: first = SWEEP_NEAR_NS;
        endcase
        step_ns = (modes[m] == SWEEP_MAIN) ? SWEEP_STEP_NS : SWEEP_COARSE_NS;
        steps = int'((SWEEP_LAST_NS - first) / step_ns) + 1;
        foreach (slots[s]) begin
          results = '{0, 0, 0};
          seen_count = 0;
          for (int step = 0; step < steps; step++) begin
            sweep_try(modes[m], slots[s], first + step * step_ns, (step % 3 == 2) ? 3 : step % 3, 1 + step % 5, result, seen);
            results[result]++;
            seen_count += seen;
          end
          $display("reset sweep, %s: %s over %0d tries from %0.1f to %0.1f ns in steps of %0.2f ns: %0d OKAY, %0d ERROR, %0d aborted, %s",
                   mode_name[modes[m]], sweep_request(slots[s]), steps, first, SWEEP_LAST_NS, step_ns, results[RESULT_OKAY],
                   results[RESULT_ERROR], results[RESULT_ABORTED], $sformatf("its value read back %0d times", seen_count));
        end
      end

      // how soon after rst_n a lone transfer is taken, at six phases of rst_n against hclk
      for (int phase = 0; phase < 6; phase++) begin
        for (int delay = 0; delay < 20; delay++) begin
          probe_after_reset(delay, 0.41 * phase, edges, okay);
          if (okay && edges < probe_okay_first) probe_okay_first = edges;
          if (!okay && edges > probe_error_last) probe_error_last = edges;
          probe_tries++;
        end
      end
      $display("after rst_n: a lone transfer taken at hclk edge %0d or later after the rise got OKAY in all %0d tries, %s",
               probe_error_last + 1, probe_tries,
               $sformatf("the last ERROR at edge %0d, the first OKAY at edge %0d (edge 1 is the first after the rise)", probe_error_last,
                         probe_okay_first));
      if (probe_error_last >= 19) fail($sformatf("a transfer at hclk edge %0d after rst_n rose still got ERROR", probe_error_last));

      // hresetn alone, over eleven points of the flight and four phases of clk
      sweep_restore();
      foreach (slots[s]) begin
        results = '{0, 0, 0};
        seen_count = 0;
        tries = 0;
        for (int phase = 0; phase < 4; phase++) begin
          for (int at = -1; at < 10; at++) begin
            sweep_try(SWEEP_AHB, slots[s], 0.0, at, 0, result, seen);
            results[result]++;
            seen_count += seen;
            tries++;
          end
          wait_cycles(1 + phase);
        end
        $display("reset sweep, %s: %s over %0d tries: %0d OKAY, %0d ERROR, %0d aborted, its value read back %0d times",
                 mode_name[SWEEP_AHB], sweep_request(slots[s]), tries, results[RESULT_OKAY], results[RESULT_ERROR],
                 results[RESULT_ABORTED], seen_count);
      end
      busy_sweep();
      rst_timed = 1'b0;
      $display("after hresetn: the first transfer, taken at the first hclk edge after the rise, got OKAY in %0d of %0d tries",
               hreset_first_okay, hreset_tries);

      $display("after rst_n in the sweep: the last ERROR at hclk edge %0d, the first OKAY by edge %0d in every try (%0d tries)",
               recovery_error_worst, recovery_okay_worst, recovery_tries);
      $display("after rst_n and hresetn: the last ERROR at edge %0d, the first OKAY by edge %0d after the later rise",
               both_error_worst, both_okay_worst);
    endtask

    // Back-to-back transfers
    //
    // Each round queues a mix of transfers, so that every address phase is taken in the cycle in
    // which the one before completes, and counts the wait states of each. A transfer through the
    // crossing, OKAY or refused in the clk domain, has four to eight. A fault of size, alignment or
    // address gets the two-cycle ERROR at once. A main reset cuts the last transfers of the round:
    // those taken while it is on get ERROR, and none waits more than eight cycles.

    static function automatic int wait_states(int id);
      int cycles;
      cycles = int'(ahb_done_tick[id] - ahb_taken_tick[id]) - 1;
      return (ahb_result[id] == RESULT_ERROR) ? cycles - 1 : cycles;
    endfunction

    static task automatic count_waits(int id, int least);
      int waits;
      waits = wait_states(id);
      if (least > 0) begin
        wait_histogram[(waits > 16) ? 16 : (waits < 0) ? 0 : waits]++;
        if (waits < waits_least) waits_least = waits;
        if (waits > waits_most) begin
          waits_most = waits;
          waits_most_name = transfer_name(id);
        end
      end
      if (waits < least || waits > WAITS_MOST) begin
        fail($sformatf("%s, back to back: %s after %0d wait states, expected %0d to %0d", transfer_name(id), result_name(ahb_result[id]),
                       waits, least, WAITS_MOST));
      end
    endtask

    static task automatic b2b_round(bit late);
      int crossing [$];
      int faults [$];
      int cut [$];
      int first_cut;
      int error_count;
      int p;
      int q;
      int w;
      bit during;
      logic [31:0] config_word;
      logic [31:0] a0;
      logic [31:0] a1;
      logic [31:0] c0;
      logic [31:0] c1;
      logic [31:0] word;
      address_late = late;
      p = random_below(AMAT_ENTRIES / 2);
      q = random_below(CODE_ENTRIES / 2);
      w = random_below(REFSEQ_WORDS);
      config_word = {16'(64 + random_below(4000)), 14'h0, 2'(random_below(4))};
      a0 = random_word();
      a1 = random_word();
      c0 = random_word();
      c1 = random_word();
      word = random_word();

      // registers and tables, each odd entry right after its even one
      crossing.push_back(write_ok(CONFIG_ADDR, config_word));
      crossing.push_back(write_ok(AMAT_ADDR + 12'(8 * p), a0));
      crossing.push_back(issue(AMAT_ADDR + 12'(8 * p + 4), 1'b1, a1, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_SEQ));
      crossing.push_back(read_ok(CONFIG_ADDR, config_word));
      crossing.push_back(read_ok(AMAT_ADDR + 12'(8 * p + 4), a1));
      crossing.push_back(read_ok(AMAT_ADDR + 12'(8 * p), a0));
      crossing.push_back(write_ok(CODE_ADDR + 12'(8 * q), c0));
      crossing.push_back(issue(CODE_ADDR + 12'(8 * q + 4), 1'b1, c1, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_SEQ));
      crossing.push_back(read_ok(CODE_ADDR + 12'(8 * q), c0));
      crossing.push_back(issue(CODE_ADDR + 12'(8 * q + 4), 1'b0, '0, EXPECT_OKAY, c1, '1, SIZE_WORD, TRANS_SEQ));
      crossing.push_back(write_ok(REFSEQ_ADDR + 12'(4 * w), word));
      crossing.push_back(read_ok(REFSEQ_ADDR + 12'(4 * w), word));
      crossing.push_back(write_ok(IRQ_ENABLE_ADDR, 32'h0));
      crossing.push_back(read_ok(IRQ_ENABLE_ADDR, 32'h0));
      faults.push_back(read_err(12'h030));
      faults.push_back(write_err(CONFIG_ADDR + 12'h2, config_word));
      faults.push_back(read_err(STATUS_ADDR, 3'b000));
      crossing.push_back(read_ok(STATUS_ADDR, 32'h0, 32'h3));
      crossing.push_back(read_ok(ID_ADDR, ID_VALUE));

      // START, then what BUSY refuses
      crossing.push_back(write_ok(CONTROL_ADDR, 32'h1));
      crossing.push_back(read_ok(STATUS_ADDR, 32'h1, 32'h3));
      crossing.push_back(write_err(CONFIG_ADDR, ~config_word));
      crossing.push_back(read_err(AMAT_ADDR + 12'(8 * p)));
      crossing.push_back(write_err(CODE_ADDR + 12'(8 * q + 4), ~c1));
      crossing.push_back(write_err(CONTROL_ADDR, 32'h1));
      crossing.push_back(write_err(REFSEQ_ADDR + 12'(4 * w), ~word));
      faults.push_back(write_err(12'hA00, 32'h0));
      crossing.push_back(read_ok(CONFIG_ADDR, config_word));
      crossing.push_back(read_ok(REFSEQ_ADDR + 12'(4 * w), word));

      // a main reset cuts reads and writes
      first_cut = ahb_next_id;
      for (int j = 0; j < 10; j++) begin
        if (j == 6) faults.push_back(read_err(ID_ADDR + 12'h1));
        else cut.push_back(issue((j % 3 == 2) ? IRQ_ENABLE_ADDR : ID_ADDR, j % 3 == 2, 32'h1, EXPECT_NONE));
      end
      wait (ahb_taken > first_cut + 1);
      rst_low_left = 20 + random_below(8);
      wait (!rst_n);
      ahb_sync();
      wait (rst_n);

      foreach (crossing[k]) count_waits(crossing[k], WAITS_LEAST);
      foreach (faults[k]) begin
        if (ahb_done_tick[faults[k]] - ahb_taken_tick[faults[k]] != 2) begin
          fail($sformatf("%s, back to back: %s after %0d hclk cycles, expected the two-cycle ERROR", transfer_name(faults[k]),
                         result_name(ahb_result[faults[k]]), ahb_done_tick[faults[k]] - ahb_taken_tick[faults[k]]));
        end
      end
      foreach (cut[k]) begin
        during = ahb_taken_time[cut[k]] >= rst_fall_time + 3.0 * clk_period && ahb_taken_time[cut[k]] < rst_rise_time;
        if (during) reset_errors_seen++;
        if (during && ahb_result[cut[k]] != RESULT_ERROR) begin
          fail($sformatf("%s, taken %0.3f ns after rst_n fell and before it rose: %s", transfer_name(cut[k]),
                         ahb_taken_time[cut[k]] - rst_fall_time, result_name(ahb_result[cut[k]])));
        end
        if (!transfer_write[cut[k]] && ahb_result[cut[k]] == RESULT_OKAY && ahb_rdata[cut[k]] !== ID_VALUE) begin
          fail($sformatf("%s around a main reset: 0x%08h", transfer_name(cut[k]), ahb_rdata[cut[k]]));
        end
        count_waits(cut[k], (ahb_result[cut[k]] == RESULT_OKAY) ? WAITS_LEAST : 0);
      end
      wait_alive(error_count);
    endtask

    static task automatic test_back_to_back();
      real main_period;
      string counts;
      main_period = clk_period;
      for (int grade = 0; grade < 2; grade++) begin
        // the 1200 MHz grade runs the same RTL with clk at 833 ps
        if (grade == 1) begin
          clk_period = 0.833;
          wait_cycles(4);
        end
        for (int n = 0; n < 17; n++) wait_histogram[n] = 0;
        waits_least = 99;
        waits_most = -1;
        reset_errors_seen = 0;
        for (int round = 0; round < B2B_ROUNDS; round++) begin
          b2b_round(round % 2 == 1);
          wait_hclk(random_below(4));
        end
        counts = "";
        for (int n = 0; n < 17; n++) if (wait_histogram[n] > 0) counts = {counts, $sformatf(" %0d:%0d", n, wait_histogram[n])};
        $display("back to back at clk %0.3f ns: %0d rounds, wait states through the crossing%s (wait states:transfers), %s",
                 clk_period, B2B_ROUNDS, counts, $sformatf("%0d to %0d, most for the %s; %0d transfers taken in a main reset", waits_least,
                                                           waits_most, waits_most_name, reset_errors_seen));
        if (reset_errors_seen == 0) fail($sformatf("no transfer was taken during a main reset at clk %0.3f ns", clk_period));
      end
      clk_period = main_period;
      address_late = 1'b0;
    endtask

  endclass

  // Per-cycle drivers and monitors. They stay outside the class because the simulator
  // only sees the ports change when they are written from module scope.

  task automatic check_llr();
    if (llr_driven >= 3 && llr_out !== llr_history[2]) begin
      bench::fail($sformatf("llr_out 0x%066h, expected llr_in of three cycles earlier 0x%066h", llr_out, llr_history[2]));
    end
  endtask

  task automatic drive_llr();
    logic [263:0] value;
    for (int w = 0; w < 9; w++) value[w * 32 +: 32] = bench::random_word();
    llr_history[2] = llr_history[1];
    llr_history[1] = llr_history[0];
    llr_history[0] = value;
    llr_in = value;
    if (llr_driven < 3) llr_driven++;
  endtask

  task automatic check_main_outputs();
    logic expected_ready;
    if (!main_checks) return;
    if (bench::main_quiet(cycle)) begin
      if (fft_ready !== 1'b0) bench::fail("fft_ready high during the main reset");
      if (est_valid !== 1'b0) bench::fail("est_valid high during the main reset");
    end else if (!bench::main_settling(cycle)) begin
      expected_ready = !(|accept_history);
      if (fft_ready !== expected_ready) begin
        bench::fail($sformatf("fft_ready %b, expected %b (beats accepted in the last three cycles: %b)",
                       fft_ready, expected_ready, accept_history));
      end
    end

    // estimate beats stay put while they wait
    if (est_stalled && rst_n && !bench::main_settling(cycle)) begin
      if (est_valid !== 1'b1) bench::fail("est_valid fell while est_ready was low");
      else if (est_first !== est_first_held || est_data !== est_data_held) begin
        bench::fail($sformatf("estimate beat changed while est_ready was low: %b %032h, then %b %032h",
                       est_first_held, est_data_held, est_first, est_data));
      end
    end
    if (est_valid === 1'b1 && !est_ignore && est_expect.size() == 0 && !bench::main_settling(cycle)) begin
      bench::fail("est_valid high with no estimate set due");
    end
  endtask

  task automatic drive_fft();
    beat_t beat;
    if (fft_taken) begin
      fft_taken = 1'b0;
      fft_valid = 1'b0;
      fft_gap_left = (fft_gap_max > 0) ? bench::random_below(fft_gap_max + 1) : 0;
    end
    if (!fft_valid) begin
      if (fft_gap_left > 0) begin
        fft_gap_left--;
      end else if (fft_queue.size() > 0) begin
        beat = fft_queue.pop_front();
        fft_valid = 1'b1;
        fft_first = beat.first;
        fft_last = beat.last;
        fft_data = beat.data;
      end
    end
    if (!fft_valid) begin
      fft_first = 1'(bench::random_word());
      fft_data = {bench::random_word(), bench::random_word()};
    end

    // the beat is taken at the coming edge
    accept_history = {accept_history[1:0], fft_valid && fft_ready === 1'b1};
    if (fft_valid && fft_ready === 1'b1) begin
      fft_taken = 1'b1;
      fft_accepted++;
      if (fft_last) begin
        last_beat_cycle = cycle + 1;
      end
    end
  endtask

  task automatic take_estimate();
    int slot;
    if (est_ignore) return;
    if (est_expect.size() == 0) begin
      bench::fail($sformatf("estimate beat %032h with no set due", est_data));
      return;
    end
    slot = est_expect[0];
    if (est_first !== (est_beat == 0)) begin
      bench::fail($sformatf("est_first %b on beat %0d of the %s set", est_first, est_beat, case_label[slot]));
    end
    if (est_data !== case_est[slot][est_beat]) begin
      bench::fail($sformatf("estimate beat %0d (tone %0d, h%0d-h%0d) of the %s set: expected %032h, got %032h",
                     est_beat, est_beat / 2, (est_beat % 2) * 4, (est_beat % 2) * 4 + 3,
                     case_label[slot], case_est[slot][est_beat], est_data));
    end
    est_beat++;
    est_received++;
    if (est_beat == SET_BEATS) begin
      void'(est_expect.pop_front());
      est_beat = 0;
      est_sets_done++;
    end
  endtask

  task automatic drive_estimate();
    case (est_mode)
      EST_HIGH: est_ready = 1'b1;
      EST_LOW: est_ready = 1'b0;
      default: begin
        if (est_phase_left == 0) begin
          est_ready = !est_ready;
          est_phase_left = est_ready ? 1 + bench::random_below(48) : 1 + bench::random_below(24);
        end
        est_phase_left--;
      end
    endcase
    if (est_valid === 1'b1 && est_ready) begin
      take_estimate();
    end
    est_stalled = est_valid === 1'b1 && !est_ready;
    est_first_held = est_first;
    est_data_held = est_data;
  endtask

  // A timed edge falls somewhere since the last tick, so it acts at the last clk edge or the
  // next one. The quiet check takes the earlier reading of a rise, settling the later one.
  task automatic date_timed_reset();
    if (!rst_timed) return;
    if (!rst_n && rst_seen) begin
      rst_fall_tick = cycle;
      est_ignore = 1'b1;
    end
    if (rst_n && !rst_seen) begin
      rst_rise_tick = cycle - 1;
      rst_rise_late = cycle;
      rst_rise_hcycle = hcycle;
    end
    rst_seen = rst_n;
  endtask

  task automatic drive_main_reset();
    if (rst_timed) begin
      // the timed process drives rst_n
    end else if (rst_low_left > 0) begin
      if (rst_n) begin
        rst_fall_tick = cycle;
        rst_fall_time = $realtime;
        est_ignore = 1'b1;
      end
      rst_n = 1'b0;
      rst_low_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      rst_rise_tick = cycle;
      rst_rise_late = cycle;
      rst_rise_hcycle = hcycle;
      rst_rise_time = $realtime;
    end
    rst_seen = rst_n;

    // a reset drops the set being sent and any set not yet started
    if (est_ignore && rst_n && cycle == rst_rise_late + 3) begin
      est_ignore = 1'b0;
      est_expect = {};
      est_beat = 0;
    end
  endtask

  task automatic main_tick();
    cycle++;
    if (irq === 1'b1 && irq_last !== 1'b1) irq_rise_cycle = cycle;
    irq_last = irq;
    check_llr();
    date_timed_reset();
    check_main_outputs();
    drive_main_reset();
    drive_fft();
    drive_estimate();
    drive_llr();
    if (cycle > watchdog_cycles) begin
      bench::fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
      bench::finish_run();
    end
  endtask

  task automatic ahb_complete(int result, logic [31:0] rdata);
    int id;
    id = data_phase;
    ahb_result[id] = result;
    ahb_rdata[id] = rdata;
    ahb_done_tick[id] = hcycle;
    ahb_done_time[id] = $realtime - hclk_period / 4.0;
    ahb_completed++;
    if (transfer_expect[id] == EXPECT_OKAY && result != RESULT_OKAY) begin
      bench::fail($sformatf("%s: %s, expected OKAY", bench::transfer_name(id), bench::result_name(result)));
    end else if (transfer_expect[id] == EXPECT_OKAY && (rdata & transfer_mask[id]) !== (transfer_expected[id] & transfer_mask[id])) begin
      bench::fail($sformatf("%s: expected 0x%08h (mask 0x%08h), got 0x%08h", bench::transfer_name(id), transfer_expected[id],
                     transfer_mask[id], rdata));
    end else if (transfer_expect[id] == EXPECT_ERROR && result != RESULT_ERROR) begin
      bench::fail($sformatf("%s: %s, expected ERROR", bench::transfer_name(id), bench::result_name(result)));
    end
  endtask

  task automatic ahb_abort();
    if (data_valid) begin
      ahb_complete(RESULT_ABORTED, '0);
      data_valid = 1'b0;
    end
    if (address_valid) begin
      data_phase = address_phase;
      ahb_complete(RESULT_ABORTED, '0);
      address_valid = 1'b0;
    end

    // the fabric's master is reset too, so nothing queued before the reset is issued after it
    while (ahb_queue.size() > 0) begin
      data_phase = ahb_queue.pop_front();
      ahb_complete(RESULT_ABORTED, '0);
    end
    other_phase = 1'b0;
  endtask

  task automatic ahb_edge();
    if (bus_took) begin
      if (data_valid) begin
        if (bench::own_transfer(data_phase)) begin
          if (sampled_resp && !(earlier_resp && !earlier_ready)) begin
            bench::fail($sformatf("%s: ERROR response without its first cycle", bench::transfer_name(data_phase)));
          end
          ahb_complete(sampled_resp ? RESULT_ERROR : RESULT_OKAY, sampled_rdata);
        end else begin
          ahb_complete(RESULT_OKAY, '0);
        end
      end
      data_valid = address_valid;
      data_phase = address_phase;
      address_valid = 1'b0;
      data_waits = 0;
      if (data_valid) begin
        ahb_taken_tick[data_phase] = hcycle;
        ahb_taken_time[data_phase] = $realtime - hclk_period / 4.0;
        ahb_taken++;
        other_left = transfer_select[data_phase] ? 0 : transfer_other_waits[data_phase];
      end
    end else if (data_valid) begin
      data_waits++;
      if (data_waits > 80) begin
        bench::fail($sformatf("%s still waiting after 80 hclk cycles", bench::transfer_name(data_phase)));
        bench::finish_run();
      end
    end
  endtask

  task automatic ahb_drive();
    bit ready_now;
    if (!address_valid && hresetn && ahb_queue.size() > 0 && (!address_late || !data_valid || hreadyout === 1'b1)) begin
      if (!transfer_after_main_reset[ahb_queue[0]] || (rst_n && !timed_pending)) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
    end
    if (address_valid) begin
      hsel = transfer_select[address_phase];
      haddr = transfer_address[address_phase];
      hwrite = transfer_write[address_phase];
      hsize = transfer_size[address_phase];
      htrans = transfer_trans[address_phase];
    end else begin
      hsel = bench::random_below(4) == 0;
      haddr = 12'(bench::random_word());
      hwrite = 1'(bench::random_word());
      hsize = 3'(bench::random_word());
      htrans = TRANS_IDLE;
    end
    if (data_valid && transfer_write[data_phase]) begin
      hwdata = transfer_wdata[data_phase];
    end else begin
      hwdata = bench::random_word();
    end

    // ready for the coming edge
    if (data_valid && !transfer_select[data_phase]) begin
      other_phase = 1'b1;
      other_ready = other_left == 0;
      if (other_left > 0) other_left--;
      ready_now = other_ready;
    end else begin
      other_phase = 1'b0;
      other_ready = 1'b1;
      ready_now = hreadyout === 1'b1;
    end
    bus_took = ready_now;
  endtask

  task automatic check_slave_outputs();
    if (!ahb_checks) return;
    if (!hresetn) begin
      if (hreset_low_ticks >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        bench::fail($sformatf("hreadyout %b hresp %b during the AHB reset", hreadyout, hresp));
      end
    end else if (data_valid && bench::own_transfer(data_phase)) begin
      if (sampled_resp && !sampled_ready && !(hreadyout === 1'b1 && hresp === 1'b1)) begin
        bench::fail($sformatf("%s: ERROR response not completed in its second cycle", bench::transfer_name(data_phase)));
      end
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      bench::fail($sformatf("hreadyout %b hresp %b with no transfer of ours in its data phase", hreadyout, hresp));
    end
  endtask

  task automatic hclk_tick();
    hcycle++;
    irq_trace[hcycle % 256] = irq;
    if (irq === 1'b1 && irq_hlast !== 1'b1) irq_rise_hcycle = hcycle;
    irq_hlast = irq;
    if (hresetn) begin
      ahb_edge();
    end
    if (hreset_low_left > 0) begin
      if (hresetn) begin
        ahb_abort();
        hreset_low_ticks = 0;
        hreset_fall_tick = hcycle;
      end
      hresetn = 1'b0;
      hreset_low_left--;
      hreset_low_ticks++;
    end else if (!hresetn) begin
      hresetn = 1'b1;
      hreset_rise_tick = hcycle;
      hreset_rise_time = $realtime;
      address_valid = 1'b0;
      data_valid = 1'b0;
    end
    check_slave_outputs();
    ahb_drive();
    earlier_ready = sampled_ready;
    earlier_resp = sampled_resp;
    sampled_ready = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
    if (!hresetn) begin
      bus_took = 1'b0;
      sampled_ready = 1'b1;
      sampled_resp = 1'b0;
    end
  endtask

  // clocks
  initial begin : clk_generator
    real edge_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    edge_time = clk_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      edge_time = edge_time + clk_period / 2.0;
    end
  end

  // hclk is 2.5 ns with its own phase, so the two edges drift against each other
  initial begin : hclk_generator
    real edge_time;
    edge_time = 0.37;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time = edge_time + hclk_period / 2.0;
    end
  end

  initial begin : timed_main_reset
    forever begin
      wait (timed_pending);
      #(timed_delay);
      for (int pulse = 0; pulse < timed_pulses; pulse++) begin
        if (pulse > 0) #(timed_gap);
        rst_n = 1'b0;
        rst_fall_time = $realtime;
        #(timed_low);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
      end
      timed_pending = 1'b0;
    end
  end

  initial begin : main_domain
    llr_history[0] = '0;
    llr_history[1] = '0;
    llr_history[2] = '0;
    forever begin
      @(posedge clk);
      #(clk_period / 4.0);
      main_tick();
    end
  end

  initial begin : ahb_domain
    forever begin
      @(posedge hclk);
      #(hclk_period / 4.0);
      hclk_tick();
    end
  end

  initial begin : test_sequence
    int error_count;
    int start;
    string run_name;
    string tests [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0) random_state = 1;

    // A run may chain tests, as in +test=ahb,back_to_back, because sign-off takes at most twelve runs.
    run_name = test_name;
    start = 0;
    for (int c = 0; c <= run_name.len(); c++) begin
      if (c == run_name.len() || run_name[c] == ",") begin
        tests.push_back(run_name.substr(start, c - 1));
        start = c + 1;
      end
    end
    watchdog_cycles = 0;
    foreach (tests[n]) watchdog_cycles += bench::watchdog_of(tests[n]);
    $display("test %s, seed %0d, clk period %0.3f ns", run_name, seed, clk_period);

    wait (cycle == 6);
    main_checks = 1'b1;
    ahb_checks = 1'b1;
    wait (hresetn && rst_n);
    bench::wait_alive(error_count);
    foreach (tests[n]) begin
      if (n > 0) bench::restart();
      test_name = tests[n];
      bench::run_test(test_name);
      if (tests.size() > 1) begin
        $display("test %s ends at %0.3f ns, %0d check(s) failed so far in the run", test_name, $realtime, errors);
      end
    end
    test_name = run_name;
    bench::wait_cycles(20);
    bench::finish_run();
  end

endmodule
