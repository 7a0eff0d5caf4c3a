// ============================================================================
// plane_tb.sv
// Plane parameters of the chroma predictor against the formula
// ============================================================================
module plane_tb;

  logic                  clk;
  logic                  rst_n;
  logic [1:0][15:0][9:0] left;
  logic [1:0][7:0][9:0]  top;
  logic [1:0][9:0]       top_left;
  logic                  setup;
  logic [1:0]            plane_ready;
  logic [3:0][9:0]       predicted;
  logic signed [12:0]    term_left;
  logic signed [12:0]    term_top;
  logic [9:0]            term_dc;

  ienc_pred_chroma dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .left           (left),
    .top            (top),
    .top_left       (top_left),
    .left_available (1'b1),
    .top_available  (1'b1),
    .setup          (setup),
    .plane_ready    (plane_ready),
    .row_valid      (1'b0),
    .row_mode       (2'd3),
    .row_component  (1'b0),
    .row_block      (3'd0),
    .row_index      (2'd0),
    .predicted      (predicted),
    .term_valid     (1'b0),
    .term_component (1'b0),
    .term_block     (3'd0),
    .term_index     (2'd0),
    .term_left      (term_left),
    .term_top       (term_top),
    .term_dc        (term_dc)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int failures;
  int sets;

  // ==========================================================================
  // Reference
  // ==========================================================================
  // p[-1, y] and p[x, -1] with the corner at index -1
  function automatic int left_sample(input int c, input int y);
    return (y < 0) ? int'(top_left[c]) : int'(left[c][y]);
  endfunction

  function automatic int top_sample(input int c, input int x);
    return (x < 0) ? int'(top_left[c]) : int'(top[c][x]);
  endfunction

  task automatic check_component(input int c);
    int h;
    int v;
    int b;
    int slope_c;
    int a;
    int k0;
    h = 0;
    v = 0;
    for (int x = 0; x < 4; x++) begin
      h += (x + 1) * (top_sample(c, 4 + x) - top_sample(c, 2 - x));
    end
    for (int y = 0; y < 8; y++) begin
      v += (y + 1) * (left_sample(c, 8 + y) - left_sample(c, 6 - y));
    end
    b       = (34 * h + 32) >>> 6;
    slope_c = (5 * v + 32) >>> 6;
    a       = 16 * (left_sample(c, 15) + top_sample(c, 7));
    k0      = a - 3 * b - 7 * slope_c + 16;
    if (int'(dut.slope_b[c]) != b || int'(dut.slope_c[c]) != slope_c || int'(dut.base[c]) != k0) begin
      failures++;
      if (failures <= 10) begin
        $display("BENCH FAIL set %0d component %0d: b %0d c %0d base %0d, expected %0d %0d %0d", sets, c,
                 dut.slope_b[c], dut.slope_c[c], dut.base[c], b, slope_c, k0);
      end
    end
  endtask

  // ==========================================================================
  // Neighbours
  // ==========================================================================
  // kind 0 random, 1 extremes only, 2 and 3 steepest in each direction
  function automatic logic [9:0] sample(input int kind, input bit far);
    case (kind)
      0:       return 10'($urandom_range(1023));
      1:       return $urandom_range(1) ? 10'd1023 : 10'd0;
      2:       return far ? 10'd1023 : 10'd0;
      default: return far ? 10'd0 : 10'd1023;
    endcase
  endfunction

  task automatic fill();
    int kind;
    kind = ($urandom_range(3) == 0) ? int'($urandom_range(3)) : 0;
    for (int c = 0; c < 2; c++) begin
      top_left[c] = sample(kind, 1'b0);
      for (int y = 0; y < 16; y++) begin
        left[c][y] = sample(kind, y >= 8);
      end
      for (int x = 0; x < 8; x++) begin
        top[c][x] = sample(kind, x >= 4);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int count;
    int waited;
    int first;
    failures = 0;
    if (!$value$plusargs("count=%d", count)) begin
      count = 100000;
    end
    rst_n = 1'b0;
    setup = 1'b0;
    fill();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (sets = 0; sets < count; sets++) begin
      fill();
      @(negedge clk);
      setup = 1'b1;
      @(negedge clk);
      setup  = 1'b0;
      waited = 1;
      first  = 0;
      while (plane_ready != 2'b11 && waited < 100) begin
        @(negedge clk);
        waited++;
        if (plane_ready == 2'b01 && first == 0) begin
          first = waited;
        end
      end
      if (first != 17) begin
        failures++;
        $display("BENCH FAIL set %0d: component 0 ready after %0d cycles", sets, first);
      end
      if (waited != 33) begin
        failures++;
        $display("BENCH FAIL set %0d: component 1 ready after %0d cycles", sets, waited);
      end
      check_component(0);
      check_component(1);
    end
    $display("sets %0d, failures %0d", count, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
