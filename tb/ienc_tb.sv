// ============================================================================
// ienc_tb.sv
// Self-checking top-level testbench of the encoder
// ============================================================================
`timescale 1ns/1ps

module ienc_tb;
  import ienc_tb_pkg::*;

  localparam int LATENCY_LIMIT   = 1080;
  localparam int SETTLE_CYCLES   = 24;
  localparam int COMMIT_POLLS    = 16;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk;
  logic axil_clk;
  logic isp_clk;
  logic rst_n;
  logic axil_rst_n;
  logic isp_rst_n;

  real             period_ns;
  int              clk_high_ps;
  int              clk_low_ps;
  longint unsigned cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
  end

  // axil_clk rises on every second rising edge of clk, in the same time step
  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    #1;
    forever begin
      #(clk_low_ps / 1000.0);
      clk      = 1'b1;
      axil_clk = !axil_clk;
      #(clk_high_ps / 1000.0);
      clk      = 1'b0;
    end
  end

  // 600 MHz, unrelated phase
  initial begin
    isp_clk = 1'b0;
    #0.311;
    forever begin
      #0.833;
      isp_clk = !isp_clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [63:0] s_mb_tdata;
  logic        s_mb_tvalid;
  logic        s_mb_tready;
  logic        s_mb_tlast;
  logic        s_mb_tuser;

  logic [31:0] s_isp_tdata;
  logic        s_isp_tvalid;
  logic        s_isp_tready;
  logic        s_isp_tlast;
  logic        s_isp_tuser;

  logic [63:0] m_bs_tdata;
  logic        m_bs_tvalid;
  logic        m_bs_tready;
  logic        m_bs_tlast;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  logic [15:0] scan_out;

  ienc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .s_mb_tdata     (s_mb_tdata),
    .s_mb_tvalid    (s_mb_tvalid),
    .s_mb_tready    (s_mb_tready),
    .s_mb_tlast     (s_mb_tlast),
    .s_mb_tuser     (s_mb_tuser),
    .isp_clk        (isp_clk),
    .isp_rst_n      (isp_rst_n),
    .s_isp_tdata    (s_isp_tdata),
    .s_isp_tvalid   (s_isp_tvalid),
    .s_isp_tready   (s_isp_tready),
    .s_isp_tlast    (s_isp_tlast),
    .s_isp_tuser    (s_isp_tuser),
    .m_bs_tdata     (m_bs_tdata),
    .m_bs_tvalid    (m_bs_tvalid),
    .m_bs_tready    (m_bs_tready),
    .m_bs_tlast     (m_bs_tlast),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // --------------------------------------------------------------------------
  // Sources, sink and register master
  // --------------------------------------------------------------------------
  ienc_tb_mb_source u_mb (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (s_mb_tdata),
    .tvalid (s_mb_tvalid),
    .tready (s_mb_tready),
    .tlast  (s_mb_tlast),
    .tuser  (s_mb_tuser)
  );

  ienc_tb_isp_source u_isp (
    .isp_clk   (isp_clk),
    .isp_rst_n (isp_rst_n),
    .rst_n     (rst_n),
    .tdata     (s_isp_tdata),
    .tvalid    (s_isp_tvalid),
    .tready    (s_isp_tready),
    .tlast     (s_isp_tlast),
    .tuser     (s_isp_tuser)
  );

  ienc_tb_bs_monitor u_bs (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (m_bs_tdata),
    .tvalid (m_bs_tvalid),
    .tready (m_bs_tready),
    .tlast  (m_bs_tlast)
  );

  ienc_tb_axil_master u_axil (
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [MB_BITS-1:0] mb_table [0:MAX_MBS-1];
  string       test_name;
  string       case_dir;

  function automatic int header(input int index);
    return int'(case_words[index]);
  endfunction

  function automatic logic [31:0] set_word(input int set, input int field);
    return case_words[SET_BASE + 8 * set + field];
  endfunction

  function automatic int frame_word(input int frame, input int field);
    return int'(case_words[FRAME_BASE + FRAME_STRIDE * frame + field]);
  endfunction

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=NAME given");
    end
    case_dir = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh({case_dir, "case.hex"}, case_words);
    if (case_words[H_MAGIC] !== CASE_MAGIC) begin
      bench_fail($sformatf("%scase.hex is missing or of another format", case_dir));
    end
    if (header(H_FRAMES) > MAX_FRAMES || header(H_BEATS) > MAX_BEATS
        || header(H_WORDS) > MAX_WORDS || header(H_MBS) > MAX_MBS
        || header(H_ISP_BEATS) > MAX_ISP || header(H_SETS) > MAX_SETS) begin
      bench_fail("case.hex exceeds the testbench array sizes");
    end
    $readmemh({case_dir, "mbs.hex"}, mb_table);
    u_mb.load({case_dir, "mb.hex"}, header(H_BEATS));
    u_bs.load({case_dir, "bs.hex"}, header(H_WORDS), header(H_READY_PATTERN));
    u_isp.load({case_dir, "isp.hex"}, header(H_ISP_FRAMES), header(H_ISP_LINE_BEATS),
               header(H_ISP_LINES), longint'(header(H_ISP_START_NS)),
               longint'(header(H_ISP_PERIOD_NS)), longint'(header(H_ISP_LINE_PS)));
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  task automatic watchdog();
    longint unsigned limit;
    limit = longint'(header(H_LIMIT_CYCLES));
    wait (cycle >= limit);
    bench_fail($sformatf("watchdog: %0d cycles passed with %0d of %0d words and %0d of %0d beats",
                         limit, u_bs.next, header(H_WORDS), u_mb.next, header(H_BEATS)));
  endtask

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------
  // bench processes act at falling edges; resets change just after one
  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axil(input int count);
    repeat (count) @(negedge axil_clk);
  endtask

  task automatic power_on_reset();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    isp_rst_n  = 1'b0;
    wait_clk(16);
    #0.1;
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    isp_rst_n  = 1'b1;
    wait_clk(8);
  endtask

  task automatic program_set(input int set);
    u_axil.write(REG_CONTROL,     set_word(set, S_CONTROL));
    u_axil.write(REG_PICTURE,     set_word(set, S_PICTURE));
    u_axil.write(REG_FRAME_WORDS, set_word(set, S_FRAME_WORDS));
    u_axil.write(REG_SLICE_ROWS,  set_word(set, S_SLICE_ROWS));
    u_axil.write(REG_QP,          set_word(set, S_QP));
  endtask

  // the interface gives no time for a commit check, so its result is polled
  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < COMMIT_POLLS; attempt++) begin
      u_axil.read(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
    end
    bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h) within %0d reads",
                         what, address, value, expected, mask, COMMIT_POLLS));
  endtask

  task automatic commit_set(input int set);
    program_set(set);
    u_axil.write(REG_COMMIT, 32'h1);
    wait_register(REG_STATUS, 32'h1, 32'h1, "commit");
  endtask

  // Each frame's beats are offered from its start time on. A frame with
  // other settings than the one before waits until that one has left, so
  // that its commit cannot reach the earlier frame start.
  task automatic feed_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      longint unsigned start_ps;
      start_ps = longint'(frame_word(frame, F_START_NS)) * 1000;
      if (start_ps > 0) begin
        u_isp.wait_until_ps(start_ps);
      end
      if (frame > first && frame_word(frame, F_SET) != frame_word(frame - 1, F_SET)) begin
        wait_frames_done(frame);
        commit_set(frame_word(frame, F_SET));
      end
      u_mb.limit = frame_word(frame, F_FIRST_BEAT) + frame_word(frame, F_BEATS);
    end
  endtask

  task automatic wait_frames_done(input int count);
    while (u_bs.frame < count) begin
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Port readies after a reset
  // --------------------------------------------------------------------------
  // Edges are counted from the first rising edge after the reset ends, and
  // each ready is sampled 0.2 ns after every edge. The core reset passes one
  // more synchronizer stage than the AXI4-Lite and ISP resets. Every ready
  // checked here can take a transfer as soon as its logic leaves reset.
  localparam int CORE_READY_EDGE = 4;
  localparam int SIDE_READY_EDGE = 3;
  localparam real READY_SAMPLE_NS = 0.2;

  function automatic void check_ready(input string name, input logic value, input string clock,
                                      input int edge_number, input int ready_edge);
    if (value !== (edge_number >= ready_edge)) begin
      bench_fail($sformatf("%s is %b after rising edge %0d of %s from the reset end, expected low until edge %0d and high after it",
                           name, value, edge_number, clock, ready_edge));
    end
  endfunction

  task automatic check_mb_ready_release();
    #0.01;
    check_ready("s_mb_tready", s_mb_tready, "clk", 0, CORE_READY_EDGE);
    for (int edge_number = 1; edge_number <= CORE_READY_EDGE; edge_number++) begin
      @(posedge clk);
      #(READY_SAMPLE_NS);
      check_ready("s_mb_tready", s_mb_tready, "clk", edge_number, CORE_READY_EDGE);
    end
    note($sformatf("s_mb_tready rises at edge %0d of clk after the core reset", CORE_READY_EDGE));
  endtask

  task automatic check_isp_ready_release(input string what);
    #0.01;
    check_ready("s_isp_tready", s_isp_tready, "isp_clk", 0, SIDE_READY_EDGE);
    for (int edge_number = 1; edge_number <= SIDE_READY_EDGE; edge_number++) begin
      @(posedge isp_clk);
      #(READY_SAMPLE_NS);
      check_ready("s_isp_tready", s_isp_tready, "isp_clk", edge_number, SIDE_READY_EDGE);
    end
    note($sformatf("s_isp_tready rises at edge %0d of isp_clk after the %s reset", SIDE_READY_EDGE, what));
  endtask

  task automatic check_axil_ready_release();
    #0.01;
    for (int edge_number = 0; edge_number <= SIDE_READY_EDGE; edge_number++) begin
      if (edge_number > 0) begin
        @(posedge axil_clk);
        #(READY_SAMPLE_NS);
      end
      check_ready("s_axil_awready", s_axil_awready, "axil_clk", edge_number, SIDE_READY_EDGE);
      check_ready("s_axil_wready", s_axil_wready, "axil_clk", edge_number, SIDE_READY_EDGE);
      check_ready("s_axil_arready", s_axil_arready, "axil_clk", edge_number, SIDE_READY_EDGE);
    end
    note($sformatf("AXI4-Lite readies rise at edge %0d of axil_clk after the register reset", SIDE_READY_EDGE));
  endtask

  task automatic check_core_release();
    fork
      check_mb_ready_release();
      check_isp_ready_release("core");
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Per-frame register checks
  // --------------------------------------------------------------------------
  int          frames_counted;
  logic [7:0]  irq_carry;
  int          lost_events_frame;

  initial begin
    frames_counted    = 0;
    irq_carry         = '0;
    lost_events_frame = -1;
  end

  task automatic check_frame_registers(input int frame);
    logic [31:0] value;
    logic [7:0]  observed;
    logic [7:0]  required;
    logic [7:0]  allowed;
    int          flags;

    flags    = frame_word(frame, F_FLAGS);
    required = flags[7:0] | 8'(1 << IRQ_FRAME_DONE);
    allowed  = required | flags[15:8];
    if (frame + 1 < header(H_FRAMES)) begin
      allowed = allowed | 8'(frame_word(frame + 1, F_FLAGS)) | 8'(frame_word(frame + 1, F_FLAGS) >> 8);
    end
    if (frame == lost_events_frame) begin
      required = 8'(1 << IRQ_FRAME_DONE);
    end

    wait_axil(SETTLE_CYCLES);
    u_axil.acquire();
    check_frame_counts(frame);

    u_axil.read_held(REG_IRQ_STATUS, value);
    observed = value[7:0];
    if (value[31:8] !== '0) begin
      bench_fail($sformatf("frame %0d: IRQ_STATUS 0x%08h has reserved bits set", frame, value));
    end
    if ((observed & ~allowed) != 0) begin
      bench_fail($sformatf("frame %0d: IRQ_STATUS 0x%02h raised unexpected bits 0x%02h",
                           frame, observed, observed & ~allowed));
    end
    if ((required & ~(observed | irq_carry)) != 0) begin
      bench_fail($sformatf("frame %0d: IRQ_STATUS 0x%02h is missing bits 0x%02h",
                           frame, observed, required & ~(observed | irq_carry)));
    end
    if (frame + 1 < header(H_FRAMES)) begin
      irq_carry = observed & 8'(frame_word(frame + 1, F_FLAGS));
    end else begin
      irq_carry = '0;
    end

    u_axil.write_held(REG_IRQ_STATUS, {24'h0, observed});
    u_axil.release_bus();
  endtask

  // FRAME_BYTES and FRAME_COUNT, with the bus held
  task automatic check_frame_counts(input int frame);
    logic [31:0] value;
    frames_counted = frames_counted + 1;

    u_axil.read_held(REG_FRAME_BYTES, value);
    if (value !== 32'(frame_word(frame, F_BYTES))) begin
      bench_fail($sformatf("frame %0d: FRAME_BYTES %0d, expected %0d", frame, value,
                           frame_word(frame, F_BYTES)));
    end

    u_axil.read_held(REG_FRAME_COUNT, value);
    if (value !== 32'(frames_counted)) begin
      bench_fail($sformatf("frame %0d: FRAME_COUNT %0d, expected %0d", frame, value,
                           frames_counted));
    end
  endtask

  task automatic check_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      wait_frames_done(frame + 1);
      if (!frame_word(frame, F_FLAGS)[FF_PARTIAL]) begin
        check_frame_registers(frame);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Latency and throughput
  // --------------------------------------------------------------------------
  longint unsigned worst_latency;
  longint unsigned worst_exempt_latency;
  longint unsigned interval_sum;
  longint unsigned interval_count;
  int              latency_misses;
  int              exempt_count;
  int              rate_misses;
  int              gap_misses;

  function automatic int record_field(input int index, input int lsb, input int width);
    return int'((mb_table[index] >> lsb) & ((128'h1 << width) - 1));
  endfunction

  function automatic int mb_frame(input int index);
    return record_field(index, M_FRAME_LSB, 16);
  endfunction

  function automatic int mb_size(input int index);
    return record_field(index, M_SIZE_LSB, 16);
  endfunction

  function automatic int mb_beat(input int index);
    return record_field(index, M_BEAT_LSB, 32);
  endfunction

  function automatic int mb_word(input int index);
    return record_field(index, M_WORD_LSB, 32);
  endfunction

  function automatic int mb_pause(input int index);
    return record_field(index, M_PAUSE_LSB, 16);
  endfunction

  task automatic measure_macroblocks();
    worst_latency        = 0;
    worst_exempt_latency = 0;
    interval_sum         = 0;
    interval_count       = 0;
    latency_misses       = 0;
    exempt_count         = 0;
    rate_misses          = 0;
    gap_misses           = 0;
    for (int frame = 0; frame < header(H_FRAMES); frame++) begin
      if (!frame_word(frame, F_FLAGS)[FF_PARTIAL]) begin
        measure_frame(frame);
        measure_gaps(frame);
      end
    end
    if (latency_misses > 0) begin
      bench_fail($sformatf("%0d macroblocks over the latency limit of %0d cycles, worst %0d",
                           latency_misses, LATENCY_LIMIT, worst_latency));
    end
    if (rate_misses > 0) begin
      bench_fail($sformatf("macroblock rate missed in %0d of %0d frames", rate_misses,
                           header(H_FRAMES)));
    end
    if (gap_misses > 0) begin
      bench_fail($sformatf("%0d gaps between last beats over their limit", gap_misses));
    end
  endtask

  task automatic measure_frame(input int frame);
    int              flags;
    int              first;
    int              count;
    int              pcm_count;
    int              pcm_run;
    int              pcm_longest;
    longint unsigned output_sum;
    longint unsigned input_sum;
    longint unsigned mean;

    flags       = frame_word(frame, F_FLAGS);
    first       = first_mb_of(frame);
    count       = 0;
    pcm_count   = 0;
    pcm_run     = 0;
    pcm_longest = 0;
    output_sum  = 0;
    input_sum   = 0;

    for (int index = first; index < header(H_MBS) && mb_frame(index) == frame; index++) begin
      longint unsigned leave;
      longint unsigned latency;
      int              beat;

      count++;
      leave = u_bs.leave_cycle[mb_word(index)];
      beat  = mb_beat(index);
      if (index > first) begin
        output_sum = output_sum + (leave - u_bs.leave_cycle[mb_word(index - 1)]);
        if (beat >= 0 && mb_beat(index - 1) >= 0) begin
          input_sum = input_sum + (u_mb.accept_cycle[beat] - u_mb.accept_cycle[mb_beat(index - 1)]);
        end
      end

      if (mb_table[index][M_PCM]) begin
        pcm_count++;
        pcm_run++;
        pcm_longest = (pcm_run > pcm_longest) ? pcm_run : pcm_longest;
      end else begin
        pcm_run = 0;
      end

      if (beat < 0) begin
        continue;
      end
      latency = leave - u_mb.accept_cycle[beat];
      if (mb_table[index][M_REFUSED_NEXT]) begin
        check_successor_refused(frame, index - first, beat, mb_beat(index + 1));
      end

      // The last word waits for a successor that the source holds back past
      // the pause limit in a picture without slice room, so no cut can close it.
      if (mb_table[index][M_LATE_NEXT]) begin
        exempt_count++;
        if (latency > worst_exempt_latency) begin
          worst_exempt_latency = latency;
        end
        continue;
      end

      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (mb_pause(index) > 0 && mb_beat(index + 1) >= 0) begin
        note($sformatf("frame %0d macroblock %0d (%0d bits), next last beat %0d cycles later: latency %0d",
                       frame, index - first, mb_size(index),
                       u_mb.accept_cycle[mb_beat(index + 1)] - u_mb.accept_cycle[beat], latency));
      end else if (mb_pause(index) > 0) begin
        note($sformatf("frame %0d macroblock %0d (%0d bits), next coded without input: latency %0d",
                       frame, index - first, mb_size(index), latency));
      end
      if (flags[FF_LATENCY] && latency > LATENCY_LIMIT) begin
        latency_misses++;
        note($sformatf("frame %0d macroblock %0d (%0d bits): latency %0d cycles over %0d",
                       frame, index - first, mb_size(index), latency, LATENCY_LIMIT));
      end
    end

    interval_sum   = interval_sum + output_sum;
    interval_count = interval_count + count - 1;
    if (pcm_count > 0) begin
      note($sformatf("frame %0d: %0d I_PCM macroblocks of %0d, %0d in a row at most",
                     frame, pcm_count, count, pcm_longest));
    end

    // mean interval within the frame, at the output or at the paced input
    if (frame_word(frame, F_RATE) > 0 && count > 1) begin
      string side;
      if (flags[FF_RATE_INPUT]) begin
        side = "input";
        mean = (input_sum + (count - 1) / 2) / (count - 1);
      end else begin
        side = "output";
        mean = (output_sum + (count - 1) / 2) / (count - 1);
      end
      note($sformatf("frame %0d: %0d cycles a macroblock at the %s, limit %0d", frame, mean,
                     side, frame_word(frame, F_RATE)));
      if (mean > longint'(frame_word(frame, F_RATE))) begin
        rate_misses++;
      end
    end
  endtask

  // Gaps from the last beat taken of macroblock n-1 to that of n, for n from
  // the frame's F_GAP_FIRST on. The gap after a late I_PCM macroblock, an
  // I8x8 winner that passes the size limit only with its last 8x8 block, has
  // its own limit.
  task automatic measure_gaps(input int frame);
    int              first;
    int              limit;
    int              late_limit;
    int              count;
    longint unsigned gap;
    longint unsigned sum;
    longint unsigned worst;
    longint unsigned worst_late;

    limit = frame_word(frame, F_GAP_LIMIT);
    if (limit == 0) begin
      return;
    end
    late_limit = frame_word(frame, F_GAP_LATE);
    first      = first_mb_of(frame) + frame_word(frame, F_GAP_FIRST);
    count      = 0;
    sum        = 0;
    worst      = 0;
    worst_late = 0;

    for (int index = first; index < header(H_MBS) && mb_frame(index) == frame; index++) begin
      bit    late;
      string kind;
      if (mb_beat(index) < 0 || mb_beat(index - 1) < 0) begin
        continue;
      end
      gap  = u_mb.accept_cycle[mb_beat(index)] - u_mb.accept_cycle[mb_beat(index - 1)];
      late = mb_table[index - 1][M_LATE_PCM];
      count++;
      sum = sum + gap;
      if (late) begin
        worst_late = (gap > worst_late) ? gap : worst_late;
      end else begin
        worst = (gap > worst) ? gap : worst;
      end
      if (gap > longint'(late ? late_limit : limit)) begin
        gap_misses++;
        kind = late ? "a late I_PCM" : (mb_table[index - 1][M_PCM] ? "an I_PCM" : "a coded");
        note($sformatf("frame %0d macroblock %0d: last beat %0d cycles after that of %s macroblock %0d, over %0d",
                       frame, index - first_mb_of(frame), gap, kind, index - 1 - first_mb_of(frame),
                       late ? late_limit : limit));
      end
    end

    if (count == 0) begin
      bench_fail($sformatf("frame %0d: no gap between last beats measured", frame));
    end
    note($sformatf("frame %0d: %0d gaps between last beats from macroblock %0d, mean %0d, worst %0d (limit %0d)",
                   frame, count, frame_word(frame, F_GAP_FIRST), (sum + count / 2) / count, worst, limit));
    if (worst_late > 0) begin
      note($sformatf("frame %0d: worst gap after a late I_PCM macroblock %0d (limit %0d)",
                     frame, worst_late, late_limit));
    end
  endtask

  // the premise of a pause cut after a refusal
  task automatic check_successor_refused(input int frame, input int number, input int beat,
                                         input int next_beat);
    int refused;
    refused = 0;
    for (int index = beat + 1; index <= next_beat; index++) begin
      refused = refused + u_mb.refused_cycles[index];
    end
    note($sformatf("frame %0d macroblock %0d: beats of the next macroblock refused in %0d cycles",
                   frame, number, refused));
    if (refused == 0) begin
      bench_fail($sformatf("frame %0d macroblock %0d: no beat of the next macroblock was refused",
                           frame, number));
    end
  endtask

  task automatic report_frames();
    for (int frame = 0; frame < header(H_FRAMES); frame++) begin
      longint unsigned first;
      longint unsigned last;
      if (frame_word(frame, F_FLAGS)[FF_PARTIAL]) begin
        continue;
      end
      first = u_mb.accept_cycle[frame_word(frame, F_FIRST_BEAT)];
      last  = u_bs.leave_cycle[frame_word(frame, F_FIRST_WORD) + frame_word(frame, F_WORDS) - 1];
      note($sformatf("frame %0d: first beat at cycle %0d, last word at cycle %0d, %0d cycles",
                     frame, first, last, last - first));
    end
  endtask

  // rising edge of clk at which cycle became count
  function automatic real edge_ns(input longint unsigned count);
    return 1.0 + clk_low_ps / 1000.0 + real'(count - 1) * period_ns;
  endfunction

  // From the first macroblock of the frame leaving to the last beat of its
  // last macroblock, every stage and pre-analysis are busy.
  task automatic report_power_window(input int frame);
    int              first;
    int              last;
    longint unsigned from_cycle;
    longint unsigned to_cycle;

    first = first_mb_of(frame);
    last  = first;
    while (last + 1 < header(H_MBS) && mb_frame(last + 1) == frame) begin
      last++;
    end
    from_cycle = u_bs.leave_cycle[mb_word(first)];
    to_cycle   = u_mb.accept_cycle[mb_beat(last)];
    if (to_cycle <= from_cycle + 1000) begin
      bench_fail($sformatf("power window of frame %0d: cycles %0d to %0d hold no steady coding",
                           frame, from_cycle, to_cycle));
    end
    note($sformatf("power window: frame %0d, cycles %0d to %0d", frame, from_cycle, to_cycle));
    note($sformatf("FIGURE power_from_ns %0.1f", edge_ns(from_cycle)));
    note($sformatf("FIGURE power_to_ns %0.1f", edge_ns(to_cycle)));
  endtask

  function automatic int first_mb_of(input int frame);
    for (int index = 0; index < header(H_MBS); index++) begin
      if (mb_frame(index) == frame) begin
        return index;
      end
    end
    return 0;
  endfunction

  function automatic longint unsigned mean_interval();
    if (interval_count == 0) begin
      return 0;
    end
    return (interval_sum + interval_count / 2) / interval_count;
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_stream();
    int last_frame;
    last_frame = header(H_FRAMES) - 1;
    commit_set(frame_word(0, F_SET));
    u_axil.write(REG_IRQ_ENABLE, 32'hFF);
    u_mb.gap = header(H_BEAT_GAP);
    fork
      feed_frames(0, last_frame);
    join_none
    check_frames(0, last_frame);
  endtask

  // up to two ISP resets that cut ISP frames inside a line; slot 0 is none
  task automatic run_isp_stops();
    for (int reset = 0; reset < 2; reset++) begin
      automatic int slot  = header(H_EVENT + 2 * reset);
      automatic int delay = header(H_EVENT + 2 * reset + 1);
      if (slot > 0) begin
        fork
          isp_reset_after_slot(slot, delay);
        join_none
      end
    end
    run_stream();
  endtask

  task automatic run_core_reset();
    int partial;
    int reset_beat;
    int last_frame;
    logic [31:0] status;

    last_frame = header(H_FRAMES) - 1;
    partial    = header(H_EVENT);
    reset_beat = header(H_EVENT + 1);

    commit_set(0);
    u_axil.write(REG_IRQ_ENABLE, 32'hFF);
    fork
      feed_frames(0, last_frame);
    join_none
    check_frames(0, partial - 1);

    // reset while the source holds a beat in mid-macroblock
    while (!(u_mb.next == reset_beat && s_mb_tvalid)) begin
      @(negedge clk);
    end
    #0.1;
    rst_n = 1'b0;
    wait_clk(2);
    u_bs.restart_at(partial + 1, frame_word(partial + 1, F_FIRST_WORD));
    wait_clk(20);

    // register read in the first axil_clk cycle after the reset ends
    u_axil.acquire();
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    check_core_release();
    u_axil.read_held(REG_STATUS, status);
    u_axil.release_bus();
    if (status[STATUS_COMMIT_PENDING] !== 1'b1 || status[STATUS_CONFIG_VALID] !== 1'b0) begin
      bench_fail($sformatf("core reset: STATUS 0x%08h, expected a commit pending and no taken set",
                           status));
    end
    check_frames(partial + 1, last_frame);
  endtask

  task automatic run_side_reset();
    int last_frame;
    int core_frame;
    last_frame = header(H_FRAMES) - 1;
    core_frame = header(H_EVENT + 3);
    commit_set(0);
    u_axil.write(REG_IRQ_ENABLE, 32'hFF);
    fork
      feed_frames(0, last_frame);
      axil_reset_at_beat(header(H_EVENT));
      isp_reset_at_beat(header(H_EVENT + 1), header(H_EVENT + 2));
    join_none
    check_frames(0, core_frame);
    core_reset_between_frames(core_frame + 1, header(H_EVENT + 4), header(H_EVENT + 5));
    check_frames(core_frame + 1, last_frame);
  endtask

  // irq must stay low from the reset to well after its end
  bit quiet_watch;
  bit irq_seen;

  task automatic watch_quiet();
    irq_seen = 1'b0;
    while (quiet_watch) begin
      @(negedge axil_clk);
      if (irq !== 1'b0) begin
        irq_seen = 1'b1;
      end
    end
  endtask

  // The core reset starts phase_ps after an axil_clk rising edge and ends at
  // a clk edge on which axil_clk falls, while ISP beats are arriving.
  task automatic core_reset_between_frames(input int next_frame, input int phase_ps,
                                           input int length);
    logic [31:0] count;

    if (u_mb.next != frame_word(next_frame, F_FIRST_BEAT)
        || u_bs.next != frame_word(next_frame, F_FIRST_WORD)) begin
      bench_fail("core reset: frame traffic had not paused before the reset");
    end
    u_axil.acquire();
    u_axil.read_held(REG_FRAME_COUNT, count);
    expect_held(REG_IRQ_STATUS, 32'h0, "core reset, before");
    quiet_watch = 1'b1;
    fork
      watch_quiet();
    join_none

    @(posedge axil_clk);
    #(phase_ps / 1000.0);
    rst_n = 1'b0;
    note($sformatf("core reset at %0.3f ns, %0d ps after an axil_clk edge, for %0d cycles",
                   $realtime, phase_ps, length));
    wait_clk(length);
    @(posedge axil_clk);
    #0.3;
    rst_n = 1'b1;
    check_core_release();

    // read in the first axil_clk cycle after the reset ends
    @(negedge axil_clk);
    expect_held(REG_STATUS,      32'h1, "core reset, commit pending and no taken set");
    expect_held(REG_IRQ_STATUS,  32'h0, "core reset, no event");
    expect_held(REG_FRAME_COUNT, count, "core reset, frame count kept");
    wait_axil(64);
    expect_held(REG_IRQ_STATUS,  32'h0, "core reset, no event after it");
    quiet_watch = 1'b0;
    wait_axil(1);
    u_axil.release_bus();
    if (irq_seen) begin
      bench_fail("core reset: irq rose with no event");
    end
  endtask

  task automatic expect_held(input logic [11:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    u_axil.read_held(address, value);
    if (value !== expected) begin
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h",
                           what, address, value, expected));
    end
  endtask

  task automatic axil_reset_at_beat(input int beat);
    logic [31:0] value;
    while (u_mb.next < beat) begin
      @(negedge clk);
    end

    // a refused commit leaves SIZE_ERROR and irq high for the reset to clear
    u_axil.acquire();
    u_axil.write_held(REG_FRAME_WORDS, 32'h1);
    u_axil.write_held(REG_COMMIT, 32'h1);
    value = '0;
    for (int attempt = 0; attempt < COMMIT_POLLS && !value[IRQ_SIZE_ERROR]; attempt++) begin
      u_axil.read_held(REG_IRQ_STATUS, value);
    end
    if (!value[IRQ_SIZE_ERROR]) begin
      bench_fail($sformatf("axil reset: IRQ_STATUS 0x%08h after a refused commit", value));
    end
    wait_axil(2);
    if (irq !== 1'b1) begin
      bench_fail("axil reset: irq low with SIZE_ERROR and its enable set");
    end

    #0.1;
    axil_rst_n = 1'b0;
    wait_axil(12);
    if (irq !== 1'b0) begin
      bench_fail("axil reset: irq high during axil_rst_n");
    end
    #0.1;
    axil_rst_n = 1'b1;
    fork
      check_axil_ready_release();
    join_none

    // read in the first cycle after the reset ends
    @(negedge axil_clk);
    expect_held(REG_IRQ_STATUS,  32'h0,         "axil reset");
    expect_held(REG_FRAME_COUNT, 32'h0,         "axil reset");
    expect_held(REG_FRAME_BYTES, 32'h0,         "axil reset");
    expect_held(REG_IRQ_ENABLE,  32'h0,         "axil reset");
    expect_held(REG_STATUS,      32'h3,         "axil reset, commit pending and taken set kept");
    expect_held(REG_PICTURE,     32'h0000_87F0, "axil reset");
    expect_held(REG_FRAME_WORDS, 32'd104167,    "axil reset");
    u_axil.write_held(REG_IRQ_ENABLE, 32'hFF);
    frames_counted    = 0;
    irq_carry         = '0;
    lost_events_frame = u_bs.frame;
    u_axil.release_bus();

    // The staging set is back at 240x135 with a commit pending, so the
    // settings are committed again before the next frame start.
    commit_set(0);
  endtask

  task automatic isp_reset_at_beat(input int beat, input int phase_ps);
    while (u_isp.sent < beat) begin
      @(negedge isp_clk);
    end
    @(posedge isp_clk);
    #(phase_ps / 1000.0);
    isp_rst_n = 1'b0;
    note($sformatf("isp reset at %0.3f ns, %0d ps after an isp_clk edge", $realtime, phase_ps));
    repeat (12) @(posedge isp_clk);
    #(phase_ps / 1000.0);
    isp_rst_n = 1'b1;
    fork
      check_isp_ready_release("ISP");
    join_none
  endtask

  // An ISP reset of 10 ns that falls delay clk cycles after the beat of an
  // ISP slot was taken, while that beat is still in the ISP FIFO.
  task automatic isp_reset_after_slot(input int slot, input int delay);
    while (u_isp.sent <= slot) begin
      @(negedge isp_clk);
    end
    @(posedge isp_clk);
    repeat (delay) @(posedge clk);
    #0.1;
    isp_rst_n = 1'b0;
    note($sformatf("isp reset at %0.3f ns, %0d clk cycles after ISP slot %0d was taken",
                   $realtime, delay, slot));
    #10;
    isp_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register run
  // --------------------------------------------------------------------------
  task automatic release_frame(input int frame);
    u_mb.limit = frame_word(frame, F_FIRST_BEAT) + frame_word(frame, F_BEATS);
  endtask

  task automatic check_reset_values();
    u_axil.expect_read(REG_ID,          ID_VALUE,     '1, "reset value");
    u_axil.expect_read(REG_CONTROL,     32'h0000_0001, '1, "reset value");
    u_axil.expect_read(REG_PICTURE,     32'h0000_87F0, '1, "reset value");
    u_axil.expect_read(REG_FRAME_WORDS, 32'd104167,    '1, "reset value");
    u_axil.expect_read(REG_SLICE_ROWS,  32'h0000_0001, '1, "reset value");
    u_axil.expect_read(REG_QP,          32'h0033_001E, '1, "reset value");
    u_axil.expect_read(REG_COMMIT,      32'h0,         '1, "reset value");
    u_axil.expect_read(REG_STATUS,      32'h1,         '1, "reset value, commit pending from rst_n");
    u_axil.expect_read(REG_IRQ_STATUS,  32'h0,         '1, "reset value");
    u_axil.expect_read(REG_IRQ_ENABLE,  32'h0,         '1, "reset value");
    u_axil.expect_read(REG_FRAME_COUNT, 32'h0,         '1, "reset value");
    u_axil.expect_read(REG_FRAME_BYTES, 32'h0,         '1, "reset value");
    u_axil.expect_read(12'h030,         32'h0,         '1, "unused address");
    u_axil.expect_read(12'hFFC,         32'h0,         '1, "unused address");
  endtask

  task automatic check_field(input logic [11:0] address, input logic [31:0] mask);
    u_axil.write(address, 32'hFFFF_FFFF);
    u_axil.expect_read(address, mask, '1, "all-ones write");
    u_axil.write(address, 32'h0);
    u_axil.expect_read(address, 32'h0, '1, "all-zeros write");
  endtask

  task automatic check_fields();
    check_field(REG_CONTROL,     32'h0000_0003);
    check_field(REG_PICTURE,     32'h0000_FFFF);
    check_field(REG_FRAME_WORDS, 32'h00FF_FFFF);
    check_field(REG_SLICE_ROWS,  32'h0000_00FF);
    check_field(REG_QP,          32'h003F_3F3F);
    check_field(REG_IRQ_ENABLE,  32'h0000_00FF);

    // read-only and unused addresses ignore writes
    u_axil.write(REG_ID, 32'h0);
    u_axil.write(REG_STATUS, 32'hFFFF_FFFF);
    u_axil.write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    u_axil.write(REG_FRAME_BYTES, 32'hFFFF_FFFF);
    u_axil.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_axil.write(12'h030, 32'hFFFF_FFFF);
    u_axil.expect_read(REG_ID,          ID_VALUE, '1, "write to a read-only register");
    u_axil.expect_read(REG_STATUS,      32'h1,    '1, "write to a read-only register");
    u_axil.expect_read(REG_FRAME_COUNT, 32'h0,    '1, "write to a read-only register");
    u_axil.expect_read(REG_FRAME_BYTES, 32'h0,    '1, "write to a read-only register");
    u_axil.expect_read(REG_IRQ_STATUS,  32'h0,    '1, "write of ones to a clear status");
    u_axil.expect_read(12'h030,         32'h0,    '1, "write to an unused address");
  endtask

  // the read returns the value from before a write taken in the same cycle
  task automatic check_same_cycle(input logic [11:0] address, input logic [31:0] old_value,
                                  input logic [31:0] new_value);
    logic [31:0] value;
    logic [31:0] expected;
    u_axil.write(address, old_value);
    u_axil.write_and_read(address, new_value, address, value);
    expected = (u_axil.read_cycle <= u_axil.write_cycle) ? old_value : new_value;
    note($sformatf("register 0x%03h: read taken %0d cycles after the write", address,
                   longint'(u_axil.read_cycle) - longint'(u_axil.write_cycle)));
    if (value !== expected) begin
      bench_fail($sformatf("read and write of 0x%03h: read 0x%08h, expected 0x%08h",
                           address, value, expected));
    end
    u_axil.expect_read(address, new_value, '1, "write after a same-cycle read");
  endtask

  task automatic wait_axil_cycle(input longint target);
    while (longint'(u_axil.cycle) < target) begin
      @(negedge axil_clk);
    end
  endtask

  // the held last word leaves at the axil_clk rising edge numbered at
  task automatic let_last_word_leave(input longint unsigned at);
    wait_axil_cycle(at - 1);
    u_bs.release_last = 1'b1;
    wait_axil_cycle(at);
    u_bs.release_last = 1'b0;
  endtask

  task automatic wait_last_word_held();
    while (!(m_bs_tvalid && m_bs_tlast && !m_bs_tready)) begin
      @(negedge clk);
    end
  endtask

  task automatic watch_irq(input longint unsigned end_cycle, output bit rose,
                           output longint unsigned rise_cycle);
    rose       = 1'b0;
    rise_cycle = 0;
    while (u_axil.cycle < end_cycle) begin
      @(negedge axil_clk);
      if (irq === 1'b1 && !rose) begin
        rose       = 1'b1;
        rise_cycle = u_axil.cycle;
      end
    end
  endtask

  // W1C of FRAME_DONE swept across the cycle in which the event rises
  task automatic sweep_clear_against_event(input int first, input int last);
    longint unsigned leave;
    longint unsigned rise;
    longint unsigned issued;
    int              event_delay;
    int              handshake_delay;
    bit              rose;
    bit              kept;
    bit              seen_kept;
    bit              seen_cleared;
    logic [31:0]     value;

    u_axil.write(REG_IRQ_ENABLE, 32'(1 << IRQ_FRAME_DONE));
    u_axil.write(REG_IRQ_STATUS, 32'hFF);
    u_bs.hold_last = 1'b1;

    // write handshake delay of the register unit
    u_axil.acquire();
    issued = u_axil.cycle;
    u_axil.write_held(REG_IRQ_ENABLE, 32'(1 << IRQ_FRAME_DONE));
    handshake_delay = int'(u_axil.write_cycle - issued);
    u_axil.release_bus();

    // event delay from the last word to irq
    release_frame(first);
    wait_last_word_held();
    u_axil.acquire();
    leave = u_axil.cycle + 12;
    fork
      let_last_word_leave(leave);
      watch_irq(leave + 64, rose, rise);
    join
    if (!rose) begin
      bench_fail("irq did not rise after FRAME_DONE with its enable set");
    end
    event_delay = int'(rise - leave);
    check_frame_counts(first);
    u_axil.write_held(REG_IRQ_STATUS, 32'hFF);
    u_axil.release_bus();
    note($sformatf("FRAME_DONE reaches irq %0d axil cycles after the last word, writes take %0d",
                   event_delay, handshake_delay));

    seen_kept    = 1'b0;
    seen_cleared = 1'b0;
    for (int frame = first + 1; frame <= last; frame++) begin
      int offset;
      offset = frame - last;
      release_frame(frame);
      wait_last_word_held();
      u_axil.acquire();
      leave = u_axil.cycle + 12;
      fork
        let_last_word_leave(leave);
        watch_irq(leave + 64, rose, rise);
        begin
          wait_axil_cycle(longint'(leave) + event_delay + offset - handshake_delay);
          u_axil.write_held(REG_IRQ_STATUS, 32'(1 << IRQ_FRAME_DONE));
        end
      join
      u_axil.read_held(REG_IRQ_STATUS, value);
      kept = value[IRQ_FRAME_DONE];
      note($sformatf("W1C taken %0d axil cycles from the irq rise of a free event: bit %s",
                     longint'(u_axil.write_cycle) - longint'(leave + event_delay),
                     kept ? "kept" : "cleared"));
      if (!rose) begin
        bench_fail($sformatf("frame %0d: FRAME_DONE lost to a W1C write near its event", frame));
      end
      if (kept !== irq) begin
        bench_fail($sformatf("frame %0d: irq %0d with FRAME_DONE %0d and its enable set",
                             frame, irq, kept));
      end
      if (kept && seen_cleared) begin
        bench_fail("W1C against FRAME_DONE: a later write kept the bit that an earlier one cleared");
      end
      seen_kept    = seen_kept | kept;
      seen_cleared = seen_cleared | !kept;
      check_frame_counts(frame);
      u_axil.write_held(REG_IRQ_STATUS, 32'hFF);
      u_axil.release_bus();
    end
    u_bs.hold_last = 1'b0;
    if (!(seen_kept && seen_cleared)) begin
      bench_fail("W1C against FRAME_DONE: the sweep did not reach the event cycle");
    end
  endtask

  task automatic run_registers();
    int last_frame;
    last_frame = header(H_FRAMES) - 1;

    check_reset_values();
    check_fields();
    check_same_cycle(REG_IRQ_ENABLE, 32'h0000_0000, 32'h0000_00A5);
    check_same_cycle(REG_QP,         32'h0033_001E, 32'h0021_0314);
    u_axil.write(REG_IRQ_ENABLE, 32'hFF);

    // a set committed and then overwritten is used whole
    commit_set(0);
    program_set(1);
    u_axil.expect_read(REG_STATUS, 32'h1, 32'h3, "commit before the first frame");
    release_frame(0);
    wait_frames_done(1);
    check_frame_registers(0);
    u_axil.expect_read(REG_STATUS, 32'h2, 32'h3, "first frame took the set");
    release_frame(1);
    wait_frames_done(2);
    check_frame_registers(1);

    u_axil.write(REG_COMMIT, 32'h1);
    wait_register(REG_STATUS, 32'h3, 32'h3, "second commit");
    release_frame(2);
    wait_frames_done(3);
    check_frame_registers(2);

    // a commit with too few words is refused
    u_axil.write(REG_FRAME_WORDS, set_word(2, S_FRAME_WORDS));
    u_axil.write(REG_COMMIT, 32'h1);
    wait_register(REG_IRQ_STATUS, 32'(1 << IRQ_SIZE_ERROR), '1, "refused commit");
    u_axil.expect_read(REG_STATUS, 32'h2, 32'h3, "refused commit");
    if (irq !== 1'b1) begin
      bench_fail("irq low with SIZE_ERROR and its enable set");
    end
    u_axil.write(REG_IRQ_STATUS, 32'(1 << IRQ_SIZE_ERROR));
    wait_axil(4);
    if (irq !== 1'b0) begin
      bench_fail("irq high after SIZE_ERROR was cleared");
    end
    u_axil.write(REG_FRAME_WORDS, set_word(1, S_FRAME_WORDS));
    release_frame(3);
    wait_frames_done(4);
    check_frame_registers(3);

    sweep_clear_against_event(4, last_frame);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    isp_rst_n  = 1'b0;
    load_case();
    fork
      watchdog();
    join_none
    power_on_reset();

    case (test_name)
      "lag050":     run_isp_stops();
      "core_reset": run_core_reset();
      "side_reset": run_side_reset();
      "registers":  run_registers();
      default:      run_stream();
    endcase

    wait_frames_done(header(H_FRAMES));
    wait_clk(64);
    if (u_bs.next != header(H_WORDS)) begin
      bench_fail($sformatf("bitstream: %0d of %0d words left", u_bs.next, header(H_WORDS)));
    end

    report_frames();
    measure_macroblocks();
    if (test_name == "workload") begin
      note($sformatf("FIGURE mb_cycles %0d", mean_interval()));
      note($sformatf("FIGURE mb_latency_cycles %0d", worst_latency));
      report_power_window(header(H_EVENT));
    end else begin
      note($sformatf("mb_cycles %0d, worst latency %0d cycles", mean_interval(), worst_latency));
    end
    note($sformatf("%0d frames, %0d words and %0d macroblocks checked", header(H_FRAMES),
                   header(H_WORDS), header(H_MBS)));
    note($sformatf("%0d slices in a picture at most", u_bs.most_slices));
    if (exempt_count > 0) begin
      note($sformatf("%0d macroblocks wait for a late successor without slice room, worst latency %0d cycles",
                     exempt_count, worst_exempt_latency));
      note($sformatf("FIGURE late_successor_latency_cycles %0d", worst_exempt_latency));
    end
    note("BENCH PASS");
    $finish;
  end

endmodule
