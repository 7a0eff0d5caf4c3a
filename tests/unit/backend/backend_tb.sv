// ============================================================================
// backend_tb.sv
// Coder and packer together against reference frames
// ============================================================================
`timescale 1ns/1ps
module backend_tb;
  import ienc_pkg::*;

  localparam int MAX_MBS = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        co_rd_valid;
  mb_rec_t     co_rd_rec;
  logic        co_rd_en;
  logic [6:0]  co_rd_addr;
  logic [63:0] co_rd_data;
  logic [127:0] co_rd_nonzero;
  logic        co_rd_release;
  logic        chunk_valid;
  logic        chunk_ready;
  logic [1:0]  chunk_kind;
  logic [31:0] chunk_data;
  logic [5:0]  chunk_length;
  logic        chunk_mb_last;
  logic [63:0] m_bs_tdata;
  logic        m_bs_tvalid;
  logic        m_bs_tready;
  logic        m_bs_tlast;
  logic        mb_done;
  logic [29:0] frame_bits;
  logic        frame_done;
  logic        overflow;
  int          frames_done;
  int          overflows;
  int          mb_dones;

  logic [224:0] records [MAX_MBS + 1];
  logic [63:0]  banks [MAX_MBS * 128];
  int           mb_count;
  int           current;
  int           cycle;
  int           present_cycle;
  int           worst_cycles;
  int           marks;
  int           gap;
  int           log_file;
  int           word_file;
  int           mark_file;
  int           expected_frames;
  int           errors;
  bit           stall;
  bit           gaps;
  string        prefix;
  logic [63:0]  read_pipe [2];
  logic [1:0]   read_valid;

  always #0.4715 clk = ~clk;

  ienc_cavlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .co_rd_valid   (co_rd_valid),
    .co_rd_rec     (co_rd_rec),
    .co_rd_en      (co_rd_en),
    .co_rd_addr    (co_rd_addr),
    .co_rd_data    (co_rd_data),
    .co_rd_nonzero (co_rd_nonzero),
    .co_rd_release (co_rd_release),
    .slice_cut     (1'b0),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_kind    (chunk_kind),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_mb_last (chunk_mb_last)
  );

  // bank with the wrapper's two-cycle read latency
  always_ff @(posedge clk) begin
    read_valid   <= {read_valid[0], co_rd_en};
    read_pipe[0] <= banks[current * 128 + int'(co_rd_addr)];
    read_pipe[1] <= read_pipe[0];
    if (co_rd_en && !co_rd_valid) begin
      $display("ERROR read without a valid bank");
      errors <= errors + 1;
    end
  end

  assign co_rd_data = read_pipe[1];

  // nonzero word flags, as the coefficient banks keep them
  always_comb begin
    for (int word = 0; word < 128; word++) begin
      co_rd_nonzero[word] = (banks[current * 128 + word] != 64'd0);
    end
  end
  assign co_rd_rec  = records[current];
  assign co_rd_valid = rst_n && current < mb_count && gap == 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (gap > 0) begin
      gap <= gap - 1;
      if (gap == 1) begin
        present_cycle <= cycle + 1;
      end
    end
    if (co_rd_release) begin
      current <= current + 1;
      gap     <= gaps ? ($urandom % 40) + 1 : 1;
    end
  end

  ienc_packer packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_kind    (chunk_kind),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_mb_last (chunk_mb_last),
    .m_bs_tdata    (m_bs_tdata),
    .m_bs_tvalid   (m_bs_tvalid),
    .m_bs_tready   (m_bs_tready),
    .m_bs_tlast    (m_bs_tlast),
    .mb_done       (mb_done),
    .frame_bits    (frame_bits),
    .frame_done    (frame_done),
    .overflow      (overflow)
  );

  // word sink
  always_ff @(posedge clk) begin
    m_bs_tready <= !stall || ($urandom % 4 != 0);
    if (rst_n) begin
      if (m_bs_tvalid && m_bs_tready) begin
        $fdisplay(word_file, "%016x %0d", m_bs_tdata, m_bs_tlast);
      end
      if (mb_done) begin
        $fdisplay(mark_file, "%0d", frame_bits);
      end
      frames_done <= frames_done + int'(frame_done);
      overflows   <= overflows + int'(overflow);
      mb_dones    <= mb_dones + int'(mb_done);
    end
  end

  int mb_start_cycle [MAX_MBS];
  int started;

  always_ff @(posedge clk) begin
    if (rst_n && dut.mb_start) begin
      mb_start_cycle[started] <= cycle;
      started <= started + 1;
    end
    if (chunk_valid && chunk_ready) begin
      $fdisplay(log_file, "%0d %0d %08x %0d", chunk_kind, chunk_length, chunk_data, chunk_mb_last);
      if (chunk_mb_last) begin
        if (cycle - mb_start_cycle[marks] > worst_cycles) begin
          worst_cycles <= cycle - mb_start_cycle[marks];
        end
        marks <= marks + 1;
      end
    end
  end

  initial begin
    current       = 0;
    cycle         = 0;
    gap           = 0;
    marks         = 0;
    started       = 0;
    errors        = 0;
    worst_cycles  = 0;
    read_valid    = 2'b00;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "build/backend/cavlc";
    end
    stall = $test$plusargs("stall");
    gaps  = $test$plusargs("gaps");
    $readmemh({prefix, "_records.hex"}, records);
    $readmemh({prefix, "_banks.hex"}, banks);
    mb_count = 0;
    while (mb_count < MAX_MBS && records[mb_count] != {225{1'b1}}) begin
      mb_count++;
    end
    log_file  = $fopen({prefix, "_chunks.log"}, "w");
    word_file = $fopen({prefix, "_words.log"}, "w");
    mark_file = $fopen({prefix, "_marks.log"}, "w");
    frames_done = 0;
    overflows   = 0;
    mb_dones    = 0;
    if (!$value$plusargs("frames=%d", expected_frames)) begin
      expected_frames = 1;
    end
    $display("%0d macroblocks", mb_count);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      wait (marks == mb_count && frames_done == expected_frames && mb_dones == mb_count);
      repeat (mb_count * 2000 + 1000) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    $fclose(log_file);
    $fclose(word_file);
    $fclose(mark_file);
    $display("FIGURE frames %0d overflows %0d mb_done %0d", frames_done, overflows, mb_dones);
    if (frames_done != expected_frames || mb_dones != mb_count) begin
      errors = errors + 1;
    end
    if (marks != mb_count) begin
      $display("TIMEOUT: %0d of %0d macroblocks marked", marks, mb_count);
      errors = errors + 1;
    end
    $display("FIGURE mb_cycles_worst %0d", worst_cycles);
    if (errors == 0) begin
      $display("BENCH DONE");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
