// ============================================================================
// tb_isp_fifo.sv
// ISP FIFO testbench across asynchronous clocks
// ============================================================================
`timescale 1ps/1ps

module tb_isp_fifo;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic isp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic isp_rst_n = 1'b0;

  always #472 clk = ~clk;
  always #833 isp_clk = ~isp_clk;

  // synchronized resets as the top level makes them
  logic core_rst_n;
  logic isp_sync_rst_n;
  logic isp_side_core_rst_n;
  logic core_side_isp_rst_n;

  ienc_reset_sync u_core (.clk(clk), .async_rst_n(rst_n), .test_mode(1'b0), .sync_rst_n(core_rst_n));
  ienc_reset_sync u_isp (.clk(isp_clk), .async_rst_n(isp_rst_n), .test_mode(1'b0), .sync_rst_n(isp_sync_rst_n));
  ienc_reset_sync u_core_isp (.clk(isp_clk), .async_rst_n(rst_n), .test_mode(1'b0), .sync_rst_n(isp_side_core_rst_n));
  ienc_reset_sync u_isp_core (.clk(clk), .async_rst_n(isp_rst_n), .test_mode(1'b0), .sync_rst_n(core_side_isp_rst_n));

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [31:0] tdata = '0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        tlast = 1'b0;
  logic        tuser = 1'b0;
  logic        beat_valid;
  logic        beat_ready = 1'b1;
  logic [19:0] beat_samples;
  logic        beat_last;
  logic        beat_user;
  logic        overflow;

  ienc_isp_fifo dut (
    .scan_en             (1'b0),
    .isp_clk             (isp_clk),
    .isp_rst_n           (isp_sync_rst_n),
    .isp_side_core_rst_n (isp_side_core_rst_n),
    .isp_port_rst_n      (isp_rst_n),
    .core_port_rst_n     (rst_n),
    .s_isp_tdata         (tdata),
    .s_isp_tvalid        (tvalid),
    .s_isp_tready        (tready),
    .s_isp_tlast         (tlast),
    .s_isp_tuser         (tuser),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_side_isp_rst_n (core_side_isp_rst_n),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_samples        (beat_samples),
    .beat_last           (beat_last),
    .beat_user           (beat_user),
    .overflow            (overflow)
  );

  // --------------------------------------------------------------------------
  // Source: a counting pattern, so that order and loss show at once
  // --------------------------------------------------------------------------
  int          errors = 0;
  int          fault = 0;
  int          sent = 0;
  int          received = 0;
  int          overflows = 0;
  bit          running = 1'b0;
  bit          stall_reader = 1'b0;
  logic [21:0] expected;
  logic [21:0] sent_value;

  function automatic logic [21:0] pattern(input int index);
    logic [21:0] value;
    value = 22'(index * 32'h9E37);
    return value;
  endfunction

  always @(posedge isp_clk) begin
    if (tvalid && tready) begin
      sent <= sent + 1;
    end
  end

  always @(negedge isp_clk) begin
    tvalid = running && ($urandom_range(0, 7) != 0);
  end

  always @(*) begin
    sent_value = pattern(sent);
    {tuser, tlast} = sent_value[21:20];
    tdata = {6'd0, sent_value[19:10], 6'd0, sent_value[9:0]};
  end

  // reader compares against the pattern
  always @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      expected = pattern(received);
      if (fault && received == 100) expected = ~expected;
      if ({beat_user, beat_last, beat_samples} !== expected) begin
        $display("FAIL beat %0d: 0x%06h, expected 0x%06h", received, {beat_user, beat_last, beat_samples}, expected);
        errors++;
      end
      received <= received + 1;
    end
    if (overflow) begin
      overflows <= overflows + 1;
    end
  end

  always @(negedge clk) begin
    beat_ready = stall_reader ? 1'b0 : ($urandom_range(0, 3) != 0);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic drain_and_check(input string phase);
    running = 1'b0;
    repeat (40) @(posedge clk);
    if (received != sent) begin
      $display("FAIL %s: sent %0d, received %0d", phase, sent, received);
      errors++;
    end
    $display("%s: %0d beats", phase, received);
  endtask

  task automatic restart_count();
    sent     = 0;
    received = 0;
  endtask

  initial begin
    if ($test$plusargs("fault")) fault = 1;
    repeat (5) @(posedge isp_clk);
    rst_n     = 1'b1;
    isp_rst_n = 1'b1;
    repeat (5) @(posedge isp_clk);

    // random traffic with a reader that keeps up on average
    running = 1'b1;
    repeat (4000) @(posedge isp_clk);
    drain_and_check("traffic");

    // core reset in mid-traffic: both pointers clear, FIFO restarts empty
    running = 1'b1;
    repeat (200) @(posedge isp_clk);
    #123;
    rst_n = 1'b0;
    #1;
    if (tready !== 1'b0) begin
      $display("FAIL tready high in core reset");
      errors++;
    end
    running = 1'b0;
    repeat (6) @(posedge clk);
    if (beat_valid !== 1'b0) begin
      $display("FAIL beat valid in core reset");
      errors++;
    end
    rst_n = 1'b1;
    restart_count();
    running = 1'b1;
    repeat (2000) @(posedge isp_clk);
    drain_and_check("after core reset");

    // ISP reset in mid-traffic
    running = 1'b1;
    repeat (300) @(posedge isp_clk);
    #77;
    isp_rst_n = 1'b0;
    #1;
    if (tready !== 1'b0) begin
      $display("FAIL tready high in ISP reset");
      errors++;
    end
    running = 1'b0;
    repeat (6) @(posedge isp_clk);
    isp_rst_n = 1'b1;
    repeat (1) @(posedge clk);
    restart_count();
    running = 1'b1;
    repeat (2000) @(posedge isp_clk);
    drain_and_check("after ISP reset");

    // a stalled reader fills the FIFO and the writer flags the overflow
    if (overflows != 0) begin
      $display("FAIL %0d overflows before the stall", overflows);
      errors++;
    end
    stall_reader = 1'b1;
    running      = 1'b1;
    repeat (40) @(posedge isp_clk);
    running = 1'b0;
    repeat (10) @(posedge clk);
    if (overflows == 0) begin
      $display("FAIL overflow not flagged");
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
    #50_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
