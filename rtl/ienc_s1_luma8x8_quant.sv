// ============================================================================
// ienc_s1_luma8x8_quant.sv
// Forward quantizer for one 8x8 coefficient column
// ============================================================================
module ienc_s1_luma8x8_quant #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            qp_div6,
  input  logic [2:0]            qp_mod6,
  input  logic                  in_valid,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [2:0]            in_column,
  input  logic [7:0][16:0]      coeff,
  output logic                  out_valid,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [2:0]            out_column,
  output logic [7:0][12:0]      level
);

  // --------------------------------------------------------------------------
  // Scale tables
  // --------------------------------------------------------------------------
  function automatic logic [2:0] position_class(input int row, input int column);
    if (row % 4 == 0 && column % 4 == 0) begin
      position_class = 3'd0;
    end else if (row % 2 == 1 && column % 2 == 1) begin
      position_class = 3'd1;
    end else if (row % 4 == 2 && column % 4 == 2) begin
      position_class = 3'd2;
    end else if ((row % 4 == 0 && column % 2 == 1) || (row % 2 == 1 && column % 4 == 0)) begin
      position_class = 3'd3;
    end else if ((row % 4 == 0 && column % 4 == 2) || (row % 4 == 2 && column % 4 == 0)) begin
      position_class = 3'd4;
    end else begin
      position_class = 3'd5;
    end
  endfunction

  function automatic logic [14:0] mf8(input logic [2:0] rem, input logic [2:0] cls);
    logic [14:0] table0 [6];
    logic [14:0] table1 [6];
    logic [14:0] table2 [6];
    logic [14:0] table3 [6];
    logic [14:0] table4 [6];
    logic [14:0] table5 [6];
    table0 = '{15'd13107, 15'd11916, 15'd10082, 15'd9362,  15'd8192,  15'd7282};
    table1 = '{15'd11428, 15'd10826, 15'd8943,  15'd8228,  15'd7346,  15'd6428};
    table2 = '{15'd20972, 15'd19174, 15'd15978, 15'd14913, 15'd13159, 15'd11570};
    table3 = '{15'd12222, 15'd11058, 15'd9675,  15'd8931,  15'd7740,  15'd6830};
    table4 = '{15'd16777, 15'd14980, 15'd12710, 15'd11984, 15'd10486, 15'd9118};
    table5 = '{15'd15481, 15'd14290, 15'd11985, 15'd11259, 15'd9777,  15'd8640};
    case (cls)
      3'd0:    mf8 = table0[rem];
      3'd1:    mf8 = table1[rem];
      3'd2:    mf8 = table2[rem];
      3'd3:    mf8 = table3[rem];
      3'd4:    mf8 = table4[rem];
      default: mf8 = table5[rem];
    endcase
  endfunction

  logic [14:0] scale [8][8];
  logic [4:0]  qbits;
  logic [24:0] rounding;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        scale[row][column] = mf8(qp_mod6, position_class(row, column));
      end
    end
  end

  // (1 << qbits) / 3 for qbits = 16 + qP / 6, qP from 12 to 63
  always_comb begin
    qbits = 5'd16 + 5'(qp_div6);
    case (qp_div6)
      4'd2:    rounding = 25'd87381;
      4'd3:    rounding = 25'd174762;
      4'd4:    rounding = 25'd349525;
      4'd5:    rounding = 25'd699050;
      4'd6:    rounding = 25'd1398101;
      4'd7:    rounding = 25'd2796202;
      4'd8:    rounding = 25'd5592405;
      4'd9:    rounding = 25'd11184810;
      default: rounding = 25'd22369621;
    endcase
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [2:0]                valid_pipe;
  logic [2:0][TAG_WIDTH-1:0] tag_pipe;
  logic [2:0][2:0]           column_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe    <= {tag_pipe[1:0], in_tag};
    column_pipe <= {column_pipe[1:0], in_column};
  end

  assign out_valid  = valid_pipe[2];
  assign out_tag    = tag_pipe[2];
  assign out_column = column_pipe[2];

  // --------------------------------------------------------------------------
  // Column scales
  // --------------------------------------------------------------------------
  // Columns arrive in order 0 to 7 on consecutive cycles, so the scales of the
  // next column are selected a cycle early to keep the column mux out of the
  // multiplier path.
  logic [2:0]  next_column;
  logic [14:0] column_scale [8];

  assign next_column = (in_valid && in_column != 3'd7) ? 3'(in_column + 3'd1) : 3'd0;

  // Booth digits of the scale in radix 4, each a one-or-two select and a sign
  // (odd scale bit), coded here to keep them out of the product path.
  logic [7:0] digit_one [8];
  logic [7:0] digit_two [8];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      logic [16:0] scale_bits;
      scale_bits        = {1'b0, scale[row][next_column], 1'b0};
      column_scale[row] <= scale[row][next_column];
      for (int digit = 0; digit < 8; digit++) begin
        digit_one[row][digit] <= scale_bits[2 * digit + 1] ^ scale_bits[2 * digit];
        digit_two[row][digit] <= (scale_bits[2 * digit +: 3] == 3'b011) | (scale_bits[2 * digit +: 3] == 3'b100);
      end
    end
  end

  logic [2:0] expected_column;

  always_ff @(posedge clk) begin
    expected_column <= next_column;
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (in_column == expected_column);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------
  // Each half of the eight Booth partial products is summed alone. A negative
  // partial product is taken as its ones' complement with the one added at its
  // lowest bit, and its sign extension is replaced by an inverted sign bit and
  // one constant in stage 2. The coefficient magnitude is also a ones'
  // complement, and a negative coefficient gets the scale added once to make
  // up the missing one. The low half needs 25 bits, and the high half may wrap
  // at 24 because stage 2 wraps at 32.
  localparam logic [31:0] EXTENSION = 32'h5555 << 17;

  logic [24:0] product_low  [8];
  logic [23:0] product_high [8];
  logic [14:0] product_scale[8];
  logic [7:0]  product_sign;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      logic [15:0] ones;
      logic [16:0] scale_bits;
      logic [24:0] half_sum [2];
      ones        = coeff[row][15:0] ^ {16{coeff[row][16]}};
      scale_bits  = {1'b0, column_scale[row], 1'b0};
      half_sum[0] = '0;
      half_sum[1] = '0;
      for (int digit = 0; digit < 8; digit++) begin
        logic        negative;
        logic [16:0] partial;
        negative = scale_bits[2 * digit + 2];
        partial  = ({1'b0, ones} & {17{digit_one[row][digit]}}) | ({ones, 1'b0} & {17{digit_two[row][digit]}});
        partial  = partial ^ {17{negative}};
        half_sum[digit / 4] = half_sum[digit / 4] + ({7'd0, ~negative, partial} << (2 * (digit % 4)))
                            + (25'(negative) << (2 * (digit % 4)));
      end
      product_low[row]   <= half_sum[0];
      product_high[row]  <= 24'(half_sum[1]);
      product_scale[row] <= column_scale[row];
      product_sign[row]  <= coeff[row][16];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sum and rounding
  // --------------------------------------------------------------------------
  logic [31:0] sum [8];
  logic [7:0]  sum_sign;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      sum[row] <= 32'(product_low[row]) + {product_high[row], 8'd0} + 32'(rounding) - EXTENSION
                + (product_sign[row] ? 32'(product_scale[row]) : 32'd0);
    end
    sum_sign <= product_sign;
  end

  // --------------------------------------------------------------------------
  // Stage 3: step shift and sign
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      logic [11:0] magnitude;
      magnitude  = 12'(sum[row] >> qbits);
      level[row] <= sum_sign[row] ? -13'(magnitude) : 13'(magnitude);
    end
  end

endmodule
