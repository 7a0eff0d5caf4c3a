// ============================================================================
// ienc_luma8x8_path.sv
// Luma 8x8 mode decision, reconstruction and level write-back
// ============================================================================
module ienc_luma8x8_path
  import ienc_s1_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // macroblock set-up
  input  logic          mb_start,
  input  logic [5:0]    qp,
  input  logic [8:0]    lambda,
  input  logic          left_available,
  input  logic          top_available,
  input  logic          top_right_available,
  input  logic          top_left_available,
  input  logic [159:0]  top_row,
  input  logic [79:0]   top_right_row,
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

  // macroblock result
  output logic          busy,
  output logic          done,
  output logic [19:0]   total_cost,
  output logic [15:0]   modes,
  output logic [3:0]    prev_mode_flag,
  output logic [11:0]   rem_mode,
  output logic [159:0]  right_column,
  output logic [159:0]  bottom_row,
  output logic [79:0]   total_coeff,

  // level write-back
  input  logic          writeback_start,
  output logic          levels_valid,
  output logic [3:0]    levels_block,
  output logic [255:0]  levels,
  output logic          writeback_done
);

  // --------------------------------------------------------------------------
  // Scan tables
  // --------------------------------------------------------------------------
  // raster position of 8x8 zigzag index
  function automatic int zigzag8(input int index);
    int table8 [64];
    table8 = '{ 0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
               12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
               35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
               58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};
    zigzag8 = table8[index];
  endfunction

  // CAVLC set (zigzag index mod 4) of raster position
  function automatic logic [1:0] scan_set(input int position);
    logic [1:0] table8 [64];
    table8 = '{2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0,
               2'd2, 2'd0, 2'd3, 2'd1, 2'd0, 2'd2, 2'd1, 2'd2,
               2'd3, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd1, 2'd3,
               2'd1, 2'd3, 2'd2, 2'd0, 2'd3, 2'd0, 2'd0, 2'd1,
               2'd2, 2'd3, 2'd3, 2'd0, 2'd3, 2'd1, 2'd0, 2'd2,
               2'd0, 2'd2, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0,
               2'd1, 2'd2, 2'd1, 2'd3, 2'd2, 2'd0, 2'd3, 2'd1,
               2'd3, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3};
    scan_set = table8[position];
  endfunction

  // --------------------------------------------------------------------------
  // Macroblock constants
  // --------------------------------------------------------------------------
  logic [3:0]  qp_div6;
  logic [2:0]  qp_mod6;
  logic [10:0] lambda_1;
  logic [10:0] lambda_4;
  logic        mb_left;
  logic        mb_top;
  logic        mb_top_right;
  logic        mb_top_left;
  logic [15:0] mb_top_modes;
  logic [15:0] mb_left_modes;

  logic start_clk;

  ienc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (mb_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    qp_div6       <= div6(6'(qp + 6'd12));
    qp_mod6       <= mod6(6'(qp + 6'd12));
    lambda_1      <= 11'(lambda);
    lambda_4      <= {lambda, 2'b00};
    mb_left       <= left_available;
    mb_top        <= top_available;
    mb_top_right  <= top_right_available;
    mb_top_left   <= top_left_available;
    mb_top_modes  <= top_modes;
    mb_left_modes <= left_modes;
  end

  // --------------------------------------------------------------------------
  // --------------------------------------------------------------------------
  // Block sequence
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    EDGES,
    FILTER,
    SCORE,
    DECIDE,
    REGENERATE,
    ROWS,
    FINISH,
    READY,
    WRITEBACK
  } path_state_t;

  path_state_t state;
  logic [1:0]  block;
  logic [3:0]  edge_progress;
  logic        edges_ready;
  logic        references_ready;
  logic        filter_valid;
  logic        original_ready;
  logic        decided;
  logic [1:0]  quarter;
  logic [3:0]  score_mode;
  logic [3:0]  first_mode;
  logic [3:0]  last_mode;
  logic [8:0]  mode_allowed;
  logic [3:0]  next_mode;
  logic [2:0]  row_index;
  logic        rows_done;
  logic        writeback_finished;

  // edge_progress is 2b + 2 once block b's right column and bottom row are in
  always_comb begin
    case (block)
      2'd0:    edges_ready = 1'b1;
      2'd1:    edges_ready = edge_progress >= 4'd2;
      2'd2:    edges_ready = edge_progress >= 4'd4;
      default: edges_ready = edge_progress >= 4'd6;
    endcase
  end

  always_comb begin
    next_mode = last_mode;
    for (int m = 8; m >= 0; m--) begin
      if (mode_allowed[m] && 4'(m) > score_mode) begin
        next_mode = 4'(m);
      end
    end
  end

  assign rows_done = (state == ROWS) & (row_index == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      block     <= '0;
      quarter   <= '0;
      row_index <= '0;
    end else begin
      if (mb_start) begin
        state <= EDGES;
        block <= '0;
      end else begin
        case (state)
          EDGES: begin
            if (edges_ready) begin
              state <= FILTER;
            end
          end

          FILTER: begin
            quarter    <= '0;
            score_mode <= first_mode;
            if ((references_ready || filter_valid) && original_ready) begin
              state <= SCORE;
            end
          end

          SCORE: begin
            quarter <= quarter + 2'd1;
            if (quarter == 2'd3) begin
              score_mode <= next_mode;
              if (score_mode == last_mode) begin
                state <= DECIDE;
              end
            end
          end

          DECIDE: begin
            if (decided) begin
              state <= REGENERATE;
            end
          end

          REGENERATE: begin
            quarter <= quarter + 2'd1;
            if (quarter == 2'd2) begin
              row_index <= '0;
              state     <= ROWS;
            end
          end

          ROWS: begin
            row_index <= row_index + 3'd1;
            if (row_index == 3'd7) begin
              block <= block + 2'd1;
              state <= (block == 2'd3) ? FINISH : EDGES;
            end
          end

          FINISH: begin
            if (edge_progress == 4'd8) begin
              state <= READY;
            end
          end

          READY: begin
            if (writeback_start) begin
              state <= WRITEBACK;
            end
          end

          // the write-back shifts the level store out, so it runs once a
          // macroblock
          WRITEBACK: begin
            if (writeback_finished) begin
              state <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH) & (edge_progress == 4'd8) & ~mb_start;
    end
  end

  assign busy = (state != IDLE) & (state != READY);

  // write-back is only asked for once the macroblock is done
  always_ff @(posedge clk) begin
    if (rst_n && writeback_start) begin
      assert (state == READY && !mb_start);
    end
  end

  // --------------------------------------------------------------------------
  // Reconstructed edges
  // --------------------------------------------------------------------------
  // top_edge ends as the bottom row of blocks 2 and 3 and left_upper as the
  // right column of block 1. right_0 holds block 0's right column for block 1
  // and then block 2's for block 3, whose corner is bottom_0[7].
  logic [9:0] top_edge       [16];
  logic [9:0] left_edge      [16];
  logic [9:0] top_right_edge [8];
  logic [9:0] corner_edge;
  logic [9:0] left_corner;
  logic [9:0] left_upper     [8];
  logic [9:0] left_lower     [8];
  logic [9:0] right_0        [8];
  logic [9:0] bottom_0       [8];
  logic [9:0] bottom_1       [8];
  logic [9:0] right_3        [8];

  logic             inverse_valid;
  logic [1:0]       inverse_block;
  logic [7:0][13:0] inverse_right;
  logic [7:0][13:0] inverse_bottom;
  logic [9:0]       predicted_right  [8];
  logic [9:0]       predicted_bottom [8];
  logic [9:0]       recon_right      [8];
  logic [9:0]       recon_bottom     [8];

  function automatic logic [9:0] clip_sample(input logic [13:0] residual, input logic [9:0] base);
    logic signed [14:0] sum;
    sum = signed'({1'b0, 4'd0, base}) + 15'(signed'(residual));
    if (sum < 0) begin
      clip_sample = 10'd0;
    end else if (sum > 15'sd1023) begin
      clip_sample = 10'd1023;
    end else begin
      clip_sample = 10'(sum);
    end
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      recon_right[i]  = clip_sample(inverse_right[i], predicted_right[i]);
      recon_bottom[i] = clip_sample(inverse_bottom[i], predicted_bottom[i]);
    end
  end

  always_ff @(posedge start_clk) begin
    for (int i = 0; i < 8; i++) begin
      top_right_edge[i] <= top_right_row[10 * i +: 10];
      left_lower[i]     <= left_column[10 * (8 + i) +: 10];
    end
    corner_edge <= top_left_sample;
    left_corner <= left_column[70 +: 10];
  end

  // one clock gate for each edge register
  logic [6:0] edge_enable;
  logic [6:0] edge_clk;

  assign edge_enable[0] = mb_start | (inverse_valid & (inverse_block == 2'd2));
  assign edge_enable[1] = mb_start | (inverse_valid & (inverse_block == 2'd3));
  assign edge_enable[2] = mb_start | (inverse_valid & (inverse_block == 2'd1));
  assign edge_enable[3] = inverse_valid & (inverse_block == 2'd0);
  assign edge_enable[4] = inverse_valid & (inverse_block == 2'd1);
  assign edge_enable[5] = inverse_valid & ~inverse_block[0];
  assign edge_enable[6] = inverse_valid & (inverse_block == 2'd3);

  for (genvar g = 0; g < 7; g++) begin : g_edge_gate
    ienc_clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (edge_clk[g])
    );
  end

  logic [9:0] top_low  [8];
  logic [9:0] top_high [8];

  always_ff @(posedge edge_clk[0]) begin
    for (int i = 0; i < 8; i++) begin
      top_low[i] <= mb_start ? top_row[10 * i +: 10] : recon_bottom[i];
    end
  end

  always_ff @(posedge edge_clk[1]) begin
    for (int i = 0; i < 8; i++) begin
      top_high[i] <= mb_start ? top_row[10 * (8 + i) +: 10] : recon_bottom[i];
    end
  end

  always_ff @(posedge edge_clk[2]) begin
    for (int i = 0; i < 8; i++) begin
      left_upper[i] <= mb_start ? left_column[10 * i +: 10] : recon_right[i];
    end
  end

  always_ff @(posedge edge_clk[3]) begin
    bottom_0 <= recon_bottom;
  end

  always_ff @(posedge edge_clk[4]) begin
    bottom_1 <= recon_bottom;
  end

  always_ff @(posedge edge_clk[5]) begin
    right_0 <= recon_right;
  end

  always_ff @(posedge edge_clk[6]) begin
    right_3 <= recon_right;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      top_edge[i]      = top_low[i];
      top_edge[8 + i]  = top_high[i];
      left_edge[i]     = left_upper[i];
      left_edge[8 + i] = left_lower[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_progress <= '0;
    end else if (mb_start) begin
      edge_progress <= '0;
    end else if (inverse_valid) begin
      edge_progress <= {1'b0, inverse_block, 1'b0} + 4'd2;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      right_column[10 * i +: 10]       = left_edge[i];
      right_column[10 * (8 + i) +: 10] = right_3[i];
    end
    for (int i = 0; i < 16; i++) begin
      bottom_row[10 * i +: 10] = top_edge[i];
    end
  end

  // --------------------------------------------------------------------------
  // Block references and mode prediction
  // --------------------------------------------------------------------------
  logic [1:0]       reference_block;
  logic [7:0][9:0]  reference_left;
  logic [7:0][9:0]  reference_top;
  logic [7:0][9:0]  reference_top_right;
  logic [9:0]       reference_corner;
  logic             top_ok;
  logic             left_ok;
  logic             corner_ok;
  logic             top_right_ok;
  logic [3:0]       left_mode;
  logic [3:0]       top_mode;
  logic [3:0]       block_modes [4];
  logic [3:0]       predicted_mode;
  logic [3:0]       block_predicted;

  assign reference_block = block;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (reference_block)
        2'd0: begin
          reference_left[i]      = left_edge[i];
          reference_top[i]       = top_edge[i];
          reference_top_right[i] = top_edge[8 + i];
        end

        2'd1: begin
          reference_left[i]      = right_0[i];
          reference_top[i]       = top_edge[8 + i];
          reference_top_right[i] = top_right_edge[i];
        end

        2'd2: begin
          reference_left[i]      = left_edge[8 + i];
          reference_top[i]       = bottom_0[i];
          reference_top_right[i] = bottom_1[i];
        end

        default: begin
          reference_left[i]      = right_0[i];
          reference_top[i]       = bottom_1[i];
          reference_top_right[i] = bottom_1[i];
        end
      endcase
    end

    case (reference_block)
      2'd0: begin
        reference_corner = corner_edge;
        corner_ok        = mb_top_left;
        top_right_ok     = mb_top;
      end

      2'd1: begin
        reference_corner = top_edge[7];
        corner_ok        = mb_top;
        top_right_ok     = mb_top_right;
      end

      2'd2: begin
        reference_corner = left_corner;
        corner_ok        = mb_left;
        top_right_ok     = 1'b1;
      end

      default: begin
        reference_corner = bottom_0[7];
        corner_ok        = 1'b1;
        top_right_ok     = 1'b0;
      end
    endcase

    top_ok    = reference_block[1] | mb_top;
    left_ok   = reference_block[0] | mb_left;
    left_mode = reference_block[0] ? block_modes[reference_block - 2'd1] : mb_left_modes[8 * reference_block[1] +: 4];
    top_mode  = reference_block[1] ? block_modes[reference_block - 2'd2] : mb_top_modes[8 * reference_block[0] +: 4];

    if (left_ok && top_ok) begin
      predicted_mode = (left_mode < top_mode) ? left_mode : top_mode;
    end else begin
      predicted_mode = 4'd2;
    end
  end

  // modes of the block, fixed while it is scored
  always_ff @(posedge clk) begin
    if (state == EDGES) begin
      block_predicted <= predicted_mode;
      for (int m = 0; m < 9; m++) begin
        case (m)
          0, 3, 7: mode_allowed[m] <= top_ok;
          1, 8:    mode_allowed[m] <= left_ok;
          2:       mode_allowed[m] <= 1'b1;
          default: mode_allowed[m] <= top_ok & left_ok & corner_ok;
        endcase
      end
      first_mode <= top_ok ? 4'd0 : (left_ok ? 4'd1 : 4'd2);
      last_mode  <= left_ok ? 4'd8 : (top_ok ? 4'd7 : 4'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Reference filter and prediction
  // --------------------------------------------------------------------------
  logic             filter_start;
  logic [7:0][9:0]  filtered_left;
  logic [15:0][9:0] filtered_top;
  logic [9:0]       filtered_top_left;
  logic [9:0]       dc_value;

  assign filter_start = (state == EDGES) & edges_ready & ~mb_start;

  ienc_pred8x8_filter u_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_valid            (filter_start),
    .left                (reference_left),
    .top                 (reference_top),
    .top_right           (reference_top_right),
    .top_left            (reference_corner),
    .left_available      (left_ok),
    .top_available       (top_ok),
    .top_right_available (top_right_ok),
    .top_left_available  (corner_ok),
    .out_valid           (filter_valid),
    .filtered_left       (filtered_left),
    .filtered_top        (filtered_top),
    .filtered_top_left   (filtered_top_left),
    .dc_value            (dc_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      references_ready <= 1'b0;
    end else if (filter_start) begin
      references_ready <= 1'b0;
    end else if (filter_valid) begin
      references_ready <= 1'b1;
    end
  end

  logic             predict_valid;
  logic [3:0]       predict_mode;
  logic [1:0]       predict_quarter;
  logic             predicted_valid;
  logic [15:0][9:0] predicted;
  logic [3:0]       best_mode;

  always_comb begin
    predict_valid   = 1'b0;
    predict_mode    = score_mode;
    predict_quarter = quarter;
    if (state == SCORE) begin
      predict_valid = 1'b1;
    end else if (state == REGENERATE || state == ROWS) begin
      predict_mode = best_mode;
    end
  end

  ienc_pred8x8 u_predict (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (predict_valid),
    .mode               (predict_mode),
    .quarter            (predict_quarter),
    .filtered_left      (filtered_left),
    .filtered_top       (filtered_top),
    .filtered_top_left  (filtered_top_left),
    .dc_value           (dc_value),
    .left_available     (left_ok),
    .top_available      (top_ok),
    .top_left_available (corner_ok),
    .out_valid          (predicted_valid),
    .mode_available     (),
    .predicted          (predicted)
  );

  // --------------------------------------------------------------------------
  // Original block
  // --------------------------------------------------------------------------
  // Holds the original of the block being scored, then its residual for the
  // forward transform.
  logic signed [10:0] original [8][8];
  logic signed [10:0] quarter_samples [16];
  logic signed [10:0] quarter_residual [16];
  logic [15:0][9:0]   original_quarter;
  logic [1:0]         predicted_quarter;
  logic               regenerate_write;
  logic               fetch_write;
  logic [2:0]         fetch_row;
  logic               fetch_half;

  // One subtractor for each sample of a quarter, shared by the four quarters.
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        quarter_samples[4 * y + x] = original[4 * predicted_quarter[1] + y][4 * predicted_quarter[0] + x];
      end
    end
    for (int i = 0; i < 16; i++) begin
      original_quarter[i] = 10'(quarter_samples[i]);
      quarter_residual[i] = quarter_samples[i] - 11'(predicted[i]);
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_original
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic               gated_clk;
      logic               fetch_here;
      logic               regenerate_here;
      logic signed [10:0] samples [4];

      assign fetch_here      = fetch_write & (fetch_row == 3'(row)) & (fetch_half == 1'(half));
      assign regenerate_here = regenerate_write & (predicted_quarter == 2'(2 * (row / 4) + half));

      ienc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fetch_here | (regenerate_here & ~fetch_write)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
          if (fetch_here) begin
            samples[i] <= {1'b0, rd_data[16 * i +: 10]};
          end else begin
            samples[i] <= quarter_residual[4 * (row % 4) + i];
          end
        end
      end

      for (genvar i = 0; i < 4; i++) begin : g_sample
        assign original[row][4 * half + i] = samples[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scoring
  // --------------------------------------------------------------------------
  logic [3:0]  predicted_mode_tag;
  logic        cost_valid;
  logic [5:0]  cost_tag;
  logic [14:0] cost_satd;
  logic [17:0] mode_sum;
  logic        total_valid;
  logic [17:0] total;
  logic [3:0]  total_mode;
  logic        best_ok;
  logic [17:0] best_cost;

  always_ff @(posedge clk) begin
    predicted_quarter  <= predict_quarter;
    predicted_mode_tag <= predict_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regenerate_write <= 1'b0;
    end else begin
      regenerate_write <= (state == REGENERATE) | ((state == ROWS) & (row_index == 3'd0));
    end
  end

  ienc_mode_cost #(
    .TAG_WIDTH (6)
  ) u_cost (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (predicted_valid),
    .in_tag    ({predicted_mode_tag, predicted_quarter}),
    .original  (original_quarter),
    .predicted (predicted),
    .out_valid (cost_valid),
    .out_tag   (cost_tag),
    .satd      (cost_satd)
  );

  // The mode bits are added with the first quarter, and the sum is compared
  // a cycle after the last one.
  always_ff @(posedge clk) begin
    if (cost_valid) begin
      if (cost_tag[1:0] == 2'd0) begin
        mode_sum <= 18'(cost_satd) + 18'((cost_tag[5:2] == block_predicted) ? lambda_1 : lambda_4);
      end else begin
        mode_sum <= mode_sum + 18'(cost_satd);
      end
      total      <= mode_sum + 18'(cost_satd);
      total_mode <= cost_tag[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= cost_valid & (cost_tag[1:0] == 2'd3);
    end
  end

  assign decided = total_valid & (total_mode == last_mode);

  always_ff @(posedge clk) begin
    if (state == FILTER) begin
      best_ok <= 1'b0;
    end else if (total_valid && (!best_ok || total < best_cost)) begin
      best_ok   <= 1'b1;
      best_cost <= total;
      best_mode <= total_mode;
    end
  end

  // --------------------------------------------------------------------------
  // Block decisions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == REGENERATE && quarter == 2'd0) begin
      block_modes[block]          <= best_mode;
      prev_mode_flag[block]       <= best_mode == block_predicted;
      for (int b = 0; b < 4; b++) begin
        if (block == 2'(b)) begin
          rem_mode[3 * b +: 3] <= (best_mode < block_predicted) ? 3'(best_mode) : 3'(best_mode - 4'd1);
        end
      end
      total_cost                  <= ((block == 2'd0) ? 20'd0 : total_cost) + 20'(best_cost);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      modes[4 * b +: 4] = block_modes[b];
    end
  end

  // prediction edges of the chosen mode, for the reconstruction
  for (genvar half = 0; half < 2; half++) begin : g_predicted_edges
    logic       right_clk;
    logic       bottom_clk;
    logic [9:0] right  [4];
    logic [9:0] bottom [4];

    ienc_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (regenerate_write & (predicted_quarter == 2'(2 * half + 1))),
      .test_enable (scan_en),
      .gated_clk   (right_clk)
    );

    ienc_clock_gate u_bottom_gate (
      .clk         (clk),
      .enable      (regenerate_write & (predicted_quarter == 2'(2 + half))),
      .test_enable (scan_en),
      .gated_clk   (bottom_clk)
    );

    always_ff @(posedge right_clk) begin
      for (int i = 0; i < 4; i++) begin
        right[i] <= predicted[4 * i + 3];
      end
    end

    always_ff @(posedge bottom_clk) begin
      for (int i = 0; i < 4; i++) begin
        bottom[i] <= predicted[12 + i];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_sample
      assign predicted_right[4 * half + i]  = right[i];
      assign predicted_bottom[4 * half + i] = bottom[i];
    end
  end

  // --------------------------------------------------------------------------
  // --------------------------------------------------------------------------
  // Input bank reads
  // --------------------------------------------------------------------------
  // Words are read row by row, left half first, into the original block.
  logic       fetch_active;
  logic [1:0] fetch_block;
  logic [4:0] fetch_issued;
  logic [4:0] fetch_returned;
  logic       fetch_start;
  logic [1:0] fetch_start_block;

  assign fetch_start       = mb_start | (rows_done & (block != 2'd3));
  assign fetch_start_block = mb_start ? 2'd0 : 2'(block + 2'd1);

  assign rd_request = fetch_active & (fetch_issued != 5'd16);
  assign rd_address = {1'b0, fetch_block[1], fetch_issued[3:1], fetch_block[0], fetch_issued[0]};

  assign fetch_row   = fetch_returned[3:1];
  assign fetch_half  = fetch_returned[0];
  assign fetch_write = rd_return & fetch_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active   <= 1'b0;
      fetch_issued   <= '0;
      fetch_returned <= '0;
      original_ready <= 1'b0;
    end else if (fetch_start) begin
      fetch_active   <= 1'b1;
      fetch_block    <= fetch_start_block;
      fetch_issued   <= '0;
      fetch_returned <= '0;
      original_ready <= 1'b0;
    end else begin
      if (rd_request && rd_grant) begin
        fetch_issued <= fetch_issued + 5'd1;
      end
      if (rd_return) begin
        fetch_returned <= fetch_returned + 5'd1;
        if (fetch_returned == 5'd15) begin
          fetch_active   <= 1'b0;
          original_ready <= 1'b1;
        end
      end
    end
  end

  // a fetch never starts while the previous one runs
  always_ff @(posedge clk) begin
    if (rst_n && fetch_start && !mb_start) begin
      assert (!fetch_active);
    end
  end

  // --------------------------------------------------------------------------
  // Forward transform
  // --------------------------------------------------------------------------
  logic             row_valid;
  logic [7:0][10:0] row_residual;
  logic [1:0]       transform_block;
  logic             forward_valid;
  logic [2:0]       forward_column;
  logic [7:0][16:0] forward_coeff;

  assign row_valid = state == ROWS;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      row_residual[x] = original[row_index][x];
    end
  end

  // the columns of a block leave after its rows, so its number is kept
  always_ff @(posedge clk) begin
    if (state == ROWS && row_index == 3'd0) begin
      transform_block <= block;
    end
  end

  ienc_fwd8x8 u_forward (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (row_valid),
    .residual   (row_residual),
    .out_valid  (forward_valid),
    .out_column (forward_column),
    .coeff      (forward_coeff)
  );

  // --------------------------------------------------------------------------
  // Quantization
  // --------------------------------------------------------------------------
  logic             level_valid;
  logic [1:0]       level_tag;
  logic [2:0]       level_column;
  logic [7:0][12:0] level;

  ienc_s1_luma8x8_quant #(
    .TAG_WIDTH (2)
  ) u_quant (
    .clk        (clk),
    .rst_n      (rst_n),
    .qp_div6    (qp_div6),
    .qp_mod6    (qp_mod6),
    .in_valid   (forward_valid),
    .in_tag     (transform_block),
    .in_column  (forward_column),
    .coeff      (forward_coeff),
    .out_valid  (level_valid),
    .out_tag    (level_tag),
    .out_column (level_column),
    .level      (level)
  );

  // --------------------------------------------------------------------------
  // Coefficient counts
  // --------------------------------------------------------------------------
  logic [4:0] coeff_count [16];

  always_ff @(posedge clk) begin
    if (level_valid) begin
      for (int s = 0; s < 4; s++) begin
        logic [4:0] column_count;
        column_count = '0;
        for (int y = 0; y < 8; y++) begin
          if (level[y] != 13'd0 && scan_set(8 * y + int'(level_column)) == 2'(s)) begin
            column_count = column_count + 5'd1;
          end
        end
        if (level_column == 3'd0) begin
          coeff_count[4 * level_tag + s] <= column_count;
        end else begin
          coeff_count[4 * level_tag + s] <= coeff_count[4 * level_tag + s] + column_count;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      total_coeff[5 * i +: 5] = coeff_count[i];
    end
  end

  // --------------------------------------------------------------------------
  // Level store
  // --------------------------------------------------------------------------
  // Four blocks of levels in raster order. The newest block is written by
  // column and read by row for the inverse transform. Once its rows are being
  // read, it is copied into the older slots, which move down one place, so
  // that after block 3 the older slots hold blocks 0 to 2. The write-back
  // takes its four beats from older slot 0 and then moves the slots down
  // again, block 3 coming in behind.
  logic [12:0] newest [8][8];
  logic [12:0] older  [3][8][8];
  logic        levels_complete;
  logic        inverse_read;
  logic [2:0]  inverse_row;
  logic        store_shift;
  logic        closed_shift;
  logic        writeback_shift;
  logic        shift_clk;

  for (genvar column = 0; column < 8; column++) begin : g_newest
    logic        gated_clk;
    logic [12:0] column_levels [8];

    ienc_clock_gate u_gate (
      .clk         (clk),
      .enable      (level_valid & (level_column == 3'(column))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int y = 0; y < 8; y++) begin
        column_levels[y] <= level[y];
      end
    end

    for (genvar y = 0; y < 8; y++) begin : g_row
      assign newest[y][column] = column_levels[y];
    end
  end

  assign store_shift = closed_shift | writeback_shift;

  ienc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (store_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    older[0] <= older[1];
    older[1] <= older[2];
    older[2] <= newest;
  end

  assign levels_complete = level_valid & (level_column == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_read <= 1'b0;
      inverse_row  <= '0;
    end else begin
      if (levels_complete) begin
        inverse_read <= 1'b1;
        inverse_row  <= '0;
      end else if (inverse_read) begin
        inverse_row  <= inverse_row + 3'd1;
        inverse_read <= inverse_row != 3'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (levels_complete) begin
      inverse_block <= level_tag;
    end
  end

  // the newest block is copied down while the inverse transform reads it
  assign closed_shift = inverse_read & (inverse_row == 3'd0) & (inverse_block != 2'd3);

  // the inverse transform reads a block before the next block's levels arrive
  always_ff @(posedge clk) begin
    if (rst_n && level_valid) begin
      assert (!inverse_read);
    end
  end

  // --------------------------------------------------------------------------
  // Dequantization, inverse transform and reconstruction
  // --------------------------------------------------------------------------
  logic [7:0][12:0] inverse_levels;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      inverse_levels[x] = newest[inverse_row][x];
    end
  end

  ienc_s1_luma8x8_inverse u_inverse (
    .clk       (clk),
    .rst_n     (rst_n),
    .qp_div6   (qp_div6),
    .qp_mod6   (qp_mod6),
    .in_valid  (inverse_read),
    .in_row    (inverse_row),
    .level     (inverse_levels),
    .out_valid (inverse_valid),
    .right     (inverse_right),
    .bottom    (inverse_bottom)
  );

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  // A beat leaves every fourth cycle from the cycle after writeback_start,
  // which is as fast as the coefficient bank takes a block's four words.
  logic [3:0] beat;
  logic [3:0] beat_next;
  logic [1:0] beat_gap;
  logic       beat_issue;

  assign beat_next = (state == READY) ? 4'd0 : 4'(beat + 4'd1);

  assign beat_issue         = ((state == READY) & writeback_start)
                            | ((state == WRITEBACK) & (beat_gap == 2'd3) & (beat != 4'd15));
  assign writeback_finished = (state == WRITEBACK) & (beat == 4'd15);
  assign writeback_shift    = beat_issue & (beat_next[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat     <= '0;
      beat_gap <= '0;
    end else if (beat_issue) begin
      beat     <= beat_next;
      beat_gap <= '0;
    end else if (state == WRITEBACK) begin
      beat_gap <= beat_gap + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      levels_valid   <= 1'b0;
      writeback_done <= 1'b0;
    end else begin
      levels_valid   <= beat_issue;
      writeback_done <= beat_issue & (beat_next == 4'd15);
    end
  end

  logic [12:0] beat_level [16];
  logic        beat_clk;

  ienc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_issue),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    levels_block <= beat_next;
    for (int j = 0; j < 16; j++) begin
      int position;
      for (int s = 0; s < 4; s++) begin
        position = zigzag8(4 * j + s);
        if (beat_next[1:0] == 2'(s)) begin
          beat_level[j] <= older[0][position / 8][position % 8];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      levels[16 * j +: 16] = 16'(signed'(beat_level[j]));
    end
  end

endmodule
