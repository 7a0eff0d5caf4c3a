// ============================================================================
// ienc_fwd8x8.sv
// Forward 8x8 integer transform on one shared butterfly
// ============================================================================
module ienc_fwd8x8 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [7:0][10:0] residual,
  output logic             out_valid,
  output logic [2:0]       out_column,
  output logic [7:0][16:0] coeff
);

  // --------------------------------------------------------------------------
  // One-dimensional transform
  // --------------------------------------------------------------------------
  typedef logic signed [17:0] value_t;

  function automatic void butterfly_sums(input value_t s[8], output value_t p[8]);
    p[0] = s[0] + s[7];
    p[1] = s[1] + s[6];
    p[2] = s[2] + s[5];
    p[3] = s[3] + s[4];
    p[4] = s[0] - s[7];
    p[5] = s[1] - s[6];
    p[6] = s[2] - s[5];
    p[7] = s[3] - s[4];
  endfunction

  function automatic void butterfly_first(input value_t p[8], output value_t a[8]);
    a[0] = p[0] + p[3];
    a[1] = p[1] + p[2];
    a[2] = p[0] - p[3];
    a[3] = p[1] - p[2];
    a[4] = p[5] + p[6] + p[4] + (p[4] >>> 1);
    a[5] = p[4] - p[7] - p[6] - (p[6] >>> 1);
    a[6] = p[4] + p[7] - p[5] - (p[5] >>> 1);
    a[7] = p[5] - p[6] + p[7] + (p[7] >>> 1);
  endfunction

  function automatic void butterfly_second(input value_t a[8], output value_t y[8]);
    y[0] = a[0] + a[1];
    y[1] = a[4] + (a[7] >>> 2);
    y[2] = a[2] + (a[3] >>> 1);
    y[3] = a[5] + (a[6] >>> 2);
    y[4] = a[0] - a[1];
    y[5] = a[6] - (a[5] >>> 2);
    y[6] = (a[2] >>> 1) - a[3];
    y[7] = (a[4] >>> 2) - a[7];
  endfunction

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  // Rows are transformed into the transpose array, then its columns go round
  // the same butterfly once all eight rows are in.
  logic       draining;
  logic [2:0] drain_column;
  logic [3:0] rows_in;
  logic       pairs_valid;
  logic       pairs_column;
  logic [2:0] pairs_index;
  logic       stage_valid;
  logic       stage_column;
  logic [2:0] stage_index;
  logic       row_result;
  logic       column_result;

  assign row_result    = stage_valid & ~stage_column;
  assign column_result = stage_valid & stage_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      drain_column <= '0;
      rows_in      <= '0;
    end else begin
      if (row_result) begin
        rows_in <= rows_in + 4'd1;
      end

      if (row_result && rows_in == 4'd7) begin
        draining     <= 1'b1;
        drain_column <= '0;
        rows_in      <= '0;
      end else if (draining) begin
        drain_column <= drain_column + 3'd1;
        draining     <= drain_column != 3'd7;
      end
    end
  end

  // the next block's rows wait until the columns have left the butterfly
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (!draining);
    end
  end

  // --------------------------------------------------------------------------
  // Transpose array
  // --------------------------------------------------------------------------
  // Rows enter at the bottom and shift up, columns leave at the left and
  // shift left, so no entry needs an address decode.
  logic signed [13:0] transpose [8][8];
  logic               transpose_clk;
  value_t             result [8];

  ienc_clock_gate u_transpose_gate (
    .clk         (clk),
    .enable      (row_result | draining),
    .test_enable (scan_en),
    .gated_clk   (transpose_clk)
  );

  always_ff @(posedge transpose_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (draining) begin
          transpose[i][j] <= (j == 7) ? 14'sd0 : transpose[i][j + 1];
        end else if (i == 7) begin
          transpose[i][j] <= 14'(result[j]);
        end else begin
          transpose[i][j] <= transpose[i + 1][j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------
  value_t source [8];
  value_t sums   [8];
  value_t pairs  [8];
  value_t half   [8];
  value_t stage  [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      source[i] = draining ? value_t'(transpose[i][0]) : value_t'($signed(residual[i]));
    end
    butterfly_sums(source, sums);
    butterfly_first(pairs, half);
    butterfly_second(stage, result);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      pairs_valid <= in_valid | draining;
      stage_valid <= pairs_valid;
    end
  end

  always_ff @(posedge clk) begin
    pairs        <= sums;
    pairs_column <= draining;
    pairs_index  <= drain_column;
    stage        <= half;
    stage_column <= pairs_column;
    stage_index  <= pairs_index;
  end

  // --------------------------------------------------------------------------
  // Column output
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= column_result;
    end
  end

  always_ff @(posedge clk) begin
    if (column_result) begin
      out_column <= stage_index;
      for (int i = 0; i < 8; i++) begin
        coeff[i] <= 17'(result[i]);
      end
    end
  end

endmodule
