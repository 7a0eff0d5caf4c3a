// ============================================================================
// tb_rate.sv
// Rate controller against the guard replay
// ============================================================================
`timescale 1ps/1ps

module tb_rate;
  import ienc_pkg::*;

  localparam int VECTOR_WORDS = 65536;
  localparam int HEADER_WORDS = 12;
  localparam int MAX_FRAMES   = 256;
  localparam int LIMIT_CYCLES = 20_000_000;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  frame_cfg_t  cfg = '0;
  logic        frame_start = 1'b0;
  logic        mb_stored = 1'b0;
  logic        mb_dropped = 1'b0;
  logic        drop_next;
  logic        slice_room;
  logic        rc_frame_begin;
  logic        rc_flat = 1'b0;
  logic [29:0] rc_weight_sum = '0;
  logic        rc_row_free;
  logic        rc_frame_end;
  logic        rc_read;
  logic [6:0]  rc_region_x;
  logic [6:0]  rc_region_y;
  logic        rc_code_valid = 1'b0;
  logic [7:0]  rc_code = '0;
  logic        cmd_valid;
  logic        cmd_ready = 1'b0;
  mb_cmd_t     cmd;
  logic        s1_done = 1'b0;
  logic [12:0] s1_done_bits = '0;
  logic        pk_mb_done = 1'b0;
  logic [29:0] pk_frame_bits = '0;
  logic        flat_map_event;
  logic        fallback_event;
  logic        slice_cut;

  ienc_rate_control dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg            (cfg),
    .frame_start    (frame_start),
    .mb_stored      (mb_stored),
    .mb_dropped     (mb_dropped),
    .drop_next      (drop_next),
    .frame_cut      (1'b0),
    .input_stalled  (1'b0),
    .rc_frame_begin (rc_frame_begin),
    .rc_flat        (rc_flat),
    .rc_weight_sum  (rc_weight_sum),
    .rc_row_free    (rc_row_free),
    .rc_frame_end   (rc_frame_end),
    .rc_read        (rc_read),
    .rc_read_ready  (1'b1),
    .rc_region_x    (rc_region_x),
    .rc_region_y    (rc_region_y),
    .rc_code_valid  (rc_code_valid),
    .rc_code        (rc_code),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd            (cmd),
    .s1_done        (s1_done),
    .s1_done_bits   (s1_done_bits),
    .slice_room     (slice_room),
    .slice_cut      (slice_cut),
    .pk_mb_done     (pk_mb_done),
    .pk_frame_bits  (pk_frame_bits),
    .flat_map_event (flat_map_event),
    .fallback_event (fallback_event)
  );

  int errors = 0;
  int fault = 0;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] vectors [VECTOR_WORDS];
  int          frame_base [MAX_FRAMES];
  int          frame_total;

  function automatic int header(input int frame, input int index);
    return int'(vectors[frame_base[frame] + index]);
  endfunction

  function automatic int region_code(input int frame, input int x, input int y);
    int columns;
    columns = (header(frame, 0) + 1) / 2;
    return int'(vectors[frame_base[frame] + HEADER_WORDS + y * columns + x]);
  endfunction

  function automatic int trace(input int frame, input int mb, input int index);
    return int'(vectors[frame_base[frame] + HEADER_WORDS + header(frame, 11) + 3 * mb + index]);
  endfunction

  function automatic int frame_mbs(input int frame);
    return header(frame, 0) * header(frame, 1);
  endfunction

  task automatic load_vectors();
    string path;
    int    base;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors/rate.hex";
    $readmemh(path, vectors);
    frame_total = int'(vectors[0]);
    if (frame_total == 0 || frame_total > MAX_FRAMES) begin
      $display("BENCH FAIL %s holds %0d frames", path, frame_total);
      $finish;
    end
    base = 1;
    for (int frame = 0; frame < frame_total; frame++) begin
      frame_base[frame] = base;
      base += HEADER_WORDS + header(frame, 11) + 3 * frame_mbs(frame);
    end
  endtask

  // --------------------------------------------------------------------------
  // Complexity map stand-in
  // --------------------------------------------------------------------------
  int coding_frame = -1;

  initial begin
    forever begin
      @(negedge clk);
      if (rc_read) begin
        rc_code = 8'(region_code(coding_frame, rc_region_x, rc_region_y));
        @(negedge clk);
        rc_code_valid = 1'b1;
        @(negedge clk);
        rc_code_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 stand-in: check each command, report the model's size
  // --------------------------------------------------------------------------
  int coded_mbs = 0;
  int commands = 0;
  int fallbacks = 0;
  int packer_queue [$];

  // The command is taken in the cycle before the handshake edge, because
  // the position fields move on at that edge.
  mb_cmd_t taken;

  initial begin
    int expected;
    int width;
    forever begin
      @(negedge clk);
      cmd_ready = 1'b1;
      while (!cmd_valid) @(negedge clk);
      taken = cmd;
      @(posedge clk);
      #1;
      cmd_ready = 1'b0;

      expected = trace(coding_frame, coded_mbs, 0);
      if (fault && coding_frame == 1 && coded_mbs == 3) expected ^= 32'h100;
      width = header(coding_frame, 0);
      if (taken.mb_x != 8'(coded_mbs % width) || taken.mb_y != 8'(coded_mbs / width)) begin
        $display("FAIL frame %0d command %0d at (%0d, %0d)", coding_frame, coded_mbs, taken.mb_x, taken.mb_y);
        errors++;
      end
      if (taken.frame_first != (coded_mbs == 0) || taken.frame_last != (coded_mbs == frame_mbs(coding_frame) - 1)) begin
        $display("FAIL frame %0d command %0d frame_first %0d frame_last %0d", coding_frame, coded_mbs,
                 taken.frame_first, taken.frame_last);
        errors++;
      end
      if (coded_mbs > 0 && int'(taken.slice_start) != (trace(coding_frame, coded_mbs - 1, 0) >> 9 & 1)) begin
        $display("FAIL frame %0d macroblock %0d: slice_start %0d, model cut %0d", coding_frame, coded_mbs,
                 taken.slice_start, trace(coding_frame, coded_mbs - 1, 0) >> 9 & 1);
        errors++;
      end
      if (coded_mbs == 0 && taken.slice_start) begin
        $display("FAIL frame %0d: slice_start on the first macroblock", coding_frame);
        errors++;
      end
      if (taken.qp != 6'(expected) || taken.fallback != expected[8] || taken.no_input != expected[11]) begin
        $display("FAIL frame %0d macroblock %0d: qp %0d fallback %0d no_input %0d, model qp %0d fallback %0d no_input %0d",
                 coding_frame, coded_mbs, taken.qp, taken.fallback, taken.no_input, expected & 63, expected[8],
                 expected[11]);
        errors++;
      end
      fallbacks += int'(taken.fallback);
      commands++;

      repeat ($urandom_range(20, 300)) @(negedge clk);

      // stage 1 may end a small macroblock's slice only with room left
      if (slice_room != expected[12]) begin
        $display("FAIL frame %0d macroblock %0d: slice_room %0d, model %0d", coding_frame, coded_mbs,
                 slice_room, expected[12]);
        errors++;
      end
      s1_done      = 1'b1;
      s1_done_bits = 13'(trace(coding_frame, coded_mbs, 1));
      @(negedge clk);
      s1_done = 1'b0;
      packer_queue.push_back(coded_mbs);
      coded_mbs++;
    end
  end

  // --------------------------------------------------------------------------
  // Input stand-in: two banks ahead of the commands
  // --------------------------------------------------------------------------
  // After a refused pause cut the macroblock that was coded without input is
  // dropped when its last beat comes.
  int stored_mbs = 0;
  int drops_pending = 0;

  always @(posedge clk) begin
    if (drop_next) drops_pending++;
  end

  task automatic store_one();
    @(negedge clk);
    if (drops_pending > 0) begin
      drops_pending--;
      mb_dropped = 1'b1;
    end else begin
      mb_stored = 1'b1;
    end
    @(negedge clk);
    mb_stored  = 1'b0;
    mb_dropped = 1'b0;
    stored_mbs++;
  endtask

  // A pause after macroblock k holds k + 1 until k is coded, k - 1 has left
  // and the cut limit has passed, so that the cut rests on the guard alone.
  function automatic bit paused_after(input int mb);
    return mb >= 0 && (trace(coding_frame, mb, 0) >> 10 & 1) != 0;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (coding_frame >= 0 && stored_mbs < frame_mbs(coding_frame) && stored_mbs < commands_in_frame() + 2) begin
        if (paused_after(stored_mbs - 1)) begin
          repeat (600) @(negedge clk);
          wait (coded_mbs >= stored_mbs && emitted_mbs >= stored_mbs - 1);
          repeat (400) @(negedge clk);
        end
        store_one();
      end
    end
  end

  // pause cuts seen by stage 2
  int cuts_seen = 0;

  always @(posedge clk) begin
    if (slice_cut) cuts_seen++;
  end

  int frame_first_command = 0;

  function automatic int commands_in_frame();
    return commands - frame_first_command;
  endfunction

  // --------------------------------------------------------------------------
  // Packer stand-in: E(k) of each macroblock
  // --------------------------------------------------------------------------
  int emitted_mbs = 0;

  initial begin
    int mb;
    forever begin
      @(negedge clk);
      if (packer_queue.size() != 0) begin
        repeat ($urandom_range(10, 400)) @(negedge clk);
        mb            = packer_queue.pop_front();
        pk_mb_done    = 1'b1;
        pk_frame_bits = 30'(trace(coding_frame, mb, 2));
        @(negedge clk);
        pk_mb_done = 1'b0;
        emitted_mbs++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  initial begin
    int expected_fallbacks;
    int expected_cuts;
    int frame_cuts_start;
    int total_cuts;
    total_cuts = 0;
    if ($test$plusargs("fault")) fault = 1;
    load_vectors();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int frame = 0; frame < frame_total; frame++) begin
      cfg.width_mbs   = 8'(header(frame, 0));
      cfg.height_mbs  = 8'(header(frame, 1));
      cfg.frame_words = 24'(header(frame, 2));
      cfg.slice_rows  = 8'(header(frame, 3));
      cfg.frame_qp    = 6'(header(frame, 4));
      cfg.qp_min      = 6'(header(frame, 5));
      cfg.qp_max      = 6'(header(frame, 6));
      cfg.rc_enable   = header(frame, 7) != 0;
      cfg.idr_id      = header(frame, 8) != 0;
      cfg.deblock     = 1'b0;
      rc_flat         = header(frame, 9) != 0;
      rc_weight_sum   = 30'(header(frame, 10));

      coding_frame        = frame;
      coded_mbs           = 0;
      stored_mbs          = 0;
      emitted_mbs         = 0;
      frame_first_command = commands;
      fallbacks           = 0;
      frame_cuts_start    = cuts_seen;

      @(negedge clk);
      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;

      wait (emitted_mbs == frame_mbs(frame) && stored_mbs == frame_mbs(frame));
      repeat (20) @(negedge clk);
      if (cmd_valid) begin
        $display("FAIL frame %0d: a command beyond the frame's last macroblock", frame);
        errors++;
      end

      expected_fallbacks = 0;
      expected_cuts      = 0;
      for (int mb = 0; mb < frame_mbs(frame); mb++) begin
        expected_fallbacks += trace(frame, mb, 0) >> 8 & 1;
        expected_cuts      += trace(frame, mb, 0) >> 9 & 1;
      end
      if (cuts_seen != frame_cuts_start + expected_cuts) begin
        $display("FAIL frame %0d: %0d pause cuts, model %0d", frame, cuts_seen - frame_cuts_start, expected_cuts);
        errors++;
      end
      total_cuts += expected_cuts;
      if (frame % 16 == 0 || fallbacks != expected_fallbacks) begin
        $display("frame %0d: %0dx%0d, %0d words, %0d fallbacks, model %0d", frame, header(frame, 0),
                 header(frame, 1), header(frame, 2), fallbacks, expected_fallbacks);
      end
    end

    $display("%0d frames, %0d commands, %0d pause cuts, %0d errors", frame_total, commands, total_cuts, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles, frame %0d macroblock %0d", LIMIT_CYCLES, coding_frame, coded_mbs);
    $finish;
  end

endmodule
