// ============================================================================
// ienc_rate_control.sv
// Macroblock sequencer, QP model and frame-size guard
// ============================================================================
module ienc_rate_control
  import ienc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame start and input progress
  input  frame_cfg_t  cfg,
  input  logic        frame_start,
  input  logic        mb_stored,
  input  logic        mb_dropped,
  output logic        drop_next,
  input  logic        frame_cut,
  input  logic        input_stalled,

  // complexity maps
  output logic        rc_frame_begin,
  input  logic        rc_flat,
  input  logic [29:0] rc_weight_sum,
  output logic        rc_row_free,
  output logic        rc_frame_end,
  output logic        rc_read,
  input  logic        rc_read_ready,
  output logic [6:0]  rc_region_x,
  output logic [6:0]  rc_region_y,
  input  logic        rc_code_valid,
  input  logic [7:0]  rc_code,

  // stage 1
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output mb_cmd_t     cmd,
  input  logic        s1_done,
  input  logic [12:0] s1_done_bits,
  output logic        slice_room,

  // stage 2
  output logic        slice_cut,

  // packer
  input  logic        pk_mb_done,
  input  logic [29:0] pk_frame_bits,

  // events
  output logic        flat_map_event,
  output logic        fallback_event
);

  // --------------------------------------------------------------------------
  // Model constants
  // --------------------------------------------------------------------------
  localparam int ACCUMULATOR_BITS = 47;

  localparam logic [31:0] IN_FLIGHT_BITS = 32'd7872;
  localparam logic [31:0] FALLBACK_BITS  = 32'd72;
  localparam logic [31:0] SLICE_BOUND    = 32'd116;
  localparam logic [31:0] TAIL_RESERVE   = 3 * IN_FLIGHT_BITS + SLICE_BOUND;

  // guard(0) = EXCESS + H + TAIL_RESERVE + F - S - B_IF
  localparam logic [31:0] GUARD_START    = TAIL_RESERVE + FALLBACK_BITS - SLICE_BOUND - IN_FLIGHT_BITS;

  // A pause cut needs A(n + 1) - S >= F, which is guard - E >= S + F - B_IF.
  localparam logic [31:0] CUT_ROOM       = SLICE_BOUND + FALLBACK_BITS - IN_FLIGHT_BITS;
  localparam logic [9:0]  CUT_CYCLES     = 10'd546;

  // slices a picture at level 5.2 and 60 frames a second
  localparam logic [10:0] MAX_SLICES     = 11'd1440;

  function automatic logic [16:0] quant_scale(input logic [2:0] remainder);
    case (remainder)
      3'd0:    return 17'd65536;
      3'd1:    return 17'd58386;
      3'd2:    return 17'd52016;
      3'd3:    return 17'd46341;
      3'd4:    return 17'd41285;
      default: return 17'd36781;
    endcase
  endfunction

  function automatic logic [4:0] ue_length(input logic [7:0] value);
    logic [8:0] code_number;
    logic [4:0] length;
    code_number = {1'b0, value} + 9'd1;
    length      = 5'd1;
    for (int bit_index = 1; bit_index < 9; bit_index++) begin
      if (code_number[bit_index]) begin
        length = 5'(2 * bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [14:0] code_weight(input logic [7:0] code);
    return 15'({1'b1, code[3:0]} << code[7:4]);
  endfunction

  // ==========================================================================
  // Frame constants from the settings
  // ==========================================================================
  logic [7:0]  last_column;
  logic [7:0]  last_row;
  logic [6:0]  sps_bits;
  logic [7:0]  qp_code_number;
  logic [8:0]  header_bits;
  logic [29:0] budget_bits;

  assign last_column = cfg.width_mbs - 8'd1;
  assign last_row    = cfg.height_mbs - 8'd1;
  assign budget_bits = {cfg.frame_words, 6'd0};

  // H of SPS, PPS and the first slice header
  assign sps_bits = 7'd30 + 7'(ue_length(last_column)) + 7'(ue_length(last_row));


  always_comb begin
    if (cfg.frame_qp > 6'd26) begin
      qp_code_number = {1'b0, cfg.frame_qp, 1'b0} - 8'd53;
    end else begin
      qp_code_number = {1'b0, 6'd26 - cfg.frame_qp, 1'b0};
    end
  end

  assign header_bits = {2'd0, sps_bits[6:3] + 4'd8, 3'd0} + 9'd122 + (cfg.idr_id ? 9'd3 : 9'd1)
                     + 9'(ue_length(qp_code_number));

  // ==========================================================================
  // Sequencer states
  // ==========================================================================
  typedef enum logic [5:0] {
    IDLE,
    GRID_LOAD,
    GRID_DIVIDE,
    GRID_ROUND,
    GRID_SCALE,
    POOL_BUDGET,
    POOL_HEADER,
    POOL_RESERVE,
    COUNT_LOAD,
    COUNT_MULTIPLY,
    COUNT_WEIGHT,
    EXCESS_START,
    GUARD_HEADER,
    GUARD_RESERVE,
    PRIOR_LOAD,
    PRIOR_MULTIPLY,
    PRIOR_SHIFT,
    PRIOR_STORE,
    MB_START,
    REPORT_WAIT,
    UPDATE_BITS,
    UPDATE_EXCESS,
    UPDATE_WEIGHT,
    UPDATE_SLICE,
    SCALE_LOAD,
    SCALE_MULTIPLY,
    SCALE_SHIFT,
    SCALE_ADD,
    TARGET_LOAD,
    TARGET_MULTIPLY,
    TARGET_ALIGN,
    TARGET_DIVIDE,
    TARGET_ADD,
    LOG_TARGET,
    LOAD_BITS,
    LOG_BITS,
    LOAD_SCALED,
    LOG_SCALED,
    SET_QP,
    GUARD,
    CUT,
    ISSUE
  } rc_state_t;

  rc_state_t state;

  // ==========================================================================
  // Model registers
  // ==========================================================================
  logic [ACCUMULATOR_BITS-1:0] accumulator;
  logic [29:0]      remainder;
  logic [30:0]      excess;
  logic [29:0]      weight_left;
  logic [27:0]      sum_bits;
  logic [ACCUMULATOR_BITS-1:0] sum_scaled;
  logic [30:0]      guard;
  logic [5:0]       step;
  logic [13:0]      log_sum;
  logic [5:0]       qp;
  logic             cmd_fallback;
  logic             cmd_no_input;
  logic [7:0]       code;
  logic             code_ready;

  // macroblock n - 1 (newer) and n - 2 (older)
  typedef struct packed {
    logic [7:0] code;
    logic [5:0] qp;
    logic       fallback;
    logic       grid_end;
  } mb_record_t;

  mb_record_t newer;
  mb_record_t older;
  logic       grid_start;

  // ==========================================================================
  // Stage 1 size report
  // ==========================================================================
  // Report n - 2 is taken in the first cycles after macroblock n - 1 is
  // issued, long before stage 1 can report n - 1.
  logic        report_valid;
  logic [12:0] report_bits;
  logic        report_take;
  logic        frame_open;

  assign frame_open = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (s1_done & frame_open) begin
      report_valid <= 1'b1;
    end else if (report_take | ~frame_open) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_done) begin
      report_bits <= s1_done_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_done & frame_open & report_valid & ~report_take));
    end
  end

  // ==========================================================================
  // Emitted positions E(k), in order
  // ==========================================================================
  // When macroblock n waits for its input, n - 3 to n - 1 can all have been
  // emitted, so three entries are held.
  logic [2:0][29:0] emitted;
  logic [1:0]  emitted_write;
  logic [1:0]  emitted_read;
  logic [1:0]  emitted_count;
  logic        emitted_take;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      emitted_write <= '0;
      emitted_read  <= '0;
      emitted_count <= '0;
    end else begin
      if (pk_mb_done) begin
        emitted_write <= (emitted_write == 2'd2) ? 2'd0 : emitted_write + 2'd1;
      end
      if (emitted_take) begin
        emitted_read <= (emitted_read == 2'd2) ? 2'd0 : emitted_read + 2'd1;
      end
      emitted_count <= emitted_count + {1'b0, pk_mb_done} - {1'b0, emitted_take};
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_emitted
    logic entry_clk;

    ienc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pk_mb_done & (emitted_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [29:0] position;

    always_ff @(posedge entry_clk) begin
      position <= pk_frame_bits;
    end

    assign emitted[entry] = position;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pk_mb_done & (emitted_count == 2'd3)));
    end
  end

  // ==========================================================================
  // Macroblock position and input
  // ==========================================================================
  logic [7:0] mb_x;
  logic [7:0] mb_y;
  logic [7:0] grid_row;
  logic [1:0] issued;
  logic [1:0] stored_ahead;
  logic       input_closed;
  logic       frame_first;
  logic       frame_last;
  logic       row_last;
  logic       grid_end;
  logic       has_input;
  logic       issue;

  assign frame_first = (mb_x == 8'd0) & (mb_y == 8'd0);
  assign row_last    = (mb_x == last_column);
  assign frame_last  = row_last & (mb_y == last_row);
  assign grid_end    = row_last & ((grid_row == cfg.slice_rows - 8'd1) | (mb_y == last_row));
  assign has_input   = (stored_ahead != 2'd0);
  assign issue       = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      stored_ahead <= '0;
      input_closed <= 1'b0;
    end else begin
      stored_ahead <= stored_ahead + {1'b0, mb_stored} - {1'b0, issue & ~cmd_no_input};
      if (frame_cut) begin
        input_closed <= 1'b1;
      end
    end
  end

  assign rc_region_x = mb_x[7:1];
  assign rc_region_y = mb_y[7:1];

  // ==========================================================================
  // Pause cut
  // ==========================================================================
  // Macroblock n ends its slice when n + 1 is not stored CUT_CYCLES after n,
  // so that the slice end completes its last word. A beat that the input
  // refuses holds the cut only while it is refused, because such a wait comes
  // from a busy stage 1, whose latency is bounded without a cut. The count
  // stays at CUT_CYCLES until the cut is asked or n + 1 is stored.
  logic [9:0] pause_cycles;
  logic       pause_stalled;
  logic       cut_newer;
  logic       cut_older;
  logic       cut_ready;
  logic       cut_fits;
  logic       cut_take;
  logic       cut_refuse;
  logic       drop_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || mb_stored || mb_dropped) begin
      pause_cycles  <= '0;
      pause_stalled <= 1'b0;
    end else begin
      if (pause_cycles != CUT_CYCLES) begin
        pause_cycles <= pause_cycles + 10'd1;
      end
      pause_stalled <= input_stalled;
    end
  end

  // n reported at 64 bits or more, not at a grid end, and E(n - 1) emitted,
  // so stage 2 is past n - 1. Without slice room no cut is asked, and n + 1
  // waits for its input.
  assign cut_ready = (pause_cycles == CUT_CYCLES) & ~pause_stalled & ~input_closed & ~has_input
                   & slice_room
                   & ~drop_pending & (issued != 2'd0) & ~cut_newer & ~newer.grid_end
                   & report_valid & (report_bits >= 13'(SLICE_END_BITS))
                   & ({1'b0, emitted_count} >= {1'b0, issued} - 3'd1);
  assign slice_cut = (state == CUT);

  // A cut refused by the guard issues n + 1 at once as a fallback without
  // input, so that its bits complete the last word of n. The guard would
  // code n + 1 as a fallback whatever its input. Its beats are then taken at
  // the port and dropped, and the next pause is counted from its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE || frame_cut || mb_dropped) begin
      drop_pending <= 1'b0;
    end else if (cut_refuse) begin
      drop_pending <= 1'b1;
    end
  end

  assign drop_next = cut_refuse;

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      cut_newer <= 1'b0;
      cut_older <= 1'b0;
    end else if (issue) begin
      cut_newer <= 1'b0;
      cut_older <= cut_newer;
    end else if (state == CUT) begin
      cut_newer <= 1'b1;
    end
  end

  // ==========================================================================
  // Slice count
  // ==========================================================================
  // Slice ends off the grid, early ends and pause cuts, use up the room that
  // the grid leaves under the level's slice limit. Stage 1 reports macroblock
  // n while newer still holds it, since n + 1 is issued no earlier.
  logic [10:0] slices_left;
  logic        early_end;

  assign early_end  = s1_done & (s1_done_bits < 13'(SLICE_END_BITS)) & ~newer.grid_end;
  assign slice_room = (slices_left != 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_left <= MAX_SLICES;
    end else if (state == GRID_SCALE) begin
      slices_left <= MAX_SLICES - {3'd0, accumulator[7:0]};
    end else if ((state == CUT) || early_end) begin
      slices_left <= slices_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(((state == CUT) | early_end) & ~slice_room));
      assert (!((state == CUT) & early_end));
    end
  end

  // ==========================================================================
  // Shared adder
  // ==========================================================================
  // Only SUM_SCALED is wider than 32 bits, and its upper part takes the carry
  // of its own update.
  typedef enum logic [3:0] {
    A_ZERO,
    A_ACCUMULATOR,
    A_PRODUCT,
    A_REMAINDER,
    A_BUDGET,
    A_EXCESS,
    A_WEIGHT_LEFT,
    A_SUM_BITS,
    A_SUM_SCALED,
    A_GUARD
  } a_select_t;

  typedef enum logic [3:0] {
    B_ZERO,
    B_CONSTANT,
    B_FACTOR,
    B_DIVISOR,
    B_REPORT,
    B_WEIGHT,
    B_ACCUMULATOR,
    B_HEADER,
    B_EMITTED
  } b_select_t;

  a_select_t   a_select;
  b_select_t   b_select;
  logic        b_negate;
  logic        carry_in;
  logic [31:0] a_operand;
  logic [31:0] b_value;
  logic [31:0] b_operand;
  logic [31:0] sum;
  logic        carry_out;
  logic [31:0] constant;
  logic [29:0]      factor;
  logic [29:0]      divisor;
  logic [7:0]       weight_code;
  logic [14:0]      weight;
  logic [29:0]      emitted_before;

  assign weight_code    = (state == TARGET_LOAD) ? code : older.code;
  assign weight         = code_weight(weight_code);
  assign emitted_before = (issued == 2'd3) ? emitted[emitted_read] : {21'd0, header_bits};

  always_comb begin
    case (a_select)
      A_ACCUMULATOR: a_operand = accumulator[31:0];
      A_PRODUCT:     a_operand = {2'd0, accumulator[ACCUMULATOR_BITS-1:17]};
      A_REMAINDER:   a_operand = {1'b0, remainder, accumulator[ACCUMULATOR_BITS-1]};
      A_BUDGET:      a_operand = {2'd0, budget_bits};
      A_EXCESS:      a_operand = {excess[30], excess};
      A_WEIGHT_LEFT: a_operand = {2'd0, weight_left};
      A_SUM_BITS:    a_operand = {4'd0, sum_bits};
      A_SUM_SCALED:  a_operand = sum_scaled[31:0];
      A_GUARD:       a_operand = {guard[30], guard};
      default:       a_operand = '0;
    endcase

    case (b_select)
      B_CONSTANT:    b_value = constant;
      B_FACTOR:      b_value = {2'd0, factor};
      B_DIVISOR:     b_value = {2'd0, divisor};
      B_REPORT:      b_value = {19'd0, report_bits};
      B_WEIGHT:      b_value = {17'd0, weight};
      B_ACCUMULATOR: b_value = accumulator[31:0];
      B_HEADER:      b_value = {23'd0, header_bits};
      B_EMITTED:     b_value = {2'd0, emitted_before};
      default:       b_value = '0;
    endcase
  end

  assign b_operand = b_negate ? ~b_value : b_value;
  assign {carry_out, sum} = {1'b0, a_operand} + {1'b0, b_operand} + {32'd0, carry_in};

  // A cut is taken in the guard state while the guard sum leaves its room.
  // A store in the same cycle wins over a refusal, because the stored bank
  // is that of n + 1.
  assign cut_fits   = $signed(sum) >= $signed(CUT_ROOM);
  assign cut_take   = (state == GUARD) & cut_ready & cut_fits;
  assign cut_refuse = (state == GUARD) & cut_ready & ~cut_fits & ~mb_stored;

  // ==========================================================================
  // Step decode
  // ==========================================================================
  logic       multiply;
  logic       divide;
  logic       normalize;
  logic       divide_fits;
  logic [5:0] qp_source;
  logic [2:0] qp_remainder;
  logic [3:0] qp_division;

  assign multiply    = (state == COUNT_MULTIPLY) | (state == PRIOR_MULTIPLY) | (state == PRIOR_SHIFT)
                     | (state == SCALE_MULTIPLY) | (state == SCALE_SHIFT) | (state == TARGET_MULTIPLY);
  assign divide      = (state == GRID_DIVIDE) | (state == TARGET_DIVIDE);
  assign normalize   = (state == TARGET_ALIGN) | (state == LOG_TARGET) | (state == LOG_BITS) | (state == LOG_SCALED);
  assign divide_fits = ~sum[31];

  // --------------------------------------------------------------------------
  // Normalize in six halving strides
  // --------------------------------------------------------------------------
  // Each stride shifts the accumulator left while its top bits are zero and
  // lowers step to match, so step ends at the position of the leading one,
  // as a bit-serial shift would leave it. The seventh cycle only takes the
  // logarithm. Step never passes zero, which covers a zero accumulator.
  logic [2:0] align_stage;
  logic [5:0] stride;
  logic       top_zero;
  logic       align_shift;
  logic       align_done;

  always_comb begin
    case (align_stage)
      3'd0:    {stride, top_zero} = {6'd32, accumulator[46:15] == '0};
      3'd1:    {stride, top_zero} = {6'd16, accumulator[46:31] == '0};
      3'd2:    {stride, top_zero} = {6'd8, accumulator[46:39] == '0};
      3'd3:    {stride, top_zero} = {6'd4, accumulator[46:43] == '0};
      3'd4:    {stride, top_zero} = {6'd2, accumulator[46:45] == '0};
      3'd5:    {stride, top_zero} = {6'd1, ~accumulator[46]};
      default: {stride, top_zero} = {6'd0, 1'b0};
    endcase
  end

  assign align_shift = normalize & top_zero & (step >= stride);
  assign align_done  = (align_stage == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n || !normalize) begin
      align_stage <= 3'd0;
    end else begin
      align_stage <= align_stage + 3'd1;
    end
  end

  // scale table index and shift of the frame QP or of macroblock n - 2
  assign qp_source = (state < MB_START) ? cfg.frame_qp : older.qp;

  always_comb begin
    qp_division  = 4'd0;
    qp_remainder = 3'(qp_source);
    for (int index = 1; index < 9; index++) begin
      if (qp_source >= 6'(6 * index)) begin
        qp_division  = 4'(index);
        qp_remainder = 3'(qp_source - 6'(6 * index));
      end
    end
  end

  always_comb begin
    a_select = A_ZERO;
    b_select = B_ZERO;
    b_negate = 1'b0;
    carry_in = 1'b0;
    constant = '0;
    factor   = '0;
    divisor  = {22'd0, cfg.slice_rows};
    if (multiply) begin
      a_select = A_PRODUCT;
      b_select = accumulator[0] ? B_FACTOR : B_ZERO;
    end
    if (divide) begin
      a_select = A_REMAINDER;
      b_select = B_DIVISOR;
      b_negate = 1'b1;
      carry_in = 1'b1;
    end
    case (state)
      COUNT_MULTIPLY:  factor = {22'd0, cfg.width_mbs};
      PRIOR_MULTIPLY:  factor = {5'd0, weight_left[29:5]};
      SCALE_MULTIPLY:  factor = {15'd0, weight};
      TARGET_MULTIPLY: factor = excess[30] ? 30'd0 : excess[29:0];
      TARGET_DIVIDE:   divisor = weight_left;
      default: begin
      end
    endcase
    case (state)
      GRID_ROUND: begin
        a_select = A_ACCUMULATOR;
        carry_in = (remainder != '0);
      end
      POOL_BUDGET: begin
        a_select = A_BUDGET;
        b_select = B_ACCUMULATOR;
        b_negate = 1'b1;
        carry_in = 1'b1;
      end
      POOL_HEADER: begin
        a_select = A_EXCESS;
        b_select = B_HEADER;
        b_negate = 1'b1;
        carry_in = 1'b1;
      end
      POOL_RESERVE: begin
        a_select = A_EXCESS;
        b_select = B_CONSTANT;
        b_negate = 1'b1;
        carry_in = 1'b1;
        constant = TAIL_RESERVE;
      end
      EXCESS_START: begin
        a_select = A_EXCESS;
        b_select = B_ACCUMULATOR;
        b_negate = 1'b1;
        carry_in = 1'b1;
      end
      GUARD_HEADER: begin
        a_select = A_EXCESS;
        b_select = B_HEADER;
      end
      GUARD_RESERVE: begin
        a_select = A_GUARD;
        b_select = B_CONSTANT;
        constant = GUARD_START;
      end
      UPDATE_BITS: begin
        a_select = A_SUM_BITS;
        b_select = B_REPORT;
      end
      UPDATE_EXCESS: begin
        a_select = A_EXCESS;
        b_select = B_REPORT;
        b_negate = 1'b1;
        carry_in = 1'b1;
      end
      UPDATE_WEIGHT: begin
        a_select = A_WEIGHT_LEFT;
        b_select = B_WEIGHT;
        b_negate = 1'b1;
        carry_in = 1'b1;
      end
      // EXCESS - (b - F) - S for an early slice end
      UPDATE_SLICE: begin
        a_select = A_EXCESS;
        b_select = B_CONSTANT;
        constant = FALLBACK_BITS;
        if (((report_bits < 13'(SLICE_END_BITS)) & ~older.grid_end) | cut_older) begin
          b_negate = 1'b1;
          carry_in = 1'b1;
          constant = SLICE_BOUND - FALLBACK_BITS;
        end
      end
      SCALE_ADD: begin
        a_select = A_SUM_SCALED;
        b_select = B_ACCUMULATOR;
      end
      TARGET_ADD: begin
        a_select = A_ACCUMULATOR;
        b_select = B_CONSTANT;
        constant = FALLBACK_BITS;
      end
      LOAD_BITS: begin
        a_select = A_SUM_BITS;
      end
      GUARD: begin
        a_select = A_GUARD;
        b_select = B_EMITTED;
        b_negate = 1'b1;
        carry_in = 1'b1;
      end
      CUT: begin
        a_select = A_GUARD;
        b_select = B_CONSTANT;
        b_negate = 1'b1;
        carry_in = 1'b1;
        constant = SLICE_BOUND;
      end
      ISSUE: begin
        // guard(n + 1) = guard(n) + F + S (grid start at n - 1) + b(n - 2) - b(n),
        // and S back for a pause cut after n - 2
        a_select = A_GUARD;
        b_select = B_CONSTANT;
        constant = FALLBACK_BITS;
        if (grid_start) begin
          constant = constant + SLICE_BOUND;
        end
        if (cut_older) begin
          constant = constant + SLICE_BOUND;
        end
        if (issued >= 2'd2) begin
          constant = constant + (older.fallback ? FALLBACK_BITS : IN_FLIGHT_BITS);
        end
        constant = constant - (cmd_fallback ? FALLBACK_BITS : IN_FLIGHT_BITS);
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Logarithm and QP
  // ==========================================================================
  logic [11:0]        log_value;
  logic signed [13:0] log_next;
  logic signed [16:0] qp_scaled;
  logic signed [10:0] qp_raw;

  assign log_value = {step, accumulator[ACCUMULATOR_BITS-2 -: 6]};
  assign log_next  = (state == LOG_BITS) ? log_sum + 14'(log_value) : log_sum - 14'(log_value);
  assign qp_scaled = (17'(signed'(log_sum)) <<< 2) + (17'(signed'(log_sum)) <<< 1) + 17'sd32;
  assign qp_raw    = 11'(qp_scaled >>> 6);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic guard_low;

  assign guard_low    = sum[31];
  assign report_take  = (state == REPORT_WAIT) & report_valid;
  assign emitted_take = issue & (issued == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      rc_frame_begin <= 1'b0;
      rc_row_free    <= 1'b0;
      rc_frame_end   <= 1'b0;
      cmd_valid      <= 1'b0;
      flat_map_event <= 1'b0;
      fallback_event <= 1'b0;
    end else begin
      rc_frame_begin <= 1'b0;
      rc_row_free    <= 1'b0;
      rc_frame_end   <= 1'b0;
      flat_map_event <= 1'b0;
      fallback_event <= 1'b0;

      case (state)
        IDLE: begin
          if (frame_start) begin
            state          <= GRID_LOAD;
            rc_frame_begin <= 1'b1;
          end
        end

        // G = ceil(HEIGHT_MBS / SLICE_ROWS), then 116 G
        GRID_LOAD:       state <= GRID_DIVIDE;
        GRID_DIVIDE:     state <= (step == 6'd0) ? GRID_ROUND : GRID_DIVIDE;
        GRID_ROUND:      state <= GRID_SCALE;
        GRID_SCALE:      state <= POOL_BUDGET;

        // POOL = B - 116 G - H - 3 B_IF - 116
        POOL_BUDGET:     state <= POOL_HEADER;
        POOL_HEADER:     state <= POOL_RESERVE;
        POOL_RESERVE:    state <= COUNT_LOAD;

        // N, the flat weight 16 N and the fallbacks 72 N
        COUNT_LOAD:      state <= COUNT_MULTIPLY;
        COUNT_MULTIPLY:  state <= (step == 6'd0) ? COUNT_WEIGHT : COUNT_MULTIPLY;
        COUNT_WEIGHT:    state <= EXCESS_START;

        // EXCESS, then guard(0) = EXCESS + H + 2 B_IF + F
        EXCESS_START:    state <= GUARD_HEADER;
        GUARD_HEADER:    state <= GUARD_RESERVE;
        GUARD_RESERVE:   state <= PRIOR_LOAD;

        // SUM_SCALED = max(SCALE(W >> 5, FRAME_QP), 1)
        PRIOR_LOAD:      state <= PRIOR_MULTIPLY;
        PRIOR_MULTIPLY: begin
          if (step == 6'd0) begin
            state <= (qp_division == 4'd0) ? PRIOR_STORE : PRIOR_SHIFT;
          end
        end
        PRIOR_SHIFT:     state <= (step == 6'd0) ? PRIOR_STORE : PRIOR_SHIFT;
        PRIOR_STORE: begin
          state          <= MB_START;
          flat_map_event <= rc_flat & cfg.rc_enable;
        end

        // model update for macroblock n - 2
        MB_START:        state <= (issued >= 2'd2) ? REPORT_WAIT : TARGET_LOAD;
        REPORT_WAIT: begin
          if (report_valid) begin
            state <= cfg.rc_enable ? UPDATE_BITS : TARGET_LOAD;
          end
        end
        UPDATE_BITS:     state <= UPDATE_EXCESS;
        UPDATE_EXCESS:   state <= UPDATE_WEIGHT;
        UPDATE_WEIGHT:   state <= UPDATE_SLICE;
        UPDATE_SLICE:    state <= older.fallback ? TARGET_LOAD : SCALE_LOAD;
        SCALE_LOAD:      state <= SCALE_MULTIPLY;
        SCALE_MULTIPLY: begin
          if (step == 6'd0) begin
            state <= (qp_division == 4'd0) ? SCALE_ADD : SCALE_SHIFT;
          end
        end
        SCALE_SHIFT:     state <= (step == 6'd0) ? SCALE_ADD : SCALE_SHIFT;
        SCALE_ADD:       state <= TARGET_LOAD;

        // QP of macroblock n
        TARGET_LOAD: begin
          if (!cfg.rc_enable) begin
            state <= SET_QP;
          end else if (code_ready) begin
            state <= TARGET_MULTIPLY;
          end
        end
        TARGET_MULTIPLY: state <= (step == 6'd0) ? TARGET_ALIGN : TARGET_MULTIPLY;

        // The product's leading zeros are shifted out first, so the divide
        // takes one step for each significant dividend bit.
        TARGET_ALIGN:    state <= align_done ? TARGET_DIVIDE : TARGET_ALIGN;
        TARGET_DIVIDE:   state <= (step == 6'd0) ? TARGET_ADD : TARGET_DIVIDE;
        TARGET_ADD:      state <= LOG_TARGET;
        LOG_TARGET:      state <= align_done ? LOAD_BITS : LOG_TARGET;
        LOAD_BITS:       state <= LOG_BITS;
        LOG_BITS:        state <= align_done ? LOAD_SCALED : LOG_BITS;
        LOAD_SCALED:     state <= LOG_SCALED;
        LOG_SCALED:      state <= align_done ? SET_QP : LOG_SCALED;
        SET_QP:          state <= GUARD;

        // guard of macroblock n, once E(n - 3) and the input are in
        GUARD: begin
          if (((issued != 2'd3) | (emitted_count != 2'd0)) & (has_input | input_closed)) begin
            state          <= ISSUE;
            cmd_valid      <= 1'b1;
            fallback_event <= guard_low & has_input;
          end else if (cut_refuse) begin
            state          <= ISSUE;
            cmd_valid      <= 1'b1;
            fallback_event <= 1'b1;
          end else if (cut_take) begin
            state <= CUT;
          end
        end

        CUT:             state <= GUARD;

        ISSUE: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            if (row_last & (mb_y[0] | (mb_y == last_row))) begin
              rc_row_free <= 1'b1;
            end
            if (frame_last) begin
              state        <= IDLE;
              rc_frame_end <= 1'b1;
            end else begin
              state <= MB_START;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Map read for the QP
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_read    <= 1'b0;
      code_ready <= 1'b0;
    end else if (state == MB_START) begin
      rc_read    <= cfg.rc_enable & ~rc_flat;
      code_ready <= ~cfg.rc_enable | rc_flat;
    end else begin
      if (rc_read & rc_read_ready) begin
        rc_read <= 1'b0;
      end
      if (rc_code_valid) begin
        code_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MB_START) begin
      code <= '0;
    end else if (rc_code_valid) begin
      code <= rc_code;
    end
  end

  // The map's W covers exactly the frame's macroblocks, so WEIGHT_LEFT still
  // holds the weights of macroblocks n - 1 and n when QP(n) divides by it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((state == TARGET_LOAD) & cfg.rc_enable & code_ready) || (weight_left >= 30'(weight)));
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================
  always_ff @(posedge clk) begin
    case (state)
      GRID_LOAD:                  step <= 6'd7;
      POOL_RESERVE, PRIOR_LOAD,
      SCALE_LOAD, TARGET_LOAD:    step <= 6'd16;
      TARGET_MULTIPLY:            step <= (step == 6'd0) ? 6'(ACCUMULATOR_BITS - 1) : step - 6'd1;
      PRIOR_MULTIPLY,
      SCALE_MULTIPLY:             step <= (step == 6'd0) ? 6'(qp_division - 4'd1) : step - 6'd1;
      TARGET_ADD, LOAD_BITS,
      LOAD_SCALED:                step <= 6'(ACCUMULATOR_BITS - 1);
      default: begin
        if (multiply | divide) begin
          step <= step - 6'd1;
        end else if (align_shift) begin
          step <= step - stride;
        end
      end
    endcase

    case (state)
      SET_QP: begin
        if (!cfg.rc_enable) begin
          qp <= cfg.frame_qp;
        end else if (qp_raw < $signed({5'd0, cfg.qp_min})) begin
          qp <= cfg.qp_min;
        end else if (qp_raw > $signed({5'd0, cfg.qp_max})) begin
          qp <= cfg.qp_max;
        end else begin
          qp <= qp_raw[5:0];
        end
      end
      GUARD: begin
        cmd_fallback <= guard_low | ~has_input;
        cmd_no_input <= ~has_input;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Gated model registers
  // --------------------------------------------------------------------------
  logic       accumulator_load;
  logic       remainder_load;
  logic       excess_load;
  logic       guard_load;
  logic       weight_load;
  logic       bits_load;
  logic       scaled_load;
  logic       log_load;
  logic       record_load;
  logic [8:0] register_clk;

  assign accumulator_load = multiply | divide | align_shift
                          | (state == GRID_LOAD) | (state == GRID_ROUND) | (state == GRID_SCALE)
                          | (state == COUNT_LOAD) | (state == COUNT_WEIGHT)
                          | (state == PRIOR_LOAD) | (state == SCALE_LOAD) | (state == TARGET_LOAD)
                          | (state == TARGET_ADD) | (state == LOAD_BITS) | (state == LOAD_SCALED);
  assign remainder_load   = divide | (state == GRID_LOAD) | (state == TARGET_LOAD);
  assign excess_load      = (state == POOL_BUDGET) | (state == POOL_HEADER) | (state == POOL_RESERVE)
                          | (state == EXCESS_START) | (state == UPDATE_EXCESS) | (state == UPDATE_SLICE);
  assign guard_load       = (state == GUARD_HEADER) | (state == GUARD_RESERVE) | (state == CUT) | issue;
  assign weight_load      = (state == COUNT_WEIGHT) | (state == UPDATE_WEIGHT);
  assign bits_load        = (state == COUNT_LOAD) | ((state == UPDATE_BITS) & ~older.fallback);
  assign scaled_load      = (state == PRIOR_STORE) | (state == SCALE_ADD);
  assign log_load         = (state == TARGET_LOAD) | ((state != TARGET_ALIGN) & normalize & align_done);
  assign record_load      = issue | (state == IDLE);

  for (genvar index = 0; index < 9; index++) begin : g_register_gate
    logic enable;

    always_comb begin
      case (index)
        0:       enable = accumulator_load;
        1:       enable = remainder_load;
        2:       enable = excess_load;
        3:       enable = guard_load;
        4:       enable = weight_load;
        5:       enable = bits_load;
        6:       enable = scaled_load;
        7:       enable = log_load;
        default: enable = record_load;
      endcase
    end

    ienc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  // 116 G and 72 N as shift-adds; G fits 8 bits and N 16 bits
  logic [14:0] grid_bits;
  logic [21:0] fallback_bits;

  assign grid_bits     = {accumulator[7:0], 7'd0} - {3'd0, accumulator[7:0], 4'd0} + {5'd0, accumulator[7:0], 2'd0};
  assign fallback_bits = {accumulator[15:0], 6'd0} + {3'd0, accumulator[15:0], 3'd0};

  // shift-add multiply, restoring divide and normalize share the accumulator
  always_ff @(posedge register_clk[0]) begin
    if (multiply) begin
      accumulator <= {sum[30:0], accumulator[16:1]};
    end else if (divide) begin
      accumulator <= {accumulator[ACCUMULATOR_BITS-2:0], divide_fits};
    end else if (normalize) begin
      accumulator <= accumulator << stride;
    end else begin
      case (state)
        GRID_LOAD:               accumulator <= {cfg.height_mbs, 39'd0};
        GRID_SCALE:              accumulator <= 47'(grid_bits);
        COUNT_WEIGHT:            accumulator <= 47'(fallback_bits);
        COUNT_LOAD:              accumulator <= {39'd0, cfg.height_mbs};
        PRIOR_LOAD, SCALE_LOAD:  accumulator <= {30'd0, quant_scale(qp_remainder)};
        TARGET_LOAD:             accumulator <= {32'd0, weight};
        LOAD_SCALED:             accumulator <= sum_scaled;
        default:                 accumulator <= {15'd0, sum};
      endcase
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (divide) begin
      remainder <= divide_fits ? sum[29:0] : {remainder[28:0], accumulator[ACCUMULATOR_BITS-1]};
    end else begin
      remainder <= '0;
    end
  end

  always_ff @(posedge register_clk[2]) begin
    excess <= sum[30:0];
  end

  always_ff @(posedge register_clk[3]) begin
    guard <= sum[30:0];
  end

  always_ff @(posedge register_clk[4]) begin
    if (state == COUNT_WEIGHT) begin
      weight_left <= (rc_flat | ~cfg.rc_enable) ? {accumulator[25:0], 4'd0} : rc_weight_sum;
    end else begin
      weight_left <= sum[29:0];
    end
  end

  always_ff @(posedge register_clk[5]) begin
    if (state == COUNT_LOAD) begin
      sum_bits <= ($signed(excess) < 31'sd32) ? 28'd1 : {3'd0, excess[29:5]};
    end else begin
      sum_bits <= sum[27:0];
    end
  end

  always_ff @(posedge register_clk[6]) begin
    if (state == PRIOR_STORE) begin
      sum_scaled <= {accumulator[ACCUMULATOR_BITS-1:1], accumulator[0] | (accumulator == '0)};
    end else begin
      sum_scaled <= {sum_scaled[ACCUMULATOR_BITS-1:32] + 15'(carry_out), sum};
    end
  end

  always_ff @(posedge register_clk[7]) begin
    if (state == TARGET_LOAD) begin
      log_sum <= 14'd1280 + {4'd0, code, 2'd0};
    end else begin
      log_sum <= log_next;
    end
  end

  always_ff @(posedge register_clk[8]) begin
    if (state == IDLE) begin
      grid_start <= 1'b0;
    end else begin
      older          <= newer;
      newer.code     <= code;
      newer.qp       <= qp;
      newer.fallback <= cmd_fallback;
      newer.grid_end <= grid_end;
      grid_start     <= (mb_x == 8'd0) & (grid_row == 8'd0) & ~frame_first;
    end
  end

  // ==========================================================================
  // Position counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      mb_x     <= '0;
      mb_y     <= '0;
      grid_row <= '0;
      issued   <= '0;
    end else if (issue) begin
      if (issued != 2'd3) begin
        issued <= issued + 2'd1;
      end
      if (row_last) begin
        mb_x     <= '0;
        mb_y     <= mb_y + 8'd1;
        grid_row <= (grid_row == cfg.slice_rows - 8'd1) ? 8'd0 : grid_row + 8'd1;
      end else begin
        mb_x <= mb_x + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Command
  // ==========================================================================
  always_comb begin
    cmd             = '0;
    cmd.mb_x        = mb_x;
    cmd.mb_y        = mb_y;
    cmd.qp          = qp;
    cmd.fallback    = cmd_fallback;
    cmd.no_input    = cmd_no_input;
    cmd.frame_first = frame_first;
    cmd.frame_last  = frame_last;
    cmd.slice_start = cut_newer;
  end

endmodule
