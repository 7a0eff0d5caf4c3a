// ============================================================================
// luma4x4_tb.sv
// Loop timing and plumbing test of the 4x4 path
// ============================================================================
`timescale 1ns / 1ps

module luma4x4_tb;
  import ienc_s1_pkg::*;

  parameter int UNITS = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mb_start = 1'b0;
  logic         rd_request;
  logic [6:0]   rd_address;
  logic         rd_return;
  logic [63:0]  rd_data;
  logic         levels_valid;
  logic [3:0]   levels_block;
  logic [255:0] levels;
  logic         busy;
  logic [63:0]  block_modes;
  logic [15:0]  prev_mode_flag;
  logic [47:0]  rem_mode;
  logic [159:0] right_column;
  logic [159:0] bottom_row;
  logic         block_start;
  logic [159:0] top_row;
  logic [159:0] left_column;
  logic [5:0]   qp;
  logic [8:0]   lambda;

  always #0.4715 clk = ~clk;

  ienc_luma4x4_path #(
    .UNITS (UNITS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .mb_start            (mb_start),
    .cancel              (1'b0),
    .qp                  (qp),
    .lambda              (lambda),
    .fallback            (1'b0),
    .no_input            (1'b0),
    .left_available      (1'b1),
    .top_available       (1'b1),
    .top_right_available (1'b1),
    .top_left_available  (1'b1),
    .top_row             (top_row),
    .top_right_row       (top_row[39:0]),
    .top_left_sample     (10'd500),
    .left_column         (left_column),
    .top_modes           (16'h2222),
    .left_modes          (16'h2222),
    .rd_request          (rd_request),
    .rd_address          (rd_address),
    .rd_grant            (1'b1),
    .rd_return           (rd_return),
    .rd_data             (rd_data),
    .pcm_write           (1'b0),
    .pcm_address         (7'd0),
    .pcm_data            (64'd0),
    .levels_valid        (levels_valid),
    .levels_block        (levels_block),
    .levels              (levels),
    .busy                (busy),
    .block_modes         (block_modes),
    .prev_mode_flag      (prev_mode_flag),
    .rem_mode            (rem_mode),
    .right_column        (right_column),
    .bottom_row          (bottom_row),
    .total_cost          (),
    .cost_final          (),
    .block_start         (block_start)
  );

  // input bank with two cycles of read latency
  logic [63:0] bank [128];
  logic [63:0] read_1;
  logic [63:0] read_2;
  logic        valid_1;
  logic        valid_2;

  always_ff @(posedge clk) begin
    read_1  <= bank[rd_address];
    valid_1 <= rd_request;
    read_2  <= read_1;
    valid_2 <= valid_1;
  end

  assign rd_data   = read_2;
  assign rd_return = valid_2;

  int cycle;
  int last_start;
  int worst_period;
  int starts;
  int level_blocks;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (block_start) begin
      if (starts > 0 && cycle - last_start > worst_period) begin
        worst_period <= cycle - last_start;
      end
      last_start <= cycle;
      starts     <= starts + 1;
    end
    if (levels_valid) begin
      level_blocks <= level_blocks + 1;
      $write("LEVELS %0d", levels_block);
      for (int k = 0; k < 16; k++) begin
        $write(" %0d", $signed(levels[16 * k +: 16]));
      end
      $write("\n");
    end
  end

  // The seed also picks the QP and the sample pattern, so that seeds 1 to 3
  // cover the middle, the bottom and the top of the QP range. Seed 2 has
  // samples of 0 and 1,023 only, for large residuals and levels.
  initial begin
    int seed;
    int first_cycle;
    int qp_setting;
    bit extreme;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case (seed)
      2:       qp_setting = 0;
      3:       qp_setting = 51;
      default: qp_setting = 28;
    endcase
    extreme = seed == 2;
    void'($value$plusargs("qp=%d", qp_setting));
    qp     = 6'(qp_setting);
    lambda = lambda_of(qp);
    $display("SETTINGS qp %0d lambda %0d", qp, lambda);
    cycle = 0;
    starts = 0;
    worst_period = 0;
    level_blocks = 0;
    for (int i = 0; i < 16; i++) begin
      top_row[10 * i +: 10]     = 10'(400 + 20 * i);
      left_column[10 * i +: 10] = 10'(600 - 10 * i);
    end
    for (int w = 0; w < 128; w++) begin
      for (int s = 0; s < 4; s++) begin
        if (extreme) begin
          bank[w][16 * s +: 16] = ($urandom(seed) % 2 == 0) ? 16'd0 : 16'd1023;
        end else begin
          bank[w][16 * s +: 16] = 16'($urandom(seed) % 1024);
        end
        seed = seed + 1;
      end
    end

    // Inputs change on the falling edge, away from the gated clocks inside.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    mb_start = 1'b1;
    first_cycle = cycle + 1;
    @(negedge clk);
    mb_start = 1'b0;

    fork
      begin
        wait (busy);
        wait (!busy);
      end
      begin
        repeat (2000) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_any
    @(posedge clk);

    for (int w = 0; w < 64; w++) begin
      $display("BANK %0d %0d %0d %0d %0d", w, bank[w][9:0], bank[w][25:16], bank[w][41:32], bank[w][57:48]);
    end
    $write("MODES");
    for (int i = 0; i < 16; i++) begin
      $write(" %0d", block_modes[4 * i +: 4]);
    end
    $write("\nRIGHT");
    for (int i = 0; i < 16; i++) begin
      $write(" %0d", right_column[10 * i +: 10]);
    end
    $write("\nBOTTOM");
    for (int i = 0; i < 16; i++) begin
      $write(" %0d", bottom_row[10 * i +: 10]);
    end
    $write("\n");
    $display("FIGURE loop_cycles %0d", worst_period);
    $display("FIGURE path_cycles %0d", cycle - first_cycle);
    $display("blocks %0d levels %0d modes %h", starts, level_blocks, block_modes);
    if (starts != 16 || level_blocks != 16 || worst_period > 23) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
