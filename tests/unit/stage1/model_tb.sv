// ============================================================================
// model_tb.sv
// Stage 1 against the reference model's frame trace
// ============================================================================
`timescale 1ns / 1ps

module model_tb;

  import ienc_pkg::*;

  localparam int STRIDE    = 284;
  localparam int MAX_WORDS = STRIDE * 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  mb_cmd_t     cmd;
  frame_cfg_t  cfg;
  logic        done;
  logic [12:0] done_bits;
  logic        free_soon;
  logic        slice_room;
  logic        pcm_event;
  logic        in_rd_en;
  logic [6:0]  in_rd_addr;
  logic [63:0] in_rd_data;
  logic        in_rd_release;
  logic        in_rd_keep;
  logic        co_wr_en;
  logic [6:0]  co_wr_addr;
  logic [63:0] co_wr_data;
  logic        co_wr_done;
  mb_rec_t     co_wr_rec;

  always #0.4715 clk = ~clk;

  ienc_mode_decision #(
    .COST_UNITS (4)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd               (cmd),
    .cmd_cfg           (cfg),
    .done              (done),
    .done_bits         (done_bits),
    .slice_room        (slice_room),
    .free_soon         (free_soon),
    .pcm_event         (pcm_event),
    .in_rd_valid       (1'b1),
    .in_rd_frame_first (cmd.frame_first),
    .in_rd_en          (in_rd_en),
    .in_rd_addr        (in_rd_addr),
    .in_rd_data        (in_rd_data),
    .in_rd_release     (in_rd_release),
    .in_rd_keep        (in_rd_keep),
    .co_wr_ready       (1'b1),
    .co_wr_en          (co_wr_en),
    .co_wr_addr        (co_wr_addr),
    .co_wr_data        (co_wr_data),
    .co_wr_done        (co_wr_done),
    .co_wr_rec         (co_wr_rec)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [63:0]  vectors [MAX_WORDS];
  logic [63:0]  bank    [128];
  logic [63:0]  read_1;
  logic [63:0]  coeff   [128];
  logic [127:0] word_seen;
  int           release_count = 0;

  always_ff @(posedge clk) begin
    if (in_rd_en) begin
      read_1 <= bank[in_rd_addr];
    end
    in_rd_data <= read_1;
  end

  always_ff @(posedge clk) begin
    if (co_wr_en) begin
      coeff[co_wr_addr]     <= co_wr_data;
      word_seen[co_wr_addr] <= 1'b1;
    end
    if (in_rd_release) begin
      release_count <= release_count + 1;
    end
  end

  // I_PCM samples as stage 2 sends them from the kept input bank
  function automatic logic [63:0] pcm_word(input logic [63:0] beat);
    for (int i = 0; i < 4; i++) begin
      pcm_word[16 * i +: 16] = (beat[16 * i +: 10] == 10'd0) ? 16'd1 : 16'(beat[16 * i +: 10]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Loop and macroblock timing
  // --------------------------------------------------------------------------
  int cycle;
  int last_block_start;
  int worst_loop;
  int done_count;
  int last_done_bits;

  always_ff @(posedge clk) begin
    if (dut.writeback_start && dut.pcm_early) begin
      misfires <= misfires + 1;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_luma4x4_path.block_start) begin
      if (dut.u_luma4x4_path.block != 4'd0 && cycle - last_block_start > worst_loop) begin
        worst_loop <= cycle - last_block_start;
      end
      last_block_start <= cycle;
    end
    if (done) begin
      done_count     <= done_count + 1;
      last_done_bits <= int'(done_bits);
    end
  end

  // --------------------------------------------------------------------------
  // Phase trace
  // --------------------------------------------------------------------------
  // With +trace each macroblock also prints the cycle, from its accept cycle,
  // at which each phase of stage 1 ends, or -1 for a phase it skips.
  bit trace;
  int phase_start;
  int phase_luma4x4;
  int phase_luma8x8;
  int phase_chroma;
  int phase_writeback;
  int phase_last_block;
  int phase_last_count;

  always_ff @(posedge clk) begin
    if (dut.path_start) begin
      phase_start      <= cycle;
      phase_luma4x4    <= -1;
      phase_luma8x8    <= -1;
      phase_chroma     <= -1;
      phase_writeback  <= -1;
      phase_last_block <= -1;
      phase_last_count <= -1;
    end else begin
      if (dut.luma4x4_cost_final && phase_luma4x4 < 0) begin
        phase_luma4x4 <= cycle;
      end
      if (dut.luma8x8_done) begin
        phase_luma8x8 <= cycle;
      end
      if (dut.chroma_coded && phase_chroma < 0) begin
        phase_chroma <= cycle;
      end
      if (dut.writeback_start) begin
        phase_writeback <= cycle;
      end
      if (dut.luma8x8_levels_valid) begin
        phase_last_block <= cycle;
      end
      if (dut.count_done) begin
        phase_last_count <= cycle;
      end
    end
  end

  function automatic int since(input int event_cycle, input int start_cycle);
    return (event_cycle < 0) ? -1 : event_cycle - start_cycle;
  endfunction

  // --------------------------------------------------------------------------
  // One macroblock
  // --------------------------------------------------------------------------
  int failures;
  int mb_failures;
  int misfires;
  bit misfire;
  int worst_mb_cycles;
  int kinds [4];

  task automatic check(input string what, input int mb, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      mb_failures++;
      if (failures + mb_failures < 40) begin
        $display("BENCH FAIL mb %0d %s: got %h, model %h", mb, what, got, want);
      end
    end
  endtask

  task automatic run_macroblock(input int mb);
    int          base;
    int          accept_cycle;
    int          handover_cycle;
    int          done_before;
    int          releases_before;
    int          early_releases;
    logic        released;
    logic        kept;
    logic [63:0] command;
    logic [63:0] settings;
    logic [63:0] record;
    logic [63:0] modes;
    logic [63:0] top;
    logic [63:0] sizes;
    logic [47:0] rem_mask;

    base     = STRIDE * mb;
    command  = vectors[base + 0];
    settings = vectors[base + 1];
    record   = vectors[base + 2];
    modes    = vectors[base + 3];
    top      = vectors[base + 4];
    sizes    = vectors[base + 5];
    for (int w = 0; w < 128; w++) begin
      bank[w] = vectors[base + 8 + w];
    end
    word_seen = '0;

    cfg             = '0;
    cfg.width_mbs   = settings[7:0];
    cfg.height_mbs  = settings[15:8];
    cfg.slice_rows  = settings[23:16];
    cfg.frame_qp    = settings[29:24];
    cfg.frame_words = 24'd100000;
    cfg.qp_max      = 6'd51;
    cfg.rc_enable   = 1'b1;
    cmd             = '0;
    cmd.mb_x        = command[7:0];
    cmd.mb_y        = command[15:8];
    cmd.qp          = command[21:16];
    cmd.fallback    = command[22];
    cmd.no_input    = command[23];
    cmd.frame_first = command[24];
    cmd.frame_last  = command[25];
    slice_room      = command[26];

    // With +misfire the 4x4 path counts as over the limit in every macroblock
    // that the model codes as I8x8, so that I_PCM edges reach the 4x4 path
    // before the 8x8 path wins.
    if (misfire && record[1:0] == MB_I8X8) begin
      force dut.size_low = 14'h3fff;
    end

    @(negedge clk);
    cmd_valid = 1'b1;
    while (!cmd_ready) @(negedge clk);
    accept_cycle    = cycle;
    done_before     = done_count;
    releases_before = release_count;
    @(negedge clk);
    cmd_valid = 1'b0;
    do begin
      @(negedge clk);
      if (dut.state == dut.WRITEBACK) begin
        release dut.size_low;
      end
    end while (!co_wr_done);
    release dut.size_low;
    handover_cycle = cycle;
    early_releases = release_count - releases_before;
    released       = in_rd_release;
    kept           = in_rd_keep;
    if (handover_cycle - accept_cycle + 1 > worst_mb_cycles && co_wr_rec.mb_kind != MB_IPCM) begin
      worst_mb_cycles = handover_cycle - accept_cycle + 1;
    end

    // record
    mb_failures = 0;
    check("mb_kind", mb, 64'(co_wr_rec.mb_kind), 64'(record[1:0]));
    check("chroma_mode", mb, 64'(co_wr_rec.chroma_mode), 64'(record[3:2]));
    check("cbp", mb, 64'(co_wr_rec.cbp), 64'(record[9:4]));
    check("qp_delta", mb, 64'(co_wr_rec.qp_delta), 64'(record[16:10]));
    check("slice_first", mb, 64'(co_wr_rec.slice_first), 64'(record[17]));
    check("slice_last", mb, 64'(co_wr_rec.slice_last), 64'(record[18]));
    check("left_available", mb, 64'(co_wr_rec.left_available), 64'(record[19]));
    check("top_available", mb, 64'(co_wr_rec.top_available), 64'(record[20]));
    check("mb_bits", mb, 64'(co_wr_rec.mb_bits), 64'(sizes[12:0]));
    if (record[1:0] != MB_IPCM) begin
      rem_mask = '0;
      for (int b = 0; b < 16; b++) begin
        if (!modes[b]) begin
          rem_mask[3 * b +: 3] = 3'b111;
        end
      end
      if (record[1:0] == MB_I8X8) begin
        check("prev_mode_flag", mb, 64'(co_wr_rec.prev_mode_flag[3:0]), 64'(modes[3:0]));
        rem_mask[47:12] = '0;
      end else begin
        check("prev_mode_flag", mb, 64'(co_wr_rec.prev_mode_flag), 64'(modes[15:0]));
      end
      check("rem_mode", mb, 64'(co_wr_rec.rem_mode & rem_mask), 64'(modes[63:16] & rem_mask));
    end
    if (top[40]) begin
      check("top_total_coeff", mb, 64'(co_wr_rec.top_total_coeff), 64'(top[39:0]));
    end

    // coefficient bank, or for I_PCM the kept input bank
    @(posedge clk);
    check("input bank releases before the hand-over", mb, 64'(early_releases), 64'd0);
    check("input bank released at the hand-over", mb, 64'(released), 64'(!cmd.no_input));
    if (!cmd.no_input) begin
      check("input bank kept", mb, 64'(kept), 64'(record[1:0] == MB_IPCM));
    end
    for (int w = 0; w < 128; w++) begin
      if (record[1:0] == MB_IPCM) begin
        check($sformatf("sample word %0d", w), mb, pcm_word(bank[w]), vectors[base + 136 + w]);
      end else if (w < 64 && !record[4 + w / 16]) begin
        // luma quadrant outside the coded block pattern, which the coder
        // never reads
      end else if (!word_seen[w]) begin
        check($sformatf("word %0d written", w), mb, 64'd0, 64'd1);
      end else begin
        check($sformatf("word %0d", w), mb, coeff[w], vectors[base + 136 + w]);
      end
    end

    // reconstructed edges
    for (int i = 0; i < 80; i++) begin
      logic [9:0] got;
      logic [9:0] want;
      want = vectors[base + 264 + i / 4][16 * (i % 4) +: 10];
      if (i < 16) begin
        got = dut.luma_right_column[10 * i +: 10];
      end else if (i < 32) begin
        got = dut.luma_bottom_row[10 * (i - 16) +: 10];
      end else if (i < 64) begin
        got = dut.u_chroma_path.right_column[(i - 32) / 16][(i - 32) % 16];
      end else begin
        got = dut.u_chroma_path.bottom[(i - 64) / 8][(i - 64) % 8];
      end
      check($sformatf("edge sample %0d", i), mb, 64'(got), 64'(want));
    end

    // done_bits follows the hand-over
    repeat (2) @(posedge clk);
    if (done_count != done_before + 1) begin
      check("done pulse", mb, 64'(done_count - done_before), 64'd1);
    end
    check("done_bits", mb, 64'(last_done_bits), 64'(sizes[28:16]));

    kinds[record[1:0]]++;
    $display("mb %0d (%0d,%0d) qp %0d kind %0d chroma %0d cbp %h bits %0d slice %0d/%0d cycles %0d %s",
             mb, cmd.mb_x, cmd.mb_y, cmd.qp, co_wr_rec.mb_kind, co_wr_rec.chroma_mode, co_wr_rec.cbp,
             co_wr_rec.mb_bits, co_wr_rec.slice_first, co_wr_rec.slice_last,
             handover_cycle - accept_cycle + 1, (mb_failures == 0) ? "match" : "MISMATCH");
    if (trace) begin
      $display("phase mb %0d: start %0d, 4x4 loop %0d, 8x8 path %0d, chroma %0d, write-back %0d, last block %0d, last count %0d, hand-over %0d",
               mb, since(phase_start, accept_cycle), since(phase_luma4x4, accept_cycle),
               since(phase_luma8x8, accept_cycle), since(phase_chroma, accept_cycle),
               since(phase_writeback, accept_cycle), since(phase_last_block, accept_cycle),
               since(phase_last_count, accept_cycle), since(handover_cycle, accept_cycle));
    end
    failures += mb_failures;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string path;
    int    count;
    cycle            = 0;
    failures         = 0;
    worst_loop       = 0;
    worst_mb_cycles  = 0;
    last_block_start = 0;
    done_count       = 0;
    kinds            = '{0, 0, 0, 0};
    cmd              = '0;
    cfg              = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "model_vectors.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    misfire  = $test$plusargs("misfire");
    trace    = $test$plusargs("trace");
    misfires = 0;
    $readmemh(path, vectors);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    fork
      begin
        for (int mb = 0; mb < count; mb++) begin
          run_macroblock(mb);
        end
      end
      begin
        repeat (2000 * (count + 1)) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_any

    $display("FIGURE loop_cycles %0d", worst_loop);
    $display("FIGURE mb_cycles %0d", worst_mb_cycles);
    $display("macroblocks %0d: I4x4 %0d, I8x8 %0d, I_PCM %0d", count, kinds[0], kinds[1], kinds[2]);
    if (misfire) begin
      $display("early I_PCM edges replaced by the write-back %0d", misfires);
      if (misfires != kinds[1]) begin
        failures++;
      end
    end
    if (count == 0 || worst_loop > 23 || worst_mb_cycles > 464) begin
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
