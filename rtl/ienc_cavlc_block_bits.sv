// ============================================================================
// ienc_cavlc_block_bits.sv
// Exact CAVLC residual block length counter
// ============================================================================
module ienc_cavlc_block_bits (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [1:0]        in_kind,
  input  logic signed [5:0] in_nc,
  input  logic [255:0]      in_coeffs,

  output logic              out_valid,
  output logic [9:0]        out_bits,
  output logic [4:0]        out_total_coeff
);

  // --------------------------------------------------------------------------
  // Input register, one block every four cycles
  // --------------------------------------------------------------------------
  // The analysis takes a block straight from the inputs, and the register
  // holds it for the scan, which reads it three cycles later.
  logic              accept;
  logic [1:0]        hold_count;
  logic signed [5:0] input_nc;
  logic [255:0]      input_coeffs;

  assign in_ready = (hold_count == 2'd0);
  assign accept   = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else if (accept) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_nc     <= in_nc;
      input_coeffs <= in_coeffs;
    end
  end

  // --------------------------------------------------------------------------
  // Block statistics
  // --------------------------------------------------------------------------
  logic        stats_valid;
  logic [1:0]  stats_kind;
  logic [15:0] stats_nonzero;
  logic [15:0] stats_trailing;
  logic [15:0] stats_first_level;
  logic [4:0]  stats_total_coeff;
  logic [1:0]  stats_trailing_ones;
  logic [3:0]  stats_total_zeros;
  logic [3:0]  stats_top_unused;

  ienc_cavlc_analysis u_analysis (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (accept),
    .in_kind           (in_kind),
    .in_coeffs         (in_coeffs),
    .out_valid         (stats_valid),
    .out_kind          (stats_kind),
    .out_nonzero       (stats_nonzero),
    .out_trailing      (stats_trailing),
    .out_first_level   (stats_first_level),
    .out_total_coeff   (stats_total_coeff),
    .out_trailing_ones (stats_trailing_ones),
    .out_total_zeros   (stats_total_zeros),
    .out_top           (stats_top_unused),
    .out_bottom        ()
  );

  // token and total_zeros lengths
  logic [15:0] token_code_unused;
  logic [4:0]  token_length;
  logic [8:0]  zeros_code_unused;
  logic [3:0]  zeros_length;
  logic        zeros_code_unusedd;

  ienc_cavlc_coeff_token u_coeff_token (
    .nc            ((stats_kind == 2'd2) ? -6'sd2 : input_nc),
    .total_coeff   (stats_total_coeff),
    .trailing_ones (stats_trailing_ones),
    .code          (token_code_unused),
    .length        (token_length)
  );

  ienc_cavlc_total_zeros u_total_zeros (
    .chroma_dc   (stats_kind == 2'd2),
    .total_coeff (stats_total_coeff[3:0]),
    .total_zeros (stats_total_zeros),
    .code        (zeros_code_unused),
    .length      (zeros_length)
  );

  always_comb begin
    unique case (stats_kind)
      2'd1:    zeros_code_unusedd = (stats_total_coeff != 5'd0) & (stats_total_coeff < 5'd15);
      2'd2:    zeros_code_unusedd = (stats_total_coeff != 5'd0) & (stats_total_coeff < 5'd8);
      default: zeros_code_unusedd = (stats_total_coeff != 5'd0) & (stats_total_coeff < 5'd16);
    endcase
  end

  // --------------------------------------------------------------------------
  // Scan snapshot, four positions a cycle from the top
  // --------------------------------------------------------------------------
  logic         scan_active;
  logic [1:0]   scan_group;
  logic [255:0] scan_coeffs;
  logic [15:0]  scan_nonzero;
  logic [15:0]  scan_trailing;
  logic [15:0]  scan_adjust;
  logic [4:0]   scan_offset;
  logic         scan_long_start;
  logic [4:0]   scan_total_coeff;
  logic [5:0]   scan_base_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_group  <= 2'd0;
    end else if (stats_valid) begin
      scan_active <= 1'b1;
      scan_group  <= 2'd3;
    end else if (scan_active) begin
      scan_active <= (scan_group != 2'd0);
      scan_group  <= scan_group - 2'd1;
    end
  end

  // The input register holds a block until its statistics are out, so the
  // coefficients are taken from it here.
  always_ff @(posedge clk) begin
    if (stats_valid) begin
      scan_coeffs <= input_coeffs;
      scan_adjust <= (stats_trailing_ones == 2'd3) ? 16'd0 : stats_first_level;
    end
  end

  // The block statistics, the lanes and the run count are reset, because the
  // synthesized length sums mix the lanes through reconvergent gates and
  // would carry their power-up state into the first block's length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_nonzero     <= '0;
      scan_trailing    <= '0;
      scan_offset      <= '0;
      scan_long_start  <= 1'b0;
      scan_total_coeff <= '0;
      scan_base_length <= '0;
    end else if (stats_valid) begin
      scan_nonzero     <= stats_nonzero;
      scan_trailing    <= stats_trailing;
      scan_offset      <= 5'(stats_kind == 2'd1) + stats_total_coeff;
      scan_long_start  <= (stats_total_coeff > 5'd10) & (stats_trailing_ones != 2'd3);
      scan_total_coeff <= stats_total_coeff;
      scan_base_length <= 6'(token_length) + (zeros_code_unusedd ? 6'(zeros_length) : 6'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Lane preparation: level codes and size classes
  // --------------------------------------------------------------------------
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic [4:0]  lane_offset;
  logic        lane_long_start;
  logic [5:0]  lane_base_length;
  logic [4:0]  lane_total_coeff;
  logic [15:0] lane_level_code [4];
  logic [2:0]  lane_class [4];
  logic [3:0]  lane_nonzero;
  logic [3:0]  lane_trailing;
  logic [4:0]  lane_position [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= scan_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first       <= 1'b0;
      lane_last        <= 1'b0;
      lane_offset      <= '0;
      lane_long_start  <= 1'b0;
      lane_base_length <= '0;
      lane_total_coeff <= '0;
      lane_nonzero     <= '0;
      lane_trailing    <= '0;
      for (int j = 0; j < 4; j++) begin
        lane_position[j] <= '0;
      end
    end else begin
      lane_first       <= (scan_group == 2'd3);
      lane_last        <= (scan_group == 2'd0);
      lane_offset      <= scan_offset;
      lane_long_start  <= scan_long_start;
      lane_base_length <= scan_base_length;
      lane_total_coeff <= scan_total_coeff;
      for (int j = 0; j < 4; j++) begin
        logic [3:0] position;
        position = {scan_group, 2'd3 - 2'(j)};
        lane_nonzero[j]  <= scan_nonzero[position];
        lane_trailing[j] <= scan_trailing[position];
        lane_position[j] <= 5'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0]         position;
      logic signed [15:0] coeff;
      logic               adjust;
      position = {scan_group, 2'd3 - 2'(j)};
      coeff    = scan_coeffs[16*position +: 16];
      adjust   = scan_adjust[position];

      // levelCode, less 2 for the first level after fewer than three trailing ones
      if (coeff < 0) begin
        lane_level_code[j] <= {~coeff[14:0] - 15'(adjust), 1'b1};
      end else begin
        lane_level_code[j] <= {coeff[14:0] - 15'd1 - 15'(adjust), 1'b0};
      end

      lane_class[j] <= 3'((coeff > 16'sd3) | (coeff < -16'sd3))
                     + 3'((coeff > 16'sd6) | (coeff < -16'sd6))
                     + 3'((coeff > 16'sd12) | (coeff < -16'sd12))
                     + 3'((coeff > 16'sd24) | (coeff < -16'sd24))
                     + 3'((coeff > 16'sd48) | (coeff < -16'sd48));
    end
  end

  // --------------------------------------------------------------------------
  // Chains: suffix length, zero runs and nonzero count
  // --------------------------------------------------------------------------
  logic [2:0] suffix_state;
  logic [3:0] run_state;
  logic       seen_state;
  logic [4:0] count_state;

  logic [2:0] suffix_next;
  logic [3:0] run_next;
  logic       seen_next;
  logic [4:0] count_next;
  logic [2:0] chain_suffix [4];
  logic [3:0] chain_run [4];
  logic [3:0] chain_coded;
  logic [4:0] chain_zeros_base [4];

  always_comb begin
    suffix_next = lane_first ? 3'(lane_long_start) : suffix_state;
    run_next    = run_state;
    seen_next   = lane_first ? 1'b0 : seen_state;
    count_next  = lane_first ? 5'd0 : count_state;
    for (int j = 0; j < 4; j++) begin
      chain_suffix[j] = suffix_next;
      chain_run[j]    = run_next;
      chain_coded[j]  = lane_nonzero[j] & seen_next;
      if (lane_nonzero[j]) begin
        count_next = count_next + 5'd1;
        seen_next  = 1'b1;
        run_next   = 4'd0;
      end else begin
        run_next = run_next + 4'd1;
      end
      if (lane_nonzero[j] & ~lane_trailing[j]) begin
        if (suffix_next == 3'd0) begin
          suffix_next = 3'd1;
        end
        if (lane_class[j] >= suffix_next) begin
          suffix_next = suffix_next + 3'd1;
        end
      end

      // zeros below this coefficient, before its own run is added back
      chain_zeros_base[j] = lane_position[j] + count_next - lane_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      suffix_state <= suffix_next;
      seen_state   <= seen_next;
      count_state  <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= '0;
    end else if (lane_valid) begin
      run_state <= run_next;
    end
  end

  logic        code_valid;
  logic        code_first;
  logic        code_last;
  logic [5:0]  code_base_length;
  logic [4:0]  code_total_coeff;
  logic [15:0] code_level_code [4];
  logic [2:0]  code_suffix [4];
  logic [3:0]  code_level;
  logic [3:0]  code_trailing;
  logic [3:0]  code_run_coded;
  logic [3:0]  code_run [4];
  logic [4:0]  code_zeros_base [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_first       <= lane_first;
    code_last        <= lane_last;
    code_base_length <= lane_base_length;
    code_total_coeff <= lane_total_coeff;
    code_level     <= lane_nonzero & ~lane_trailing;
    code_trailing  <= lane_trailing;
    code_run_coded <= chain_coded;
    for (int j = 0; j < 4; j++) begin
      code_level_code[j] <= lane_level_code[j];
      code_suffix[j]     <= chain_suffix[j];
      code_run[j]        <= chain_run[j];
      code_zeros_base[j] <= chain_zeros_base[j];
    end
  end

  // --------------------------------------------------------------------------
  // Code lengths
  // --------------------------------------------------------------------------
  logic [5:0] level_length [4];
  logic [3:0] run_length [4];
  logic [4:0] zeros_left [4];

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [16:0] level_code_unused;
    logic [2:0]  run_code_unused;

    ienc_cavlc_level u_level (
      .level_code    (code_level_code[j]),
      .suffix_length (code_suffix[j]),
      .code          (level_code_unused),
      .length        (level_length[j])
    );

    // the run of the coefficient above ends here
    assign zeros_left[j] = code_zeros_base[j] + 5'(code_run[j]);

    ienc_cavlc_run_before u_run_before (
      .zeros_left (zeros_left[j][3:0]),
      .run        (code_run[j]),
      .code       (run_code_unused),
      .length     (run_length[j])
    );
  end

  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [7:0] sum_length;
  logic [5:0] sum_base_length;
  logic [4:0] sum_total_coeff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first       <= code_first;
    sum_last        <= code_last;
    sum_base_length <= code_base_length;
    sum_total_coeff <= code_total_coeff;
    sum_length <= (code_level[0] ? 8'(level_length[0]) : 8'(code_trailing[0]))
                + (code_level[1] ? 8'(level_length[1]) : 8'(code_trailing[1]))
                + (code_level[2] ? 8'(level_length[2]) : 8'(code_trailing[2]))
                + (code_level[3] ? 8'(level_length[3]) : 8'(code_trailing[3]))
                + ((code_run_coded[0] & (zeros_left[0] != 5'd0)) ? 8'(run_length[0]) : 8'd0)
                + ((code_run_coded[1] & (zeros_left[1] != 5'd0)) ? 8'(run_length[1]) : 8'd0)
                + ((code_run_coded[2] & (zeros_left[2] != 5'd0)) ? 8'(run_length[2]) : 8'd0)
                + ((code_run_coded[3] & (zeros_left[3] != 5'd0)) ? 8'(run_length[3]) : 8'd0);
  end

  // --------------------------------------------------------------------------
  // Block total
  // --------------------------------------------------------------------------
  logic [9:0] total_length;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total_length <= (sum_first ? 10'(sum_base_length) : total_length) + 10'(sum_length);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid & sum_last;
    end
  end

  assign out_bits = total_length;

  always_ff @(posedge clk) begin
    if (sum_valid & sum_first) begin
      out_total_coeff <= sum_total_coeff;
    end
  end

endmodule
