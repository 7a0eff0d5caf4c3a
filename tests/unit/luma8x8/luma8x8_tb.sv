// ============================================================================
// luma8x8_tb.sv
// Self-checking test of the luma 8x8 path
// ============================================================================
`timescale 1ns / 1ps

module luma8x8_tb;

  localparam int CASE_WORDS = 640;
  localparam int MAX_CASES  = 256;

  localparam int QP         = 0;
  localparam int LAMBDA     = 1;
  localparam int FLAGS      = 2;
  localparam int TOP_MODES  = 3;
  localparam int LEFT_MODES = 4;
  localparam int TOP_LEFT   = 5;
  localparam int TOP        = 6;
  localparam int TOP_RIGHT  = 22;
  localparam int LEFT       = 30;
  localparam int ORIGINAL   = 46;
  localparam int MODES      = 302;
  localparam int PREV_FLAGS = 303;
  localparam int REM        = 304;
  localparam int COST       = 305;
  localparam int RIGHT      = 306;
  localparam int BOTTOM     = 322;
  localparam int COUNTS     = 338;
  localparam int LEVELS     = 354;

  logic [31:0] vectors [CASE_WORDS * MAX_CASES];

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mb_start = 1'b0;
  logic [5:0]   qp;
  logic [8:0]   lambda;
  logic         left_available;
  logic         top_available;
  logic         top_right_available;
  logic         top_left_available;
  logic [159:0] top_row;
  logic [79:0]  top_right_row;
  logic [9:0]   top_left_sample;
  logic [159:0] left_column;
  logic [15:0]  top_modes;
  logic [15:0]  left_modes;
  logic         rd_request;
  logic [6:0]   rd_address;
  logic         rd_grant;
  logic         rd_return;
  logic [63:0]  rd_data;
  logic         busy;
  logic         done;
  logic [19:0]  total_cost;
  logic [15:0]  modes;
  logic [3:0]   prev_mode_flag;
  logic [11:0]  rem_mode;
  logic [159:0] right_column;
  logic [159:0] bottom_row;
  logic [79:0]  total_coeff;
  logic         writeback_start = 1'b0;
  logic         levels_valid;
  logic [3:0]   levels_block;
  logic [255:0] levels;
  logic         writeback_done;

  always #0.4715 clk = ~clk;

  ienc_luma8x8_path dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .mb_start            (mb_start),
    .qp                  (qp),
    .lambda              (lambda),
    .left_available      (left_available),
    .top_available       (top_available),
    .top_right_available (top_right_available),
    .top_left_available  (top_left_available),
    .top_row             (top_row),
    .top_right_row       (top_right_row),
    .top_left_sample     (top_left_sample),
    .left_column         (left_column),
    .top_modes           (top_modes),
    .left_modes          (left_modes),
    .rd_request          (rd_request),
    .rd_address          (rd_address),
    .rd_grant            (rd_grant),
    .rd_return           (rd_return),
    .rd_data             (rd_data),
    .busy                (busy),
    .done                (done),
    .total_cost          (total_cost),
    .modes               (modes),
    .prev_mode_flag      (prev_mode_flag),
    .rem_mode            (rem_mode),
    .right_column        (right_column),
    .bottom_row          (bottom_row),
    .total_coeff         (total_coeff),
    .writeback_start     (writeback_start),
    .levels_valid        (levels_valid),
    .levels_block        (levels_block),
    .levels              (levels),
    .writeback_done      (writeback_done)
  );

  // --------------------------------------------------------------------------
  // Input bank, granted at random, data two cycles after the grant
  // --------------------------------------------------------------------------
  logic [63:0] bank [64];
  logic [63:0] read_1;
  logic [63:0] read_2;
  logic        valid_1;
  logic        valid_2;
  int          grant_percent;

  always_ff @(posedge clk) begin
    rd_grant <= ($urandom % 100) < grant_percent;
  end

  always_ff @(posedge clk) begin
    valid_1 <= rd_request & rd_grant;
    read_1  <= bank[rd_address[5:0]];
    valid_2 <= valid_1;
    read_2  <= read_1;
  end

  assign rd_return = valid_2;
  assign rd_data   = read_2;

  // --------------------------------------------------------------------------
  // Cycle count and beat capture
  // --------------------------------------------------------------------------
  int          cycle;
  int          beats;
  int          last_beat_cycle;
  int          request_cycle;
  int          errors;
  logic [15:0] beat_levels [16][16];
  logic        beat_order_ok;

  // Beats come in order, the first in the cycle after writeback_start and
  // each next one exactly four cycles later, and writeback_done comes with
  // the last.
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (writeback_start) begin
      request_cycle <= cycle;
    end
    if (writeback_done && !(levels_valid && beats == 15)) begin
      beat_order_ok <= 1'b0;
    end
    if (levels_valid) begin
      if (levels_block != 4'(beats)) begin
        beat_order_ok <= 1'b0;
      end
      if (beats == 0 && cycle != request_cycle + 1) begin
        beat_order_ok <= 1'b0;
      end
      if (beats > 0 && cycle != last_beat_cycle + 4) begin
        beat_order_ok <= 1'b0;
      end
      for (int j = 0; j < 16; j++) begin
        beat_levels[levels_block][j] <= levels[16 * j +: 16];
      end
      beats           <= beats + 1;
      last_beat_cycle <= cycle;
    end
  end

  // the beat's levels stay for the four cycles that the coefficient writes take
  logic [255:0] held_levels;
  int           hold_count;

  always_ff @(posedge clk) begin
    if (levels_valid) begin
      held_levels <= levels;
      hold_count  <= 3;
    end else if (hold_count > 0) begin
      hold_count <= hold_count - 1;
      if (levels != held_levels) begin
        $display("ERROR levels changed within four cycles of beat %0d", levels_block);
        errors <= errors + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic check(input string name, input int got, input int expected, input int index);
    if (got != expected) begin
      if (errors < 20) begin
        $display("ERROR case %0d %s got %0d expected %0d", index, name, got, expected);
      end
      errors++;
    end
  endtask

  task automatic apply_inputs(input int base);
    qp                  = 6'(vectors[base + QP]);
    lambda              = 9'(vectors[base + LAMBDA]);
    left_available      = vectors[base + FLAGS][0];
    top_available       = vectors[base + FLAGS][1];
    top_right_available = vectors[base + FLAGS][2];
    top_left_available  = vectors[base + FLAGS][3];
    top_modes           = 16'(vectors[base + TOP_MODES]);
    left_modes          = 16'(vectors[base + LEFT_MODES]);
    top_left_sample     = 10'(vectors[base + TOP_LEFT]);
    for (int i = 0; i < 16; i++) begin
      top_row[10 * i +: 10]     = 10'(vectors[base + TOP + i]);
      left_column[10 * i +: 10] = 10'(vectors[base + LEFT + i]);
    end
    for (int i = 0; i < 8; i++) begin
      top_right_row[10 * i +: 10] = 10'(vectors[base + TOP_RIGHT + i]);
    end
    for (int w = 0; w < 64; w++) begin
      for (int s = 0; s < 4; s++) begin
        bank[w][16 * s +: 16] = 16'(vectors[base + ORIGINAL + 4 * w + s]);
      end
    end
  endtask

  // inputs are only sampled at mb_start
  task automatic scramble_inputs();
    qp                  = 6'($urandom);
    lambda              = 9'($urandom);
    left_available      = 1'($urandom);
    top_available       = 1'($urandom);
    top_right_available = 1'($urandom);
    top_left_available  = 1'($urandom);
    top_modes           = 16'($urandom);
    left_modes          = 16'($urandom);
    top_left_sample     = 10'($urandom);
    for (int i = 0; i < 5; i++) begin
      top_row[32 * i +: 32]     = $urandom;
      left_column[32 * i +: 32] = $urandom;
    end
    top_right_row = {16'($urandom), $urandom, $urandom};
  endtask

  task automatic check_result(input int base, input int index);
    check("modes", int'(modes), int'(vectors[base + MODES]), index);
    check("prev_mode_flag", int'(prev_mode_flag), int'(vectors[base + PREV_FLAGS]), index);
    for (int b = 0; b < 4; b++) begin
      if (!prev_mode_flag[b]) begin
        check("rem_mode", int'(rem_mode[3 * b +: 3]), int'(vectors[base + REM][3 * b +: 3]), index);
      end
    end
    check("total_cost", int'(total_cost), int'(vectors[base + COST]), index);
    for (int i = 0; i < 16; i++) begin
      check("right_column", int'(right_column[10 * i +: 10]), int'(vectors[base + RIGHT + i]), index);
      check("bottom_row", int'(bottom_row[10 * i +: 10]), int'(vectors[base + BOTTOM + i]), index);
      check("total_coeff", int'(total_coeff[5 * i +: 5]), int'(vectors[base + COUNTS + i]), index);
    end
  endtask

  task automatic check_levels(input int base, input int index);
    for (int set = 0; set < 16; set++) begin
      for (int j = 0; j < 16; j++) begin
        check("level", int'(beat_levels[set][j]), int'(vectors[base + LEVELS + 16 * set + j]), index);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string vector_file;
    int    cases;
    int    corrupt;
    int    seed;
    int    start_cycle;
    int    path_cycles;
    int    worst_path;
    int    best_path;
    int    total_path;
    int    writeback_cycles;
    int    worst_writeback;
    int    base;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "cases.hex";
    end
    cases = 0;
    void'($value$plusargs("cases=%d", cases));
    corrupt = -1;
    void'($value$plusargs("corrupt=%d", corrupt));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    grant_percent = 100;
    void'($value$plusargs("grant=%d", grant_percent));
    void'($urandom(seed));
    $readmemh(vector_file, vectors);

    cycle = 0;
    errors = 0;
    worst_path = 0;
    best_path = 1 << 30;
    total_path = 0;
    worst_writeback = 0;
    scramble_inputs();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; index < cases; index++) begin
      base = CASE_WORDS * index;
      apply_inputs(base);
      if (index == corrupt) begin
        bank[21][9:0] = bank[21][9:0] ^ 10'h155;
      end

      // closed loop
      @(negedge clk);
      mb_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      mb_start = 1'b0;
      scramble_inputs();
      fork
        begin
          wait (done);
        end
        begin
          repeat (2000) @(posedge clk);
          $display("ERROR case %0d watchdog before done", index);
          errors++;
        end
      join_any
      disable fork;
      path_cycles = cycle - start_cycle;
      $display("case %0d path_cycles %0d", index, path_cycles);
      total_path += path_cycles;
      if (path_cycles > worst_path) begin
        worst_path = path_cycles;
      end
      if (path_cycles < best_path) begin
        best_path = path_cycles;
      end
      @(negedge clk);
      check_result(base, index);

      // write-back after a random wait, or none for every fifth case
      if (index % 5 != 3) begin
        repeat ($urandom % 40) @(negedge clk);
        beats = 0;
        beat_order_ok = 1'b1;
        writeback_start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        writeback_start = 1'b0;
        fork
          begin
            wait (writeback_done);
          end
          begin
            repeat (400) @(posedge clk);
            $display("ERROR case %0d watchdog before writeback_done", index);
            errors++;
          end
        join_any
        disable fork;
        writeback_cycles = cycle - start_cycle;
        if (writeback_cycles > worst_writeback) begin
          worst_writeback = writeback_cycles;
        end
        repeat (5) @(negedge clk);
        if (beats != 16 || !beat_order_ok) begin
          $display("ERROR case %0d beats %0d order %0d", index, beats, beat_order_ok);
          errors++;
        end
        check_levels(base, index);
        // results stay valid after the write-back
        check_result(base, index);
      end
      repeat ($urandom % 8) @(negedge clk);
    end

    $display("FIGURE path_cycles %0d", worst_path);
    $display("FIGURE path_cycles_min %0d", best_path);
    $display("FIGURE path_cycles_mean %0d", (cases > 0) ? total_path / cases : 0);
    $display("FIGURE writeback_cycles %0d", worst_writeback);
    $display("cases %0d errors %0d grant %0d", cases, errors, grant_percent);
    if (errors == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
