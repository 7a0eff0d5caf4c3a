// ============================================================================
// ienc_pred_chroma.sv
// 4:2:2 chroma prediction rows and neighbour terms
// ============================================================================
module ienc_pred_chroma (
  input  logic                   clk,
  input  logic                   rst_n,

  // neighbours
  input  logic [1:0][15:0][9:0]  left,
  input  logic [1:0][7:0][9:0]   top,
  input  logic [1:0][9:0]        top_left,
  input  logic                   left_available,
  input  logic                   top_available,

  // plane parameters of both components
  input  logic                   setup,
  output logic [1:0]             plane_ready,

  // prediction rows, three cycles after the request
  input  logic                   row_valid,
  input  logic [1:0]             row_mode,
  input  logic                   row_component,
  input  logic [2:0]             row_block,
  input  logic [1:0]             row_index,
  output logic [3:0][9:0]        predicted,

  // neighbour terms, two cycles after the request (term_dc three)
  input  logic                   term_valid,
  input  logic                   term_component,
  input  logic [2:0]             term_block,
  input  logic [1:0]             term_index,
  output logic signed [12:0]     term_left,
  output logic signed [12:0]     term_top,
  output logic [9:0]             term_dc
);

  // ==========================================================================
  // Plane parameters
  // ==========================================================================
  // Each line runs from its far end, two samples a step, into a running sum
  // S, while A adds up S as it stood before each sample. This gives
  // A = sum of i x_i, then H = A - 4 S and V = A - 8 S on the same adders.
  logic [3:0]         plane_step;
  logic               plane_component;
  logic               plane_busy;
  logic [9:0]         top_far;
  logic [9:0]         top_near;
  logic [9:0]         left_far;
  logic [9:0]         left_near;
  logic signed [20:0] top_running;
  logic signed [20:0] left_running;
  logic signed [20:0] top_work;
  logic signed [20:0] left_work;
  logic [11:0]        corner_sum;
  logic signed [13:0] b_now;
  logic signed [12:0] c_now;
  logic [5:0]         post;

  logic signed [17:0] base    [2];
  logic signed [13:0] slope_b [2];
  logic signed [12:0] slope_c [2];

  // line sample i, index 0 being the corner
  function automatic logic [9:0] left_line(input logic component, input logic [4:0] i);
    if (i > 5'd16) begin
      return 10'd0;
    end
    return (i == 5'd0) ? top_left[component] : left[component][4'(i - 5'd1)];
  endfunction

  function automatic logic [9:0] top_line(input logic component, input logic [4:0] i);
    if (i > 5'd8) begin
      return 10'd0;
    end
    return (i == 5'd0) ? top_left[component] : top[component][3'(i - 5'd1)];
  endfunction

  // samples 17 - 2s and 16 - 2s of each line, zero beyond its far end
  always_ff @(posedge clk) begin
    logic [4:0] far;
    far = 5'd17 - {plane_step, 1'b0};
    left_far  <= left_line(plane_component, far);
    left_near <= left_line(plane_component, far - 5'd1);
    top_far   <= top_line(plane_component, far);
    top_near  <= top_line(plane_component, far - 5'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_busy      <= 1'b0;
      plane_step      <= '0;
      plane_component <= 1'b0;
      plane_ready     <= '0;
      post            <= '0;
    end else if (setup) begin
      plane_busy      <= 1'b1;
      plane_step      <= '0;
      plane_component <= 1'b0;
      plane_ready     <= '0;
      post            <= '0;
    end else if (plane_busy) begin
      plane_step <= plane_step + 4'd1;
      post       <= {post[4:0], plane_step == 4'd9};
      if (post[5]) begin
        plane_ready[plane_component] <= 1'b1;
        plane_step                   <= '0;
        plane_component              <= 1'b1;
        plane_busy                   <= ~plane_component;
      end
    end
  end

  // post[0] H and V, post[1] 17 H and 5 V, post[2] b and c, post[3] 3 b and
  // -7 c, post[4] 16 (l15 + t7 + 1) - 3 b, post[5] K0
  always_ff @(posedge clk) begin
    if (plane_busy) begin
      if (plane_step == 4'd0) begin
        top_running  <= '0;
        left_running <= '0;
        top_work     <= '0;
        left_work    <= '0;
      end else if (plane_step <= 4'd9) begin
        top_running  <= top_running + 21'(top_far) + 21'(top_near);
        left_running <= left_running + 21'(left_far) + 21'(left_near);
        top_work     <= top_work + (top_running <<< 1) + 21'(top_far);
        left_work    <= left_work + (left_running <<< 1) + 21'(left_far);
      end
      if (post[0]) begin
        top_work  <= top_work - (top_running <<< 2);
        left_work <= left_work - (left_running <<< 3);
      end
      if (post[1]) begin
        top_work  <= top_work + (top_work <<< 4);
        left_work <= left_work + (left_work <<< 2);
      end
      if (post[2]) begin
        b_now <= 14'((top_work + 21'sd16) >>> 5);
        c_now <= 13'((left_work + 21'sd32) >>> 6);
      end
      if (post[3]) begin
        top_running  <= 21'(b_now) + (21'(b_now) <<< 1);
        left_running <= 21'(c_now) - (21'(c_now) <<< 3);
      end
      if (post[4]) begin
        top_work <= 21'({corner_sum, 4'd0}) - top_running;
      end
      if (post[5]) begin
        base[plane_component]    <= 18'(top_work + left_running);
        slope_b[plane_component] <= b_now;
        slope_c[plane_component] <= c_now;
      end
      if (plane_step == 4'd1) begin
        corner_sum <= 12'(left_near) + 12'd1;
      end else if (plane_step == 4'd5) begin
        corner_sum <= corner_sum + 12'(top_near);
      end
    end
  end

  // ==========================================================================
  // Neighbour group
  // ==========================================================================
  // four left and four top samples of the current block
  logic [3:0][9:0] group_left;
  logic [3:0][9:0] group_top;
  logic [2:0]      group_block;
  logic            group_load;
  logic            group_component;
  logic [2:0]      group_select;

  logic row_group;
  logic term_group;

  // plane rows do not use the group
  assign row_group       = row_valid & (row_index == 2'd0) & (row_mode != 2'd3);
  assign term_group      = term_valid & (term_index == 2'd0);
  assign group_load      = row_group | term_group;
  assign group_component = term_valid ? term_component : row_component;
  assign group_select    = term_valid ? term_block : row_block;

  always_ff @(posedge clk) begin
    if (group_load) begin
      for (int i = 0; i < 4; i++) begin
        group_left[i] <= left[group_component][{group_select[2:1], 2'(i)}];
        group_top[i]  <= top[group_component][{group_select[0], 2'(i)}];
      end
      group_block <= group_select;
    end
  end

  // ==========================================================================
  // Terms and DC prediction
  // ==========================================================================
  // Hadamard row k of four samples
  function automatic logic signed [12:0] hadamard_term(input logic [3:0][9:0] samples, input logic [1:0] k);
    logic signed [11:0] first;
    logic signed [11:0] second;
    if (k[1]) begin
      first  = signed'({2'b00, samples[0]}) - signed'({2'b00, samples[1]});
      second = signed'({2'b00, samples[2]}) - signed'({2'b00, samples[3]});
    end else begin
      first  = signed'({2'b00, samples[0]}) + signed'({2'b00, samples[1]});
      second = signed'({2'b00, samples[2]}) + signed'({2'b00, samples[3]});
    end
    if (k[1] ^ k[0]) begin
      hadamard_term = 13'(first) - 13'(second);
    end else begin
      hadamard_term = 13'(first) + 13'(second);
    end
  endfunction

  logic [1:0] term_stage_index;
  logic [2:0] term_stage_block;
  logic       term_stage_valid;
  logic       dc_update;
  logic [9:0] dc_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_stage_valid <= 1'b0;
      dc_update        <= 1'b0;
    end else begin
      term_stage_valid <= term_group | (row_group & (row_mode == 2'd0));
      dc_update        <= term_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_stage_index <= term_valid ? term_index : 2'd0;
    term_stage_block <= group_block;
  end

  always_ff @(posedge clk) begin
    term_left <= hadamard_term(group_left, term_stage_index);
    term_top  <= hadamard_term(group_top, term_stage_index);
  end

  // DC prediction by block position
  always_comb begin
    logic [11:0] left_sum;
    logic [11:0] top_sum;
    logic [9:0]  left_only;
    logic [9:0]  top_only;
    logic [9:0]  both;
    left_sum  = 12'(term_left);
    top_sum   = 12'(term_top);
    left_only = 10'((left_sum + 12'd2) >> 2);
    top_only  = 10'((top_sum + 12'd2) >> 2);
    both      = 10'((13'(left_sum) + 13'(top_sum) + 13'd4) >> 3);
    if (term_stage_block[0] && term_stage_block[2:1] == 2'd0) begin
      dc_now = top_available ? top_only : left_available ? left_only : 10'd512;
    end else if (!term_stage_block[0] && term_stage_block[2:1] != 2'd0) begin
      dc_now = left_available ? left_only : top_available ? top_only : 10'd512;
    end else begin
      case ({top_available, left_available})
        2'b11:   dc_now = both;
        2'b01:   dc_now = left_only;
        2'b10:   dc_now = top_only;
        default: dc_now = 10'd512;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (dc_update) begin
      term_dc <= dc_now;
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================
  // stage A request, stage B plane row base, stage C samples
  logic [1:0]         a_mode;
  logic [1:0]         a_index;
  logic               a_right;
  logic [3:0]         a_row;
  logic signed [17:0] a_base;
  logic signed [13:0] a_b;
  logic signed [12:0] a_c;

  always_ff @(posedge clk) begin
    a_mode  <= row_mode;
    a_index <= row_index;
    a_right <= row_block[0];
    a_row   <= {row_block[2:1], row_index};
    a_base  <= base[row_component];
    a_b     <= slope_b[row_component];
    a_c     <= slope_c[row_component];
  end

  function automatic void compress18(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                     output logic [17:0] sum, output logic [17:0] carry);
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic signed [17:0] b_row_base;
  logic signed [13:0] b_slope;
  logic [1:0]         b_mode;
  logic [1:0]         b_index;
  logic               b_first;

  // c y as four shifted copies of c, then K0 and 4 b x, in a carry-save tree
  always_ff @(posedge clk) begin
    logic [17:0] rows [6];
    logic [17:0] s1;
    logic [17:0] c1;
    logic [17:0] s2;
    logic [17:0] c2;
    logic [17:0] s3;
    logic [17:0] c3;
    logic [17:0] s4;
    logic [17:0] c4;
    for (int k = 0; k < 4; k++) begin
      rows[k] = a_row[k] ? (18'(a_c) << k) : 18'd0;
    end
    rows[4] = 18'(a_base);
    rows[5] = a_right ? (18'(a_b) << 2) : 18'd0;
    compress18(rows[0], rows[1], rows[2], s1, c1);
    compress18(rows[3], rows[4], rows[5], s2, c2);
    compress18(s1, c1, s2, s3, c3);
    compress18(s3, c3, c2, s4, c4);
    b_row_base <= signed'(s4 + c4);
    b_slope    <= a_b;
    b_mode     <= a_mode;
    b_index    <= a_index;
    b_first    <= a_index == 2'd0;
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      logic signed [17:0] sum;
      logic [9:0]         plane;
      case (x)
        0:       sum = b_row_base;
        1:       sum = b_row_base + 18'(b_slope);
        2:       sum = b_row_base + (18'(b_slope) <<< 1);
        default: sum = b_row_base + 18'(b_slope) + (18'(b_slope) <<< 1);
      endcase
      if (sum < 0) begin
        plane = 10'd0;
      end else if (sum[17:5] > 13'd1023) begin
        plane = 10'd1023;
      end else begin
        plane = sum[14:5];
      end
      case (b_mode)
        2'd0:    predicted[x] <= b_first ? dc_now : term_dc;
        2'd1:    predicted[x] <= group_left[b_index];
        2'd2:    predicted[x] <= group_top[x];
        default: predicted[x] <= plane;
      endcase
    end
  end

endmodule
