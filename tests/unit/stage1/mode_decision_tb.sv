// ============================================================================
// mode_decision_tb.sv
// Plumbing and throughput test of stage 1
// ============================================================================
`timescale 1ns / 1ps

module mode_decision_tb;

  import ienc_pkg::*;

  localparam int WIDTH  = 4;
  localparam int HEIGHT = 3;

  localparam int FEED_CYCLES = 545;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  mb_cmd_t     cmd;
  frame_cfg_t  cfg;
  logic        done;
  logic [12:0] done_bits;
  logic        free_soon;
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
    .slice_room        (1'b1),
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

  // input bank, two cycles of read latency
  logic [63:0] bank [128];
  logic [63:0] read_1;

  always_ff @(posedge clk) begin
    if (in_rd_en) begin
      read_1 <= bank[in_rd_addr];
    end
    in_rd_data <= read_1;
  end

  // coefficient bank writes and input bank releases
  logic [63:0] coeff [128];
  logic [127:0] word_seen;
  int           release_count = 0;

  always_ff @(posedge clk) begin
    if (co_wr_en) begin
      coeff[co_wr_addr]     <= co_wr_data;
      word_seen[co_wr_addr] <= 1'b1;
    end
    if (in_rd_release) begin
      release_count <= release_count + 1;
    end
  end

  int cycle;
  int feed_start;
  int pcm_before;
  int accept_cycle;
  int handover_cycle;
  int worst_mb_cycles;
  int worst_loop;
  int last_block_start;
  int free_soon_cycle;
  int worst_free_lead;
  int failures;
  int pcm_count;
  int worst_pcm_cycles;
  int worst_feed_wait;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_luma4x4_path.block_start) begin
      if (dut.u_luma4x4_path.block != 4'd0 && cycle - last_block_start > worst_loop) begin
        worst_loop <= cycle - last_block_start;
      end
      last_block_start <= cycle;
    end
    if (free_soon && dut.state != 0 && free_soon_cycle < 0) begin
      free_soon_cycle <= cycle;
    end
  end

  task automatic fill_macroblock(input int kind, input int seed);
    for (int w = 0; w < 128; w++) begin
      for (int s = 0; s < 4; s++) begin
        int value;
        case (kind)
          0: value = 512;
          1: value = (seed * 37 + w * 11 + s * 5) % 1024;
          default: value = $urandom() % 1024;
        endcase
        bank[w][16 * s +: 16] = 16'(value);
      end
    end
  endtask

  // feed_cycle >= 0 holds the command until that cycle, as a paced source does
  task automatic run_macroblock(input int x, input int y, input int qp, input int kind, input int feed_cycle);
    int   releases_before;
    int   early_releases;
    logic released;
    logic kept;
    fill_macroblock(kind, 7 * x + 13 * y);
    word_seen       = '0;
    cmd.mb_x        = 8'(x);
    cmd.mb_y        = 8'(y);
    cmd.qp          = 6'(qp);
    cmd.fallback    = 1'b0;
    cmd.no_input    = 1'b0;
    cmd.frame_first = (x == 0 && y == 0);
    cmd.frame_last  = (x == WIDTH - 1 && y == HEIGHT - 1);
    @(negedge clk);
    while (cycle < feed_cycle) @(negedge clk);
    cmd_valid = 1'b1;
    while (!cmd_ready) @(negedge clk);
    accept_cycle    = cycle;
    releases_before = release_count;
    if (feed_cycle >= 0 && accept_cycle - feed_cycle > worst_feed_wait) begin
      worst_feed_wait = accept_cycle - feed_cycle;
    end
    free_soon_cycle = -1;
    @(negedge clk);
    cmd_valid = 1'b0;
    do @(negedge clk); while (!co_wr_done);
    handover_cycle = cycle;
    early_releases = release_count - releases_before;
    released       = in_rd_release;
    kept           = in_rd_keep;
    if (handover_cycle - accept_cycle + 1 > worst_mb_cycles && !co_wr_rec.mb_kind[1]) begin
      worst_mb_cycles = handover_cycle - accept_cycle + 1;
    end
    if (free_soon_cycle >= 0 && handover_cycle - free_soon_cycle > worst_free_lead) begin
      worst_free_lead = handover_cycle - free_soon_cycle;
    end
    if (co_wr_rec.mb_kind == MB_IPCM) begin
      pcm_count++;
      if (handover_cycle - accept_cycle + 1 > worst_pcm_cycles) begin
        worst_pcm_cycles = handover_cycle - accept_cycle + 1;
      end
    end
    // A coded macroblock fills the coefficient bank. An I_PCM macroblock
    // keeps its input bank for stage 2 instead, and its coefficient words
    // are never read.
    @(posedge clk);
    if (co_wr_rec.mb_kind != MB_IPCM && word_seen != '1) begin
      $display("BENCH FAIL mb %0d,%0d wrote only part of the coefficient bank", x, y);
      failures++;
    end
    if (early_releases != 0 || !released || kept != (co_wr_rec.mb_kind == MB_IPCM)) begin
      $display("BENCH FAIL mb %0d,%0d input bank released %0d times early, at the hand-over %0d, kept %0d",
               x, y, early_releases, released, kept);
      failures++;
    end
    if (co_wr_rec.mb_x != 8'(x) || co_wr_rec.mb_y != 8'(y)) begin
      $display("BENCH FAIL mb %0d,%0d record position", x, y);
      failures++;
    end
    if (co_wr_rec.left_available != (x != 0 && !co_wr_rec.slice_first)) begin
      $display("BENCH FAIL mb %0d,%0d left availability", x, y);
      failures++;
    end
    $display("mb %0d,%0d qp %0d kind %0d bits %0d cbp %h slice %0d/%0d cycles %0d",
             x, y, qp, co_wr_rec.mb_kind, co_wr_rec.mb_bits, co_wr_rec.cbp,
             co_wr_rec.slice_first, co_wr_rec.slice_last, handover_cycle - accept_cycle + 1);
  endtask

  initial begin
    cycle           = 0;
    worst_mb_cycles = 0;
    worst_loop      = 0;
    worst_free_lead = 0;
    failures        = 0;
    pcm_count       = 0;
    worst_pcm_cycles = 0;
    worst_feed_wait  = 0;
    last_block_start = 0;
    cfg             = '0;
    cfg.width_mbs   = 8'(WIDTH);
    cfg.height_mbs  = 8'(HEIGHT);
    cfg.slice_rows  = 8'd2;
    cfg.frame_qp    = 6'd30;
    cmd             = '0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    fork
      begin
        for (int y = 0; y < HEIGHT; y++) begin
          for (int x = 0; x < WIDTH; x++) begin
            int kind;
            int qp;
            kind = (y == 0) ? 1 : ((y == 1) ? 2 : 0);
            qp   = (y == 1 && x == 3) ? 0 : 28;
            run_macroblock(x, y, qp, kind, -1);
          end
        end

        // noise at QP 0 from a source that delivers a macroblock every 545
        // cycles, the real-time 4K60 rate, so that every macroblock is I_PCM
        feed_start = cycle + 8;
        pcm_before = pcm_count;
        for (int y = 0; y < HEIGHT; y++) begin
          for (int x = 0; x < WIDTH; x++) begin
            run_macroblock(x, y, 0, 2, feed_start + FEED_CYCLES * (WIDTH * y + x));
          end
        end
      end
      begin
        repeat (40000) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_any

    $display("FIGURE loop_cycles %0d", worst_loop);
    $display("FIGURE mb_cycles %0d", worst_mb_cycles);
    $display("FIGURE free_soon_lead %0d", worst_free_lead);
    $display("FIGURE pcm_cycles %0d", worst_pcm_cycles);
    $display("FIGURE feed_wait_cycles %0d", worst_feed_wait);
    $display("pcm macroblocks %0d", pcm_count);
    if (worst_loop > 23 || worst_mb_cycles > 464 || worst_free_lead > 32) begin
      failures++;
    end

    // every macroblock of the paced run is I_PCM, is handed over within the
    // stage 1 budget and finds stage 1 free when the source delivers it
    if (pcm_count - pcm_before != WIDTH * HEIGHT || worst_pcm_cycles > 464 || worst_feed_wait > 2) begin
      $display("BENCH FAIL I_PCM run: %0d of %0d macroblocks I_PCM, %0d cycles, %0d cycles waiting",
               pcm_count - pcm_before, WIDTH * HEIGHT, worst_pcm_cycles, worst_feed_wait);
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
