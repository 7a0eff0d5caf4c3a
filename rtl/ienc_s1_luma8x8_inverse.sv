// ============================================================================
// ienc_s1_luma8x8_inverse.sv
// Dequantization and inverse 8x8 transform of the block edges
// ============================================================================
module ienc_s1_luma8x8_inverse (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       qp_div6,
  input  logic [2:0]       qp_mod6,
  input  logic             in_valid,
  input  logic [2:0]       in_row,
  input  logic [7:0][12:0] level,
  output logic             out_valid,
  output logic [7:0][13:0] right,
  output logic [7:0][13:0] bottom
);

  localparam int WIDTH = 19;

  typedef logic signed [WIDTH+3:0] wide_t;
  typedef logic signed [WIDTH+4:0] sum_t;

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

  function automatic logic [5:0] v8(input logic [2:0] rem, input logic [2:0] cls);
    logic [5:0] table0 [6];
    logic [5:0] table1 [6];
    logic [5:0] table2 [6];
    logic [5:0] table3 [6];
    logic [5:0] table4 [6];
    logic [5:0] table5 [6];
    table0 = '{6'd20, 6'd22, 6'd26, 6'd28, 6'd32, 6'd36};
    table1 = '{6'd18, 6'd19, 6'd23, 6'd25, 6'd28, 6'd32};
    table2 = '{6'd32, 6'd35, 6'd42, 6'd45, 6'd51, 6'd58};
    table3 = '{6'd19, 6'd21, 6'd24, 6'd26, 6'd30, 6'd34};
    table4 = '{6'd25, 6'd28, 6'd33, 6'd35, 6'd40, 6'd46};
    table5 = '{6'd24, 6'd26, 6'd31, 6'd33, 6'd38, 6'd43};
    case (cls)
      3'd0:    v8 = table0[rem];
      3'd1:    v8 = table1[rem];
      3'd2:    v8 = table2[rem];
      3'd3:    v8 = table3[rem];
      3'd4:    v8 = table4[rem];
      default: v8 = table5[rem];
    endcase
  endfunction

  logic [5:0] weight [8][8];

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        weight[row][column] = v8(qp_mod6, position_class(row, column));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row input
  // --------------------------------------------------------------------------
  // Rows arrive in order 0 to 7 on consecutive cycles, so the weights of a
  // row are selected while the row is read.
  logic             read_valid;
  logic [2:0]       read_row;
  logic [7:0][12:0] read_level;
  logic [5:0]       row_weight [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row   <= in_row;
    read_level <= level;
    for (int column = 0; column < 8; column++) begin
      row_weight[column] <= weight[in_row][column];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid && in_row != 3'd0) begin
      assert (read_valid && in_row == 3'(read_row + 3'd1));
    end
  end

  // --------------------------------------------------------------------------
  // Dequantization
  // --------------------------------------------------------------------------
  // With qP of 12 or more, the rounding of the standard's 8x8 scaling never
  // takes effect, so each coefficient is level x V8 shifted left by qP / 6 - 2.
  logic                    dequant_valid;
  logic [2:0]              dequant_row;
  logic signed [WIDTH-1:0] dequantized [8];
  logic [3:0]              step_shift;

  assign step_shift = qp_div6 - 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequant_valid <= 1'b0;
    end else begin
      dequant_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    dequant_row <= read_row;
    for (int column = 0; column < 8; column++) begin
      logic signed [19:0] product;
      product             = signed'(read_level[column]) * signed'({1'b0, row_weight[column]});
      dequantized[column] <= WIDTH'(wide_t'(product) <<< step_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly, stage 1
  // --------------------------------------------------------------------------
  // The same butterfly takes the eight rows and then column 7. The final
  // rounding of the column is added to even_0 and even_4, because every
  // output holds exactly one of the two.
  logic                    column_pass;
  logic signed [WIDTH-1:0] column_7 [8];
  wide_t                   butterfly_in [8];
  wide_t                   rounding;
  wide_t                   even_0;
  wide_t                   even_2;
  wide_t                   even_4;
  wide_t                   even_6;
  wide_t                   odd_1;
  wide_t                   odd_3;
  wide_t                   odd_5;
  wide_t                   odd_7;
  logic                    stage_valid;
  logic                    stage_column;
  logic [2:0]              stage_row;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      butterfly_in[i] = column_pass ? wide_t'(column_7[i]) : wide_t'(dequantized[i]);
    end
  end

  assign rounding = column_pass ? wide_t'(32) : wide_t'(0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= dequant_valid | column_pass;
    end
  end

  always_ff @(posedge clk) begin
    stage_column <= column_pass;
    stage_row    <= dequant_row;
    even_0 <= butterfly_in[0] + butterfly_in[4] + rounding;
    even_4 <= butterfly_in[0] - butterfly_in[4] + rounding;
    even_2 <= (butterfly_in[2] >>> 1) - butterfly_in[6];
    even_6 <= butterfly_in[2] + (butterfly_in[6] >>> 1);
    odd_1  <= butterfly_in[5] - butterfly_in[3] - butterfly_in[7] - (butterfly_in[7] >>> 1);
    odd_3  <= butterfly_in[1] + butterfly_in[7] - butterfly_in[3] - (butterfly_in[3] >>> 1);
    odd_5  <= butterfly_in[7] - butterfly_in[1] + butterfly_in[5] + (butterfly_in[5] >>> 1);
    odd_7  <= butterfly_in[3] + butterfly_in[5] + butterfly_in[1] + (butterfly_in[1] >>> 1);
  end

  // --------------------------------------------------------------------------
  // Butterfly, stage 2
  // --------------------------------------------------------------------------
  wide_t butterfly_out [8];

  always_comb begin
    butterfly_out[0] = even_0 + even_6 + odd_7 - (odd_1 >>> 2);
    butterfly_out[1] = even_4 + even_2 + (odd_3 >>> 2) - odd_5;
    butterfly_out[2] = even_4 - even_2 + odd_3 + (odd_5 >>> 2);
    butterfly_out[3] = even_0 - even_6 + odd_1 + (odd_7 >>> 2);
    butterfly_out[4] = even_0 - even_6 - odd_1 - (odd_7 >>> 2);
    butterfly_out[5] = even_4 - even_2 - odd_3 - (odd_5 >>> 2);
    butterfly_out[6] = even_4 + even_2 - (odd_3 >>> 2) + odd_5;
    butterfly_out[7] = even_0 + even_6 - odd_7 + (odd_1 >>> 2);
  end

  // --------------------------------------------------------------------------
  // Row results
  // --------------------------------------------------------------------------
  logic                    row_valid;
  logic [2:0]              row_index;
  logic signed [WIDTH-1:0] row_value [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= stage_valid & ~stage_column;
    end
  end

  // the last row stays for the bottom row's final sum
  always_ff @(posedge clk) begin
    if (stage_valid && !stage_column) begin
      row_index <= stage_row;
      for (int i = 0; i < 8; i++) begin
        row_value[i] <= WIDTH'(butterfly_out[i]);
      end
    end
  end

  // row results must fit their registers
  always_ff @(posedge clk) begin
    if (rst_n && stage_valid && !stage_column) begin
      for (int i = 0; i < 8; i++) begin
        assert (wide_t'(WIDTH'(butterfly_out[i])) == butterfly_out[i]);
      end
    end
  end

  // Column 7 is taken straight from the butterfly, so that its pass can
  // follow the last row at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_pass <= 1'b0;
    end else begin
      column_pass <= stage_valid & ~stage_column & (stage_row == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_column) begin
      for (int i = 0; i < 7; i++) begin
        column_7[i] <= column_7[i + 1];
      end
      column_7[7] <= WIDTH'(butterfly_out[7]);
    end
  end

  // --------------------------------------------------------------------------
  // Bottom row
  // --------------------------------------------------------------------------
  // Only output 7 of each column is needed here. With the column's inputs
  // h0 to h7 it is
  //   bottom_sum + ((bottom_odd - (h7 >>> 1)) >>> 2)
  // where bottom_sum = h0 - h1 + h2 - h3 + h4 - h5 + (h6 >>> 1) - (h1 >>> 1)
  // and bottom_odd = h5 - h3 - h7. Both build up one term a row, so no
  // second transpose is needed. bottom_sum starts at 32 for the rounding.
  sum_t                    bottom_sum  [8];
  sum_t                    bottom_odd  [8];
  logic signed [WIDTH-2:0] first_half  [8];
  logic                    sum_negate;
  logic                    odd_add;
  logic                    odd_negate;

  assign sum_negate = row_index[0] | (row_index == 3'd7);
  assign odd_add    = (row_index == 3'd3) | (row_index == 3'd5) | (row_index == 3'd7);
  assign odd_negate = row_index != 3'd5;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int x = 0; x < 8; x++) begin
        sum_t sum_base;
        sum_t sum_term;
        sum_t odd_term;
        case (row_index)
          3'd6:    sum_term = sum_t'(row_value[x] >>> 1);
          3'd7:    sum_term = sum_t'(first_half[x]);
          default: sum_term = sum_t'(row_value[x]);
        endcase
        sum_base      = (row_index == 3'd0) ? sum_t'(32) : bottom_sum[x];
        odd_term      = odd_add ? sum_t'(row_value[x]) : sum_t'(0);
        bottom_sum[x] <= sum_negate ? sum_base - sum_term : sum_base + sum_term;
        if (row_index == 3'd0) begin
          bottom_odd[x] <= sum_t'(0);
        end else begin
          bottom_odd[x] <= odd_negate ? bottom_odd[x] - odd_term : bottom_odd[x] + odd_term;
        end
        if (row_index == 3'd1) begin
          first_half[x] <= row_value[x] >>> 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid & stage_column;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_column) begin
      for (int i = 0; i < 8; i++) begin
        right[i]  <= 14'(butterfly_out[i] >>> 6);
        bottom[i] <= 14'((bottom_sum[i] + ((bottom_odd[i] - sum_t'(row_value[i] >>> 1)) >>> 2)) >>> 6);
      end
    end
  end

endmodule
