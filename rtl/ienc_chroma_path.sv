// ============================================================================
// ienc_chroma_path.sv
// Chroma mode decision, residual coding and edge reconstruction
// ============================================================================
module ienc_chroma_path
  import ienc_s1_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // macroblock set-up
  input  logic              mb_start,
  input  logic [5:0]        qp,
  input  logic [8:0]        lambda,
  input  logic              fallback,
  input  logic              no_input,
  input  logic              left_available,
  input  logic              top_available,
  input  logic              top_left_available,
  input  logic [159:0]      top_row,
  input  logic [19:0]       top_left_sample,
  input  logic [19:0]       top_total_coeff,

  // input bank reads
  output logic              rd_request,
  output logic [6:0]        rd_address,
  input  logic              rd_grant,
  input  logic [63:0]       rd_data,

  // I_PCM samples replace the edges
  input  logic              pcm_write,
  input  logic [6:0]        pcm_address,
  input  logic [63:0]       pcm_data,

  // coefficient bank words
  output logic              wr_valid,
  output logic [6:0]        wr_address,
  output logic [63:0]       wr_data,

  // residual size count
  output logic              count_valid,
  input  logic              count_ready,
  output logic              count_dc,
  output logic signed [5:0] count_nc,
  output logic [255:0]      count_levels,

  // macroblock result
  output logic              busy,
  output logic [1:0]        chroma_mode,
  output logic [1:0]        chroma_cbp,
  output logic [19:0]       bottom_total_coeff,
  output logic [159:0]      bottom_row
);

  // ==========================================================================
  // Macroblock constants
  // ==========================================================================
  logic [5:0]  ac_qp;
  logic [5:0]  dc_qp;
  logic        steps_pending;
  logic [3:0]  ac_div6;
  logic [2:0]  ac_mod6;
  logic [3:0]  dc_div6;
  logic [2:0]  dc_mod6;
  logic [13:0] dc_scale;
  logic [4:0]  dc_weight;
  logic [13:0] mf_class [3];
  logic [4:0]  v_class  [3];
  logic [3:0]  ac_shift;
  logic [3:0]  dc_shift;
  logic [25:0] ac_rounding;
  logic [25:0] dc_rounding;
  logic        tables_pending;
  logic [11:0] cost_weight [4];
  logic        mb_fallback;
  logic        mb_no_input;
  logic        mb_left;
  logic        mb_top;
  logic        mb_top_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_pending <= 1'b0;
    end else begin
      steps_pending <= mb_start;
    end
  end

  // Costs are compared at twice their value, with weights of 2, 6, 6 and 10
  // times lambda.
  always_ff @(posedge clk) begin
    if (mb_start) begin
      ac_qp          <= 6'(chroma_qp(qp) + 6'd12);
      dc_qp          <= 6'(chroma_qp(qp) + 6'd15);
      cost_weight[0] <= 12'({lambda, 1'b0});
      cost_weight[1] <= 12'({lambda, 2'b00}) + 12'({lambda, 1'b0});
      cost_weight[2] <= 12'({lambda, 2'b00}) + 12'({lambda, 1'b0});
      cost_weight[3] <= 12'({lambda, 3'b000}) + 12'({lambda, 1'b0});
      mb_fallback    <= fallback;
      mb_no_input    <= no_input;
      mb_left        <= left_available;
      mb_top         <= top_available;
      mb_top_left    <= top_left_available;
    end
    if (steps_pending) begin
      ac_div6 <= div6(ac_qp);
      ac_mod6 <= mod6(ac_qp);
      dc_div6 <= div6(dc_qp);
      dc_mod6 <= mod6(dc_qp);
    end
    if (tables_pending) begin
      dc_scale  <= mf4(dc_mod6, 2'd0);
      dc_weight <= v4(dc_mod6, 2'd0);
    end
  end

  // Every product is cut at bit 17, the smallest qbits, and the shifts
  // below take the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_pending <= 1'b0;
    end else begin
      tables_pending <= steps_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (tables_pending) begin
      for (int c = 0; c < 3; c++) begin
        mf_class[c] <= mf4(ac_mod6, 2'(c));
        v_class[c]  <= v4(ac_mod6, 2'(c));
      end
      ac_shift    <= ac_div6 - 4'd2;
      dc_shift    <= dc_div6 - 4'd1;
      ac_rounding <= third_of_power(5'd15 + 5'(ac_div6));
      dc_rounding <= third_of_power(5'd16 + 5'(dc_div6));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    SCORE,
    CHOOSE,
    CODE
  } chroma_state_t;

  chroma_state_t state;
  logic          score_done;
  logic          choose_done;
  logic          code_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (mb_start) begin
            state <= fallback ? CODE : SCORE;
          end
        end
        SCORE: begin
          if (score_done) begin
            state <= CHOOSE;
          end
        end
        CHOOSE: begin
          if (choose_done) begin
            state <= CODE;
          end
        end
        default: begin
          if (code_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | wr_valid;

  // ==========================================================================
  // Neighbours
  // ==========================================================================
  // A right edge sample overwrites its left neighbour only after the last
  // prediction that reads it.
  logic [9:0]            right_column [2][16];
  logic [9:0]            bottom       [2][8];
  logic [1:0][15:0][9:0] neighbour_left;
  logic [1:0][7:0][9:0]  neighbour_top;
  logic [1:0][9:0]       neighbour_corner;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        neighbour_left[c][i] = right_column[c][i];
      end
      for (int i = 0; i < 8; i++) begin
        neighbour_top[c][i] = top_row[80 * c + 10 * i +: 10];
        bottom_row[80 * c + 10 * i +: 10] = bottom[c][i];
      end
      neighbour_corner[c] = top_left_sample[10 * c +: 10];
    end
  end

  // ==========================================================================
  // Sample fetch
  // ==========================================================================
  // one block of rows, refilled as rows are released
  logic [3:0][9:0] word      [4];
  logic [3:0]      word_full;
  logic [3:0]      word_pending;
  logic            fetch_pass;
  logic [3:0]      fetch_block;
  logic [1:0]      fetch_row;
  logic            fetch_done;
  logic            fetch_want;
  logic            fetch_granted;
  logic [1:0]      return_valid;
  logic [1:0]      return_row [2];
  logic            lane_release;
  logic [1:0]      release_row;

  assign fetch_want    = (state != IDLE) & ~fetch_done & ~word_full[fetch_row] & ~word_pending[fetch_row];
  // no reads for a fallback macroblock
  assign rd_request    = fetch_want & ~mb_no_input & ~mb_fallback;
  assign rd_address    = {1'b1, fetch_block[3], fetch_block[2:1], fetch_row, fetch_block[0]};
  assign fetch_granted = fetch_want & (rd_grant | mb_no_input | mb_fallback);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], fetch_granted};
    end
  end

  always_ff @(posedge clk) begin
    return_row[0] <= fetch_row;
    return_row[1] <= return_row[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      fetch_pass   <= fallback;
      fetch_block  <= '0;
      fetch_row    <= '0;
      fetch_done   <= 1'b0;
      word_full    <= '0;
      word_pending <= '0;
    end else begin
      if (fetch_granted) begin
        word_pending[fetch_row] <= 1'b1;
        fetch_row               <= fetch_row + 2'd1;
        if (fetch_row == 2'd3) begin
          fetch_block <= fetch_block + 4'd1;
          if (fetch_block == 4'd15) begin
            fetch_pass <= 1'b1;
            fetch_done <= fetch_pass;
          end
        end
      end
      if (return_valid[1]) begin
        word_full[return_row[1]]    <= 1'b1;
        word_pending[return_row[1]] <= 1'b0;
      end
      if (lane_release) begin
        word_full[release_row] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[1]) begin
      for (int i = 0; i < 4; i++) begin
        word[return_row[1]][i] <= (mb_no_input | mb_fallback) ? 10'd512 : rd_data[16 * i +: 10];
      end
    end
  end

  // ==========================================================================
  // Lane steps
  // ==========================================================================
  // step kinds
  localparam logic [2:0] KIND_SAMPLE     = 3'd0;
  localparam logic [2:0] KIND_PLANE      = 3'd1;
  localparam logic [2:0] KIND_RESIDUAL   = 3'd2;
  localparam logic [2:0] KIND_FLUSH      = 3'd3;
  localparam logic [2:0] KIND_DC_FORWARD = 3'd4;
  localparam logic [2:0] KIND_DC_INVERSE = 3'd5;

  logic        lane_pass;
  logic [3:0]  lane_block;
  logic [1:0]  lane_row;
  logic        lane_plane;
  logic        lane_flush;
  logic        lane_done;
  logic        lane_gap;
  logic        lane_step;
  logic [2:0]  lane_kind;
  logic        lane_ready;
  logic        code_go;
  logic [1:0]  plane_ready;
  logic        unload_ready;

  always_comb begin
    if (lane_flush) begin
      lane_kind = KIND_FLUSH;
    end else if (lane_pass) begin
      lane_kind = KIND_RESIDUAL;
    end else begin
      lane_kind = lane_plane ? KIND_PLANE : KIND_SAMPLE;
    end

    case (lane_kind)
      KIND_SAMPLE:   lane_ready = word_full[lane_row];
      KIND_PLANE:    lane_ready = plane_ready[lane_block[3]];
      KIND_RESIDUAL: lane_ready = word_full[lane_row];
      default:       lane_ready = 1'b1;
    endcase
  end

  // CODE steps every second cycle, which is the rate of the two quantizer
  // lanes.
  assign lane_step = ~lane_done & lane_ready & ((state == SCORE) | ((state == CODE) & code_go & ~lane_gap))
                   & (~lane_pass | (lane_row != 2'd0) | ((lane_block == 4'd0) & ~lane_flush) | unload_ready);

  assign lane_release = lane_step & ((lane_kind == KIND_PLANE) | (lane_kind == KIND_RESIDUAL));
  assign release_row  = lane_row;

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      lane_pass  <= fallback;
      lane_block <= '0;
      lane_row   <= '0;
      lane_plane <= 1'b0;
      lane_flush <= 1'b0;
      lane_done  <= 1'b0;
      lane_gap   <= 1'b0;
    end else begin
      lane_gap <= lane_step & lane_pass;
      if (state == CHOOSE) begin
        lane_pass <= 1'b1;
        lane_done <= 1'b0;
      end else if (lane_step) begin
        lane_row <= lane_row + 2'd1;
        if (lane_row == 2'd3) begin
          if (lane_flush) begin
            lane_flush <= 1'b0;
            lane_done  <= 1'b1;
          end else if (lane_pass || lane_plane) begin
            lane_plane <= 1'b0;
            lane_block <= lane_block + 4'd1;
            lane_flush <= lane_block == 4'd15;
          end else begin
            lane_plane <= 1'b1;
          end
        end
      end
    end
  end

  // step tags down the lane
  localparam int STEP_STAGES = 5;

  logic            step_valid [STEP_STAGES];
  logic [2:0]      step_kind  [STEP_STAGES];
  logic [3:0]      step_block [STEP_STAGES];
  logic [1:0]      step_row   [STEP_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s < STEP_STAGES; s++) begin
        step_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < STEP_STAGES; s++) begin
        step_valid[s] <= step_valid[s - 1];
      end
    end
  end

  always_comb begin
    step_valid[0] = lane_step;
    step_kind[0]  = lane_kind;
    step_block[0] = lane_block;
    step_row[0]   = lane_row;
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < STEP_STAGES; s++) begin
      step_kind[s]  <= step_kind[s - 1];
      step_block[s] <= step_block[s - 1];
      step_row[s]   <= step_row[s - 1];
    end
  end

  // ==========================================================================
  // Prediction
  // ==========================================================================
  logic [3:0][9:0]    predicted;
  logic               term_valid;
  logic               term_component;
  logic [2:0]         term_block;
  logic [1:0]         term_index;
  logic signed [12:0] term_left;
  logic signed [12:0] term_top;
  logic [9:0]         term_dc;

  ienc_pred_chroma u_pred (
    .clk            (clk),
    .rst_n          (rst_n),
    .left           (neighbour_left),
    .top            (neighbour_top),
    .top_left       (neighbour_corner),
    .left_available (mb_left),
    .top_available  (mb_top),
    .setup          (steps_pending),
    .plane_ready    (plane_ready),
    .row_valid      (lane_step & (lane_kind == KIND_PLANE || lane_kind == KIND_RESIDUAL)),
    .row_mode       (lane_pass ? chroma_mode : 2'd3),
    .row_component  (lane_block[3]),
    .row_block      (lane_block[2:0]),
    .row_index      (lane_row),
    .predicted      (predicted),
    .term_valid     (term_valid),
    .term_component (term_component),
    .term_block     (term_block),
    .term_index     (term_index),
    .term_left      (term_left),
    .term_top       (term_top),
    .term_dc        (term_dc)
  );

  // ==========================================================================
  // Residual and row transform
  // ==========================================================================
  logic signed [11:0] row_pair [4];
  logic signed [13:0] row_out  [4];
  logic               core_row;

  // The row is read from the sample words again here, three cycles after its
  // step. A released row can be refilled at the end of this cycle at the
  // earliest, because the bank answers two cycles after the grant.
  always_ff @(posedge clk) begin
    logic signed [11:0] w [4];
    logic signed [11:0] p [4];
    for (int i = 0; i < 4; i++) begin
      w[i] = 12'(word[step_row[3]][i]);
      p[i] = (step_kind[3] == KIND_SAMPLE) ? 12'sd0 : 12'(predicted[i]);
    end
    row_pair[0] <= w[0] + w[3] - p[0] - p[3];
    row_pair[1] <= w[1] + w[2] - p[1] - p[2];
    row_pair[2] <= w[0] - w[3] - p[0] + p[3];
    row_pair[3] <= w[1] - w[2] - p[1] + p[2];
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 3; s++) begin
      if (rst_n && return_valid[1] && step_valid[s] && step_kind[s] != KIND_FLUSH) begin
        assert (step_row[s] != return_row[1]);
      end
    end
  end

  assign core_row = step_kind[4] == KIND_RESIDUAL;

  always_comb begin
    row_out[0] = 14'(row_pair[0]) + 14'(row_pair[1]);
    row_out[2] = 14'(row_pair[0]) - 14'(row_pair[1]);
    row_out[1] = (core_row ? 14'(row_pair[2]) <<< 1 : 14'(row_pair[2])) + 14'(row_pair[3]);
    row_out[3] = 14'(row_pair[2]) - (core_row ? 14'(row_pair[3]) <<< 1 : 14'(row_pair[3]));
  end

  // ==========================================================================
  // Transposer
  // ==========================================================================
  // Blocks alternate between shifting down and shifting left, so that each
  // block's columns leave while the next block's rows enter.
  logic signed [13:0] grid [4][4];
  logic               shift_left;
  logic [1:0]         shift_count;
  logic               held_valid;
  logic [2:0]         held_kind;
  logic [3:0]         held_block;
  logic               shift;
  logic               unload;

  assign shift  = step_valid[4];
  assign unload = shift & held_valid;

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (shift_left) begin
            grid[r][c] <= (c == 3) ? row_out[3 - r] : grid[r][c + 1];
          end else begin
            grid[r][c] <= (r == 0) ? row_out[c] : grid[r - 1][c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      shift_left  <= 1'b0;
      shift_count <= '0;
      held_valid  <= 1'b0;
    end else if (shift) begin
      shift_count <= shift_count + 2'd1;
      if (shift_count == 2'd3) begin
        shift_left <= ~shift_left;
        held_valid <= step_kind[4] != KIND_FLUSH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift && shift_count == 2'd3) begin
      held_kind  <= step_kind[4];
      held_block <= step_block[4];
    end
  end

  // ==========================================================================
  // Column transform
  // ==========================================================================
  logic               column_valid;
  logic [2:0]         column_kind;
  logic [3:0]         column_block;
  logic [1:0]         column_index;
  logic signed [15:0] column_in [4];
  logic               dc_load;
  logic [2:0]         dc_load_kind;
  logic               dc_load_component;
  logic               dc_load_index;
  logic signed [15:0] dc_column [4];
  logic               dc_load_stage;
  logic [2:0]         dc_load_stage_kind;
  logic               dc_load_stage_component;
  logic               dc_load_stage_index;
  logic signed [15:0] dc_operand_a [4];
  logic signed [15:0] dc_operand_b [4];

  // DC column stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid  <= 1'b0;
      dc_load_stage <= 1'b0;
    end else begin
      column_valid  <= unload | dc_load_stage;
      dc_load_stage <= dc_load;
    end
  end

  always_ff @(posedge clk) begin
    dc_load_stage_kind      <= dc_load_kind;
    dc_load_stage_component <= dc_load_component;
    dc_load_stage_index     <= dc_load_index;
  end

  always_ff @(posedge clk) begin
    if (dc_load_stage) begin
      column_kind  <= dc_load_stage_kind;
      column_block <= {dc_load_stage_component, 3'd0};
      column_index <= {1'b0, dc_load_stage_index};
      column_in    <= dc_column;
    end else if (unload) begin
      column_kind  <= held_kind;
      column_block <= held_block;
      column_index <= shift_count;
      for (int i = 0; i < 4; i++) begin
        column_in[i] <= 16'(shift_left ? grid[3 - i][0] : grid[3][i]);
      end
    end
  end

  logic               pair_valid;
  logic [2:0]         pair_kind;
  logic [3:0]         pair_block;
  logic [1:0]         pair_index;
  logic signed [16:0] column_pair [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_pair[0] <= 17'(column_in[0]) + 17'(column_in[3]);
    column_pair[1] <= 17'(column_in[1]) + 17'(column_in[2]);
    column_pair[2] <= 17'(column_in[0]) - 17'(column_in[3]);
    column_pair[3] <= 17'(column_in[1]) - 17'(column_in[2]);
    pair_kind      <= column_kind;
    pair_block     <= column_block;
    pair_index     <= column_index;
  end

  logic               coef_valid;
  logic [2:0]         coef_kind;
  logic [3:0]         coef_block;
  logic [1:0]         coef_index;
  logic signed [17:0] coef [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic core_column;
    core_column = pair_kind == KIND_RESIDUAL;
    coef[0]    <= 18'(column_pair[0]) + 18'(column_pair[1]);
    coef[2]    <= 18'(column_pair[0]) - 18'(column_pair[1]);
    coef[1]    <= (core_column ? 18'(column_pair[2]) <<< 1 : 18'(column_pair[2])) + 18'(column_pair[3]);
    coef[3]    <= 18'(column_pair[2]) - (core_column ? 18'(column_pair[3]) <<< 1 : 18'(column_pair[3]));
    coef_kind  <= pair_kind;
    coef_block <= pair_block;
    coef_index <= pair_index;
  end

  // ==========================================================================
  // Mode scoring
  // ==========================================================================
  // The DC, horizontal and vertical costs are the sample blocks' own
  // Hadamard sums, corrected in the corner, first column or first row where
  // those predictions act. Plane is scored from its own residual.
  logic        score_sample;
  logic        score_plane;
  logic [17:0] magnitude_pair [2];
  logic [1:0]  magnitude_carry;
  logic        pair_sum_valid;
  logic        pair_sum_plane;
  logic [19:0] magnitude_sum;
  logic        magnitude_valid;
  logic        magnitude_plane;
  logic [23:0] sample_total;
  logic [23:0] plane_total;

  assign score_sample = coef_valid & (coef_kind == KIND_SAMPLE);
  assign score_plane  = coef_valid & (coef_kind == KIND_PLANE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sum_valid  <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      pair_sum_valid  <= score_sample | score_plane;
      magnitude_valid <= pair_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      magnitude_pair[p] <= 18'(coef[2 * p][16:0] ^ {17{coef[2 * p][17]}})
                         + 18'(coef[2 * p + 1][16:0] ^ {17{coef[2 * p + 1][17]}}) + 18'(coef[2 * p][17]);
    end
    magnitude_carry <= {coef[3][17], coef[1][17]};
    pair_sum_plane  <= score_plane;
    magnitude_sum   <= 20'(magnitude_pair[0]) + 20'(magnitude_pair[1])
                     + 20'({1'b0, magnitude_carry[0]} + {1'b0, magnitude_carry[1]});
    magnitude_plane <= pair_sum_plane;
  end

  // totals in two halves, the high half a cycle behind
  logic [11:0] sample_low;
  logic [11:0] plane_low;
  logic [11:0] sample_high;
  logic [11:0] plane_high;
  logic        sample_carry;
  logic        plane_carry;

  always_ff @(posedge clk) begin
    if (mb_start) begin
      sample_low   <= '0;
      plane_low    <= '0;
      sample_high  <= '0;
      plane_high   <= '0;
      sample_carry <= 1'b0;
      plane_carry  <= 1'b0;
    end else begin
      logic [12:0] low;
      logic [11:0] high;
      low  = 13'(magnitude_plane ? plane_low : sample_low) + 13'(magnitude_sum[11:0]);
      high = 12'(magnitude_sum[19:12]);
      if (magnitude_valid && magnitude_plane) begin
        plane_low  <= low[11:0];
      end else if (magnitude_valid) begin
        sample_low <= low[11:0];
      end
      plane_carry  <= magnitude_valid & magnitude_plane & low[12];
      sample_carry <= magnitude_valid & ~magnitude_plane & low[12];
      plane_high   <= plane_high + ((magnitude_valid & magnitude_plane) ? high : 12'd0) + 12'(plane_carry);
      sample_high  <= sample_high + ((magnitude_valid & ~magnitude_plane) ? high : 12'd0)
                    + 12'(sample_carry);
    end
  end

  assign sample_total = {sample_high, sample_low};
  assign plane_total  = {plane_high, plane_low};

  // sparse corrections
  logic signed [17:0] first_column [3];
  logic signed [17:0] corner_coefficient;
  logic signed [17:0] difference [2];
  logic [17:0]        coefficient_ones [2];
  logic [1:0]         coefficient_sign;
  logic               correct_valid;
  logic               correct_dc;
  logic signed [19:0] correction_term [2];
  logic               term_add_valid;
  logic               term_add_dc;
  logic signed [22:0] correction [3];
  logic               dc_term_valid;
  logic [3:0]         dc_term_block;

  assign term_valid     = (state == SCORE) ? (column_valid & (column_kind == KIND_SAMPLE)) : dc_term_valid;
  assign term_component = (state == SCORE) ? column_block[3] : dc_term_block[3];
  assign term_block     = (state == SCORE) ? column_block[2:0] : dc_term_block[2:0];
  assign term_index     = (state == SCORE) ? column_index : 2'd0;

  // first column queue
  always_ff @(posedge clk) begin
    if (score_sample && coef_index == 2'd0) begin
      corner_coefficient <= coef[0];
      for (int k = 0; k < 3; k++) begin
        first_column[k] <= coef[k + 1];
      end
    end else if (score_sample) begin
      first_column[0] <= first_column[1];
      first_column[1] <= first_column[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid  <= 1'b0;
      correct_dc     <= 1'b0;
      term_add_valid <= 1'b0;
      term_add_dc    <= 1'b0;
    end else begin
      correct_valid  <= score_sample | (score_plane & (coef_index == 2'd0));
      correct_dc     <= score_plane;
      term_add_valid <= correct_valid;
      term_add_dc    <= correct_dc;
    end
  end

  // unit 0 horizontal or DC, unit 1 vertical
  always_ff @(posedge clk) begin
    logic signed [17:0] value [2];
    logic signed [17:0] prediction [2];
    if (score_plane) begin
      value[0]      = corner_coefficient;
      prediction[0] = 18'({term_dc, 4'd0});
    end else begin
      value[0]      = (coef_index == 2'd0) ? coef[0] : first_column[0];
      prediction[0] = 18'(term_left) <<< 2;
    end
    value[1]      = coef[0];
    prediction[1] = 18'(term_top) <<< 2;
    for (int u = 0; u < 2; u++) begin
      difference[u]       <= value[u] - prediction[u];
      coefficient_ones[u] <= value[u] ^ {18{value[u][17]}};
      coefficient_sign[u] <= value[u][17];
    end
  end

  // |difference| - |coefficient| in one's complement
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      correction_term[u] <= 20'(difference[u] ^ {18{difference[u][17]}}) + 20'(~coefficient_ones[u])
                          + 20'({1'b0, difference[u][17]} + {1'b0, ~coefficient_sign[u]});
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      for (int m = 0; m < 3; m++) begin
        correction[m] <= '0;
      end
    end else if (term_add_valid) begin
      if (term_add_dc) begin
        correction[0] <= correction[0] + 23'(correction_term[0]);
      end else begin
        correction[1] <= correction[1] + 23'(correction_term[0]);
        correction[2] <= correction[2] + 23'(correction_term[1]);
      end
    end
  end

  // The drain of six cycles lets the plane total settle in the choose step
  // that reads it.
  logic [3:0] score_drain;

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      score_drain <= '0;
    end else if (state == SCORE && lane_done) begin
      score_drain <= score_drain + 4'd1;
    end
  end

  assign score_done = score_drain == 4'd6;

  // ==========================================================================
  // Mode choice
  // ==========================================================================
  // one mode a step, the lower mode winning a tie
  logic [3:0]         choose_step;
  logic [23:0]        cost_total;
  logic [11:0]        cost_bits;
  logic signed [22:0] cost_correction;
  logic signed [22:0] partial_correction;
  logic [24:0]        partial_cost;
  logic [24:0]        mode_cost;
  logic [24:0]        best_cost;
  logic [3:0]         mode_ok;

  assign mode_ok     = {mb_left & mb_top & mb_top_left, mb_top, mb_left, 1'b1};
  assign choose_done = choose_step == 4'd3;

  // CODE starts before the last compares, because its D steps need the mode
  // only four cycles later
  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      choose_step <= '0;
    end else if (state == CHOOSE || (choose_step != 4'd0 && choose_step != 4'd7)) begin
      choose_step <= choose_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] mode;
    mode = choose_step[1:0];
    cost_total         <= (mode == 2'd3) ? plane_total : sample_total;
    cost_bits          <= cost_weight[mode];
    cost_correction    <= (mode == 2'd3) ? 23'sd0 : correction[mode];
    partial_cost       <= 25'(cost_total) + 25'(cost_bits);
    partial_correction <= cost_correction;
    mode_cost          <= partial_cost + 25'(partial_correction);
  end

  always_ff @(posedge clk) begin
    logic [1:0] mode;
    mode = 2'(choose_step - 4'd3);
    if (mb_start) begin
      chroma_mode <= 2'd0;
    end else if (choose_step >= 4'd3 && choose_step <= 4'd6) begin
      if (choose_step == 4'd3) begin
        best_cost <= mode_cost;
      end else if (mode_ok[mode] && mode_cost < best_cost) begin
        best_cost   <= mode_cost;
        chroma_mode <= mode;
      end
    end
  end

  // ==========================================================================
  // Block DC terms
  // ==========================================================================
  // In CODE each component's line turns one block at every corner, so that
  // the current block's term is at its head.
  logic [13:0]        sample_sum [16];
  logic signed [16:0] dc_field   [2][8];
  logic signed [13:0] working    [16];
  logic [3:0]         working_count;
  logic               working_full;
  logic               working_dc;
  logic [3:0]         working_block;
  logic [1:0]         dc_shift_in;
  logic signed [16:0] dc_shift_value;
  logic [1:0]         dc_turn;
  logic               dc_write;
  logic               dc_write_component;
  logic               dc_write_index;
  logic signed [16:0] dc_write_value [4];

  // D steps
  logic [4:0]         dc_term_count;
  logic [3:0]         dc_step_valid;
  logic [16:0]        prediction_sum;
  logic [3:0]         dc_step_block;
  logic signed [12:0] dc_left_sum;
  logic signed [12:0] dc_top_sum;
  logic signed [16:0] dc_term_value;
  logic [1:0]         dc_terms_done;

  assign dc_term_block = dc_term_count[3:0];
  assign dc_term_valid = (state == CODE) & (dc_term_count != 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      dc_term_count <= '0;
      dc_step_valid <= '0;
      dc_terms_done <= '0;
    end else begin
      dc_step_valid <= {dc_step_valid[2:0], dc_term_valid};
      if (dc_term_valid) begin
        dc_term_count <= dc_term_count + 5'd1;
      end
      if (dc_step_valid[3] && dc_step_block[2:0] == 3'd7) begin
        dc_terms_done[dc_step_block[3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] block [3];
    block[0]      <= dc_term_block;
    block[1]      <= block[0];
    block[2]      <= block[1];
    dc_step_block <= block[2];
  end

  always_ff @(posedge clk) begin
    if (score_sample && coef_index == 2'd0) begin
      sample_sum[15] <= 14'(coef[0]);
      for (int g = 0; g < 15; g++) begin
        sample_sum[g] <= sample_sum[g + 1];
      end
    end else if (dc_step_valid[3]) begin
      sample_sum[15] <= sample_sum[0];
      for (int g = 0; g < 15; g++) begin
        sample_sum[g] <= sample_sum[g + 1];
      end
    end
  end

  // term_dc holds until the next request's term, two steps behind
  always_ff @(posedge clk) begin
    dc_left_sum <= term_left;
    dc_top_sum  <= term_top;
    case (chroma_mode)
      2'd0:    prediction_sum <= 17'({term_dc, 4'd0});
      2'd1:    prediction_sum <= 17'(dc_left_sum) <<< 2;
      default: prediction_sum <= 17'(dc_top_sum) <<< 2;
    endcase
  end

  assign dc_term_value = 17'(sample_sum[0]) - prediction_sum;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      dc_shift_in[c] = (score_plane & (coef_index == 2'd0) & (coef_block[3] == 1'(c)))
                     | (dc_step_valid[3] & (chroma_mode != 2'd3) & (dc_step_block[3] == 1'(c)));
    end
  end

  assign dc_shift_value = dc_step_valid[3] ? dc_term_value : 17'(coef[0]);

  for (genvar c = 0; c < 2; c++) begin : g_dc_line
    always_ff @(posedge clk) begin
      if (dc_shift_in[c] || dc_turn[c]) begin
        dc_field[c][7] <= dc_shift_in[c] ? dc_shift_value : dc_field[c][0];
        for (int g = 0; g < 7; g++) begin
          dc_field[c][g] <= dc_field[c][g + 1];
        end
      end else if (dc_write && dc_write_component == 1'(c)) begin
        for (int by = 0; by < 4; by++) begin
          dc_field[c][{2'(by), dc_write_index}] <= dc_write_value[by];
        end
      end
    end
  end

  // The second forward transform ends its last pair at least two cycles
  // after the first, to keep the first one's levels in the working store
  // while its inverse reads them.
  logic               forward_active;
  logic               forward_component;
  logic [2:0]         forward_count;
  logic [1:0]         forward_done;
  logic               forward_ready;
  logic               forward_load;
  logic               inverse_start;
  logic               inverse_active;
  logic               inverse_component;
  logic               inverse_index;
  logic [1:0]         inverse_done;
  logic               dc_done;
  logic               dc_levels_ready;

  assign forward_ready = dc_terms_done[forward_component] | (chroma_mode == 2'd3) | mb_fallback;
  assign forward_load  = forward_active & ((forward_count == 3'd0) | (forward_count == 3'd2))
                       & ~inverse_active & ~inverse_start & ((forward_count != 3'd0) | forward_ready);
  assign inverse_start = dc_levels_ready & ~inverse_done[working_block[3]] & ~inverse_active;
  assign dc_done       = inverse_done == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      forward_active    <= 1'b0;
      forward_component <= 1'b0;
      forward_count     <= '0;
      forward_done      <= '0;
      inverse_active    <= 1'b0;
      inverse_index     <= 1'b0;
      inverse_done      <= '0;
    end else begin
      if (state == CODE && forward_done == 2'b00 && !forward_active) begin
        forward_active <= 1'b1;
      end
      if (forward_active && (forward_load || forward_count[0] || forward_count >= 3'd3)) begin
        forward_count <= forward_count + 3'd1;
        if (forward_count == 3'd6) begin
          forward_count                   <= '0;
          forward_done[forward_component] <= 1'b1;
          forward_component               <= 1'b1;
          forward_active                  <= ~forward_component;
        end
      end
      if (inverse_start) begin
        inverse_active    <= 1'b1;
        inverse_index     <= 1'b0;
        inverse_component <= working_block[3];
      end else if (inverse_active) begin
        inverse_index <= 1'b1;
        if (inverse_index) begin
          inverse_active                  <= 1'b0;
          inverse_done[inverse_component] <= 1'b1;
        end
      end
    end
  end

  assign dc_load           = forward_load | inverse_start | inverse_active;
  assign dc_load_kind      = forward_load ? KIND_DC_FORWARD : KIND_DC_INVERSE;
  assign dc_load_component = forward_load ? forward_component : (inverse_active ? inverse_component
                                                                               : working_block[3]);
  assign dc_load_index     = forward_load ? forward_count[1] : inverse_active;

  // two-point sums, the second operand inverted for a difference
  always_ff @(posedge clk) begin
    for (int by = 0; by < 4; by++) begin
      if (forward_load) begin
        dc_operand_a[by] <= 16'(dc_field[forward_component][{2'(by), 1'b0}]);
        dc_operand_b[by] <= 16'(dc_field[forward_component][{2'(by), 1'b1}]) ^ {16{dc_load_index}};
      end else begin
        dc_operand_a[by] <= working[8 + by];
        dc_operand_b[by] <= 16'(working[12 + by]) ^ {16{dc_load_index}};
      end
    end
  end

  always_comb begin
    for (int by = 0; by < 4; by++) begin
      logic [16:0] total;
      total         = {dc_operand_a[by], 1'b1} + {dc_operand_b[by], dc_load_stage_index};
      dc_column[by] = total[16:1];
    end
  end

  // inverse results land two cycles after their load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_write <= 1'b0;
    end else begin
      dc_write <= coef_valid & (coef_kind == KIND_DC_INVERSE);
    end
  end

  always_ff @(posedge clk) begin
    dc_write_component <= coef_block[3];
    dc_write_index     <= coef_index[0];
    for (int by = 0; by < 4; by++) begin
      dc_write_value[by] <= 17'(coef[by]);
    end
  end

  // ==========================================================================
  // Quantizer, two lanes
  // ==========================================================================
  logic               quant_valid;
  logic               quant_dc;
  logic               code_second;
  logic               code_first;

  assign code_first  = coef_valid & ((coef_kind == KIND_RESIDUAL) | (coef_kind == KIND_DC_FORWARD));
  assign quant_valid = code_first | code_second;
  assign quant_dc    = coef_kind == KIND_DC_FORWARD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_second <= 1'b0;
    end else begin
      code_second <= code_first;
    end
  end

  // quantizer tags
  localparam int QUANT_STAGES = 4;

  logic       tag_valid [QUANT_STAGES + 1];
  logic       tag_dc    [QUANT_STAGES + 1];
  logic [3:0] tag_block [QUANT_STAGES + 1];
  logic [2:0] tag_pair  [QUANT_STAGES + 1];
  logic [1:0] tag_class [QUANT_STAGES + 1][2];

  always_comb begin
    tag_valid[0] = quant_valid;
    tag_dc[0]    = quant_dc;
    tag_block[0] = coef_block;
    tag_pair[0]  = {coef_index, code_second};
    for (int k = 0; k < 2; k++) begin
      tag_class[0][k] = quant_dc ? 2'd3 : class4(4 * (2 * int'(code_second) + k) + int'(coef_index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= QUANT_STAGES; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s <= QUANT_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= QUANT_STAGES; s++) begin
      tag_dc[s]    <= tag_dc[s - 1];
      tag_block[s] <= tag_block[s - 1];
      tag_pair[s]  <= tag_pair[s - 1];
      tag_class[s] <= tag_class[s - 1];
    end
  end

  function automatic void compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                   output logic [31:0] sum, output logic [31:0] carry);
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Each Booth row carries its sign bit inverted, which adds 2^18 << 2i. One
  // constant row takes the total back off.
  localparam logic [31:0] SIGN_OFFSET = -(32'h0004_0000 + 32'h0010_0000 + 32'h0040_0000 + 32'h0100_0000
                                         + 32'h0400_0000 + 32'h1000_0000 + 32'h4000_0000);

  logic [31:0]        product_sum     [2];
  logic [31:0]        product_carry   [2];
  logic [1:0]         product_sign;
  logic [1:0]         low_carry;
  logic [13:0]        high_sum        [2];
  logic [13:0]        high_carry      [2];
  logic [1:0]         high_sign;
  logic [13:0]        unshifted       [2];
  logic [13:0]        level_magnitude [2];
  logic [1:0]         magnitude_sign;
  logic signed [13:0] level           [2];

  // Booth rows of the one's complement magnitude, plus the scale once more
  // for a negative value and the rounding
  for (genvar k = 0; k < 2; k++) begin : g_quant
    always_ff @(posedge clk) begin
      logic signed [17:0] value;
      logic [16:0]        ones;
      logic               negative;
      logic [13:0]        scale;
      logic [16:0]        digits;
      logic               minus_before;
      logic [31:0]        rows [11];
      logic [31:0]        next [11];
      int                 count;
      value    = coef[2 * int'(code_second) + k];
      negative = value[17];
      ones     = value[16:0] ^ {17{negative}};
      scale    = quant_dc ? dc_scale : mf_class[tag_class[0][k]];
      digits   = {2'b00, scale, 1'b0};

      minus_before = 1'b0;
      for (int i = 0; i < 8; i++) begin
        logic [2:0]  triple;
        logic        one;
        logic        two;
        logic        minus;
        logic [17:0] selected;
        triple   = digits[2 * i +: 3];
        one      = triple[0] ^ triple[1];
        two      = (triple == 3'b011) | (triple == 3'b100);
        minus    = triple[2] & ~(triple[1] & triple[0]);
        selected = one ? {1'b0, ones} : (two ? {ones, 1'b0} : 18'd0);
        rows[i]  = 32'({~minus, selected ^ {18{minus}}}) << (2 * i);
        if (i > 0) begin
          rows[i][2 * i - 2] = minus_before;
        end
        minus_before = minus;
      end
      rows[8]  = SIGN_OFFSET | (32'(minus_before) << 14);
      rows[9]  = negative ? 32'(scale) : 32'd0;
      rows[10] = 32'(quant_dc ? dc_rounding : ac_rounding);
      count = 11;
      while (count > 2) begin
        int groups;
        int out;
        groups = count / 3;
        out    = 0;
        for (int g = 0; g < groups; g++) begin
          compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2], next[out], next[out + 1]);
          out = out + 2;
        end
        for (int r = 3 * groups; r < count; r++) begin
          next[out] = rows[r];
          out = out + 1;
        end
        for (int r = 0; r < out; r++) begin
          rows[r] = next[r];
        end
        count = out;
      end
      product_sum[k]   <= rows[0];
      product_carry[k] <= rows[1];
      product_sign[k]  <= negative;
    end

    // low 17 bits only give their carry
    always_ff @(posedge clk) begin
      logic [17:0] low;
      low = 18'(product_sum[k][16:0]) + 18'(product_carry[k][16:0]);
      low_carry[k]  <= low[17];
      high_sum[k]   <= product_sum[k][30:17];
      high_carry[k] <= product_carry[k][30:17];
      high_sign[k]  <= product_sign[k];
    end

    always_ff @(posedge clk) begin
      unshifted[k]      <= high_sum[k] + high_carry[k] + 14'(low_carry[k]);
      magnitude_sign[k] <= high_sign[k];
    end

    assign level_magnitude[k] = unshifted[k] >> (tag_dc[3] ? dc_shift : ac_shift);

    // No levels for fallback, and no AC corner. A level fits 14 bits,
    // because the largest is 4,676, a DC level at a chroma DC QP of 15.
    always_ff @(posedge clk) begin
      logic [13:0] kept;
      kept = 14'(level_magnitude[k]);
      if (mb_fallback || (!tag_dc[3] && k == 0 && tag_pair[3] == 3'd0)) begin
        kept = '0;
      end
      level[k] <= magnitude_sign[k] ? -signed'(kept) : signed'(kept);
    end
  end

  logic       level_pair_valid;
  logic       level_dc;
  logic [3:0] level_block;

  assign level_pair_valid = tag_valid[4];
  assign level_dc         = tag_dc[4];
  assign level_block      = tag_block[4];

  // ==========================================================================
  // Levels
  // ==========================================================================
  // A spare request is needed because a block enters the lane nine cycles
  // before its levels land, while the count can still hold the block ahead.
  logic [4:0]         working_nonzero;
  logic signed [5:0]  working_nc;
  logic signed [13:0] ordered     [16];
  logic signed [13:0] head_level  [16];
  logic               head_busy;
  logic               head_dc;
  logic               head_component;
  logic signed [13:0] spare_level [16];
  logic               spare_busy;
  logic               spare_dc;
  logic               spare_component;
  logic signed [5:0]  spare_nc;
  logic               head_load;
  logic               load_dc;
  logic               head_done;
  logic               move;
  logic               transfer;
  logic               transfer_head;
  logic               transfer_spare;
  logic               words_start;
  logic [2:0]         words_left;
  logic               ac_nonzero;
  logic               dc_nonzero;
  logic [4:0]         block_count [2][8];
  logic [4:0]         requests_sent;
  logic [4:0]         neighbour_a;
  logic [4:0]         neighbour_b;
  logic               has_a;
  logic               has_b;

  assign working_full   = working_count == (working_dc ? 4'd4 : 4'd8);
  assign head_done      = head_busy & ~count_valid & (words_left == 3'd0);
  assign move           = spare_busy & (~head_busy | head_done);
  assign transfer_head  = working_full & ~spare_busy & (~head_busy | head_done);
  assign transfer_spare = working_full & ~transfer_head & (~spare_busy | move);
  assign transfer       = transfer_head | transfer_spare;
  assign head_load      = move | transfer_head;
  assign load_dc        = move ? spare_dc : working_dc;

  // DC block complete
  assign dc_levels_ready = working_full & working_dc;

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      working_count <= '0;
    end else begin
      if (transfer) begin
        working_count <= '0;
      end
      if (level_pair_valid) begin
        working_count <= (transfer ? 4'd0 : working_count) + 4'd1;
      end
    end
  end

  // no landing on a full store
  always_ff @(posedge clk) begin
    if (rst_n && level_pair_valid) begin
      assert (!working_full || transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (level_pair_valid) begin
      working[14] <= level[0];
      working[15] <= level[1];
      for (int i = 0; i < 14; i++) begin
        working[i] <= working[i + 2];
      end
      working_dc      <= level_dc;
      working_block   <= level_block;
      working_nonzero <= ((working_count == 4'd0 || transfer) ? 5'd0 : working_nonzero)
                       + 5'(level[0] != '0) + 5'(level[1] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      ac_nonzero <= 1'b0;
      dc_nonzero <= 1'b0;
    end else if (level_pair_valid && (level[0] != '0 || level[1] != '0)) begin
      if (level_dc) begin
        dc_nonzero <= 1'b1;
      end else begin
        ac_nonzero <= 1'b1;
      end
    end
  end

  assign chroma_cbp = ac_nonzero ? 2'd2 : (dc_nonzero ? 2'd1 : 2'd0);

  // nC of the left and upper blocks
  always_comb begin
    logic       component;
    logic [2:0] block;
    component   = working_block[3];
    block       = working_block[2:0];
    has_a       = block[0] | mb_left;
    has_b       = (block[2:1] != 2'd0) | mb_top;
    neighbour_a = block[0] ? block_count[component][block - 3'd1] : block_count[component][block + 3'd1];
    neighbour_b = (block[2:1] != 2'd0) ? block_count[component][block - 3'd2]
                                       : top_total_coeff[10 * component + 5 * block[0] +: 5];
  end

  // the neighbours' counts are written before the block's first level lands
  always_ff @(posedge clk) begin
    if (has_a && has_b) begin
      working_nc <= 6'((6'(neighbour_a) + 6'(neighbour_b) + 6'd1) >> 1);
    end else if (has_a) begin
      working_nc <= 6'(neighbour_a);
    end else if (has_b) begin
      working_nc <= 6'(neighbour_b);
    end else begin
      working_nc <= 6'd0;
    end
  end

  // store positions of the zigzag and DC scans
  function automatic int stream_of_zigzag(input int k);
    int position;
    position = zigzag4(k);
    return 4 * (position % 4) + position / 4;
  endfunction

  function automatic int stream_of_dc_scan(input int k);
    int table8 [8];
    table8 = '{8, 9, 12, 10, 11, 13, 14, 15};
    return table8[k];
  endfunction

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (working_dc) begin
        ordered[k] = (k < 8) ? working[stream_of_dc_scan(k)] : 14'sd0;
      end else begin
        ordered[k] = working[stream_of_zigzag(k)];
      end
    end
  end

  // head and spare requests
  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      count_valid   <= 1'b0;
      head_busy     <= 1'b0;
      spare_busy    <= 1'b0;
      requests_sent <= '0;
    end else begin
      if (count_valid && count_ready) begin
        count_valid   <= 1'b0;
        requests_sent <= requests_sent + 5'd1;
      end
      if (head_done) begin
        head_busy <= 1'b0;
      end
      if (head_load) begin
        head_busy   <= 1'b1;
        count_valid <= 1'b1;
      end
      if (move) begin
        spare_busy <= 1'b0;
      end
      if (transfer_spare) begin
        spare_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_level     <= spare_level;
      head_dc        <= spare_dc;
      head_component <= spare_component;
      count_nc       <= spare_nc;
    end else if (transfer_head) begin
      head_level     <= ordered;
      head_dc        <= working_dc;
      head_component <= working_block[3];
      count_nc       <= working_nc;
    end
    if (transfer_spare) begin
      spare_level     <= ordered;
      spare_dc        <= working_dc;
      spare_component <= working_block[3];
      spare_nc        <= working_nc;
    end
  end

  assign count_dc = head_dc;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      count_levels[16 * k +: 16] = 16'(head_level[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && !working_dc) begin
      block_count[working_block[3]][working_block[2:0]] <= working_nonzero;
    end else if (pcm_write && pcm_address[6]) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 8; b++) begin
          block_count[c][b] <= 5'd16;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int x = 0; x < 2; x++) begin
        bottom_total_coeff[10 * c + 5 * x +: 5] = block_count[c][6 + x];
      end
    end
  end

  // ==========================================================================
  // Coefficient bank words
  // ==========================================================================
  // AC levels form one stream, so up to three of a block wait for the next
  logic [15:0] pack_level [3];
  logic [1:0]  pack_count;
  logic [6:0]  pack_address;
  logic [1:0]  word_index;
  logic [15:0] stream [19];
  logic [6:0]  words_written;

  assign words_start = head_load;

  always_comb begin
    for (int n = 0; n < 19; n++) begin
      stream[n] = '0;
      if (n < 3 && 2'(n) < pack_count) begin
        stream[n] = pack_level[n];
      end else if (n - int'(pack_count) + 1 < 16) begin
        stream[n] = 16'(head_level[n - int'(pack_count) + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      words_left   <= '0;
      word_index   <= '0;
      pack_count   <= '0;
      pack_address <= 7'd68;
      wr_valid     <= 1'b0;
    end else begin
      wr_valid <= words_left != 3'd0;
      if (words_start) begin
        words_left <= load_dc ? 3'd2 : ((pack_count == 2'd0) ? 3'd3 : 3'd4);
        word_index <= '0;
      end else if (words_left != 3'd0) begin
        words_left <= words_left - 3'd1;
        word_index <= word_index + 2'd1;
        if (!head_dc) begin
          pack_address <= pack_address + 7'd1;
          if (words_left == 3'd1) begin
            pack_count <= 2'(pack_count + 2'd3);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (words_left != 3'd0) begin
      if (head_dc) begin
        wr_address <= {5'b10000, head_component, word_index[0]};
        for (int k = 0; k < 4; k++) begin
          wr_data[16 * k +: 16] <= 16'(head_level[4 * word_index[0] + k]);
        end
      end else begin
        wr_address <= pack_address;
        for (int k = 0; k < 4; k++) begin
          wr_data[16 * k +: 16] <= stream[4 * word_index + k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (words_left == 3'd1 && !head_dc) begin
      for (int i = 0; i < 3; i++) begin
        pack_level[i] <= stream[4 * word_index + 4 + i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      words_written <= '0;
    end else if (wr_valid) begin
      words_written <= words_written + 7'd1;
    end
  end

  // ==========================================================================
  // Dequantization
  // ==========================================================================
  // The corner slot carries the block's DC term with a shift of
  // qPdc / 6 - 2. Every AC shift is at least 2, which keeps the halves of
  // the inverse exact, and the sums wrap at 2^22.
  logic               scale_valid;
  logic [3:0]         scale_block;
  logic [2:0]         scale_pair;
  logic [21:0]        scale_product [2];
  logic [1:0]         scale_sign;
  logic               scale_corner;

  assign dc_turn = {scale_valid & scale_corner & scale_block[3],
                    scale_valid & scale_corner & ~scale_block[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= tag_valid[3] & ~tag_dc[3];
    end
  end

  // line heads
  logic [1:0] dc_back;
  logic [1:0] dc_settled;

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      dc_back    <= '0;
      dc_settled <= '0;
    end else begin
      if (dc_write && dc_write_index) begin
        dc_back[dc_write_component] <= 1'b1;
      end
      dc_settled <= dc_back;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && tag_valid[3] && !tag_dc[3] && tag_pair[3] == 3'd0) begin
      assert (dc_settled[tag_block[3][3]]);
    end
  end

  logic [16:0] head_magnitude [2];
  logic [1:0]  head_sign;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      head_magnitude[c] <= dc_field[c][0][16] ? 17'(-dc_field[c][0]) : 17'(dc_field[c][0]);
      head_sign[c]      <= dc_field[c][0][16];
    end
  end

  always_ff @(posedge clk) begin
    logic        corner;
    logic [16:0] corner_value;
    logic [10:0] value [2];
    corner       = tag_pair[3] == 3'd0;
    corner_value = head_magnitude[tag_block[3][3]];
    for (int k = 0; k < 2; k++) begin
      value[k] = mb_fallback ? 11'd0 : level_magnitude[k][10:0];
    end
    scale_block      <= tag_block[3];
    scale_pair       <= tag_pair[3];
    scale_corner     <= corner;
    scale_product[0] <= corner ? 22'(corner_value) * 22'(dc_weight)
                               : 22'(value[0]) * 22'(v_class[tag_class[3][0]]);
    scale_product[1] <= 22'(value[1]) * 22'(v_class[tag_class[3][1]]);
    scale_sign[0]    <= corner ? head_sign[tag_block[3][3]] : magnitude_sign[0];
    scale_sign[1]    <= magnitude_sign[1];
  end

  // terms halved and inverted as each sum takes them
  logic               edge_valid;
  logic [3:0]         edge_block;
  logic [2:0]         edge_pair;
  logic [21:0]        right_term  [2];
  logic [1:0]         right_carry;
  logic [21:0]        bottom_term [2];
  logic [1:0]         bottom_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [21:0] shifted [2];
    logic [1:0]  column;
    logic        second;
    column      = scale_pair[2:1];
    second      = scale_pair[0];
    shifted[0]  = scale_product[0] << (scale_corner ? (dc_div6 - 4'd2) : ac_div6);
    shifted[1]  = scale_product[1] << ac_div6;
    edge_block  <= scale_block;
    edge_pair   <= scale_pair;
    for (int k = 0; k < 2; k++) begin
      logic [21:0] right;
      logic        right_negative;
      right          = (column == 2'd3) ? {1'b0, shifted[k][21:1]} : shifted[k];
      right_negative = scale_sign[k] ^ column[0];
      right_term[k]  <= right ^ {22{right_negative}};
      right_carry[k] <= right_negative;
    end
    bottom_term[0]  <= shifted[0] ^ {22{scale_sign[0]}};
    bottom_carry[0] <= scale_sign[0];
    bottom_term[1]  <= (second ? {1'b0, shifted[1][21:1]} : shifted[1]) ^ {22{~scale_sign[1]}};
    bottom_carry[1] <= ~scale_sign[1];
  end

  // ==========================================================================
  // Edge sums
  // ==========================================================================
  // The right column is the column inverse of w[i] = sum over j of
  // K_j(3) d[i][j], and the bottom row the row inverse of u[j] = sum over i
  // of K_i(3) d[i][j], with K(3) = 1, -1, 1, -1/2. The rounding 32 enters
  // with the corner.
  logic signed [21:0] right_sum  [4];
  logic signed [21:0] bottom_sum [4];
  logic               edge_right;
  logic               edge_bottom;
  logic               edge_last;
  logic [1:0]         edge_column;
  logic               edge_second;

  assign edge_right  = edge_block[0];
  assign edge_bottom = edge_block[2:1] == 2'd3;
  assign edge_last   = edge_valid & (edge_pair == 3'd7);
  assign edge_column = edge_pair[2:1];
  assign edge_second = edge_pair[0];

  // sums in two halves of 11 bits, the upper half a cycle behind
  logic               upper_right;
  logic               upper_bottom;
  logic [1:0]         upper_column;
  logic               upper_second;
  logic [10:0]        upper_right_term  [2];
  logic [1:0]         upper_right_carry;
  logic [10:0]        upper_bottom_term [2];
  logic [1:0]         upper_bottom_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_right  <= 1'b0;
      upper_bottom <= 1'b0;
    end else begin
      upper_right  <= edge_valid & edge_right;
      upper_bottom <= edge_valid & edge_bottom;
    end
  end

  always_ff @(posedge clk) begin
    upper_column <= edge_column;
    upper_second <= edge_second;
    for (int k = 0; k < 2; k++) begin
      upper_right_term[k]  <= right_term[k][21:11];
      upper_bottom_term[k] <= bottom_term[k][21:11];
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid && edge_right) begin
      for (int k = 0; k < 2; k++) begin
        logic [10:0] base;
        logic [11:0] low;
        base = (edge_column == 2'd0) ? ((!edge_second && k == 0) ? 11'd32 : 11'd0)
                                     : right_sum[2 * edge_second + k][10:0];
        low  = 12'(base) + 12'(right_term[k][10:0]) + 12'(right_carry[k]);
        right_sum[2 * edge_second + k][10:0] <= low[10:0];
        upper_right_carry[k]                 <= low[11];
      end
    end
    if (upper_right) begin
      for (int k = 0; k < 2; k++) begin
        logic [10:0] base;
        base = (upper_column == 2'd0) ? 11'd0 : right_sum[2 * upper_second + k][21:11];
        right_sum[2 * upper_second + k][21:11] <= base + upper_right_term[k] + 11'(upper_right_carry[k]);
      end
    end
  end

  // u_j = d0 - d1 in the first half of column j, then + d2 - d3 / 2
  always_ff @(posedge clk) begin
    if (edge_valid && edge_bottom) begin
      logic [10:0] base;
      logic [12:0] low;
      base = edge_second ? bottom_sum[edge_column][10:0] : ((edge_column == 2'd0) ? 11'd32 : 11'd0);
      low  = 13'(base) + 13'(bottom_term[0][10:0]) + 13'(bottom_term[1][10:0])
           + 13'({1'b0, bottom_carry[0]} + {1'b0, bottom_carry[1]});
      bottom_sum[edge_column][10:0] <= low[10:0];
      upper_bottom_carry            <= low[12:11];
    end
    if (upper_bottom) begin
      logic [10:0] base;
      base = upper_second ? bottom_sum[upper_column][21:11] : 11'd0;
      bottom_sum[upper_column][21:11] <= base + upper_bottom_term[0] + upper_bottom_term[1]
                                       + 11'(upper_bottom_carry);
    end
  end

  // The lower halves are final a cycle after the block's last pair and the
  // upper ones a cycle after that. The next bottom block starts its lower
  // halves in between, so a finished block is copied in the same order.
  logic       edge_done;
  logic       edge_final;
  logic       edge_done_right;
  logic       edge_done_bottom;
  logic [3:0] edge_done_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_done  <= 1'b0;
      edge_final <= 1'b0;
    end else begin
      edge_done  <= edge_last & (edge_right | edge_bottom);
      edge_final <= edge_done;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_last) begin
      edge_done_right  <= edge_right;
      edge_done_bottom <= edge_bottom;
      edge_done_block  <= edge_block;
    end
  end

  // ==========================================================================
  // Edge reconstruction
  // ==========================================================================
  // edge predictions
  logic [9:0] right_prediction  [2][4];
  logic [9:0] bottom_prediction [2][4];

  always_ff @(posedge clk) begin
    if (step_valid[3] && step_kind[3] == KIND_RESIDUAL) begin
      if (step_block[3][0]) begin
        right_prediction[step_block[3][1]][step_row[3]] <= predicted[3];
      end
      if (step_block[3][2:1] == 2'd3 && step_row[3] == 2'd3) begin
        for (int x = 0; x < 4; x++) begin
          bottom_prediction[step_block[3][0]][x] <= predicted[x];
        end
      end
    end
  end

  logic [2:0]         finish_count;
  logic               finish_active;
  logic               finish_right;
  logic [3:0]         finish_block;
  logic [2:0]         finish_total;
  logic [4:0]         edges_done;
  logic               finish_reload;
  logic signed [21:0] finish_value [4];

  // right column, then bottom row without the corner
  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      finish_active <= 1'b0;
      finish_count  <= '0;
      edges_done    <= '0;
    end else begin
      if (edge_final) begin
        finish_active <= 1'b1;
        finish_count  <= '0;
        finish_block  <= edge_done_block;
        finish_total  <= (edge_done_right && edge_done_bottom) ? 3'd6 : 3'd3;
      end else if (finish_active) begin
        finish_count <= finish_count + 3'd1;
        if (finish_count == finish_total) begin
          finish_active <= 1'b0;
          edges_done    <= edges_done + 5'd1;
        end
      end
    end
  end

  // outputs end before the next sums
  always_ff @(posedge clk) begin
    if (rst_n && edge_final) begin
      assert (!finish_active);
    end
  end

  assign finish_right  = finish_block[0] & ~finish_count[2];
  assign finish_reload = finish_active & (finish_count == 3'd3) & finish_block[0];

  // sums held for the outputs
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (finish_reload) begin
        finish_value[i] <= bottom_sum[i];
      end else begin
        if (edge_done) begin
          finish_value[i][10:0] <= edge_done_right ? right_sum[i][10:0] : bottom_sum[i][10:0];
        end
        if (edge_final) begin
          finish_value[i][21:11] <= edge_done_right ? right_sum[i][21:11] : bottom_sum[i][21:11];
        end
      end
    end
  end

  // Outputs 0-3 are v0 + v2 + v1 + v3 / 2, v0 - v2 + v1 / 2 - v3,
  // v0 - v2 - v1 / 2 + v3 and v0 + v2 - v1 - v3 / 2, added to the prediction
  // in carry-save form. The lower 11 bits are resolved in the same cycle.
  logic               part_valid;
  logic               part_right;
  logic               part_corner;
  logic [1:0]         part_index;
  logic [3:0]         part_block;
  logic [5:0]         part_low;
  logic [10:0]        part_sum;
  logic [10:0]        part_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= finish_active;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]  index;
    logic        outer;
    logic [9:0]  base;
    logic [2:0]  negate;
    logic [31:0] operand [5];
    logic [31:0] sum     [3];
    logic [31:0] carry   [3];
    logic [11:0] low;
    index  = finish_count[1:0];
    outer  = (index == 2'd0) || (index == 2'd3);
    base   = finish_right ? right_prediction[finish_block[1]][index]
                          : bottom_prediction[finish_block[0]][index];
    negate = {index[0], !outer, index[1]};

    operand[0] = 32'(finish_value[0]);
    operand[1] = 32'(outer ? finish_value[1] : (finish_value[1] >>> 1)) ^ {32{negate[0]}};
    operand[2] = 32'(finish_value[2]) ^ {32{negate[1]}};
    operand[3] = 32'(outer ? (finish_value[3] >>> 1) : finish_value[3]) ^ {32{negate[2]}};
    operand[4] = 32'({base, 6'd0});
    compress(operand[0], operand[1], operand[2], sum[0], carry[0]);
    carry[0][0] = negate[0];
    compress(operand[3], operand[4], sum[0], sum[1], carry[1]);
    carry[1][0] = negate[1];
    compress(carry[0], carry[1], sum[1], sum[2], carry[2]);
    carry[2][0] = negate[2];

    low = 12'(sum[2][10:0]) + 12'(carry[2][10:0]);

    part_low    <= low[11:6];
    part_sum    <= sum[2][21:11];
    part_carry  <= carry[2][21:11];
    part_right  <= finish_right;
    part_corner <= finish_right & (index == 2'd3) & (finish_block[2:1] == 2'd3);
    part_index  <= index;
    part_block  <= finish_block;
  end

  // upper half, shift and clip
  logic [9:0] rebuild_sample;

  always_comb begin
    logic [10:0]        high;
    logic signed [15:0] sample;
    high   = part_sum + part_carry + 11'(part_low[5]);
    sample = {high, part_low[4:0]};
    if (sample < 0) begin
      rebuild_sample = 10'd0;
    end else if (sample > 16'sd1023) begin
      rebuild_sample = 10'd1023;
    end else begin
      rebuild_sample = 10'(sample);
    end
  end

  // edge write ports, also taking the I_PCM samples
  logic       right_write;
  logic       right_component;
  logic [3:0] right_row;
  logic [9:0] right_value;
  logic       bottom_write;
  logic       bottom_component;
  logic       bottom_half;
  logic [3:0] bottom_lanes;
  logic [9:0] bottom_value [4];

  always_comb begin
    right_write      = part_valid & part_right;
    right_component  = part_block[3];
    right_row        = {part_block[2:1], part_index};
    right_value      = rebuild_sample;
    bottom_write     = part_valid & (~part_right | part_corner);
    bottom_component = part_block[3];
    bottom_half      = part_block[0];
    bottom_lanes     = 4'b0001 << (part_corner ? 2'd3 : part_index);
    for (int i = 0; i < 4; i++) begin
      bottom_value[i] = rebuild_sample;
    end
    if (pcm_write && pcm_address[6]) begin
      right_write      = pcm_address[0];
      right_component  = pcm_address[5];
      right_row        = pcm_address[4:1];
      right_value      = pcm_data[48 +: 10];
      bottom_write     = pcm_address[4:1] == 4'd15;
      bottom_component = pcm_address[5];
      bottom_half      = pcm_address[0];
      bottom_lanes     = 4'b1111;
      for (int i = 0; i < 4; i++) begin
        bottom_value[i] = pcm_data[16 * i +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (right_write) begin
      right_column[right_component][right_row] <= right_value;
    end
    if (bottom_write) begin
      for (int i = 0; i < 4; i++) begin
        if (bottom_lanes[i]) begin
          bottom[bottom_component][{bottom_half, 2'(i)}] <= bottom_value[i];
        end
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  // the last edge sample is written in the cycle that ends the macroblock
  assign code_done = (state == CODE) & lane_done & (requests_sent == 5'd18) & ~head_busy & ~spare_busy
                   & (words_written == 7'd64) & (edges_done == 5'd10) & ~finish_active;

  // Rows may start once the D steps are through with the term port.
  assign code_go = dc_terms_done[1];

  // A block let in now lands twelve cycles later, behind two blocks that
  // then fill both requests. The spare must be free and the head count
  // taken, and the DC transforms must be off the column port.
  assign unload_ready = ~spare_busy & ~(head_busy & count_valid)
                      & dc_done;

endmodule
