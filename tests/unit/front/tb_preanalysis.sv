// ============================================================================
// tb_preanalysis.sv
// Pre-analysis activity codes against the rules and the model
// ============================================================================
`timescale 1ps/1ps

module tb_preanalysis;

  localparam int MAX_WIDTH  = 16 * 9;
  localparam int MAX_HEIGHT = 16 * 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [7:0]  width_mbs;
  logic [7:0]  height_mbs;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [19:0] beat_samples = '0;
  logic        beat_last = 1'b0;
  logic        beat_user = 1'b0;
  logic        pa_frame_begin;
  logic        pa_frame_end;
  logic [29:0] pa_weight_sum;
  logic        pa_write;
  logic [6:0]  pa_row;
  logic [3:0]  pa_word;
  logic [63:0] pa_data;
  logic        isp_error;
  logic        isp_alive = 1'b1;
  logic        fifo_overflow = 1'b0;

  ienc_preanalysis dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .isp_alive      (isp_alive),
    .width_mbs      (width_mbs),
    .height_mbs     (height_mbs),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_samples   (beat_samples),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .fifo_overflow  (fifo_overflow),
    .pa_frame_begin (pa_frame_begin),
    .pa_frame_end   (pa_frame_end),
    .pa_weight_sum  (pa_weight_sum),
    .pa_write       (pa_write),
    .pa_row         (pa_row),
    .pa_word        (pa_word),
    .pa_data        (pa_data),
    .isp_error      (isp_error)
  );

  // --------------------------------------------------------------------------
  // Reference: section 5.6 of the encoding rules
  // --------------------------------------------------------------------------
  int picture [MAX_HEIGHT][MAX_WIDTH];
  int expected_code [8][8];
  longint expected_weight;
  int fault = 0;

  function automatic int activity_code(input longint sum);
    int exponent;
    if (sum == 0) return 0;
    exponent = 0;
    while ((sum >> (exponent + 1)) != 0) exponent++;
    return 8 * exponent + int'(((sum << 3) >> exponent) & 7);
  endfunction

  task automatic reference(input int width, input int height);
    int regions_x;
    int regions_y;
    longint sum;
    int code;
    int mbs;
    regions_x = (width + 31) / 32;
    regions_y = (height + 31) / 32;
    expected_weight = 0;
    for (int ry = 0; ry < regions_y; ry++) begin
      for (int rx = 0; rx < regions_x; rx++) begin
        sum = 0;
        for (int y = 32 * ry; y < 32 * ry + 32 && y < height; y++) begin
          for (int x = 32 * rx; x < 32 * rx + 32 && x < width; x++) begin
            if (x > 0) sum += (picture[y][x] > picture[y][x-1]) ? picture[y][x] - picture[y][x-1] : picture[y][x-1] - picture[y][x];
            if (y > 0) sum += (picture[y][x] > picture[y-1][x]) ? picture[y][x] - picture[y-1][x] : picture[y-1][x] - picture[y][x];
          end
        end
        mbs = 4;
        if (32 * rx + 16 >= width) begin
          sum = sum << 1;
          mbs = mbs / 2;
        end
        if (32 * ry + 16 >= height) begin
          sum = sum << 1;
          mbs = mbs / 2;
        end
        code = activity_code(sum);
        expected_code[ry][rx] = code + fault;
        expected_weight += longint'((16 + (code & 15)) << (code >> 4)) * mbs;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Map writes seen
  // --------------------------------------------------------------------------
  int seen_code [8][8];
  int writes = 0;
  int frame_ends = 0;
  int isp_errors = 0;
  int errors_at_begin = 0;
  longint seen_weight;

  always @(posedge clk) begin
    if (pa_write) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (8 * pa_word + byte_index < 8) begin
          seen_code[pa_row][8 * pa_word + byte_index] = pa_data[8 * byte_index +: 8];
        end
      end
      writes++;
    end
    if (pa_frame_end) begin
      frame_ends++;
      seen_weight = pa_weight_sum;
    end
    if (isp_error) isp_errors++;
    if (isp_error && pa_frame_begin) errors_at_begin++;
  end

  // --------------------------------------------------------------------------
  // ISP source, one beat on most cycles
  // --------------------------------------------------------------------------
  bit gaps = 1'b1;

  task automatic send_beat(input int sample_0, input int sample_1, input bit user, input bit last);
    @(negedge clk);
    while (gaps && $urandom_range(0, 3) == 0) begin
      beat_valid = 1'b0;
      @(negedge clk);
    end
    beat_valid   = 1'b1;
    beat_samples = {10'(sample_1), 10'(sample_0)};
    beat_user    = user;
    beat_last    = last;
    @(posedge clk);
    while (!beat_ready) @(posedge clk);
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  task automatic send_frame(input int width, input int height, input int lines);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < width; x += 2) begin
        send_beat(picture[y][x], picture[y][x+1], (x == 0) && (y == 0), x == width - 2);
      end
    end
  endtask

  task automatic make_picture(input int width, input int height, input int kind);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        case (kind)
          0: picture[y][x] = $urandom_range(0, 1023);
          1: picture[y][x] = (x < 40) ? 512 : ((x + y) % 7) * 140;
          default: picture[y][x] = (x / 32 + y / 32) % 3 == 0 ? 300 : $urandom_range(0, 1023) >> ((x / 32) % 4 * 2);
        endcase
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic run_frame(input int mbs_x, input int mbs_y, input int kind);
    make_picture(16 * mbs_x, 16 * mbs_y, kind);
    reference(16 * mbs_x, 16 * mbs_y);
    analyse(mbs_x, mbs_y, kind);
  endtask

  // --------------------------------------------------------------------------
  // Model pictures, with the model's codes and total weight
  // --------------------------------------------------------------------------
  logic [31:0] vectors [65536];
  int          vector_index;

  function automatic int next_word();
    vector_index++;
    return int'(vectors[vector_index - 1]);
  endfunction

  task automatic run_model_frames();
    string path;
    int    frames;
    int    mbs_x;
    int    mbs_y;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors/analysis.hex";
    $readmemh(path, vectors);
    vector_index = 0;
    frames       = next_word();
    for (int frame = 0; frame < frames; frame++) begin
      mbs_x = next_word();
      mbs_y = next_word();
      for (int y = 0; y < 16 * mbs_y; y++) begin
        for (int x = 0; x < 16 * mbs_x; x++) begin
          picture[y][x] = next_word();
        end
      end
      for (int ry = 0; ry < (mbs_y + 1) / 2; ry++) begin
        for (int rx = 0; rx < (mbs_x + 1) / 2; rx++) begin
          expected_code[ry][rx] = next_word() + fault;
        end
      end
      expected_weight = longint'(next_word());
      analyse(mbs_x, mbs_y, 10 + frame);
    end
  endtask

  task automatic analyse(input int mbs_x, input int mbs_y, input int kind);
    int width;
    int height;
    width      = 16 * mbs_x;
    height     = 16 * mbs_y;
    width_mbs  = 8'(mbs_x);
    height_mbs = 8'(mbs_y);
    frame_ends = 0;
    for (int ry = 0; ry < 8; ry++) for (int rx = 0; rx < 8; rx++) seen_code[ry][rx] = -1;
    send_frame(width, height, height);
    repeat (40) @(posedge clk);
    check_map(mbs_x, mbs_y, kind);
  endtask

  task automatic check_map(input int mbs_x, input int mbs_y, input int kind);
    int width;
    int height;
    width  = 16 * mbs_x;
    height = 16 * mbs_y;
    if (frame_ends != 1) begin
      $display("FAIL %0dx%0d: %0d frame ends", mbs_x, mbs_y, frame_ends);
      errors++;
    end
    for (int ry = 0; ry < (height + 31) / 32; ry++) begin
      for (int rx = 0; rx < (width + 31) / 32; rx++) begin
        if (seen_code[ry][rx] != expected_code[ry][rx]) begin
          $display("FAIL %0dx%0d region (%0d, %0d): code %0d, expected %0d", mbs_x, mbs_y, rx, ry,
                   seen_code[ry][rx], expected_code[ry][rx]);
          errors++;
        end
      end
    end
    if (seen_weight != expected_weight) begin
      $display("FAIL %0dx%0d: weight %0d, expected %0d", mbs_x, mbs_y, seen_weight, expected_weight);
      errors++;
    end
    $display("frame %0dx%0d kind %0d: weight %0d, region (0, 0) code %0d", mbs_x, mbs_y, kind, seen_weight, seen_code[0][0]);
  endtask

  // --------------------------------------------------------------------------
  // Broken frame, then a whole frame
  // --------------------------------------------------------------------------
  // beats back to back, each held until taken
  typedef struct packed {
    logic        user;
    logic        last;
    logic [19:0] samples;
  } beat_t;

  beat_t burst [$];

  task automatic send_burst();
    bit taken;
    while (burst.size() > 0) begin
      @(negedge clk);
      beat_valid                           = 1'b1;
      {beat_user, beat_last, beat_samples} = burst[0];
      #100;
      taken = beat_ready;
      @(posedge clk);
      if (taken) void'(burst.pop_front());
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  task automatic queue_line(input int y, input int beats, input int last_beat);
    for (int beat = 0; beat < beats; beat++) begin
      burst.push_back({1'((y == 0) && (beat == 0)), 1'(beat == last_beat),
                       10'(picture[y][2*beat+1]), 10'(picture[y][2*beat])});
    end
  endtask

  // Frame A (4x2 macroblocks) stops inside line 5, in the first region's
  // second segment, then frame B follows with a flat first region.
  localparam int BREAK_NEXT_FRAME  = 0;
  localparam int BREAK_EARLY_LAST  = 1;
  localparam int BREAK_MISSED_LAST = 2;
  localparam int BREAK_ISP_RESET   = 3;
  localparam int BREAK_OVERFLOW    = 4;
  localparam int BREAK_FETCH       = 5;

  task automatic broken_then_whole(input int kind, input int stop_beat, input bit back_to_back);
    int frame_ends_before;
    width_mbs  = 8'd4;
    height_mbs = 8'd2;
    gaps       = ~back_to_back;

    // frame A
    make_picture(64, 32, 0);
    for (int y = 0; y < 5; y++) queue_line(y, 32, 31);
    case (kind)
      BREAK_EARLY_LAST:  queue_line(5, stop_beat + 1, stop_beat);
      BREAK_MISSED_LAST: queue_line(5, 32, 32);
      default:           queue_line(5, stop_beat, 31);
    endcase
    frame_ends_before = frame_ends;
    if (back_to_back) begin
      send_burst();
    end else begin
      while (burst.size() > 0) begin
        beat_t beat;
        beat = burst.pop_front();
        send_beat(int'(beat.samples[9:0]), int'(beat.samples[19:10]), beat.user, beat.last);
      end
    end
    case (kind)
      BREAK_ISP_RESET: begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
        isp_alive = 1'b0;
        repeat (12) @(negedge clk);
        isp_alive = 1'b1;
      end
      BREAK_OVERFLOW: begin
        fifo_overflow = 1'b1;
        @(negedge clk);
        fifo_overflow = 1'b0;
      end
      default: ;
    endcase
    if (kind != BREAK_NEXT_FRAME && kind != BREAK_FETCH) repeat (300) @(posedge clk);

    // frame B
    make_picture(64, 32, 0);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) picture[y][x] = 512;
    end
    reference(64, 32);
    for (int ry = 0; ry < 8; ry++) for (int rx = 0; rx < 8; rx++) seen_code[ry][rx] = -1;
    for (int y = 0; y < 32; y++) queue_line(y, 32, 31);
    if (back_to_back) begin
      send_burst();
    end else begin
      send_frame(64, 32, 32);
    end
    repeat (40) @(posedge clk);
    frame_ends = frame_ends - frame_ends_before;
    check_map(4, 2, 20 + kind);
    burst.delete();
    gaps = 1'b1;
  endtask

  initial begin
    if ($test$plusargs("fault")) fault = 1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    run_model_frames();
    run_frame(8, 6, 0);
    run_frame(5, 3, 0);
    run_frame(9, 7, 1);
    run_frame(4, 4, 2);
    run_frame(7, 5, 2);

    // a short frame: no frame end, an error
    isp_errors = 0;
    frame_ends = 0;
    width_mbs  = 8'd4;
    height_mbs = 8'd4;
    make_picture(64, 64, 0);
    send_frame(64, 64, 40);
    send_frame(64, 64, 64);
    repeat (40) @(posedge clk);
    if (isp_errors != 1 || frame_ends != 1) begin
      $display("FAIL short frame: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    // A long frame: an error and a second frame end, which must follow the
    // first even when the extra beat comes with the last one.
    isp_errors = 0;
    frame_ends = 0;
    send_frame(64, 64, 64);
    send_beat(1, 2, 1'b0, 1'b0);
    repeat (40) @(posedge clk);
    if (isp_errors != 1 || frame_ends != 2) begin
      $display("FAIL long frame: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    isp_errors = 0;
    frame_ends = 0;
    send_frame(64, 64, 64);
    beat_valid = 1'b1;
    beat_user  = 1'b0;
    beat_last  = 1'b0;
    if (frame_ends != 0) begin
      $display("FAIL long frame: the frame end came before the extra beat was offered");
      errors++;
    end
    @(posedge clk);
    while (!beat_ready) @(posedge clk);
    if (frame_ends != 1) begin
      $display("FAIL long frame: extra beat taken after %0d frame ends", frame_ends);
      errors++;
    end
    @(negedge clk);
    beat_valid = 1'b0;
    repeat (40) @(posedge clk);
    if (isp_errors != 1 || frame_ends != 2) begin
      $display("FAIL long frame, extra beat at once: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    // beats after an ISP reset that follows the last line are ignored
    isp_errors = 0;
    frame_ends = 0;
    send_frame(64, 64, 64);
    repeat (40) @(posedge clk);
    @(negedge clk);
    isp_alive = 1'b0;
    repeat (12) @(negedge clk);
    isp_alive = 1'b1;
    send_beat(1, 2, 1'b0, 1'b0);
    repeat (40) @(posedge clk);
    if (isp_errors != 0 || frame_ends != 1) begin
      $display("FAIL ISP reset after the last line: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    // a line with tlast one beat early
    isp_errors = 0;
    frame_ends = 0;
    send_beat(1, 2, 1'b1, 1'b0);
    for (int x = 2; x < 60; x += 2) send_beat(x, x, 1'b0, 1'b0);
    send_beat(3, 3, 1'b0, 1'b1);
    repeat (40) @(posedge clk);
    if (isp_errors != 1 || frame_ends != 0) begin
      $display("FAIL early tlast: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    // A frame cut by an ISP reset sets the error at the next frame start
    // and not at the reset.
    isp_errors      = 0;
    errors_at_begin = 0;
    frame_ends      = 0;
    send_frame(64, 64, 24);
    @(negedge clk);
    isp_alive = 1'b0;
    repeat (12) @(negedge clk);
    isp_alive = 1'b1;
    repeat (200) @(posedge clk);
    if (isp_errors != 0) begin
      $display("FAIL ISP reset: %0d errors before the next frame start", isp_errors);
      errors++;
    end
    send_frame(64, 64, 64);
    repeat (40) @(posedge clk);
    if (isp_errors != 1 || errors_at_begin != 1 || frame_ends != 1) begin
      $display("FAIL ISP reset: %0d errors, %0d at the next frame start, %0d frame ends",
               isp_errors, errors_at_begin, frame_ends);
      errors++;
    end

    // a core reset after the cut clears it, so the next frame has no error
    isp_errors = 0;
    frame_ends = 0;
    send_frame(64, 64, 10);
    @(negedge clk);
    isp_alive = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    isp_alive = 1'b1;
    rst_n     = 1'b1;
    send_frame(64, 64, 64);
    repeat (40) @(posedge clk);
    if (isp_errors != 0 || frame_ends != 1) begin
      $display("FAIL ISP reset then core reset: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    // lost beats set the error at once and end the frame without a map
    isp_errors = 0;
    frame_ends = 0;
    send_frame(64, 64, 30);
    @(negedge clk);
    fifo_overflow = 1'b1;
    @(negedge clk);
    fifo_overflow = 1'b0;
    @(negedge clk);
    if (isp_errors != 1) begin
      $display("FAIL FIFO overflow: %0d errors in the cycle after it", isp_errors);
      errors++;
    end
    for (int y = 30; y < 64; y++) begin
      for (int x = 0; x < 64; x += 2) begin
        send_beat(picture[y][x], picture[y][x+1], 1'b0, x == 62);
      end
    end
    repeat (40) @(posedge clk);
    if (isp_errors != 1 || frame_ends != 0) begin
      $display("FAIL FIFO overflow: %0d errors, %0d frame ends", isp_errors, frame_ends);
      errors++;
    end

    // a broken frame leaves nothing in the next frame's map
    for (int round = 0; round < 2; round++) begin
      broken_then_whole(BREAK_NEXT_FRAME, 10, round[0]);
      broken_then_whole(BREAK_EARLY_LAST, 10, round[0]);
      broken_then_whole(BREAK_MISSED_LAST, 0, round[0]);
      broken_then_whole(BREAK_ISP_RESET, 10, round[0]);
      broken_then_whole(BREAK_OVERFLOW, 10, round[0]);
    end

    // A stop after a group's first beat leaves a line fetch in flight when
    // the next frame starts.
    broken_then_whole(BREAK_FETCH, 13, 1'b1);
    broken_then_whole(BREAK_FETCH, 19, 1'b1);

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
