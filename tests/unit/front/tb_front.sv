// ============================================================================
// tb_front.sv
// Front end against the reference model's frames
// ============================================================================
`timescale 1ps/1ps

module tb_front;
  import ienc_pkg::*;

  localparam int VECTOR_WORDS = 65536;
  localparam int HEADER_WORDS = 12;

  localparam int FLAG_RC_ENABLE = 0;
  localparam int FLAG_SEND_ISP  = 1;
  localparam int FLAG_FALLBACK  = 2;
  localparam int FLAG_FLAT_MAP  = 3;
  localparam int FLAG_PAUSE     = 4;
  localparam int PAUSE_CYCLES   = 6000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic isp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic isp_rst_n = 1'b0;

  // axil_clk rises on every second rising edge of clk, in the same time step
  initial begin
    forever begin
      #500;
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #500;
      clk      = 1'b0;
    end
  end
  always #833 isp_clk = ~isp_clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [63:0] s_mb_tdata = '0;
  logic        s_mb_tvalid = 1'b0;
  logic        s_mb_tready;
  logic        s_mb_tlast = 1'b0;
  logic        s_mb_tuser = 1'b0;
  logic [31:0] s_isp_tdata = '0;
  logic        s_isp_tvalid = 1'b0;
  logic        s_isp_tready;
  logic        s_isp_tlast = 1'b0;
  logic        s_isp_tuser = 1'b0;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        irq;
  logic        cmd_valid;
  logic        cmd_ready = 1'b0;
  mb_cmd_t     cmd;
  frame_cfg_t  cmd_cfg;
  logic        s1_done = 1'b0;
  logic [12:0] s1_done_bits = '0;
  logic        s1_free_soon = 1'b1;
  logic        in_rd_valid;
  logic        in_rd_frame_first;
  logic        in_rd_en = 1'b0;
  logic [6:0]  in_rd_addr = '0;
  logic [63:0] in_rd_data;
  logic        in_rd_release = 1'b0;
  logic        pk_mb_done = 1'b0;
  logic [29:0] pk_frame_bits = '0;
  logic        pk_frame_done = 1'b0;

  ienc_front dut (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .isp_clk             (isp_clk),
    .isp_rst_n           (isp_rst_n),
    .isp_side_core_rst_n (core_rst_n),
    .core_side_isp_rst_n (isp_rst_n),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .core_port_rst_n     (core_rst_n),
    .isp_port_rst_n      (isp_rst_n),
    .axil_port_rst_n     (axil_rst_n),
    .s_mb_tdata          (s_mb_tdata),
    .s_mb_tvalid         (s_mb_tvalid),
    .s_mb_tready         (s_mb_tready),
    .s_mb_tlast          (s_mb_tlast),
    .s_mb_tuser          (s_mb_tuser),
    .s_isp_tdata         (s_isp_tdata),
    .s_isp_tvalid        (s_isp_tvalid),
    .s_isp_tready        (s_isp_tready),
    .s_isp_tlast         (s_isp_tlast),
    .s_isp_tuser         (s_isp_tuser),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (4'hF),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (1'b1),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (1'b1),
    .irq                 (irq),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd                 (cmd),
    .cmd_cfg             (cmd_cfg),
    .slice_cut           (),
    .s1_done             (s1_done),
    .s1_done_bits        (s1_done_bits),
    .s1_free_soon        (s1_free_soon),
    .s1_pcm_event        (1'b0),
    .in_rd_valid         (in_rd_valid),
    .in_rd_frame_first   (in_rd_frame_first),
    .in_rd_en            (in_rd_en),
    .in_rd_addr          (in_rd_addr),
    .in_rd_data          (in_rd_data),
    .in_rd_release       (in_rd_release),
    .pk_mb_done          (pk_mb_done),
    .pk_frame_bits       (pk_frame_bits),
    .pk_frame_done       (pk_frame_done),
    .pk_overflow         (1'b0)
  );

  int errors = 0;
  int fault = 0;

  // --------------------------------------------------------------------------
  // Model frames
  // --------------------------------------------------------------------------
  logic [31:0] vectors [VECTOR_WORDS];
  int          frame_base [16];
  int          frame_total;

  function automatic int header(input int frame, input int index);
    return int'(vectors[frame_base[frame] + index]);
  endfunction

  // The ISP frame has the coded picture's size unless header word 0 gives
  // another one in its upper half.
  function automatic bit isp_other_size(input int frame);
    return (header(frame, 0) >> 16) != 0;
  endfunction

  function automatic int isp_width(input int frame);
    return isp_other_size(frame) ? (header(frame, 0) >> 16) & 255 : header(frame, 1);
  endfunction

  function automatic int isp_height(input int frame);
    return isp_other_size(frame) ? (header(frame, 0) >> 24) & 255 : header(frame, 2);
  endfunction

  function automatic int picture_words(input int frame);
    if (header(frame, 0) & (1 << FLAG_SEND_ISP)) return 256 * isp_width(frame) * isp_height(frame);
    return 0;
  endfunction

  function automatic int trace(input int frame, input int mb, input int index);
    return int'(vectors[frame_base[frame] + HEADER_WORDS + picture_words(frame) + 3 * mb + index]);
  endfunction

  function automatic int sample(input int frame, input int x, input int y);
    return int'(vectors[frame_base[frame] + HEADER_WORDS + 16 * isp_width(frame) * y + x]);
  endfunction

  task automatic load_vectors();
    string path;
    int    base;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors/front.hex";
    $readmemh(path, vectors);
    frame_total = int'(vectors[0]);
    base        = 1;
    for (int frame = 0; frame < frame_total; frame++) begin
      frame_base[frame] = base;
      base += HEADER_WORDS + picture_words(frame) + 3 * header(frame, 10);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axil_clk);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wvalid  = 1'b1;
    do @(posedge axil_clk); while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    do @(posedge axil_clk); while (!bvalid);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axil_clk);
    araddr  = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
  endtask

  task automatic commit_size(input int frame, input int width, input int height);
    axil_write(12'h004, 32'(header(frame, 0) & 1));
    axil_write(12'h008, 32'(height * 256 + width));
    axil_write(12'h00C, 32'(header(frame, 3)));
    axil_write(12'h010, 32'(header(frame, 4)));
    axil_write(12'h014, 32'(header(frame, 7) * 65536 + header(frame, 6) * 256 + header(frame, 5)));
    axil_write(12'h018, 32'd1);
    repeat (20) @(posedge axil_clk);
  endtask

  task automatic commit(input int frame);
    commit_size(frame, header(frame, 1), header(frame, 2));
  endtask

  // Pre-analysis takes the picture size of the staging set, so an ISP frame
  // of another size is sent under a commit of that size.
  task automatic analyse(input int frame);
    if (isp_other_size(frame)) begin
      commit_size(frame, isp_width(frame), isp_height(frame));
      send_isp_frame(frame);
      commit(frame);
    end else begin
      commit(frame);
      send_isp_frame(frame);
    end
  endtask

  // --------------------------------------------------------------------------
  // ISP source: the frame's luma, two samples a beat, idle beats between lines
  // --------------------------------------------------------------------------
  task automatic send_isp_frame(input int frame, input int lines = 0);
    int width;
    int height;
    width  = 16 * isp_width(frame);
    height = (lines != 0) ? lines : 16 * isp_height(frame);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x += 2) begin
        @(negedge isp_clk);
        s_isp_tvalid = 1'b1;
        s_isp_tdata  = {16'(sample(frame, x + 1, y)), 16'(sample(frame, x, y))};
        s_isp_tuser  = (x == 0) && (y == 0);
        s_isp_tlast  = (x == width - 2);
      end
      @(negedge isp_clk);
      s_isp_tvalid = 1'b0;
      repeat (8) @(negedge isp_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Macroblock source: word i of macroblock n of frame f is a known pattern
  // --------------------------------------------------------------------------
  int source_gap = 0;

  function automatic logic [63:0] sample_word(input int frame, input int mb, input int word);
    return {16'(frame), 16'(mb), 16'(word), 16'hA5A5 ^ 16'(mb * 7 + word)};
  endfunction

  task automatic send_beat(input logic [63:0] data, input bit user, input bit last);
    @(negedge clk);
    s_mb_tvalid = 1'b1;
    s_mb_tdata  = data;
    s_mb_tuser  = user;
    s_mb_tlast  = last;
    @(posedge clk);
    while (!s_mb_tready) @(posedge clk);
    @(negedge clk);
    s_mb_tvalid = 1'b0;
  endtask

  // A pause that the guard can't cut codes the next macroblock without input,
  // so its beats must be dropped and never reach a bank.
  task automatic send_frame(input int frame, input int mbs);
    for (int mb = 0; mb < mbs; mb++) begin
      for (int word = 0; word < 128; word++) begin
        send_beat(sample_word(frame, mb, word), (mb == 0) && (word == 0), word == 127);
      end
      repeat (source_gap) @(negedge clk);
      if ((header(frame, 0) & (1 << FLAG_PAUSE)) && mb == ((header(frame, 0) >> 8) & 255)) begin
        repeat (PAUSE_CYCLES) @(negedge clk);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stage 1 stand-in: check the command, read its bank, report the model size
  // --------------------------------------------------------------------------
  int coding_frame = -1;
  int coded_mbs = 0;
  int commands = 0;
  int packer_queue [$];
  int qp_mismatches = 0;

  // The command is taken from the cycle before the handshake edge, because
  // the position fields move on at that edge.
  mb_cmd_t taken;

  initial begin
    int expected;
    forever begin
      @(negedge clk);
      cmd_ready = 1'b1;
      while (!cmd_valid) @(negedge clk);
      taken = cmd;
      @(posedge clk);
      #1;
      cmd_ready = 1'b0;
      if (taken.frame_first) begin
        coding_frame++;
        coded_mbs = 0;
      end
      expected = trace(coding_frame, coded_mbs, 0);
      if (fault && coding_frame == 2 && coded_mbs == 5) expected++;
      if (taken.mb_x != 8'(coded_mbs % header(coding_frame, 1)) || taken.mb_y != 8'(coded_mbs / header(coding_frame, 1))) begin
        $display("FAIL frame %0d command %0d at (%0d, %0d)", coding_frame, coded_mbs, taken.mb_x, taken.mb_y);
        errors++;
      end
      if (taken.frame_last != (coded_mbs == header(coding_frame, 10) - 1)) begin
        $display("FAIL frame %0d frame_last on command %0d", coding_frame, coded_mbs);
        errors++;
      end
      if (taken.qp != 6'(expected) || taken.fallback != expected[8] || taken.no_input != expected[9]) begin
        $display("FAIL frame %0d macroblock %0d: qp %0d fallback %0d no_input %0d, model %0d %0d %0d",
                 coding_frame, coded_mbs, taken.qp, taken.fallback, taken.no_input,
                 expected & 63, expected[8], expected[9]);
        errors++;
        qp_mismatches++;
      end
      commands++;
      if (!taken.no_input) begin
        if (!in_rd_valid || (in_rd_frame_first != taken.frame_first)) begin
          $display("FAIL bank not ready for frame %0d command %0d", coding_frame, coded_mbs);
          errors++;
        end
        for (int word = 0; word < 130; word++) begin
          @(negedge clk);
          in_rd_en   = (word < 128);
          in_rd_addr = 7'(word);
          if (word >= 2 && in_rd_data !== sample_word(coding_frame, coded_mbs, word - 2)) begin
            $display("FAIL bank word %0d of macroblock %0d: %h", word - 2, coded_mbs, in_rd_data);
            errors++;
          end
        end
        @(negedge clk);
        in_rd_en      = 1'b0;
        in_rd_release = 1'b1;
        @(negedge clk);
        in_rd_release = 1'b0;
      end
      repeat ($urandom_range(20, 300)) @(negedge clk);
      s1_done      = 1'b1;
      s1_done_bits = 13'(trace(coding_frame, coded_mbs, 1));
      @(negedge clk);
      s1_done = 1'b0;
      packer_queue.push_back(coding_frame * 65536 + coded_mbs);
      coded_mbs++;
    end
  end

  // --------------------------------------------------------------------------
  // Packer stand-in: E(k) of each macroblock, then the frame end
  // --------------------------------------------------------------------------
  int frames_done = 0;

  initial begin
    int entry;
    int frame;
    int mb;
    forever begin
      @(negedge clk);
      if (packer_queue.size() != 0) begin
        repeat ($urandom_range(10, 400)) @(negedge clk);
        entry         = packer_queue.pop_front();
        frame         = entry / 65536;
        mb            = entry % 65536;
        pk_mb_done    = 1'b1;
        pk_frame_bits = 30'(trace(frame, mb, 2));
        @(negedge clk);
        pk_mb_done = 1'b0;
        if (mb == header(frame, 10) - 1) begin
          repeat (30) @(negedge clk);
          pk_frame_bits = 30'(8 * header(frame, 9));
          pk_frame_done = 1'b1;
          @(negedge clk);
          pk_frame_done = 1'b0;
          frames_done++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame results in the registers
  // --------------------------------------------------------------------------
  task automatic check_frame(input int frame);
    logic [31:0] value;
    logic [31:0] expected;
    wait (frames_done == frame + 1);
    repeat (10) @(posedge axil_clk);
    expected = 32'h1;
    if (header(frame, 0) & (1 << FLAG_FALLBACK)) expected |= 32'h20;
    if (header(frame, 0) & (1 << FLAG_FLAT_MAP)) expected |= 32'h08;
    if (header(frame, 8) != header(frame, 10)) expected |= 32'h02;
    axil_read(12'h020, value);
    if (value != expected) begin
      $display("FAIL frame %0d IRQ_STATUS 0x%02h, expected 0x%02h", frame, value, expected);
      errors++;
    end
    axil_write(12'h020, 32'h0000_00FF);
    axil_read(12'h02C, value);
    if (value != 32'(header(frame, 9))) begin
      $display("FAIL frame %0d FRAME_BYTES %0d, expected %0d", frame, value, header(frame, 9));
      errors++;
    end
    axil_read(12'h028, value);
    if (value != 32'(frame + 1)) begin
      $display("FAIL FRAME_COUNT %0d after frame %0d", value, frame);
      errors++;
    end
    $display("frame %0d: %0dx%0d, %0d guard fallbacks, %0d bytes", frame, header(frame, 1),
             header(frame, 2), header(frame, 11), header(frame, 9));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] value;

  initial begin
    if ($test$plusargs("fault")) fault = 1;
    load_vectors();

    repeat (6) @(posedge clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    isp_rst_n  = 1'b1;
    repeat (4) @(posedge axil_clk);
    axil_write(12'h024, 32'h0000_00FF);

    // beats before a frame start are dropped with INPUT_ERROR
    for (int word = 0; word < 5; word++) send_beat(64'hDEAD, 1'b0, 1'b0);
    repeat (4) @(posedge axil_clk);
    axil_read(12'h020, value);
    if (value[1] !== 1'b1) begin
      $display("FAIL INPUT_ERROR not raised for leading beats");
      errors++;
    end
    axil_write(12'h020, 32'h0000_00FF);

    // Each frame's map is analysed while the frame before it codes. A frame
    // cut short ends when the next frame's first beat arrives.
    for (int frame = 0; frame < frame_total; frame++) begin
      if (header(frame, 0) & (1 << FLAG_SEND_ISP)) begin
        analyse(frame);
        repeat (200) @(posedge clk);
      end else begin
        commit(frame);
      end
      source_gap = (frame % 3 == 1) ? 700 : 0;
      send_frame(frame, header(frame, 8));
      if (header(frame, 8) == header(frame, 10)) begin
        check_frame(frame);
      end else if (frame + 1 < frame_total) begin
        fork
          begin
            if (header(frame + 1, 0) & (1 << FLAG_SEND_ISP)) begin
              analyse(frame + 1);
            end else begin
              commit(frame + 1);
            end
            repeat (200) @(posedge clk);
            send_frame(frame + 1, header(frame + 1, 8));
          end
          check_frame(frame);
        join
        frame++;
        check_frame(frame);
      end
    end

    if (coding_frame != frame_total - 1 || coded_mbs != header(frame_total - 1, 10)) begin
      $display("FAIL %0d frames coded of %0d", coding_frame + 1, frame_total);
      errors++;
    end
    $display("commands %0d, model mismatches %0d", commands, qp_mismatches);

    // An ISP frame cut by an ISP reset sets ISP_ERROR at the next ISP frame
    // start, so a register reset in between does not lose it.
    commit(1);
    send_isp_frame(1, 8);
    @(negedge isp_clk);
    isp_rst_n = 1'b0;
    repeat (12) @(negedge isp_clk);
    isp_rst_n = 1'b1;
    repeat (10) @(posedge axil_clk);
    axil_read(12'h020, value);
    if (value[7] !== 1'b0) begin
      $display("FAIL ISP reset raised ISP_ERROR itself: IRQ_STATUS 0x%02h", value);
      errors++;
    end
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (6) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    commit(1);
    send_isp_frame(1);
    repeat (10) @(posedge axil_clk);
    axil_read(12'h020, value);
    if (value != 32'h80) begin
      $display("FAIL ISP frame after a cut frame and a register reset: IRQ_STATUS 0x%02h, expected 0x80", value);
      errors++;
    end
    axil_write(12'h020, 32'h0000_00FF);
    send_isp_frame(1);
    repeat (10) @(posedge axil_clk);
    axil_read(12'h020, value);
    if (value != 32'h0) begin
      $display("FAIL complete ISP frame after the cut: IRQ_STATUS 0x%02h, expected 0", value);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
