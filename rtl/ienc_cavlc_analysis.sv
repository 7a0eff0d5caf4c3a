// ============================================================================
// ienc_cavlc_analysis.sv
// Block statistics ahead of CAVLC coding
// ============================================================================
module ienc_cavlc_analysis (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [255:0] in_coeffs,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [15:0]  out_nonzero,
  output logic [15:0]  out_trailing,
  output logic [15:0]  out_first_level,
  output logic [4:0]   out_total_coeff,
  output logic [1:0]   out_trailing_ones,
  output logic [3:0]   out_total_zeros,
  output logic [3:0]   out_top,
  output logic [3:0]   out_bottom
);

  // --------------------------------------------------------------------------
  // Stage 1: nonzero and unit flags, group counts
  // --------------------------------------------------------------------------
  logic [15:0] nonzero_in;
  logic [15:0] unit_in;
  logic [15:0] lane_valid;

  // AC blocks skip coefficient 0, chroma DC blocks stop at 7
  always_comb begin
    lane_valid = 16'hffff;
    if (in_kind == 2'd1) begin
      lane_valid = 16'hfffe;
    end else if (in_kind == 2'd2) begin
      lane_valid = 16'h00ff;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      nonzero_in[i] = lane_valid[i] & (in_coeffs[16*i +: 16] != 16'd0);
      unit_in[i]    = (in_coeffs[16*i +: 16] == 16'h0001) | (in_coeffs[16*i +: 16] == 16'hffff);
    end
  end

  logic        valid_1;
  logic [1:0]  kind_1;
  logic [15:0] nonzero_1;
  logic [15:0] unit_1;
  logic [2:0]  group_count_1 [4];
  logic [3:1]  group_large_1;

  // Each stage loads only with its block, so the results stay in place until
  // the next block arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      kind_1    <= in_kind;
      nonzero_1 <= nonzero_in;
      unit_1    <= unit_in & nonzero_in;
      for (int g = 0; g < 4; g++) begin
        group_count_1[g] <= 3'(nonzero_in[4*g]) + 3'(nonzero_in[4*g+1])
                          + 3'(nonzero_in[4*g+2]) + 3'(nonzero_in[4*g+3]);
      end
      for (int g = 1; g < 4; g++) begin
        group_large_1[g] <= |(nonzero_in[4*g +: 4] & ~unit_in[4*g +: 4]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: trailing ones, total count and top position
  // --------------------------------------------------------------------------
  logic [2:0]  count_above [4];
  logic [3:0]  large_above;
  logic [15:0] trailing_2_in;
  logic [4:0]  total_2_in;
  logic [3:0]  top_2_in;

  // counts of nonzero coefficients in higher groups, held at 3
  logic [4:0] sum_above [4];

  assign sum_above[3] = 5'd0;
  assign sum_above[2] = 5'(group_count_1[3]);
  assign sum_above[1] = 5'(group_count_1[3]) + 5'(group_count_1[2]);
  assign sum_above[0] = 5'(group_count_1[3]) + 5'(group_count_1[2]) + 5'(group_count_1[1]);

  assign large_above[3] = 1'b0;
  assign large_above[2] = group_large_1[3];
  assign large_above[1] = |group_large_1[3:2];
  assign large_above[0] = |group_large_1[3:1];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      count_above[g] = (sum_above[g] > 5'd3) ? 3'd3 : sum_above[g][2:0];
    end
  end

  // A trailing one has fewer than three nonzero and no larger level above it.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [2:0] local_count;
      logic       local_large;
      local_count = 3'd0;
      local_large = 1'b0;
      for (int j = i + 1; j < 4 * (i / 4) + 4; j++) begin
        local_count = local_count + 3'(nonzero_1[j]);
        local_large = local_large | (nonzero_1[j] & ~unit_1[j]);
      end
      trailing_2_in[i] = unit_1[i] & ~large_above[i/4] & ~local_large
                       & ((count_above[i/4] + local_count) < 3'd3);
    end
  end

  assign total_2_in = 5'(group_count_1[0]) + 5'(group_count_1[1])
                    + 5'(group_count_1[2]) + 5'(group_count_1[3]);

  always_comb begin
    top_2_in = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (nonzero_1[i]) begin
        top_2_in = 4'(i);
      end
    end
  end

  logic [3:0] bottom_2_in;

  always_comb begin
    bottom_2_in = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (nonzero_1[i]) begin
        bottom_2_in = 4'(i);
      end
    end
  end

  logic        valid_2;
  logic [1:0]  kind_2;
  logic [15:0] nonzero_2;
  logic [15:0] trailing_2;
  logic [4:0]  total_2;
  logic [3:0]  top_2;
  logic [3:0]  bottom_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      kind_2     <= kind_1;
      nonzero_2  <= nonzero_1;
      trailing_2 <= trailing_2_in;
      total_2    <= total_2_in;
      top_2      <= top_2_in;
      bottom_2   <= bottom_2_in;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: first level, trailing-one count and total_zeros
  // --------------------------------------------------------------------------
  logic [15:0] level_2;
  logic [15:0] first_level_3_in;
  logic [1:0]  trailing_ones_3_in;
  logic [3:0]  total_zeros_3_in;

  assign level_2 = nonzero_2 & ~trailing_2;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      first_level_3_in[i] = level_2[i] & ~(|(level_2 >> (i + 1)));
    end
  end

  always_comb begin
    trailing_ones_3_in = 2'd0;
    for (int i = 0; i < 16; i++) begin
      trailing_ones_3_in = trailing_ones_3_in + 2'(trailing_2[i]);
    end
  end

  // zeros below the top coefficient, counted from position 1 in AC blocks
  assign total_zeros_3_in = top_2 + 4'd1 - total_2[3:0] - 4'(kind_2 == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      out_first_level <= first_level_3_in;
      out_top         <= top_2;
      out_bottom      <= bottom_2;
    end
  end

  // the counts are reset for the length counter's sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_kind          <= '0;
      out_nonzero       <= '0;
      out_trailing      <= '0;
      out_total_coeff   <= '0;
      out_trailing_ones <= '0;
      out_total_zeros   <= '0;
    end else if (valid_2) begin
      out_kind          <= kind_2;
      out_nonzero       <= nonzero_2;
      out_trailing      <= trailing_2;
      out_total_coeff   <= total_2;
      out_trailing_ones <= trailing_ones_3_in;
      out_total_zeros   <= total_zeros_3_in;
    end
  end

endmodule
