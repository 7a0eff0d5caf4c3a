// ============================================================================
// pingpong_tb.sv
// Input bank pair with a kept bank for stage 2
// ============================================================================
`timescale 1ns / 1ps

module pingpong_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_ready;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        wr_done = 1'b0;
  logic        rd_valid;
  logic [0:0]  rd_tag;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        rd_release = 1'b0;
  logic        rd_keep = 1'b0;
  logic        kept_rd_en = 1'b0;
  logic [6:0]  kept_rd_addr = '0;
  logic [63:0] kept_rd_data;
  logic        kept_release = 1'b0;

  always #0.4715 clk = ~clk;

  ienc_pingpong #(
    .TAG_WIDTH (1)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_ready     (wr_ready),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_done      (wr_done),
    .wr_tag       (1'b0),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_nonzero   (),
    .rd_release   (rd_release),
    .rd_keep      (rd_keep),
    .kept_rd_en   (kept_rd_en),
    .kept_rd_addr (kept_rd_addr),
    .kept_rd_data (kept_rd_data),
    .kept_release (kept_release)
  );

  // --------------------------------------------------------------------------
  // Data checks, two cycles behind each request
  // --------------------------------------------------------------------------
  function automatic logic [63:0] word_of(input int mb, input int address);
    return {16'(mb), 16'hc0de, 16'(address), 16'(mb * 131 + address)};
  endfunction

  int failures = 0;
  int rd_mb = 0;
  int kept_mb = 0;
  int rd_checked = 0;
  int kept_checked = 0;

  logic [1:0] rd_pipe;
  logic [1:0] kept_pipe;
  int         rd_want [2];
  int         kept_want [2];

  always_ff @(posedge clk) begin
    rd_pipe      <= {rd_pipe[0], rd_en};
    kept_pipe    <= {kept_pipe[0], kept_rd_en};
    rd_want[0]   <= rd_mb * 256 + int'(rd_addr);
    rd_want[1]   <= rd_want[0];
    kept_want[0] <= kept_mb * 256 + int'(kept_rd_addr);
    kept_want[1] <= kept_want[0];
    if (rd_pipe[1]) begin
      rd_checked <= rd_checked + 1;
      if (rd_data !== word_of(rd_want[1] / 256, rd_want[1] % 256)) begin
        $display("BENCH FAIL reader: macroblock %0d word %0d reads %h", rd_want[1] / 256, rd_want[1] % 256, rd_data);
        failures <= failures + 1;
      end
    end
    if (kept_pipe[1]) begin
      kept_checked <= kept_checked + 1;
      if (kept_rd_data !== word_of(kept_want[1] / 256, kept_want[1] % 256)) begin
        $display("BENCH FAIL kept reader: macroblock %0d word %0d reads %h",
                 kept_want[1] / 256, kept_want[1] % 256, kept_rd_data);
        failures <= failures + 1;
      end
    end
  end

  task automatic expect_true(input string what, input logic value);
    if (value !== 1'b1) begin
      $display("BENCH FAIL %s", what);
      failures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sides
  // --------------------------------------------------------------------------
  task automatic write_macroblock(input int mb);
    while (!wr_ready) @(negedge clk);
    for (int address = 0; address < 128; address++) begin
      wr_en   = 1'b1;
      wr_addr = 7'(address);
      wr_data = word_of(mb, address);
      wr_done = (address == 127);
      @(negedge clk);
    end
    wr_en   = 1'b0;
    wr_done = 1'b0;
  endtask

  // every word, with the release and its keep on the last read
  task automatic read_macroblock(input int mb, input logic keep);
    while (!rd_valid) @(negedge clk);
    rd_mb = mb;
    for (int address = 0; address < 128; address++) begin
      rd_en      = 1'b1;
      rd_addr    = 7'(127 - address);
      rd_release = (address == 127);
      rd_keep    = keep & (address == 127);
      @(negedge clk);
    end
    rd_en      = 1'b0;
    rd_release = 1'b0;
    rd_keep    = 1'b0;
  endtask

  task automatic read_kept(input int mb);
    kept_mb = mb;
    for (int address = 0; address < 128; address++) begin
      kept_rd_en   = 1'b1;
      kept_rd_addr = 7'(address);
      kept_release = (address == 127);
      @(negedge clk);
    end
    kept_rd_en   = 1'b0;
    kept_release = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // a kept bank stays closed to the writer until the second reader
        // returns it, while the reader goes on with the other bank
        write_macroblock(0);
        write_macroblock(1);
        read_macroblock(0, 1'b1);
        expect_true("kept bank closed to the writer", !wr_ready);
        fork
          read_macroblock(1, 1'b0);
          begin
            repeat (5) @(negedge clk);
            read_kept(0);
          end
        join
        expect_true("kept bank returned to the writer", wr_ready);

        // a keep in the cycle of a kept release passes the bank on
        write_macroblock(2);
        write_macroblock(3);
        read_macroblock(2, 1'b1);
        fork
          read_macroblock(3, 1'b1);
          read_kept(2);
        join
        read_kept(3);
        expect_true("kept banks returned", wr_ready);

        // two kept banks are read in the order they were kept
        write_macroblock(4);
        write_macroblock(5);
        read_macroblock(4, 1'b1);
        read_macroblock(5, 1'b1);
        expect_true("both banks kept", !wr_ready && !rd_valid);
        read_kept(4);
        expect_true("older kept bank returned", wr_ready);
        read_kept(5);

        // a core reset with both banks kept frees them at once
        write_macroblock(6);
        write_macroblock(7);
        read_macroblock(6, 1'b1);
        read_macroblock(7, 1'b1);
        expect_true("both banks kept before reset", !wr_ready && !rd_valid);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        expect_true("writer free in the first cycle after reset", wr_ready);
        expect_true("reader empty after reset", !rd_valid);
        write_macroblock(8);
        read_macroblock(8, 1'b0);
        write_macroblock(9);
        write_macroblock(10);
        expect_true("both banks full", !wr_ready && rd_valid);
        read_macroblock(9, 1'b0);
        read_macroblock(10, 1'b0);
        repeat (4) @(negedge clk);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_any

    $display("words checked: reader %0d, kept reader %0d", rd_checked, kept_checked);
    if (rd_checked != 11 * 128 || kept_checked != 5 * 128) begin
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

endmodule
