// ============================================================================
// cavlc_tb.sv
// CAVLC coder against reference streams
// ============================================================================
`timescale 1ns/1ps
module cavlc_tb;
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

  logic [224:0] records [MAX_MBS + 1];
  logic [63:0]  banks [MAX_MBS * 128];
  int           mb_count;
  int           current;
  int           cycle;
  int           period;
  int           present_at [MAX_MBS];
  int           tail_bits;
  int           tail_worst;
  int           tail_mb;
  int           tail_limit;
  int           worst_cycles;
  int           marks;
  int           gap;
  int           log_file;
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
  // With +period, each bank is handed over no sooner than that many cycles
  // after the one before, as stage 1 does.
  assign co_rd_valid = rst_n && current < mb_count && gap == 0
                    && (current == 0 || cycle >= present_at[current - 1] + period);

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (gap > 0) begin
      gap <= gap - 1;
    end
    if (co_rd_valid && present_at[current] < 0) begin
      present_at[current] <= cycle;
    end
    if (co_rd_release) begin
      current <= current + 1;
      gap     <= gaps ? ($urandom % 40) + 1 : 1;
    end
  end

  // chunk sink
  always_ff @(posedge clk) begin
    chunk_ready <= !stall || ($urandom % 4 != 0);
  end

  int mb_start_cycle [MAX_MBS];
  int started;

  function automatic bit slice_first(input int index);
    mb_rec_t rec;
    rec = mb_rec_t'(records[index]);
    return rec.slice_first;
  endfunction

  // Tail: cycles from a bank's hand-over until 63 bits of its macroblock have
  // left, which completes any word that the macroblock before left open.
  // Macroblocks that start a slice or a frame follow a slice end and are not
  // counted.
  always_ff @(posedge clk) begin
    if (chunk_valid && chunk_ready) begin
      if (chunk_mb_last) begin
        tail_bits <= 0;
      end else if (tail_bits < 63) begin
        tail_bits <= tail_bits + ((chunk_kind == CHUNK_NAL_START) ? 40 : int'(chunk_length));
        if (tail_bits + int'(chunk_length) >= 63 && chunk_kind == CHUNK_BITS
            && marks < mb_count && !slice_first(marks)
            && cycle - present_at[marks] > tail_worst) begin
          tail_worst <= cycle - present_at[marks];
          tail_mb    <= marks;
        end
      end
    end
  end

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
    if (!$value$plusargs("period=%d", period)) begin
      period = 0;
    end
    if (!$value$plusargs("tail_limit=%d", tail_limit)) begin
      tail_limit = 0;
    end
    foreach (present_at[index]) begin
      present_at[index] = -1;
    end
    tail_bits  = 0;
    tail_worst = 0;
    tail_mb    = 0;
    gaps  = $test$plusargs("gaps");
    $readmemh({prefix, "_records.hex"}, records);
    $readmemh({prefix, "_banks.hex"}, banks);
    mb_count = 0;
    while (mb_count < MAX_MBS && records[mb_count] != {225{1'b1}}) begin
      mb_count++;
    end
    log_file = $fopen({prefix, "_chunks.log"}, "w");
    $display("%0d macroblocks", mb_count);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      wait (marks == mb_count);
      repeat (mb_count * 2000 + 1000) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    $fclose(log_file);
    if (marks != mb_count) begin
      $display("TIMEOUT: %0d of %0d macroblocks marked", marks, mb_count);
      errors = errors + 1;
    end
    $display("FIGURE mb_cycles_worst %0d", worst_cycles);
    $display("FIGURE tail_cycles_worst %0d (macroblock %0d)", tail_worst, tail_mb);
    if (tail_limit > 0 && tail_worst > tail_limit) begin
      $display("ERROR tail of %0d cycles over %0d", tail_worst, tail_limit);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH DONE");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
