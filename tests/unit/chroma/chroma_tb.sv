// ============================================================================
// chroma_tb.sv
// Chroma path against the reference model's frame trace
// ============================================================================
`timescale 1ns / 1ps

module chroma_tb;

  localparam int STRIDE = 291;
  localparam int MAX_MB = 384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Chroma path
  // --------------------------------------------------------------------------
  logic              mb_start;
  logic [5:0]        qp;
  logic [8:0]        lambda;
  logic              fallback;
  logic              no_input;
  logic              left_available;
  logic              top_available;
  logic              top_left_available;
  logic [159:0]      top_row;
  logic [19:0]       top_left_sample;
  logic [19:0]       top_total_coeff;
  logic              rd_request;
  logic [6:0]        rd_address;
  logic              rd_grant;
  logic [63:0]       rd_data;
  logic              pcm_write;
  logic [6:0]        pcm_address;
  logic [63:0]       pcm_data;
  logic              wr_valid;
  logic [6:0]        wr_address;
  logic [63:0]       wr_data;
  logic              count_valid;
  logic              count_ready;
  logic              count_dc;
  logic signed [5:0] count_nc;
  logic [255:0]      count_levels;
  logic              busy;
  logic [1:0]        chroma_mode;
  logic [1:0]        chroma_cbp;
  logic [19:0]       bottom_total_coeff;
  logic [159:0]      bottom_row;

  ienc_chroma_path dut (.*);

  // --------------------------------------------------------------------------
  // Vectors and options
  // --------------------------------------------------------------------------
  logic [63:0] vectors [MAX_MB * STRIDE];
  int          count;
  int          grant_percent;
  int          ready_percent;
  int          corrupt;
  int          failures = 0;
  int          worst_cycles = 0;
  int          worst_word = 0;
  int          worst_count = 0;
  int          deadline;
  int          seed;

  function automatic logic [63:0] vector(int mb, int index);
    return vectors[mb * STRIDE + index];
  endfunction

  // --------------------------------------------------------------------------
  // Input bank with random grants
  // --------------------------------------------------------------------------
  logic [63:0] bank [64];
  logic [6:0]  read_pipe [2];
  logic [1:0]  read_valid;

  always_ff @(posedge clk) begin
    rd_grant      <= ($urandom % 100) < grant_percent;
    count_ready   <= ($urandom % 100) < ready_percent;
    read_valid    <= {read_valid[0], rd_request & rd_grant};
    read_pipe[0]  <= rd_address;
    read_pipe[1]  <= read_pipe[0];
  end

  // read data appears two cycles after the grant
  always_comb begin
    rd_data = read_valid[1] ? bank[read_pipe[1] - 7'd64] : {4{16'hdead}};
  end

  // --------------------------------------------------------------------------
  // Outputs captured during a macroblock
  // --------------------------------------------------------------------------
  logic [63:0]  words [64];
  logic [63:0]  written;
  logic [255:0] request_levels [18];
  logic [7:0]   request_tag    [18];
  int           requests;

  always @(posedge clk) begin
    if (wr_valid) begin
      if (wr_address < 7'd64) begin
        $display("BENCH FAIL write to luma word %0d", wr_address);
        failures++;
      end else begin
        words[wr_address - 7'd64]   <= wr_data;
        written[wr_address - 7'd64] <= 1'b1;
      end
    end
    if (count_valid && count_ready) begin
      if (requests < 18) begin
        request_levels[requests] <= count_levels;
        request_tag[requests]    <= {count_nc, 1'b0, count_dc};
      end
      requests <= requests + 1;
    end
  end

  // cycles after mb_start of the last bank word and the last count request
  int cycle = 0;
  int start_cycle = 0;
  int last_word;
  int last_count;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (mb_start) begin
      start_cycle = cycle;
    end
    if (wr_valid) begin
      last_word = cycle - start_cycle;
    end
    if (count_valid && count_ready) begin
      last_count = cycle - start_cycle;
    end
  end

  task automatic check(int mb, string what, logic [255:0] got, logic [255:0] want);
    if (got !== want) begin
      $display("BENCH FAIL mb %0d %s: got %h, model %h", mb, what, got, want);
      failures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One macroblock
  // --------------------------------------------------------------------------
  task automatic run_macroblock(int mb);
    logic [63:0] command;
    logic        pcm;
    int          cycles;
    command = vector(mb, 0);
    pcm     = command[11];

    for (int w = 0; w < 64; w++) begin
      bank[w] = vector(mb, 5 + w);
    end
    if (corrupt != 0 && mb == corrupt) begin
      bank[5] = bank[5] ^ 64'h3ff;
    end

    @(negedge clk);
    qp                 = command[5:0];
    fallback           = command[6];
    no_input           = command[7];
    left_available     = command[8];
    top_available      = command[9];
    top_left_available = command[10];
    lambda             = command[24:16];
    top_total_coeff    = vector(mb, 1)[19:0];
    top_left_sample    = vector(mb, 1)[39:20];
    top_row            = {vector(mb, 4)[31:0], vector(mb, 3), vector(mb, 2)};
    written            = '0;
    requests           = 0;
    last_word          = 0;
    last_count         = 0;
    mb_start           = 1'b1;
    @(negedge clk);
    mb_start = 1'b0;

    cycles = 1;
    while (busy) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (last_word > worst_word) begin
      worst_word = last_word;
    end
    if (last_count > worst_count) begin
      worst_count = last_count;
    end
    $display("mb %0d qp %0d mode %0d cbp %0d cycles %0d word %0d count %0d%s", mb, qp, chroma_mode, chroma_cbp,
             cycles, last_word, last_count, pcm ? " pcm" : "");
    if (deadline > 0 && (last_word > deadline || last_count > deadline)) begin
      $display("BENCH FAIL mb %0d late: last word %0d, last count %0d, deadline %0d", mb, last_word, last_count,
               deadline);
      failures++;
    end

    if (!pcm) begin
      check(mb, "chroma_mode", 256'(chroma_mode), 256'(command[33:32]));
      check(mb, "chroma_cbp", 256'(chroma_cbp), 256'(command[35:34]));
      check(mb, "words written", 256'(written), {192'd0, 64'hffff_ffff_ffff_ffff});
      for (int w = 0; w < 64; w++) begin
        check(mb, $sformatf("word %0d", 64 + w), 256'(words[w]), 256'(vector(mb, 69 + w)));
      end
      check(mb, "requests", 256'(requests), 256'd18);
      for (int r = 0; r < 18 && r < requests; r++) begin
        logic [63:0]  tag;
        logic [255:0] levels;
        tag    = vector(mb, 133 + 5 * r);
        levels = {vector(mb, 137 + 5 * r), vector(mb, 136 + 5 * r), vector(mb, 135 + 5 * r),
                  vector(mb, 134 + 5 * r)};
        check(mb, $sformatf("request %0d levels", r), request_levels[r], levels);
        check(mb, $sformatf("request %0d dc", r), 256'(request_tag[r][0]), 256'(tag[0]));
        if (!tag[0]) begin
          check(mb, $sformatf("request %0d nC", r), 256'(request_tag[r][7:2]), 256'(tag[13:8]));
        end
      end
      check(mb, "bottom_total_coeff", 256'(bottom_total_coeff), 256'(vector(mb, 226)[19:0]));
    end else begin
      // I_PCM samples replace the edges after the path is done
      for (int w = 0; w < 64; w++) begin
        pcm_write   = 1'b1;
        pcm_address = 7'(64 + w);
        pcm_data    = vector(mb, 227 + w);
        @(negedge clk);
      end
      pcm_write = 1'b0;
    end
    check(mb, "bottom_row", 256'(bottom_row), 256'({vector(mb, 225)[31:0], vector(mb, 224), vector(mb, 223)}));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "chroma_vectors.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 100;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("deadline=%d", deadline)) begin
      deadline = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(path, vectors);

    mb_start    = 1'b0;
    pcm_write   = 1'b0;
    pcm_address = '0;
    pcm_data    = '0;
    read_valid  = '0;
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
        failures++;
      end
    join_any

    $display("FIGURE chroma_cycles %0d", worst_cycles);
    $display("FIGURE chroma_last_word %0d", worst_word);
    $display("FIGURE chroma_last_count %0d", worst_count);
    if (count == 0 || failures != 0) begin
      $display("BENCH FAIL %0d mismatches", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
