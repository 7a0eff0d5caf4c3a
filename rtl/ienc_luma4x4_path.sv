// ============================================================================
// ienc_luma4x4_path.sv
// Closed-loop luma 4x4 mode decision and reconstruction
// ============================================================================
module ienc_luma4x4_path
  import ienc_s1_pkg::*;
#(
  parameter int UNITS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // macroblock set-up
  input  logic          mb_start,
  input  logic          cancel,
  input  logic [5:0]    qp,
  input  logic [8:0]    lambda,
  input  logic          fallback,
  input  logic          explicit_modes,
  input  logic          no_input,
  input  logic          left_available,
  input  logic          top_available,
  input  logic          top_right_available,
  input  logic          top_left_available,
  input  logic [159:0]  top_row,
  input  logic [39:0]   top_right_row,
  input  logic [9:0]    top_left_sample,
  input  logic [159:0]  left_column,
  input  logic [15:0]   top_modes,
  input  logic [15:0]   left_modes,

  // input bank reads
  output logic          rd_request,
  output logic [6:0]    rd_address,
  input  logic          rd_grant,
  input  logic          rd_return,
  input  logic [63:0]   rd_data,

  // I_PCM samples replace the edges
  input  logic          pcm_write,
  input  logic [6:0]    pcm_address,
  input  logic [63:0]   pcm_data,

  // levels of each block, zigzag order
  output logic          levels_valid,
  output logic [3:0]    levels_block,
  output logic [255:0]  levels,

  // macroblock result
  output logic          busy,
  output logic [63:0]   block_modes,
  output logic [15:0]   prev_mode_flag,
  output logic [47:0]   rem_mode,
  output logic [159:0]  right_column,
  output logic [159:0]  bottom_row,
  output logic [19:0]   total_cost,
  output logic          cost_final,

  // loop timing
  output logic          block_start
);

  localparam int SCORE_CYCLES = (9 + UNITS - 1) / UNITS;

  // --------------------------------------------------------------------------
  // Macroblock constants
  // --------------------------------------------------------------------------
  // Scales are kept by row parity. Lane x of an even row is class 0 when x is
  // even and class 2 when odd, and of an odd row class 2 or class 1.
  logic [3:0]  qp_div6;
  logic [13:0] mf_even [2];
  logic [13:0] mf_odd  [2];
  logic [4:0]  v_even  [2];
  logic [4:0]  v_odd   [2];
  logic [24:0] quant_rounding;
  logic [10:0] lambda_1;
  logic [10:0] lambda_4;
  logic        mb_fallback;
  logic        mb_explicit;
  logic        mb_no_input;
  logic        mb_left;
  logic        mb_top;
  logic        mb_top_right;
  logic        mb_top_left;
  logic [15:0] mb_top_modes;
  logic [15:0] mb_left_modes;
  logic [9:0]  right_edge [4];

  // Wide registers that load rarely sit behind clock gates of their own.
  logic setup_clk;

  ienc_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (mb_start),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  logic [3:0] quotient;
  logic [2:0] remainder;

  assign quotient  = div6(6'(qp + 6'd12));
  assign remainder = mod6(6'(qp + 6'd12));

  always_ff @(posedge setup_clk) begin
    qp_div6        <= quotient;
    quant_rounding <= 25'(third_of_power(5'd15 + 5'(quotient)));
    mf_even[0]     <= mf4(remainder, 2'd0);
    mf_even[1]     <= mf4(remainder, 2'd2);
    mf_odd[0]      <= mf4(remainder, 2'd2);
    mf_odd[1]      <= mf4(remainder, 2'd1);
    v_even[0]      <= v4(remainder, 2'd0);
    v_even[1]      <= v4(remainder, 2'd2);
    v_odd[0]       <= v4(remainder, 2'd2);
    v_odd[1]       <= v4(remainder, 2'd1);
    lambda_1       <= 11'(lambda);
    lambda_4       <= {lambda, 2'b00};
    mb_fallback    <= fallback;
    mb_explicit    <= explicit_modes;
    mb_no_input    <= no_input;
    mb_left        <= left_available;
    mb_top         <= top_available;
    mb_top_right   <= top_right_available;
    mb_top_left    <= top_left_available;
    mb_top_modes   <= top_modes;
    mb_left_modes  <= left_modes;
    for (int i = 0; i < 4; i++) begin
      right_edge[i] <= top_right_row[10 * i +: 10];
    end
  end

  // --------------------------------------------------------------------------
  // Loop control
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    GATHER,
    SCORE
  } loop_state_t;

  loop_state_t state;
  logic [3:0]  block;
  logic [3:0]  score_count;
  logic [2:0]  fetch_issued;
  logic [2:0]  fetch_returned;
  logic        fetch_complete;
  logic        reconstruct_pred;
  logic [11:0] stage;
  logic        recon_write;
  logic        last_block;
  logic        scoring;

  assign last_block     = block == 4'd15;
  assign fetch_complete = mb_no_input | (fetch_returned == 3'd4);
  assign scoring        = (state == SCORE) & (score_count < 4'(SCORE_CYCLES));
  assign recon_write    = stage[11];

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      state       <= IDLE;
      block       <= '0;
      score_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (mb_start) begin
            block <= '0;
            state <= FETCH;
          end
        end

        FETCH: begin
          if (fetch_complete) begin
            state <= GATHER;
          end
        end

        GATHER: begin
          score_count <= '0;
          state       <= SCORE;
        end

        // SCORE covers the whole block, scoring and the back end
        SCORE: begin
          if (scoring) begin
            score_count <= score_count + 4'd1;
          end
          if (recon_write) begin
            block <= block + 4'd1;
            if (last_block) begin
              state <= IDLE;
            end else if (fetch_complete) begin
              state <= GATHER;
            end else begin
              state <= FETCH;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy        = state != IDLE;
  assign block_start = state == GATHER;

  // --------------------------------------------------------------------------
  // Original samples
  // --------------------------------------------------------------------------
  // The next block's rows are fetched once the last row of the vertical pass
  // is formed, the last use of the samples. The input bank grants reads of
  // the 4x4 path at once, so the four rows are back three cycles before the
  // next gather.
  logic [3:0]  fetch_block;
  logic [1:0]  fetch_x;
  logic [1:0]  fetch_y;
  logic [1:0]  return_row;
  logic [9:0]  original [16];
  logic        fetch_window;
  logic        residual_taken;

  assign fetch_block  = (state == FETCH) ? block : 4'(block + 4'd1);
  assign fetch_x      = {fetch_block[2], fetch_block[0]};
  assign fetch_y      = {fetch_block[3], fetch_block[1]};
  assign fetch_window = (state == FETCH) | ((state == SCORE) & residual_taken & ~last_block);
  assign rd_request   = fetch_window & ~mb_no_input & (fetch_issued != 3'd4);
  assign rd_address   = {1'b0, fetch_y, fetch_issued[1:0], fetch_x};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued   <= '0;
      fetch_returned <= '0;
      return_row     <= '0;
      residual_taken <= 1'b0;
    end else begin
      if (mb_start || state == GATHER) begin
        fetch_issued   <= '0;
        fetch_returned <= '0;
        return_row     <= '0;
        residual_taken <= 1'b0;
      end else begin
        if (stage[3]) begin
          residual_taken <= 1'b1;
        end
        if (rd_request && rd_grant) begin
          fetch_issued <= fetch_issued + 3'd1;
        end
        if (rd_return) begin
          fetch_returned <= fetch_returned + 3'd1;
          return_row     <= return_row + 2'd1;
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_original
    logic row_clk;

    ienc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((mb_start & no_input) | (rd_return & (return_row == 2'(r)))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    logic [9:0] row [4];

    always_ff @(posedge row_clk) begin
      for (int x = 0; x < 4; x++) begin
        row[x] <= (mb_start && no_input) ? 10'd512 : rd_data[16 * x +: 10];
      end
    end

    for (genvar x = 0; x < 4; x++) begin : g_sample
      assign original[4 * r + x] = row[x];
    end
  end

  // --------------------------------------------------------------------------
  // Reconstructed edges
  // --------------------------------------------------------------------------
  logic [9:0]  top_edge     [16];
  logic [9:0]  left_edge    [16];
  logic [9:0]  corner_edge  [4];
  logic [3:0][9:0] recon_bottom;
  logic [3:0][9:0] recon_right;
  logic [1:0]  block_x;
  logic [1:0]  block_y;

  assign block_x = {block[2], block[0]};
  assign block_y = {block[3], block[1]};

  // Each edge group has its own clock gate. A reconstructed block writes one
  // group of each edge, and an I_PCM word the bottom group or one right
  // sample.
  logic pcm_luma;

  assign pcm_luma = pcm_write & (pcm_address < 7'd64);

  for (genvar g = 0; g < 4; g++) begin : g_top_edge
    logic recon_here;
    logic pcm_here;
    logic group_clk;

    assign recon_here = recon_write & (block_x == 2'(g));
    assign pcm_here   = pcm_luma & (pcm_address[5:2] == 4'd15) & (pcm_address[1:0] == 2'(g));

    ienc_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (mb_start | recon_here | pcm_here),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    logic [9:0] group [4];

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 4; i++) begin
        if (mb_start) begin
          group[i] <= top_row[10 * (4 * g + i) +: 10];
        end else if (recon_here) begin
          group[i] <= recon_bottom[i];
        end else begin
          group[i] <= pcm_data[16 * i +: 10];
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_sample
      assign top_edge[4 * g + i] = group[i];
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_left_edge
    logic recon_here;
    logic pcm_here;
    logic sample_clk;

    assign recon_here = recon_write & (block_y == 2'(r >> 2));
    assign pcm_here   = pcm_luma & (pcm_address[1:0] == 2'd3) & (pcm_address[5:2] == 4'(r));

    ienc_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (mb_start | recon_here | pcm_here),
      .test_enable (test_enable),
      .gated_clk   (sample_clk)
    );

    logic [9:0] sample;

    always_ff @(posedge sample_clk) begin
      if (mb_start) begin
        sample <= left_column[10 * r +: 10];
      end else if (recon_here) begin
        sample <= recon_right[r % 4];
      end else begin
        sample <= pcm_data[48 +: 10];
      end
    end

    assign left_edge[r] = sample;
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      corner_edge[0] <= top_left_sample;
      for (int r = 1; r < 4; r++) begin
        corner_edge[r] <= left_column[10 * (4 * r - 1) +: 10];
      end
    end else if (recon_write) begin
      corner_edge[block_y] <= top_edge[4 * block_x + 3];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      right_column[10 * i +: 10] = left_edge[i];
      bottom_row[10 * i +: 10]   = top_edge[i];
    end
  end

  // --------------------------------------------------------------------------
  // Block modes and mode prediction
  // --------------------------------------------------------------------------
  logic [3:0] modes [16];
  logic [3:0] left_block;
  logic [3:0] top_block;
  logic [3:0] left_mode;
  logic [3:0] top_mode;
  logic       left_ok;
  logic       top_ok;
  logic       corner_ok;
  logic       top_right_ok;
  logic [3:0] predicted_mode;

  // blocks whose top-right neighbour inside the macroblock is decoded earlier
  localparam logic [15:0] INNER_TOP_RIGHT = 16'b0101_0111_0100_0100;

  always_comb begin
    logic [1:0] x_left;
    logic [1:0] y_top;
    x_left     = block_x - 2'd1;
    y_top      = block_y - 2'd1;
    left_block = {block_y[1], x_left[1], block_y[0], x_left[0]};
    top_block  = {y_top[1], block_x[1], y_top[0], block_x[0]};

    left_ok   = (block_x != 2'd0) | mb_left;
    top_ok    = (block_y != 2'd0) | mb_top;

    if (block_x != 2'd0 && block_y != 2'd0) begin
      corner_ok = 1'b1;
    end else if (block_x == 2'd0 && block_y != 2'd0) begin
      corner_ok = mb_left;
    end else if (block_x != 2'd0) begin
      corner_ok = mb_top;
    end else begin
      corner_ok = mb_top_left;
    end

    if (block_y != 2'd0) begin
      top_right_ok = INNER_TOP_RIGHT[block];
    end else if (block_x != 2'd3) begin
      top_right_ok = mb_top;
    end else begin
      top_right_ok = mb_top_right;
    end

    left_mode = (block_x != 2'd0) ? modes[left_block] : mb_left_modes[4 * block_y +: 4];
    top_mode  = (block_y != 2'd0) ? modes[top_block]  : mb_top_modes[4 * block_x +: 4];

    if (left_ok && top_ok) begin
      predicted_mode = (left_mode < top_mode) ? left_mode : top_mode;
    end else begin
      predicted_mode = 4'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Reference gather
  // --------------------------------------------------------------------------
  logic [129:0] reference;
  logic         reference_top;
  logic         reference_left;
  logic [8:0]   mode_allowed;
  logic         explicit_forced;
  logic [3:0]   reference_predicted;

  logic reference_clk;

  ienc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (state == GATHER),
    .test_enable (test_enable),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    for (int i = 0; i < 4; i++) begin
      reference[10 * i +: 10]       <= left_edge[4 * block_y + 3 - i];
      reference[10 * (5 + i) +: 10] <= top_edge[4 * block_x + i];
    end
    reference[40 +: 10] <= corner_edge[block_y];

    for (int i = 0; i < 4; i++) begin
      if (!top_right_ok) begin
        reference[10 * (9 + i) +: 10] <= top_edge[4 * block_x + 3];
      end else if (block_y == 2'd0 && block_x == 2'd3) begin
        reference[10 * (9 + i) +: 10] <= right_edge[i];
      end else begin
        reference[10 * (9 + i) +: 10] <= top_edge[(4 * block_x + 4 + i) % 16];
      end
    end

    reference_top       <= top_ok;
    reference_left      <= left_ok;
    reference_predicted <= predicted_mode;

    // A fallback block sends its mode explicitly and never as
    // rem_intra4x4_pred_mode 0, so that it holds no long run of zero bits.
    for (int m = 0; m < 9; m++) begin
      logic allowed;
      logic excluded;
      case (m)
        0, 3, 7: allowed = top_ok;
        1, 8:    allowed = left_ok;
        2:       allowed = 1'b1;
        default: allowed = top_ok & left_ok & corner_ok;
      endcase
      excluded = (m == int'(predicted_mode)) | (mb_fallback & (m == ((predicted_mode == 4'd0) ? 1 : 0)));
      if (((mb_fallback && (top_ok || left_ok)) || explicit_forced) && excluded) begin
        allowed = 1'b0;
      end
      mode_allowed[m] <= allowed;
    end
  end

  // --------------------------------------------------------------------------
  // Prediction and scoring
  // --------------------------------------------------------------------------
  logic [3:0]         best_mode;
  logic [3:0]         final_mode;
  logic [UNITS-1:0][3:0]   unit_mode;
  logic [UNITS-1:0][159:0] unit_pred;
  logic [159:0]       pred_reg    [UNITS];
  logic [UNITS-1:0]   pred_valid;
  logic [3:0]         pred_mode   [UNITS];
  logic [UNITS-1:0]   cost_valid;
  logic [3:0]         cost_mode   [UNITS];
  logic [14:0]        cost_satd   [UNITS];
  logic [15:0][9:0]   original_packed;
  logic [159:0]       winner_pred;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      original_packed[i] = original[i];
    end
  end

  // Unit 0 also rebuilds the winner's prediction, which the back end takes
  // from its register. The other units score only their own modes, so their
  // selects stay small.
  assign winner_pred = pred_reg[0];

  ienc_s1_pred4x4 #(
    .MODES (UNITS)
  ) u_pred (
    .edge_samples   (reference),
    .top_available  (reference_top),
    .left_available (reference_left),
    .mode           (unit_mode),
    .prediction     (unit_pred)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [15:0][9:0] pred_packed;

    if (u == 0) begin : g_rebuild
      assign unit_mode[u] = reconstruct_pred ? final_mode : 4'(int'(score_count) * UNITS);
    end else begin : g_score
      assign unit_mode[u] = 4'(int'(score_count) * UNITS + u);
    end

    logic pred_clk;

    ienc_clock_gate u_pred_gate (
      .clk         (clk),
      .enable      (scoring | (reconstruct_pred & (u == 0))),
      .test_enable (test_enable),
      .gated_clk   (pred_clk)
    );

    logic [159:0] prediction;
    logic [3:0]   mode;

    always_ff @(posedge pred_clk) begin
      prediction <= unit_pred[u];
      mode       <= unit_mode[u];
    end

    assign pred_reg[u]  = prediction;
    assign pred_mode[u] = mode;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pred_valid[u] <= 1'b0;
      end else begin
        pred_valid[u] <= scoring && (int'(score_count) * UNITS + u < 9);
      end
    end

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        pred_packed[i] = pred_reg[u][10 * i +: 10];
      end
    end

    ienc_mode_cost #(
      .TAG_WIDTH (4)
    ) u_cost (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pred_valid[u]),
      .in_tag    (pred_mode[u]),
      .original  (original_packed),
      .predicted (pred_packed),
      .out_valid (cost_valid[u]),
      .out_tag   (cost_mode[u]),
      .satd      (cost_satd[u])
    );
  end

  // --------------------------------------------------------------------------
  // Mode choice
  // --------------------------------------------------------------------------
  logic [15:0] unit_cost [UNITS];
  logic        unit_ok   [UNITS];
  logic        group_valid;
  logic        group_ok;
  logic [15:0] group_cost;
  logic [3:0]  group_mode;
  logic        best_ok;
  logic [15:0] best_cost;
  logic [15:0] final_cost;
  logic        group_last;
  logic        group_better;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [10:0] penalty;
      if (mb_fallback) begin
        penalty = '0;
      end else if (cost_mode[u] == reference_predicted) begin
        penalty = lambda_1;
      end else begin
        penalty = lambda_4;
      end
      unit_cost[u] = 16'(cost_satd[u]) + 16'(penalty);
      unit_ok[u]   = cost_valid[u] & mode_allowed[cost_mode[u]];
    end
  end

  if (UNITS == 1) begin : g_single
    assign group_valid = cost_valid[0];
    assign group_ok    = unit_ok[0];
    assign group_cost  = unit_cost[0];
    assign group_mode  = cost_mode[0];
    assign group_last  = cost_valid[0] & (cost_mode[0] == 4'd8);
  end else begin : g_group
    // the units' minimum is registered before the running compare
    logic        reduce_ok;
    logic [15:0] reduce_cost;
    logic [3:0]  reduce_mode;
    logic        reduce_last;

    always_comb begin
      reduce_ok   = 1'b0;
      reduce_cost = '0;
      reduce_mode = '0;
      reduce_last = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        if (unit_ok[u] && (!reduce_ok || unit_cost[u] < reduce_cost)) begin
          reduce_ok   = 1'b1;
          reduce_cost = unit_cost[u];
          reduce_mode = cost_mode[u];
        end
        if (cost_valid[u] && cost_mode[u] == 4'd8) begin
          reduce_last = 1'b1;
        end
      end
    end

    logic group_valid_reg;
    logic group_last_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid_reg <= 1'b0;
        group_last_reg  <= 1'b0;
      end else begin
        group_valid_reg <= cost_valid[0];
        group_last_reg  <= reduce_last;
      end
    end

    logic        group_ok_reg;
    logic [15:0] group_cost_reg;
    logic [3:0]  group_mode_reg;

    always_ff @(posedge clk) begin
      group_ok_reg   <= reduce_ok;
      group_cost_reg <= reduce_cost;
      group_mode_reg <= reduce_mode;
    end

    assign group_valid = group_valid_reg;
    assign group_ok    = group_ok_reg;
    assign group_cost  = group_cost_reg;
    assign group_mode  = group_mode_reg;
    assign group_last  = group_valid_reg & group_last_reg;
  end

  // The last group's compare selects the winner in the same cycle as its
  // prediction is rebuilt, to keep the loop at 23 cycles.
  assign group_better     = group_valid & group_ok & (~best_ok | (group_cost < best_cost));
  assign final_mode       = group_better ? group_mode : best_mode;
  assign final_cost       = group_better ? group_cost : best_cost;
  assign reconstruct_pred = group_last & (state == SCORE);

  always_ff @(posedge clk) begin
    if (state == GATHER) begin
      best_ok <= 1'b0;
    end else if (group_better) begin
      best_ok   <= 1'b1;
      best_cost <= group_cost;
      best_mode <= group_mode;
    end
  end

  // --------------------------------------------------------------------------
  // Back-end sequence
  // --------------------------------------------------------------------------
  // stage[n] marks cycle n + 1 after the winner's prediction is rebuilt. Rows
  // 0 to 3 of the block follow each other a cycle apart through the vertical
  // and horizontal passes, the two quantizer stages, the level stage,
  // scaling, the inverse row pass and the edge sums, and the clipped edges
  // are written in the cycle of stage[11].
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:0], reconstruct_pred};
    end
  end

  logic [1:0]  vertical_row;
  logic [1:0]  horizontal_row;
  logic [13:0] quant_scale [2];
  logic        quant_odd   [3];
  logic        scale_odd;

  assign vertical_row = stage[0] ? 2'd0 : 2'(horizontal_row + 2'd1);

  always_ff @(posedge clk) begin
    horizontal_row <= vertical_row;
    quant_odd[0]   <= horizontal_row[0];
    quant_odd[1]   <= quant_odd[0];
    quant_odd[2]   <= quant_odd[1];
    scale_odd      <= quant_odd[2];
    for (int parity = 0; parity < 2; parity++) begin
      quant_scale[parity] <= horizontal_row[0] ? mf_odd[parity] : mf_even[parity];
    end
  end

  // --------------------------------------------------------------------------
  // Forward transform, vertical pass
  // --------------------------------------------------------------------------
  // Row v is formed in stage[v] straight from the samples, which hold until
  // then. Even rows take (r0 + r3) and (r1 + r2), odd rows (r0 - r3) and
  // (r1 - r2). Outputs stay within 6 x 1,023.
  logic signed [13:0] column_pass [4];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      logic signed [10:0] r [4];
      logic signed [11:0] outer;
      logic signed [11:0] inner;
      logic signed [13:0] first;
      logic signed [13:0] second;
      logic               odd;
      logic               minus;
      for (int y = 0; y < 4; y++) begin
        r[y] = signed'({1'b0, original[4 * y + x]}) - signed'({1'b0, winner_pred[10 * (4 * y + x) +: 10]});
      end
      odd    = vertical_row[0];
      minus  = vertical_row[1];
      outer  = 12'(r[0]) + (12'(r[3]) ^ {12{odd}}) + 12'(odd);
      inner  = 12'(r[1]) + (12'(r[2]) ^ {12{odd}}) + 12'(odd);
      first  = (vertical_row == 2'd1) ? (14'(outer) <<< 1) : 14'(outer);
      second = (vertical_row == 2'd3) ? (14'(inner) <<< 1) : 14'(inner);
      column_pass[x] <= first + (second ^ {14{minus}}) + 14'(minus);
    end
  end

  // --------------------------------------------------------------------------
  // Forward transform, horizontal pass
  // --------------------------------------------------------------------------
  // Coefficients reach 36 x 1,023 and take 17 bits.
  logic signed [16:0] coefficient [4];

  always_ff @(posedge clk) begin
    logic signed [14:0] s03;
    logic signed [14:0] s12;
    logic signed [14:0] d03;
    logic signed [14:0] d12;
    s03 = 15'(column_pass[0]) + 15'(column_pass[3]);
    s12 = 15'(column_pass[1]) + 15'(column_pass[2]);
    d03 = 15'(column_pass[0]) - 15'(column_pass[3]);
    d12 = 15'(column_pass[1]) - 15'(column_pass[2]);
    coefficient[0] <= 17'(s03) + 17'(s12);
    coefficient[1] <= (17'(d03) <<< 1) + 17'(d12);
    coefficient[2] <= 17'(s03) - 17'(s12);
    coefficient[3] <= 17'(d03) - (17'(d12) <<< 1);
  end

  // --------------------------------------------------------------------------
  // Quantizer, four lanes
  // --------------------------------------------------------------------------
  // A lane gives (|c| x MF + f) >> 15 in two stages. The magnitude is taken as
  // one's complement, and MF is added once more for a negative coefficient.
  // MF is recoded in radix-4 Booth digits, of which the last is never
  // negative, and the +1 of a negative digit goes into the empty low bits of
  // the next row. Each partial product has its sign bit inverted, so that no
  // row needs sign extension, and the sum of those 2^(M+1) << 2i terms is
  // taken off again in the correction row. The sum stays below 2^28.
  function automatic void compress(
    input  logic [27:0] a,
    input  logic [27:0] b,
    input  logic [27:0] c,
    output logic [27:0] sum,
    output logic [27:0] carry
  );
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [27:0] sign_offset(input int magnitude_bits, input int digit_count);
    logic [27:0] total;
    total = '0;
    for (int i = 0; i < digit_count; i++) begin
      total = total + (28'd1 << (magnitude_bits + 1 + 2 * i));
    end
    sign_offset = -total;
  endfunction

  logic [3:0]         lane_negative;
  logic [3:0][12:0]   lane_scaled;

  // Even lanes hold classes 0 and 2 (|c| up to 24,552, MF up to 13,107), odd
  // lanes classes 2 and 1 (|c| up to 36,828, MF up to 8,066).
  for (genvar x = 0; x < 4; x++) begin : g_quant
    localparam int          M           = (x % 2 == 0) ? 15 : 16;
    localparam int          SCALE_BITS  = (x % 2 == 0) ? 14 : 13;
    localparam int          DIGITS      = SCALE_BITS / 2 + 1;
    localparam logic [27:0] SIGN_OFFSET = sign_offset(M, DIGITS);

    logic [M-1:0]      ones;
    logic [2*DIGITS:0] digits;
    logic [27:0]       rows [10];

    assign ones   = coefficient[x][M-1:0] ^ {M{coefficient[x][16]}};
    assign digits = (2 * DIGITS + 1)'({quant_scale[x % 2][SCALE_BITS-1:0], 1'b0});

    always_comb begin
      logic minus_before;
      minus_before = 1'b0;
      for (int i = 0; i < 8; i++) begin
        rows[i] = '0;
      end
      for (int i = 0; i < DIGITS; i++) begin
        logic [2:0] triple;
        logic       one;
        logic       two;
        logic       minus;
        logic [M:0] selected;
        triple   = digits[2 * i +: 3];
        one      = triple[0] ^ triple[1];
        two      = (triple == 3'b011) | (triple == 3'b100);
        minus    = triple[2] & ~(triple[1] & triple[0]);
        selected = one ? {1'b0, ones} : (two ? {ones, 1'b0} : '0);
        rows[i]  = 28'({~minus, selected ^ {(M + 1){minus}}}) << (2 * i);
        if (i > 0) begin
          rows[i][2 * i - 2] = minus_before;
        end
        minus_before = minus;
      end
      rows[8] = SIGN_OFFSET | (coefficient[x][16] ? 28'(quant_scale[x % 2][SCALE_BITS-1:0]) : 28'd0);
      rows[9] = 28'(quant_rounding);
    end

    // carry-save tree, ten rows to two
    logic [27:0] level_1 [7];
    logic [27:0] level_2 [5];
    logic [27:0] level_3 [4];
    logic [27:0] level_4 [3];
    logic [27:0] tree_sum;
    logic [27:0] tree_carry;

    always_comb begin
      compress(rows[0], rows[1], rows[2], level_1[0], level_1[1]);
      compress(rows[3], rows[4], rows[5], level_1[2], level_1[3]);
      compress(rows[6], rows[7], rows[8], level_1[4], level_1[5]);
      level_1[6] = rows[9];

      compress(level_1[0], level_1[1], level_1[2], level_2[0], level_2[1]);
      compress(level_1[3], level_1[4], level_1[5], level_2[2], level_2[3]);
      level_2[4] = level_1[6];

      compress(level_2[0], level_2[1], level_2[2], level_3[0], level_3[1]);
      level_3[2] = level_2[3];
      level_3[3] = level_2[4];

      compress(level_3[0], level_3[1], level_3[2], level_4[0], level_4[1]);
      level_4[2] = level_3[3];

      compress(level_4[0], level_4[1], level_4[2], tree_sum, tree_carry);
    end

    // final add, bits 15 and up
    logic [27:0] sum_stage;
    logic [27:0] carry_stage;
    logic        sign_stage;
    logic [27:0] total;

    always_ff @(posedge clk) begin
      sum_stage   <= tree_sum;
      carry_stage <= tree_carry;
      sign_stage  <= coefficient[x][16];
    end

    assign total = sum_stage + carry_stage;

    always_ff @(posedge clk) begin
      lane_negative[x] <= sign_stage;
      lane_scaled[x]   <= total[27:15];
    end
  end

  // --------------------------------------------------------------------------
  // Levels
  // --------------------------------------------------------------------------
  // The level is the lane result shifted right by qP / 6. Scaling takes the
  // lane result with the bits below qP / 6 cleared, which is the level
  // shifted left by qP / 6, below 2^13.
  logic signed [11:0] level_store [16];
  logic [3:0][13:0]   level_shifted;
  logic [12:0]        level_mask;

  assign level_mask = ~((13'd1 << qp_div6) - 13'd1);

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      logic [12:0] kept;
      kept = mb_fallback ? 13'd0 : (lane_scaled[x] & level_mask);
      level_shifted[x] <= lane_negative[x] ? -14'(kept) : 14'(kept);
    end
  end

  // levels shift in by row and stay in raster order until the next block
  logic level_clk;

  ienc_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (stage[4] | stage[5] | stage[6] | stage[7]),
    .test_enable (test_enable),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int x = 0; x < 4; x++) begin
      logic [10:0] magnitude;
      magnitude = mb_fallback ? 11'd0 : 11'(lane_scaled[x] >> qp_div6);
      for (int y = 0; y < 3; y++) begin
        level_store[4 * y + x] <= level_store[4 * (y + 1) + x];
      end
      level_store[12 + x] <= lane_negative[x] ? -12'(magnitude) : 12'(magnitude);
    end
  end

  assign levels_valid = stage[8];
  assign levels_block = block;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      levels[16 * k +: 16] = 16'(level_store[zigzag4(k)]);
    end
  end

  // --------------------------------------------------------------------------
  // Size floor without slice room
  // --------------------------------------------------------------------------
  // A macroblock that may not end its slice must stay at 64 bits or more. A
  // block may take its predicted mode only while the floor, with one bit for
  // it and four for each later block, reaches 64. The floor counts four
  // header bits, the modes so far and, for each block with levels, its count
  // of levels plus two, and one more below sixteen (coeff_token, a bit or
  // more a level and total_zeros).
  logic [8:0] size_floor;
  logic [4:0] level_count;

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      logic [2:0] row_count [4];
      for (int y = 0; y < 4; y++) begin
        row_count[y] = (3'(level_store[4 * y] != 12'sd0) + 3'(level_store[4 * y + 1] != 12'sd0))
                     + (3'(level_store[4 * y + 2] != 12'sd0) + 3'(level_store[4 * y + 3] != 12'sd0));
      end
      level_count <= (5'(row_count[0]) + 5'(row_count[1])) + (5'(row_count[2]) + 5'(row_count[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      size_floor <= 9'd4;
    end else if (stage[9]) begin
      size_floor <= size_floor + (prev_mode_flag[block] ? 9'd1 : 9'd4)
                  + ((level_count == 5'd0) ? 9'd0 : 9'(level_count) + 9'd2 + 9'(level_count != 5'd16));
    end
  end

  assign explicit_forced = mb_explicit & (size_floor < {3'd0, block, 2'b11});

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------
  // The weight is recoded in three radix-4 Booth digits, and the top one is
  // never negative. Scaled values stay within 98,304, so 18 bits.
  logic signed [17:0] dequantized [4];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      logic signed [17:0] value;
      logic        [4:0]  weight;
      logic        [6:0]  digits;
      logic        [17:0] rows [3];
      logic               minus_before;
      value        = 18'($signed(level_shifted[x]));
      weight       = scale_odd ? v_odd[x % 2] : v_even[x % 2];
      digits       = {1'b0, weight, 1'b0};
      minus_before = 1'b0;
      for (int i = 0; i < 3; i++) begin
        logic [2:0]  triple;
        logic        one;
        logic        two;
        logic        minus;
        logic [17:0] selected;
        triple   = digits[2 * i +: 3];
        one      = triple[0] ^ triple[1];
        two      = (triple == 3'b011) | (triple == 3'b100);
        minus    = triple[2] & ~(triple[1] & triple[0]);
        selected = one ? value : (two ? (value <<< 1) : 18'd0);
        rows[i]  = (selected ^ {18{minus}}) << (2 * i);
        if (i > 0) begin
          rows[i][2 * i - 2] = minus_before;
        end
        minus_before = minus;
      end
      dequantized[x] <= rows[0] + rows[1] + rows[2];
    end
  end

  // --------------------------------------------------------------------------
  // Inverse transform, horizontal pass
  // --------------------------------------------------------------------------
  // qP / 6 is at least 2, so every scaled value is a multiple of 4 and every
  // row output is even. The halvings of both passes are therefore exact, and
  // the vertical pass can add the rows in one at a time.
  logic signed [19:0] row_pass [4];

  always_ff @(posedge clk) begin
    logic signed [18:0] e;
    logic signed [18:0] f;
    logic signed [18:0] g;
    logic signed [18:0] h;
    e = 19'(dequantized[0]) + 19'(dequantized[2]);
    f = 19'(dequantized[0]) - 19'(dequantized[2]);
    g = 19'(dequantized[1] >>> 1) - 19'(dequantized[3]);
    h = 19'(dequantized[1]) + 19'(dequantized[3] >>> 1);
    row_pass[0] <= 20'(e) + 20'(h);
    row_pass[1] <= 20'(f) + 20'(g);
    row_pass[2] <= 20'(f) - 20'(g);
    row_pass[3] <= 20'(e) - 20'(h);
  end

  // --------------------------------------------------------------------------
  // Inverse transform, vertical pass of the edges
  // --------------------------------------------------------------------------
  // Sums 0 to 3 are the bottom row and 4 to 6 the right column above it. Row y
  // enters each sum in stage[7 + y] with the weight of the inverse transform
  // (1 or 1/2, either sign), and each sum starts from the prediction scaled
  // by 64 and the rounding term. Sums reach 21 bits and a sign.
  localparam logic [27:0] EDGE_HALF     = {4'b0010, 4'b0010, 4'b1000, 4'b1000, 4'b1000, 4'b1000, 4'b1000};
  localparam logic [27:0] EDGE_SUBTRACT = {4'b0110, 4'b1100, 4'b0000, 4'b1010, 4'b1010, 4'b1010, 4'b1010};

  logic [1:0]         edge_row;
  logic signed [21:0] edge_sum [7];

  always_comb begin
    edge_row = 2'd0;
    for (int y = 1; y < 4; y++) begin
      if (stage[7 + y]) begin
        edge_row = 2'(y);
      end
    end
  end

  logic edge_clk;

  ienc_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (stage[7] | stage[8] | stage[9] | stage[10]),
    .test_enable (test_enable),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    for (int k = 0; k < 7; k++) begin
      int                 column;
      int                 sample;
      logic signed [19:0] term;
      logic signed [21:0] base;
      logic               minus;
      column = (k < 4) ? k : 3;
      sample = (k < 4) ? 12 + k : 4 * k - 13;
      term   = row_pass[column];
      if (EDGE_HALF[4 * k + int'(edge_row)]) begin
        term = term >>> 1;
      end
      minus = EDGE_SUBTRACT[4 * k + int'(edge_row)];
      if (stage[7]) begin
        base = 22'({winner_pred[10 * sample +: 10], 6'd32});
      end else begin
        base = edge_sum[k];
      end
      edge_sum[k] <= base + (22'(term) ^ {22{minus}}) + 22'(minus);
    end
  end

  function automatic logic [9:0] clip_sample(input logic signed [21:0] value);
    logic signed [15:0] sample;
    sample = 16'(value >>> 6);
    if (sample < 0) begin
      clip_sample = 10'd0;
    end else if (sample > 16'sd1023) begin
      clip_sample = 10'd1023;
    end else begin
      clip_sample = 10'(sample);
    end
  endfunction

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      recon_bottom[x] = clip_sample(edge_sum[x]);
    end
    for (int y = 0; y < 3; y++) begin
      recon_right[y] = clip_sample(edge_sum[4 + y]);
    end
    recon_right[3] = recon_bottom[3];
  end

  // --------------------------------------------------------------------------
  // Macroblock result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (mb_start) begin
      total_cost <= '0;
    end else if (reconstruct_pred) begin
      total_cost <= total_cost + 20'(final_cost);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mb_start) begin
      cost_final <= 1'b0;
    end else if (reconstruct_pred && last_block) begin
      cost_final <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reconstruct_pred) begin
      modes[block] <= final_mode;
      prev_mode_flag[block] <= final_mode == reference_predicted;
      // constant-index writes, since a variable part-select write comes
      // back from Yosys as a select that Verilator reads wrongly
      for (int b = 0; b < 16; b++) begin
        if (block == 4'(b)) begin
          rem_mode[3 * b +: 3] <= (final_mode < reference_predicted) ? 3'(final_mode) : 3'(final_mode - 4'd1);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_modes[4 * i +: 4] = modes[i];
    end
  end

endmodule
