// Program sequencer of the engine. It owns the coefficient memories (AMAT, CHOL, CODE) with their address
// and read stations, and issues one lane op a cycle: first the preparation (Gram columns, Cholesky steps
// through the reciprocal square root, pre-scaled factor into CHOL), then the per-tone program for passes of
// two tone groups. A generator runs four cycles ahead of the lanes, because every operand takes four hops
// from its address register, and the op fields follow it down a pipe of the same length.
module bre_sequencer
  import bre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [15:0]             lambda,
  input  logic                    busy,
  input  logic                    tbl_req,
  input  logic                    tbl_we,
  input  logic                    tbl_sel,
  input  logic [7:0]              tbl_addr,
  input  logic [63:0]             tbl_wdata,
  output logic                    tbl_ack,
  output logic [63:0]             tbl_rdata,
  output logic                    prep_done,
  output logic                    pivot_sat,
  output logic                    coef_sat,
  output logic [1:0]              sat_band,
  input  logic                    meas_done,

  output logic                    fetch_mode,
  output logic                    fetch_ce,
  output logic [7:0]              fetch_addr,
  output logic [SETTINGS-1:0]     stage_en,
  output logic [31:0]             stage_data,

  output logic                    op_valid,
  output logic                    op_ctx,
  output logic                    op_first,
  output logic                    op_init,
  output logic [3:0]              op_init_slot,
  output logic                    op_conj,
  output logic                    op_neg,
  output logic [4:0]              op_src,
  output logic                    op_last,
  output logic                    op_wb,
  output logic [2:0]              op_dest,
  output logic [4:0]              op_shift,
  output logic [7:0]              op_tag,
  output logic [31:0]             coef,
  output logic [LANES-1:0]        yload_en,
  output logic                    yload_ctx,

  input  logic [LANES-1:0]        res_valid,
  input  logic [LANES-1:0]        res_ctx,
  input  logic [LANES-1:0][7:0]   res_tag,
  input  logic [LANES-1:0][31:0]  res_data,
  input  logic [LANES-1:0]        res_sat,

  output logic [LANES-1:0]        lane_ok0,
  output logic [LANES-1:0]        lane_ok1,
  output logic                    finish,

  output logic                    set_begin,
  output logic                    pass_done,
  output logic [8:0]              pass_end,
  output logic [7:0]              tone_base0,
  output logic [7:0]              tone_base1,
  input  logic [8:0]              sent_count,
  input  logic                    set_queued
);

  // preparation rounds: with three lanes columns 6 and 7 take a second round
  localparam bit TWO_ROUNDS = 2 * LANES < ELEMENTS;
  localparam int FIRST_COLUMNS = TWO_ROUNDS ? 2 * LANES : ELEMENTS;
  localparam logic [2:0] SECOND_BASE = TWO_ROUNDS ? 3'(2 * LANES) : 3'd0;
  localparam logic [3:0] SECOND_COLUMNS = TWO_ROUNDS ? 4'(ELEMENTS - 2 * LANES) : 4'd0;

  // tone groups
  localparam int GROUP_SPAN = GROUPS_PER_SUBBAND * LANES;
  localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);

  // generator waits, in idle cycles
  localparam logic [3:0] HOLD_WAIT = 4'd2;
  localparam logic [3:0] POST_WAIT = 4'd8;
  localparam logic [3:0] ENTRY_WAIT = 4'd10;
  localparam logic [3:0] DRAIN_WAIT = 4'd7;

  // preparation actions, tag bits 5:3
  localparam logic [2:0] ACT_GRAM = 3'd0;
  localparam logic [2:0] ACT_T = 3'd1;
  localparam logic [2:0] ACT_SCALE = 3'd2;
  localparam logic [2:0] ACT_F = 3'd3;
  localparam logic [2:0] ACT_B = 3'd4;
  localparam logic [2:0] ACT_R = 3'd5;

  typedef enum logic [2:0] {
    COEF_ZERO,
    COEF_AMAT,
    COEF_CHOL,
    COEF_CODE,
    COEF_ONE,
    COEF_ROOT
  } coef_source_t;

  typedef enum logic [4:0] {
    G_IDLE,
    G_STAGE,
    G_STAGE_END,
    G_GRAM,
    G_TOPS,
    G_PIVOT,
    G_HOLD,
    G_SCALE,
    G_POST,
    G_ROOTS,
    G_ROOTS_END,
    G_ENTRY,
    G_ENTRY_END,
    G_LOAD,
    G_CHECK,
    G_TONE,
    G_DRAIN
  } gen_state_t;

  typedef enum logic [2:0] {
    T_PROJECT,
    T_FORWARD,
    T_BUBBLE,
    T_BACKWARD,
    T_RESIDUAL,
    T_BEAM
  } tone_phase_t;

  typedef struct packed {
    logic       valid;
    logic       ctx;
    logic       first;
    logic       init;
    logic [3:0] init_slot;
    logic       conj;
    logic       neg;
    logic [4:0] src;
    logic       last;
    logic       wb;
    logic [2:0] dest;
    logic [4:0] shift;
    logic [7:0] tag;
  } op_t;

  typedef struct packed {
    op_t              op;
    logic [LANES-1:0] yload;
    logic             yload_ctx;
    logic             stage;
    logic [3:0]       stage_slot;
    coef_source_t     source;
    logic             half;
    logic [2:0]       root;
    logic             table_access;
  } slot_t;

  function automatic logic [7:0] amat_word(input logic [1:0] band, input logic [3:0] setting,
                                           input logic [1:0] pair);
    return {band, 5'd0} + {1'b0, band, 4'd0} + {2'd0, setting, 2'd0} + {6'd0, pair};
  endfunction

  // forward entry of row i, column 0
  function automatic logic [5:0] row_start(input logic [2:0] i);
    case (i)
      3'd0: return 6'd0;
      3'd1: return 6'd1;
      3'd2: return 6'd3;
      3'd3: return 6'd6;
      3'd4: return 6'd10;
      3'd5: return 6'd15;
      3'd6: return 6'd21;
      default: return 6'd28;
    endcase
  endfunction

  // backward entry of row i is this plus the column
  function automatic logic [5:0] backward_base(input logic [2:0] i);
    case (i)
      3'd0: return 6'd35;
      3'd1: return 6'd41;
      3'd2: return 6'd46;
      3'd3: return 6'd50;
      3'd4: return 6'd53;
      3'd5: return 6'd55;
      default: return 6'd56;
    endcase
  endfunction

  function automatic logic [LANES-1:0] lane_mask(input logic [5:0] offset);
    logic [LANES-1:0] mask;
    for (int l = 0; l < LANES; l++) begin
      mask[l] = 7'(offset) + 7'(l) < 7'd64;
    end
    return mask;
  endfunction

  // tones written by a pass: up to the end of its context-1 group
  function automatic logic [8:0] group_end(input logic [1:0] band, input logic [5:0] offset);
    logic [6:0] top;
    top = 7'(offset) + 7'(LANES);
    if (top > 7'd64) begin
      top = 7'd64;
    end
    return {band, 6'd0} + 9'(top);
  endfunction

  // generator state
  gen_state_t  state;
  tone_phase_t phase;
  logic [1:0]  subband;
  logic        prep_round;
  logic [2:0]  step;
  logic [4:0]  outer;
  logic [3:0]  inner;
  logic        ctx;
  logic        forward;
  logic [3:0]  wait_count;
  logic [5:0]  pass;
  logic        armed;
  logic        table_pending;
  logic [1:0]  group_band [2];
  logic [5:0]  group_offset [2];

  gen_state_t  next_state;
  tone_phase_t next_phase;
  logic [1:0]  next_subband;
  logic        next_round;
  logic [2:0]  next_step;
  logic [4:0]  next_outer;
  logic [3:0]  next_inner;
  logic        next_ctx;
  logic        next_forward;
  logic [3:0]  next_wait;
  logic        begin_refine;
  logic        advance_pass;
  logic        end_pass;
  logic        end_prep;
  logic        show_groups;
  logic        end_drain;
  logic        table_take;

  // slot made by the generator this cycle
  slot_t       slot_gen;
  logic        gen_amat_ce;
  logic        gen_amat_we;
  logic [7:0]  gen_amat_addr;
  logic        gen_chol_ce;
  logic [6:0]  gen_chol_addr;
  logic        gen_code_ce;
  logic        gen_code_we;
  logic [6:0]  gen_code_addr;
  logic [63:0] gen_wdata;
  logic        gen_fetch;
  logic [7:0]  gen_fetch_addr;

  // column geometry of the preparation round
  logic [2:0]  base_column;
  logic [2:0]  max_column;
  logic [3:0]  round_columns;
  logic        last_round;
  logic        pivot_step;

  assign base_column = prep_round ? SECOND_BASE : 3'd0;
  assign max_column = prep_round ? 3'd7 : 3'(FIRST_COLUMNS - 1);
  assign round_columns = prep_round ? SECOND_COLUMNS : 4'(FIRST_COLUMNS);
  assign last_round = !TWO_ROUNDS || prep_round;

  // steps of columns held in this round take their pivot, the others reuse the root of the first round
  if (TWO_ROUNDS) begin : g_two_rounds
    assign pivot_step = !prep_round || step >= SECOND_BASE;
  end else begin : g_one_round
    assign pivot_step = 1'b1;
  end

  // square-root results of the subband
  logic [12:0] root [ELEMENTS];
  logic        root_valid;
  logic [15:0] root_value;
  logic        root_sat;

  // next groups, for the y loads during the beams and for the pass interlock
  logic [1:0]  next_band [2];
  logic [5:0]  next_offset [2];
  logic [8:0]  current_end;
  logic [8:0]  following_end;
  logic        current_clear;
  logic        following_clear;
  logic        final_pass;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [6:0] sum;
      sum = 7'(group_offset[c]) + 7'(2 * LANES);
      if (sum >= 7'(GROUP_SPAN)) begin
        next_offset[c] = 6'(sum - 7'(GROUP_SPAN));
        next_band[c] = group_band[c] + 2'd1;
      end else begin
        next_offset[c] = 6'(sum);
        next_band[c] = group_band[c];
      end
    end
  end

  // The stream state is taken a cycle late, which can only delay a pass: set_queued rises well before the
  // first check, and sent_count only grows while it is high.
  logic [8:0] sent_seen;
  logic       queued_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_seen <= '0;
      queued_seen <= 1'b0;
    end else begin
      sent_seen <= sent_count;
      queued_seen <= set_queued;
    end
  end

  assign current_end = group_end(group_band[1], group_offset[1]);
  assign following_end = group_end(next_band[1], next_offset[1]);
  assign current_clear = !queued_seen || sent_seen >= current_end;
  assign following_clear = !queued_seen || sent_seen >= following_end;
  assign final_pass = pass == LAST_PASS;

  // generator
  always_comb begin
    logic       both;
    logic       lead;
    logic [2:0] column;
    logic [2:0] element;
    logic [5:0] entry;
    logic [2:0] operand;
    logic [7:0] tone;

    slot_gen = '0;
    slot_gen.source = COEF_ZERO;
    gen_amat_ce = 1'b0;
    gen_amat_we = 1'b0;
    gen_amat_addr = '0;
    gen_chol_ce = 1'b0;
    gen_chol_addr = '0;
    gen_code_ce = 1'b0;
    gen_code_we = 1'b0;
    gen_code_addr = '0;
    gen_wdata = tbl_wdata;
    gen_fetch = 1'b0;
    gen_fetch_addr = '0;

    next_state = state;
    next_phase = phase;
    next_subband = subband;
    next_round = prep_round;
    next_step = step;
    next_outer = outer;
    next_inner = inner;
    next_ctx = ctx;
    next_forward = forward;
    next_wait = wait_count;
    begin_refine = 1'b0;
    advance_pass = 1'b0;
    end_pass = 1'b0;
    end_prep = 1'b0;
    show_groups = 1'b0;
    end_drain = 1'b0;
    table_take = 1'b0;

    both = 1'b0;
    lead = 1'b0;
    column = '0;
    element = '0;
    entry = '0;
    operand = '0;
    tone = '0;

    case (state)
      G_IDLE: begin
        if (table_pending && !busy) begin
          table_take = 1'b1;
          slot_gen.table_access = 1'b1;
          if (tbl_sel) begin
            slot_gen.source = COEF_CODE;
            gen_code_ce = 1'b1;
            gen_code_we = tbl_we;
            gen_code_addr = tbl_addr[6:0];
          end else begin
            slot_gen.source = COEF_AMAT;
            gen_amat_ce = 1'b1;
            gen_amat_we = tbl_we;
            gen_amat_addr = tbl_addr;
          end
        end else if (armed && prep_done && meas_done) begin
          begin_refine = 1'b1;
          next_state = G_LOAD;
          next_inner = '0;
          next_ctx = 1'b0;
        end
      end

      // A column of A into the read stations, one setting a cycle, then into its context.
      G_STAGE: begin
        column = base_column + outer[2:0];
        gen_amat_ce = 1'b1;
        gen_amat_addr = amat_word(subband, inner, column[2:1]);
        slot_gen.source = COEF_AMAT;
        slot_gen.half = column[0];
        slot_gen.stage = 1'b1;
        slot_gen.stage_slot = inner;
        if (inner == 4'd0 && outer != 5'd0) begin
          slot_gen.yload = LANES'(1) << ((outer - 5'd1) >> 1);
          slot_gen.yload_ctx = ~outer[0];
        end
        if (inner == 4'(SETTINGS - 1)) begin
          next_inner = '0;
          if (outer == 5'(round_columns - 4'd1)) begin
            next_state = G_STAGE_END;
          end else begin
            next_outer = outer + 5'd1;
          end
        end else begin
          next_inner = inner + 4'd1;
        end
      end

      G_STAGE_END: begin
        slot_gen.yload = LANES'(1) << (outer >> 1);
        slot_gen.yload_ctx = outer[0];
        next_state = G_GRAM;
        next_outer = '0;
        next_inner = '0;
        next_ctx = 1'b0;
      end

      // Gram: the projection program on the column held in y
      G_GRAM: begin
        element = outer[2:0];
        gen_amat_ce = 1'b1;
        gen_amat_addr = amat_word(subband, inner, element[2:1]);
        slot_gen.source = COEF_AMAT;
        slot_gen.half = element[0];
        slot_gen.op.valid = 1'b1;
        slot_gen.op.ctx = ctx;
        slot_gen.op.first = inner == 4'd0;
        slot_gen.op.last = inner == 4'(SETTINGS - 1);
        slot_gen.op.wb = inner == 4'(SETTINGS - 1);
        slot_gen.op.dest = element;
        slot_gen.op.src = {1'b0, inner};
        slot_gen.op.conj = 1'b1;
        slot_gen.op.shift = 5'(SHIFT_GRAM);
        slot_gen.op.tag = {TAG_PREP, ACT_GRAM, element};
        next_ctx = ~ctx;
        if (ctx) begin
          if (inner == 4'(SETTINGS - 1)) begin
            next_inner = '0;
            if (element == 3'd7) begin
              next_state = G_TOPS;
              next_outer = '0;
            end else begin
              next_outer = outer + 5'd1;
            end
          end else begin
            next_inner = inner + 4'd1;
          end
        end
      end

      // Cholesky step: t = G_j - sum of conj(U_kj) U_k, pivot context first
      G_TOPS: begin
        both = step != max_column;
        lead = pivot_step & step[0];
        operand = 3'(inner - 4'd1);
        slot_gen.op.valid = 1'b1;
        slot_gen.op.ctx = both ? lead ^ ctx : 1'b1;
        slot_gen.op.first = inner == 4'd0;
        slot_gen.op.last = inner == 4'(step);
        slot_gen.op.wb = inner == 4'(step);
        slot_gen.op.dest = step;
        slot_gen.op.shift = 5'(SHIFT_SOLVE);
        slot_gen.op.tag = {TAG_PREP, ACT_T, step};
        if (inner == 4'd0) begin
          slot_gen.source = COEF_ONE;
          slot_gen.op.src = 5'(SLOT_V0) + 5'(step);
        end else begin
          gen_amat_ce = 1'b1;
          gen_amat_addr = {2'b11, step, operand};
          slot_gen.source = COEF_AMAT;
          slot_gen.op.src = 5'(SLOT_V0) + 5'(operand);
          slot_gen.op.conj = 1'b1;
          slot_gen.op.neg = 1'b1;
        end
        if (!both || ctx) begin
          next_ctx = 1'b0;
          if (inner == 4'(step)) begin
            next_inner = '0;
            next_wait = HOLD_WAIT;
            next_state = pivot_step ? G_PIVOT : G_HOLD;
          end else begin
            next_inner = inner + 4'd1;
          end
        end else begin
          next_ctx = 1'b1;
        end
      end

      G_PIVOT: begin
        if (root_valid) begin
          next_state = G_SCALE;
          next_outer = 5'(step) + 5'd1;
        end
      end

      // the scale op reads the t it waits for four cycles after its last op
      G_HOLD: begin
        if (wait_count == 4'd0) begin
          next_state = G_SCALE;
          next_outer = 5'(step) + 5'd1;
        end else begin
          next_wait = wait_count - 4'd1;
        end
      end

      // U_ji = r_j t_ji, one op for each later column so that each result gets its own scratch write
      G_SCALE: begin
        if (outer == 5'(step) + 5'd1 && pivot_step) begin
          gen_amat_ce = 1'b1;
          gen_amat_we = 1'b1;
          gen_amat_addr = {2'b11, step, step};
          gen_wdata = {51'd0, root[step]};
        end
        if (outer <= 5'(max_column)) begin
          slot_gen.source = COEF_ROOT;
          slot_gen.root = step;
          slot_gen.op.valid = 1'b1;
          slot_gen.op.ctx = outer[0];
          slot_gen.op.first = 1'b1;
          slot_gen.op.last = 1'b1;
          slot_gen.op.wb = outer >= 5'(max_column) - 5'd1;
          slot_gen.op.dest = step;
          slot_gen.op.src = 5'(SLOT_V0) + 5'(step);
          slot_gen.op.shift = 5'(SHIFT_SOLVE);
          slot_gen.op.tag = {TAG_PREP, ACT_SCALE, outer[2:0]};
        end
        if (outer >= 5'(max_column)) begin
          next_state = G_POST;
          next_wait = POST_WAIT;
        end else begin
          next_outer = outer + 5'd1;
        end
      end

      // The last scale result reaches the scratch nine cycles after its slot, ahead of the next reads.
      G_POST: begin
        if (wait_count == 4'd0) begin
          next_inner = '0;
          next_ctx = 1'b0;
          next_outer = '0;
          if (step != max_column) begin
            next_step = step + 3'd1;
            next_state = G_TOPS;
          end else if (last_round) begin
            next_state = G_ROOTS;
          end else begin
            next_round = 1'b1;
            next_step = '0;
            next_state = G_STAGE;
          end
        end else begin
          next_wait = wait_count - 4'd1;
        end
      end

      // r_0..r_7 into y[0..7] of lane 0, context 0
      G_ROOTS: begin
        slot_gen.source = COEF_ROOT;
        slot_gen.root = outer[2:0];
        slot_gen.stage = 1'b1;
        slot_gen.stage_slot = {1'b0, outer[2:0]};
        if (outer == 5'd7) begin
          next_state = G_ROOTS_END;
        end else begin
          next_outer = outer + 5'd1;
        end
      end

      G_ROOTS_END: begin
        slot_gen.yload = LANES'(1);
        slot_gen.yload_ctx = 1'b0;
        next_state = G_ENTRY;
        next_outer = '0;
        next_inner = '0;
        next_forward = 1'b1;
      end

      // CHOL entries in order: U from the scratch times r_i from y[i] in lane 0
      G_ENTRY: begin
        slot_gen.op.valid = 1'b1;
        slot_gen.op.first = 1'b1;
        slot_gen.op.last = 1'b1;
        slot_gen.op.src = {2'b00, outer[2:0]};
        slot_gen.op.shift = 5'(SHIFT_SOLVE);
        if (forward && inner[2:0] == outer[2:0]) begin
          slot_gen.op.tag = {TAG_PREP, ACT_R, outer[2:0]};
        end else begin
          gen_amat_ce = 1'b1;
          gen_amat_addr = forward ? {2'b11, outer[2:0], inner[2:0]} : {2'b11, inner[2:0], outer[2:0]};
          slot_gen.source = COEF_AMAT;
          slot_gen.op.tag = {TAG_PREP, forward ? ACT_F : ACT_B, outer[2:0]};
        end
        if (forward) begin
          if (inner[2:0] == outer[2:0]) begin
            if (outer == 5'd7) begin
              next_forward = 1'b0;
              next_outer = '0;
              next_inner = 4'd1;
            end else begin
              next_outer = outer + 5'd1;
              next_inner = '0;
            end
          end else begin
            next_inner = inner + 4'd1;
          end
        end else if (inner == 4'd7) begin
          if (outer == 5'd6) begin
            next_state = G_ENTRY_END;
            next_wait = ENTRY_WAIT;
          end else begin
            next_outer = outer + 5'd1;
            next_inner = 4'(outer) + 4'd2;
          end
        end else begin
          next_inner = inner + 4'd1;
        end
      end

      // PREP_DONE waits for the last CHOL word to reach its macro
      G_ENTRY_END: begin
        if (wait_count == 4'd0) begin
          next_outer = '0;
          next_inner = '0;
          next_step = '0;
          next_round = 1'b0;
          if (subband == 2'd3) begin
            end_prep = 1'b1;
            next_state = G_IDLE;
          end else begin
            next_subband = subband + 2'd1;
            next_state = G_STAGE;
          end
        end else begin
          next_wait = wait_count - 4'd1;
        end
      end

      // y of the first groups, one lane context a cycle
      G_LOAD: begin
        tone = {group_band[ctx], group_offset[ctx]} + 8'(inner);
        gen_fetch = 1'b1;
        gen_fetch_addr = tone;
        slot_gen.yload = LANES'(1) << inner;
        slot_gen.yload_ctx = ctx;
        next_ctx = ~ctx;
        if (ctx) begin
          if (inner == 4'(LANES - 1)) begin
            next_state = G_CHECK;
          end else begin
            next_inner = inner + 4'd1;
          end
        end
      end

      G_CHECK: begin
        if (current_clear) begin
          next_state = G_TONE;
          next_phase = T_PROJECT;
          next_outer = '0;
          next_inner = '0;
          next_ctx = 1'b0;
        end
      end

      G_TONE: begin
        slot_gen.op.ctx = ctx;
        case (phase)
          T_PROJECT: begin
            element = outer[2:0];
            gen_amat_ce = 1'b1;
            gen_amat_addr = amat_word(group_band[ctx], inner, element[2:1]);
            slot_gen.source = COEF_AMAT;
            slot_gen.half = element[0];
            slot_gen.op.valid = 1'b1;
            slot_gen.op.first = inner == 4'd0;
            slot_gen.op.last = inner == 4'(SETTINGS - 1);
            slot_gen.op.wb = inner == 4'(SETTINGS - 1);
            slot_gen.op.dest = element;
            slot_gen.op.src = {1'b0, inner};
            slot_gen.op.conj = 1'b1;
            slot_gen.op.shift = 5'(SHIFT_PROJECT);
          end

          T_FORWARD: begin
            element = outer[2:0];
            operand = inner == 4'd0 ? element : 3'(inner - 4'd1);
            entry = row_start(element) + 6'(operand);
            gen_chol_ce = 1'b1;
            gen_chol_addr = {group_band[ctx], entry[5:1]};
            slot_gen.source = COEF_CHOL;
            slot_gen.half = entry[0];
            slot_gen.op.valid = 1'b1;
            slot_gen.op.first = inner == 4'd0;
            slot_gen.op.last = inner == 4'(element);
            slot_gen.op.wb = inner == 4'(element);
            slot_gen.op.dest = element;
            slot_gen.op.src = 5'(SLOT_V0) + 5'(operand);
            slot_gen.op.neg = inner != 4'd0;
            slot_gen.op.shift = 5'(SHIFT_SOLVE);
          end

          T_BUBBLE: begin
          end

          T_BACKWARD: begin
            element = outer[2:0];
            if (inner == 4'd0) begin
              operand = element;
              entry = row_start(element) + 6'(element);
            end else begin
              operand = 3'(4'd8 - inner);
              entry = backward_base(element) + 6'(operand);
            end
            gen_chol_ce = 1'b1;
            gen_chol_addr = {group_band[ctx], entry[5:1]};
            slot_gen.source = COEF_CHOL;
            slot_gen.half = entry[0];
            slot_gen.op.valid = 1'b1;
            slot_gen.op.first = inner == 4'd0;
            slot_gen.op.last = inner == 4'd7 - 4'(element);
            slot_gen.op.wb = inner == 4'd7 - 4'(element);
            slot_gen.op.dest = element;
            slot_gen.op.src = 5'(SLOT_V0) + 5'(operand);
            slot_gen.op.neg = inner != 4'd0;
            slot_gen.op.shift = 5'(SHIFT_SOLVE);
          end

          T_RESIDUAL: begin
            element = 3'd7 - inner[2:0];
            gen_amat_ce = 1'b1;
            gen_amat_addr = amat_word(group_band[ctx], outer[3:0], element[2:1]);
            slot_gen.source = COEF_AMAT;
            slot_gen.half = element[0];
            slot_gen.op.valid = 1'b1;
            slot_gen.op.first = inner == 4'd0;
            slot_gen.op.init = inner == 4'd0;
            slot_gen.op.init_slot = outer[3:0];
            slot_gen.op.last = inner == 4'd7;
            slot_gen.op.src = 5'(SLOT_V0) + 5'(element);
            slot_gen.op.neg = 1'b1;
            slot_gen.op.shift = 5'(SHIFT_RESIDUAL);
            slot_gen.op.tag = {TAG_RESIDUAL, 2'b00, outer[3:0]};
          end

          default: begin
            element = inner[2:0];
            gen_code_ce = 1'b1;
            gen_code_addr = {outer, element[2:1]};
            slot_gen.source = COEF_CODE;
            slot_gen.half = element[0];
            slot_gen.op.valid = 1'b1;
            slot_gen.op.first = inner == 4'd0;
            slot_gen.op.last = inner == 4'd7;
            slot_gen.op.src = 5'(SLOT_V0) + 5'(element);
            slot_gen.op.conj = 1'b1;
            slot_gen.op.shift = 5'(SHIFT_BEAM);
            slot_gen.op.tag = {TAG_BEAM, 1'b0, outer};
            // y of the next groups while only v is read
            if (outer == 5'd0 && inner < 4'(LANES) && !final_pass) begin
              tone = {next_band[ctx], next_offset[ctx]} + 8'(inner);
              gen_fetch = 1'b1;
              gen_fetch_addr = tone;
              slot_gen.yload = LANES'(1) << inner;
              slot_gen.yload_ctx = ctx;
            end
          end
        endcase

        // position of the pair of contexts
        next_ctx = ~ctx;
        if (ctx) begin
          case (phase)
            T_PROJECT: begin
              if (inner == 4'(SETTINGS - 1)) begin
                next_inner = '0;
                if (outer == 5'd7) begin
                  next_phase = T_FORWARD;
                  next_outer = '0;
                  show_groups = 1'b1;
                end else begin
                  next_outer = outer + 5'd1;
                end
              end else begin
                next_inner = inner + 4'd1;
              end
            end

            T_FORWARD: begin
              if (inner == 4'(outer)) begin
                next_inner = '0;
                if (outer == 5'd7) begin
                  next_phase = T_BUBBLE;
                end else begin
                  next_outer = outer + 5'd1;
                end
              end else begin
                next_inner = inner + 4'd1;
              end
            end

            T_BUBBLE: begin
              next_phase = T_BACKWARD;
              next_outer = 5'd7;
              next_inner = '0;
            end

            T_BACKWARD: begin
              if (inner == 4'd7 - 4'(outer)) begin
                next_inner = '0;
                if (outer == 5'd0) begin
                  next_phase = T_RESIDUAL;
                end else begin
                  next_outer = outer - 5'd1;
                end
              end else begin
                next_inner = inner + 4'd1;
              end
            end

            T_RESIDUAL: begin
              if (inner == 4'd7) begin
                next_inner = '0;
                if (outer == 5'(SETTINGS - 1)) begin
                  next_phase = T_BEAM;
                  next_outer = '0;
                end else begin
                  next_outer = outer + 5'd1;
                end
              end else begin
                next_inner = inner + 4'd1;
              end
            end

            default: begin
              if (inner == 4'd7) begin
                next_inner = '0;
                if (outer == 5'(BEAMS - 1)) begin
                  end_pass = 1'b1;
                  next_outer = '0;
                  next_phase = T_PROJECT;
                  if (final_pass) begin
                    next_state = G_DRAIN;
                    next_wait = DRAIN_WAIT;
                  end else begin
                    advance_pass = 1'b1;
                    if (!following_clear) begin
                      next_state = G_CHECK;
                    end
                  end
                end else begin
                  next_outer = outer + 5'd1;
                end
              end else begin
                next_inner = inner + 4'd1;
              end
            end
          endcase
        end
      end

      G_DRAIN: begin
        if (wait_count == 4'd0) begin
          end_drain = 1'b1;
          next_state = G_IDLE;
        end else begin
          next_wait = wait_count - 4'd1;
        end
      end

      default: begin
        next_state = G_IDLE;
      end
    endcase

    // START begins the preparation of a new measurement
    if (start) begin
      next_state = G_STAGE;
      next_subband = '0;
      next_round = 1'b0;
      next_step = '0;
      next_outer = '0;
      next_inner = '0;
      next_ctx = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= G_IDLE;
      armed <= 1'b0;
      prep_done <= 1'b0;
      fetch_mode <= 1'b0;
      table_pending <= 1'b0;
    end else begin
      state <= next_state;
      if (start) begin
        armed <= 1'b1;
        prep_done <= 1'b0;
        fetch_mode <= 1'b0;
      end else begin
        if (begin_refine) begin
          armed <= 1'b0;
          fetch_mode <= 1'b1;
        end
        if (end_prep) begin
          prep_done <= 1'b1;
        end
        if (end_drain) begin
          fetch_mode <= 1'b0;
        end
      end
      if (tbl_req) begin
        table_pending <= 1'b1;
      end else if (table_take) begin
        table_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    phase <= next_phase;
    subband <= next_subband;
    prep_round <= next_round;
    step <= next_step;
    outer <= next_outer;
    inner <= next_inner;
    ctx <= next_ctx;
    forward <= next_forward;
    wait_count <= next_wait;
  end

  // groups of the pass
  logic pass_gclk;

  bre_clock_gate u_pass_gate (
    .clk(clk),
    .en(begin_refine | advance_pass),
    .scan_en(scan_en),
    .gclk(pass_gclk)
  );

  always_ff @(posedge pass_gclk) begin
    if (begin_refine) begin
      pass <= '0;
      group_band[0] <= '0;
      group_offset[0] <= '0;
      group_band[1] <= '0;
      group_offset[1] <= 6'(LANES);
    end else begin
      pass <= pass + 6'd1;
      for (int c = 0; c < 2; c++) begin
        group_band[c] <= next_band[c];
        group_offset[c] <= next_offset[c];
      end
    end
  end

  // Valid lanes and tone bases change during the forward solve, when no result of another pass is left.
  logic groups_gclk;

  bre_clock_gate u_groups_gate (
    .clk(clk),
    .en(rst | show_groups),
    .scan_en(scan_en),
    .gclk(groups_gclk)
  );

  always_ff @(posedge groups_gclk) begin
    if (rst) begin
      lane_ok0 <= '0;
      lane_ok1 <= '0;
      tone_base0 <= '0;
      tone_base1 <= '0;
    end else begin
      lane_ok0 <= lane_mask(group_offset[0]);
      lane_ok1 <= lane_mask(group_offset[1]);
      tone_base0 <= {group_band[0], group_offset[0]};
      tone_base1 <= {group_band[1], group_offset[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_begin <= 1'b0;
      pass_done <= 1'b0;
      finish <= 1'b0;
    end else begin
      set_begin <= begin_refine;
      pass_done <= end_pass;
      finish <= end_drain;
    end
  end

  // end of the pass's tones
  logic pass_end_gclk;

  bre_clock_gate u_pass_end_gate (
    .clk(clk),
    .en(end_pass),
    .scan_en(scan_en),
    .gclk(pass_end_gclk)
  );

  always_ff @(posedge pass_end_gclk) begin
    pass_end <= current_end;
  end

  // results of the preparation
  logic        prep_result [LANES];
  logic [2:0]  result_action [LANES];
  logic [2:0]  result_param [LANES];
  logic        sat_hit;
  logic        pivot_hit;
  logic [15:0] pivot_real;
  logic        scratch_hit;
  logic [31:0] scratch_data;
  logic [2:0]  scratch_column;

  always_comb begin
    sat_hit = 1'b0;
    pivot_hit = 1'b0;
    pivot_real = '0;
    scratch_hit = 1'b0;
    scratch_data = '0;
    scratch_column = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] context_index;
      logic       held;
      logic [2:0] column;
      logic       counted;
      logic       pivot_match;
      logic       scratch_match;

      prep_result[l] = res_valid[l] && res_tag[l][7:6] == TAG_PREP;
      result_action[l] = res_tag[l][5:3];
      result_param[l] = res_tag[l][2:0];
      context_index = 4'(2 * l) + 4'(res_ctx[l]);
      held = context_index < round_columns;
      column = base_column + context_index[2:0];

      // clamps of the results that feed the factor (those of junk contexts are dropped)
      case (result_action[l])
        ACT_GRAM: counted = held;
        ACT_T: counted = held && result_param[l] <= column;
        ACT_SCALE: counted = held && step < column;
        ACT_F, ACT_B: counted = l == 0;
        default: counted = 1'b0;
      endcase
      if (prep_result[l] && counted && res_sat[l]) begin
        sat_hit = 1'b1;
      end

      // one lane at most matches each, so the selections are OR-ed
      pivot_match = prep_result[l] && result_action[l] == ACT_T && held && pivot_step && column == step;
      scratch_match = prep_result[l] && result_action[l] == ACT_SCALE && held && column == result_param[l];
      pivot_hit |= pivot_match;
      pivot_real |= pivot_match ? res_data[l][15:0] : 16'd0;
      scratch_hit |= scratch_match;
      scratch_data |= scratch_match ? res_data[l] : 32'd0;
      scratch_column |= scratch_match ? column : 3'd0;
    end
  end

  // The entry, pivot and scale captures below load only while a preparation result arrives. Each of them
  // is read only in the cycle after its own match (entry_hit, pivot_take, scratch_write), so the values
  // they keep between results are never used.
  logic prep_any;
  logic result_gclk;

  always_comb begin
    prep_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      prep_any |= prep_result[l];
    end
  end

  bre_clock_gate u_result_gate (
    .clk(clk),
    .en(rst | prep_any),
    .scan_en(scan_en),
    .gclk(result_gclk)
  );

  // CHOL entries from lane 0, registered once and then paired into words
  logic        entry_take;
  logic        entry_hit;
  logic [2:0]  entry_action;
  logic [2:0]  entry_param;
  logic [31:0] entry_result;
  logic [31:0] entry_value;
  logic        conj_clamp;
  logic [5:0]  entry_count;
  logic [31:0] entry_low;
  logic        chol_write;

  assign entry_take = prep_result[0] && (result_action[0] == ACT_F || result_action[0] == ACT_B
                                         || result_action[0] == ACT_R);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_hit <= 1'b0;
    end else begin
      entry_hit <= entry_take;
    end
  end

  always_ff @(posedge result_gclk) begin
    entry_action <= result_action[0];
    entry_param <= result_param[0];
    entry_result <= res_data[0];
  end

  always_comb begin
    logic [15:0] imag;
    imag = entry_result[31:16];
    conj_clamp = 1'b0;
    case (entry_action)
      ACT_F: begin
        conj_clamp = imag == 16'h8000;
        entry_value = {conj_clamp ? 16'h7fff : 16'(-imag), entry_result[15:0]};
      end
      ACT_R: entry_value = {19'd0, root[entry_param]};
      default: entry_value = entry_result;
    endcase
  end

  assign chol_write = entry_hit && entry_count[0];

  always_ff @(posedge clk) begin
    if (state == G_ROOTS) begin
      entry_count <= '0;
    end else if (entry_hit) begin
      entry_count <= entry_count + 6'd1;
    end
  end

  // first entry of each CHOL word
  logic entry_gclk;

  bre_clock_gate u_entry_gate (
    .clk(clk),
    .en(entry_hit & ~entry_count[0]),
    .scan_en(scan_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry_low <= entry_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_sat <= 1'b0;
    end else begin
      coef_sat <= sat_hit || (entry_hit && conj_clamp);
    end
  end

  // pivot into the reciprocal square root, d = t_jj + LAMBDA wrapping in 17 bits
  logic        pivot_take;
  logic [15:0] pivot_value;
  logic        rsqrt_valid;
  logic [16:0] rsqrt_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_take <= 1'b0;
      rsqrt_valid <= 1'b0;
    end else begin
      pivot_take <= pivot_hit;
      rsqrt_valid <= pivot_take;
    end
  end

  logic [15:0] lambda_seen;

  always_ff @(posedge result_gclk) begin
    lambda_seen <= lambda;
    pivot_value <= pivot_real;
  end

  // rsqrt_d is taken by the reciprocal square root only with rsqrt_valid
  logic pivot_gclk;

  bre_clock_gate u_pivot_gate (
    .clk(clk),
    .en(rst | pivot_take),
    .scan_en(scan_en),
    .gclk(pivot_gclk)
  );

  always_ff @(posedge pivot_gclk) begin
    rsqrt_d <= {pivot_value[15], pivot_value} + {1'b0, lambda_seen};
  end

  bre_rsqrt u_rsqrt (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rsqrt_valid),
    .in_d      (rsqrt_d),
    .out_valid (root_valid),
    .out_r     (root_value),
    .out_sat   (root_sat)
  );

  logic root_gclk;

  bre_clock_gate u_root_gate (
    .clk(clk),
    .en(root_valid),
    .scan_en(scan_en),
    .gclk(root_gclk)
  );

  always_ff @(posedge root_gclk) begin
    root[step] <= root_value[12:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_sat <= 1'b0;
    end else begin
      pivot_sat <= root_valid && root_sat;
    end
  end

  // The preparation works one subband at a time and moves on only after its last CHOL write, so the
  // subband taken in the cycle that forms pivot_sat and coef_sat is the one that saturated.
  always_ff @(posedge clk) begin
    sat_band <= subband;
  end

  // scale results for the scratch, registered once
  logic        scratch_write;
  logic [2:0]  scratch_row;
  logic [31:0] scratch_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= scratch_hit;
    end
  end

  always_ff @(posedge result_gclk) begin
    scratch_row <= scratch_column;
    scratch_word <= scratch_data;
  end

  // address registers: result writes go ahead of the generator, which never asks in those cycles
  logic        amat_ce;
  logic        amat_we;
  logic [7:0]  amat_addr;
  logic        chol_ce;
  logic        chol_we;
  logic [6:0]  chol_addr;
  logic        code_ce;
  logic        code_we;
  logic [6:0]  code_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      amat_ce <= 1'b0;
      chol_ce <= 1'b0;
      code_ce <= 1'b0;
      fetch_ce <= 1'b0;
    end else begin
      amat_ce <= scratch_write || gen_amat_ce;
      chol_ce <= chol_write || gen_chol_ce;
      code_ce <= gen_code_ce;
      fetch_ce <= gen_fetch;
    end
  end

  always_ff @(posedge clk) begin
    amat_we <= scratch_write || gen_amat_we;
    amat_addr <= scratch_write ? {2'b11, scratch_row, step} : gen_amat_addr;
    chol_we <= chol_write;
    chol_addr <= chol_write ? {subband, entry_count[5:1]} : gen_chol_addr;
    code_we <= gen_code_we;
    code_addr <= gen_code_addr;
    fetch_addr <= gen_fetch_addr;
  end

  // The write word is used only in the cycle after a write is set up: a result write, a table access in
  // G_IDLE or a factor write in G_SCALE. The gate opens for a superset of these, taken from the state.
  logic write_gclk;

  bre_clock_gate u_write_gate (
    .clk(clk),
    .en(rst | scratch_write | chol_write | (state == G_SCALE) | (state == G_IDLE && table_pending)),
    .scan_en(scan_en),
    .gclk(write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (scratch_write) begin
      write_data <= {32'd0, scratch_word};
    end else if (chol_write) begin
      write_data <= {entry_value, entry_low};
    end else begin
      write_data <= gen_wdata;
    end
  end

  // address stations, next to the macros
  logic        amat_station_ce;
  logic        amat_station_we;
  logic [7:0]  amat_station_addr;
  logic        chol_station_ce;
  logic        chol_station_we;
  logic [6:0]  chol_station_addr;
  logic        code_station_ce;
  logic        code_station_we;
  logic [6:0]  code_station_addr;
  logic [63:0] station_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      amat_station_ce <= 1'b0;
      chol_station_ce <= 1'b0;
      code_station_ce <= 1'b0;
    end else begin
      amat_station_ce <= amat_ce;
      chol_station_ce <= chol_ce;
      code_station_ce <= code_ce;
    end
  end

  always_ff @(posedge clk) begin
    amat_station_we <= amat_we;
    amat_station_addr <= amat_addr;
    chol_station_we <= chol_we;
    chol_station_addr <= chol_addr;
    code_station_we <= code_we;
    code_station_addr <= code_addr;
  end

  // the macros take the station's write word only with their write enable
  logic station_gclk;

  bre_clock_gate u_station_gate (
    .clk(clk),
    .en(rst | amat_we | chol_we | code_we),
    .scan_en(scan_en),
    .gclk(station_gclk)
  );

  always_ff @(posedge station_gclk) begin
    station_wdata <= write_data;
  end

  logic [63:0] amat_rdata;
  logic [63:0] chol_rdata;
  logic [63:0] code_rdata;

  bre_sram_256x64 u_amat (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (amat_station_ce),
    .we      (amat_station_we),
    .addr    (amat_station_addr),
    .wdata   (station_wdata),
    .rdata   (amat_rdata)
  );

  bre_sram_128x64 u_chol (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chol_station_ce),
    .we      (chol_station_we),
    .addr    (chol_station_addr),
    .wdata   (station_wdata),
    .rdata   (chol_rdata)
  );

  bre_sram_128x64 u_code (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (code_station_ce),
    .we      (code_station_we),
    .addr    (code_station_addr),
    .wdata   (station_wdata),
    .rdata   (code_rdata)
  );

  // slot pipe beside the fetch: address register, station, read station
  slot_t slot_address;
  slot_t slot_station;
  slot_t slot_read;

  always_ff @(posedge clk) begin
    slot_address <= slot_gen;
    slot_station <= slot_address;
    slot_read <= slot_station;
    if (rst) begin
      slot_address.op.valid <= 1'b0;
      slot_address.yload <= '0;
      slot_address.stage <= 1'b0;
      slot_address.table_access <= 1'b0;
      slot_station.op.valid <= 1'b0;
      slot_station.yload <= '0;
      slot_station.stage <= 1'b0;
      slot_station.table_access <= 1'b0;
      slot_read.op.valid <= 1'b0;
      slot_read.yload <= '0;
      slot_read.stage <= 1'b0;
      slot_read.table_access <= 1'b0;
    end
  end

  // table port answers when the macro output is valid
  assign tbl_ack = slot_read.table_access;
  assign tbl_rdata = slot_read.source == COEF_CODE ? code_rdata : amat_rdata;

  // read station: the coefficient of the op issued next cycle
  logic [31:0] coef_next;

  always_comb begin
    logic [63:0] word;
    case (slot_read.source)
      COEF_CHOL: word = chol_rdata;
      COEF_CODE: word = code_rdata;
      default: word = amat_rdata;
    endcase
    case (slot_read.source)
      COEF_AMAT, COEF_CHOL, COEF_CODE: coef_next = slot_read.half ? word[63:32] : word[31:0];
      COEF_ONE: coef_next = 32'd1024;
      COEF_ROOT: coef_next = {19'd0, root[slot_read.root]};
      default: coef_next = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    coef <= coef_next;
  end

  assign stage_data = coef;

  // op registers
  op_t          issue;
  coef_source_t issue_source;

  always_ff @(posedge clk) begin
    issue <= slot_read.op;
    issue_source <= slot_read.source;
    yload_ctx <= slot_read.yload_ctx;
    if (rst) begin
      issue.valid <= 1'b0;
      yload_en <= '0;
      stage_en <= '0;
    end else begin
      yload_en <= slot_read.yload;
      stage_en <= slot_read.stage ? SETTINGS'(1) << slot_read.stage_slot : '0;
    end
  end

  assign op_valid = issue.valid;
  assign op_ctx = issue.ctx;
  assign op_first = issue.first;
  assign op_init = issue.init;
  assign op_init_slot = issue.init_slot;
  assign op_conj = issue.conj;
  assign op_neg = issue.neg;
  assign op_src = issue.src;
  assign op_last = issue.last;
  assign op_wb = issue.wb;
  assign op_dest = issue.dest;
  assign op_shift = issue.shift;
  assign op_tag = issue.tag;

  // Fetch alignment: a coefficient or a y load is used exactly four cycles after its address register was
  // loaded, that is three cycles after the register shows it.
  logic amat_fetch;
  logic chol_fetch;
  logic code_fetch;
  logic coef_use;

  assign amat_fetch = amat_ce && !amat_we && !slot_address.table_access;
  assign chol_fetch = chol_ce && !chol_we;
  assign code_fetch = code_ce && !code_we && !slot_address.table_access;
  assign coef_use = op_valid || stage_en != '0;

  // Checks start three cycles after reset, so that $past never looks into a reset.
  logic settled;
  assign settled = !rst;

  a_amat_fetch: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && $past(amat_fetch, 3) |-> coef_use && issue_source == COEF_AMAT);
  a_amat_use: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && coef_use && issue_source == COEF_AMAT |-> $past(amat_fetch, 3));
  a_chol_fetch: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && $past(chol_fetch, 3) |-> op_valid && issue_source == COEF_CHOL);
  a_chol_use: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && op_valid && issue_source == COEF_CHOL |-> $past(chol_fetch, 3));
  a_code_fetch: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && $past(code_fetch, 3) |-> op_valid && issue_source == COEF_CODE);
  a_code_use: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && op_valid && issue_source == COEF_CODE |-> $past(code_fetch, 3));
  a_amat_station: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 1) && $past(amat_fetch) |-> amat_station_ce && !amat_station_we);
  a_chol_station: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 1) && $past(chol_fetch) |-> chol_station_ce && !chol_station_we);
  a_code_station: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 1) && $past(code_fetch) |-> code_station_ce && !code_station_we);
  a_yload_fetch: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && $past(fetch_ce, 3) |-> yload_en != '0);
  a_yload_use: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) && fetch_mode && yload_en != '0 |-> $past(fetch_ce, 3));

  // result writes never meet a generator access
  a_amat_port: assert property (@(posedge clk) disable iff (rst) !(scratch_write && gen_amat_ce));
  a_chol_port: assert property (@(posedge clk) disable iff (rst) !(chol_write && gen_chol_ce));
  a_lock_step: assert property (@(posedge clk) disable iff (rst)
    $past(settled, 3) && $past(settled, 2) && $past(settled, 1) |-> res_valid == {LANES{res_valid[0]}} && res_ctx == {LANES{res_ctx[0]}});
  a_root_range: assert property (@(posedge clk) disable iff (rst)
    root_valid |-> root_value <= 16'(RSQRT_SAT));

endmodule
