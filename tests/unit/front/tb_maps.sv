// ============================================================================
// tb_maps.sv
// Complexity map hand-over at preview and steady lags
// ============================================================================
`timescale 1ps/1ps

module tb_maps;

  localparam int ROWS        = 8;
  localparam int ROW_CYCLES  = 60;
  localparam int FRAME_CYCLES = ROWS * ROW_CYCLES;
  localparam int WIDTH_MBS   = 16;
  localparam int HEIGHT_MBS  = 16;
  localparam int WEIGHT_BASE = 1000;
  localparam int FLAT        = -1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        pa_frame_begin = 1'b0;
  logic        pa_frame_end = 1'b0;
  logic [29:0] pa_weight_sum = '0;
  logic        pa_write = 1'b0;
  logic [6:0]  pa_row = '0;
  logic [3:0]  pa_word = '0;
  logic [63:0] pa_data = '0;
  logic        rc_frame_begin = 1'b0;
  logic        rc_flat;
  logic [29:0] rc_weight_sum;
  logic        rc_row_free = 1'b0;
  logic        rc_frame_end = 1'b0;
  logic        rc_read = 1'b0;
  logic        rc_read_ready;
  logic [6:0]  rc_region_x = '0;
  logic [6:0]  rc_region_y = '0;
  logic        rc_code_valid;
  logic [7:0]  rc_code;

  ienc_complexity_maps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pa_frame_begin (pa_frame_begin),
    .pa_frame_end   (pa_frame_end),
    .pa_width_mbs   (8'(WIDTH_MBS)),
    .pa_height_mbs  (8'(HEIGHT_MBS)),
    .pa_weight_sum  (pa_weight_sum),
    .pa_write       (pa_write),
    .pa_row         (pa_row),
    .pa_word        (pa_word),
    .pa_data        (pa_data),
    .rc_frame_begin (rc_frame_begin),
    .rc_width_mbs   (8'(WIDTH_MBS)),
    .rc_height_mbs  (8'(HEIGHT_MBS)),
    .rc_flat        (rc_flat),
    .rc_weight_sum  (rc_weight_sum),
    .rc_row_free    (rc_row_free),
    .rc_frame_end   (rc_frame_end),
    .rc_read        (rc_read),
    .rc_read_ready  (rc_read_ready),
    .rc_region_x    (rc_region_x),
    .rc_region_y    (rc_region_y),
    .rc_code_valid  (rc_code_valid),
    .rc_code        (rc_code)
  );

  int errors = 0;
  int fault = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_until(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Expected map of each frame, from the hand-over rule alone
  // --------------------------------------------------------------------------
  // A frame takes the last ISP frame completed before its start, unless an
  // earlier frame start has already taken or dropped that map.
  int last_completed = FLAT;
  int before_completed = FLAT;
  int last_taken = FLAT;

  function automatic int expected_map();
    if (last_completed == FLAT || last_completed <= last_taken) return FLAT;
    return last_completed;
  endfunction

  // --------------------------------------------------------------------------
  // Pre-analysis stand-in: one word a region row, coded with the ISP frame
  // --------------------------------------------------------------------------
  function automatic logic [7:0] frame_code(input int isp_frame, input int row);
    return 8'(isp_frame * 16 + row + 1);
  endfunction

  task automatic isp_frame(input int number, input int start);
    wait_until(start);
    pa_frame_begin = 1'b1;
    @(negedge clk);
    pa_frame_begin = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      wait_until(start + row * ROW_CYCLES + ROW_CYCLES / 2);
      pa_write = 1'b1;
      pa_row   = 7'(row);
      pa_word  = 4'd0;
      pa_data  = {56'd0, frame_code(number, row)};
      @(negedge clk);
      pa_write = 1'b0;
    end
    wait_until(start + FRAME_CYCLES - 4);
    pa_weight_sum = 30'(WEIGHT_BASE + number);
    pa_frame_end  = 1'b1;
    @(posedge clk);
    before_completed = last_completed;
    last_completed   = number;
    @(negedge clk);
    pa_frame_end = 1'b0;
  endtask

  // A beat after the last line gives a second frame end, which withdraws the
  // map from that cycle on, a take in the same cycle included.
  task automatic isp_overrun(input int at);
    wait_until(at);
    pa_frame_end   = 1'b1;
    last_completed = before_completed;
    @(negedge clk);
    pa_frame_end = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Rate controller stand-in: read region (0, row), then free the row
  // --------------------------------------------------------------------------
  task automatic read_code(input int row, output logic [7:0] code);
    rc_region_x = '0;
    rc_region_y = 7'(row);
    rc_read     = 1'b1;
    @(posedge clk);
    while (!rc_read_ready) @(posedge clk);
    @(negedge clk);
    rc_read = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8 && !rc_code_valid; wait_cycles++) begin
      @(negedge clk);
    end
    code = rc_code_valid ? rc_code : 8'd0;
  endtask

  task automatic coded_frame(input int number, input int start);
    int          expected;
    logic [7:0]  code;
    wait_until(start);
    #1;
    expected       = expected_map();
    rc_frame_begin = 1'b1;
    @(posedge clk);
    if (expected != FLAT) last_taken = expected;
    @(negedge clk);
    rc_frame_begin = 1'b0;
    if (fault && number == 3) expected = FLAT;
    if (expected == FLAT) begin
      if (!rc_flat) begin
        $display("FAIL frame %0d takes the map of weight %0d, expected the flat map", number, rc_weight_sum);
        errors++;
      end
    end else if (rc_flat || rc_weight_sum != 30'(WEIGHT_BASE + expected)) begin
      $display("FAIL frame %0d: flat %0d, weight %0d, expected the map of ISP frame %0d",
               number, rc_flat, rc_weight_sum, expected);
      errors++;
    end

    for (int row = 0; row < ROWS; row++) begin
      wait_until(start + row * ROW_CYCLES + 2);
      if (expected != FLAT) begin
        read_code(row, code);
        if (code != frame_code(expected, row)) begin
          $display("FAIL frame %0d row %0d reads code %0d, expected %0d", number, row, code,
                   frame_code(expected, row));
          errors++;
        end
      end
      @(negedge clk);
      rc_row_free = 1'b1;
      @(negedge clk);
      rc_row_free = 1'b0;
    end
    wait_until(start + FRAME_CYCLES - 6);
    rc_frame_end = 1'b1;
    @(negedge clk);
    rc_frame_end = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // ISP frames run back to back, and coded frame k starts at frame time
  // k + lag, one a frame time after another.
  task automatic restart(output int base);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n          = 1'b1;
    last_completed = FLAT;
    last_taken     = FLAT;
    base           = cycle + 4;
  endtask

  task automatic run_lag(input string name, input int isp_frames, input int first_coded,
                         input int lag_percent);
    int start_errors;
    int base;
    start_errors = errors;
    restart(base);
    fork
      for (int number = 0; number < isp_frames; number++) begin
        isp_frame(number, base + number * FRAME_CYCLES);
      end
      for (int number = first_coded; number < isp_frames - 1; number++) begin
        coded_frame(number, base + (number * 100 + lag_percent) * FRAME_CYCLES / 100);
      end
    join
    $display("%s: %0d errors", name, errors - start_errors);
  endtask

  // With both maps complete, an ISP frame start and a frame start fall in one
  // cycle. The frame takes the newest map and pre-analysis the older one.
  task automatic run_same_cycle();
    int start_errors;
    int base;
    start_errors = errors;
    restart(base);
    isp_frame(0, base);
    isp_frame(1, base + FRAME_CYCLES);
    fork
      isp_frame(2, base + 2 * FRAME_CYCLES);
      coded_frame(0, base + 2 * FRAME_CYCLES);
    join
    coded_frame(1, base + 3 * FRAME_CYCLES + FRAME_CYCLES / 2);
    $display("same cycle: %0d errors", errors - start_errors);
  endtask

  // ISP frame 1 runs past its last line, and the tuser of ISP frame 2 is
  // lost. A frame start before the overrun beat keeps the map of ISP frame 1,
  // and one at or after it gets the map of ISP frame 0.
  task automatic run_long(input string name, input int overrun_offset, input int start_offset);
    int start_errors;
    int base;
    start_errors = errors;
    restart(base);
    isp_frame(0, base);
    isp_frame(1, base + FRAME_CYCLES);
    fork
      begin
        isp_overrun(base + 2 * FRAME_CYCLES + overrun_offset);
        isp_frame(3, base + 3 * FRAME_CYCLES);
        isp_frame(4, base + 4 * FRAME_CYCLES);
      end
      begin
        coded_frame(0, base + 2 * FRAME_CYCLES + start_offset);
        coded_frame(1, base + 3 * FRAME_CYCLES + start_offset);
        coded_frame(2, base + 4 * FRAME_CYCLES + FRAME_CYCLES / 2);
      end
    join
    $display("%s: %0d errors", name, errors - start_errors);
  endtask

  initial begin
    if ($test$plusargs("fault")) fault = 1;
    repeat (4) @(negedge clk);

    // preview: many ISP frames before the first coded frame
    run_lag("preview, lag 1.5", 12, 6, 150);
    run_lag("preview, lag 1.05", 12, 6, 105);
    run_lag("preview, lag 1.9", 12, 6, 190);
    run_lag("preview, lag 0.5", 12, 6, 50);

    // recording from the first ISP frame
    run_lag("lag 1.5", 8, 0, 150);
    run_lag("lag 0.5", 8, 0, 50);
    run_same_cycle();

    // an ISP frame with beats after its last line
    run_long("long, start after the overrun", 10, FRAME_CYCLES / 2);
    run_long("long, start before the overrun", 20, 5);
    run_long("long, start with the overrun", 10, 10);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
