// ============================================================================
// cavlc_reset_tb.sv
// CAVLC coder handshakes known after each reset
// ============================================================================
`timescale 1ns/1ps
module cavlc_reset_tb;
  import ienc_pkg::*;

  localparam int CONTROLS = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         co_rd_valid = 1'b0;
  mb_rec_t      co_rd_rec;
  logic         co_rd_en;
  logic [6:0]   co_rd_addr;
  logic [127:0] co_rd_nonzero = '0;
  logic         co_rd_release;
  logic         chunk_valid;
  logic         chunk_ready = 1'b1;
  logic [1:0]   chunk_kind;
  logic [31:0]  chunk_data;
  logic [5:0]   chunk_length;
  logic         chunk_mb_last;

  always #0.4715 clk = ~clk;

  ienc_cavlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .co_rd_valid   (co_rd_valid),
    .co_rd_rec     (co_rd_rec),
    .co_rd_en      (co_rd_en),
    .co_rd_addr    (co_rd_addr),
    .co_rd_data    (64'd0),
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

  // --------------------------------------------------------------------------
  // Unknown values on the handshakes
  // --------------------------------------------------------------------------
  // The accumulator's ready is watched too, because it decodes the group
  // register while no group is valid.
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];
  int                  unknown [CONTROLS];
  int                  checked;
  bit                  armed;
  string               phase;

  assign controls = {dut.u_accumulator.in_ready, chunk_mb_last, chunk_kind[1], chunk_kind[0],
                     co_rd_release, co_rd_en, chunk_valid};

  initial begin
    names[0] = "chunk_valid";
    names[1] = "co_rd_en";
    names[2] = "co_rd_release";
    names[3] = "chunk_kind[0]";
    names[4] = "chunk_kind[1]";
    names[5] = "chunk_mb_last";
    names[6] = "group_ready";
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
    end
    checked = 0;
    armed   = 1'b0;
    phase   = "start";
  end

  always @(negedge clk) begin
    if (armed) begin
      checked = checked + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            $display("UNKNOWN %s at %0.3f ns during %s", names[i], $realtime, phase);
          end
          unknown[i] = unknown[i] + 1;
        end
      end
    end
  end

  int frame_ends = 0;

  always @(posedge clk) begin
    if (rst_n && chunk_valid === 1'b1 && chunk_ready && chunk_kind === CHUNK_FRAME_END) begin
      frame_ends = frame_ends + 1;
    end
  end

  // --------------------------------------------------------------------------
  // One I4x4 macroblock that is a whole frame, with no residual
  // --------------------------------------------------------------------------
  initial begin
    co_rd_rec                 = '0;
    co_rd_rec.cfg.width_mbs   = 8'd4;
    co_rd_rec.cfg.height_mbs  = 8'd1;
    co_rd_rec.cfg.frame_words = 24'd64;
    co_rd_rec.cfg.slice_rows  = 8'd1;
    co_rd_rec.cfg.frame_qp    = 6'd26;
    co_rd_rec.cfg.qp_max      = 6'd51;
    co_rd_rec.frame_first     = 1'b1;
    co_rd_rec.frame_last      = 1'b1;
    co_rd_rec.slice_first     = 1'b1;
    co_rd_rec.slice_last      = 1'b1;
    co_rd_rec.mb_kind         = MB_I4X4;
    co_rd_rec.prev_mode_flag  = 16'hFFFF;
  end

  task automatic offer_macroblock();
    @(negedge clk);
    co_rd_valid = 1'b1;
    @(posedge clk);
    while (co_rd_release !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    co_rd_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int failed = 0;

  initial begin
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
    armed = 1'b1;

    phase = "idle";
    wait_cycles(40);
    phase = "first frame";
    offer_macroblock();
    wait_cycles(80);

    // a core reset while the headers of the next frame are coded
    phase = "reset in mid-frame";
    @(negedge clk);
    co_rd_valid = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    rst_n       = 1'b0;
    co_rd_valid = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(40);
    phase = "second frame";
    offer_macroblock();
    wait_cycles(80);

    for (int i = 0; i < CONTROLS; i++) begin
      $display("%-14s unknown in %0d of %0d cycles", names[i], unknown[i], checked);
      if (unknown[i] != 0) begin
        failed = failed + 1;
      end
    end
    if (frame_ends != 2) begin
      $display("FAIL %0d frame ends, expected 2", frame_ends);
      failed = failed + 1;
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
