// ============================================================================
// tb_regs.sv
// Register unit testbench
// ============================================================================
`timescale 1ps/1ps

module tb_regs;
  import ienc_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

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

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;
  logic        take_start = 1'b0;
  logic        take_busy;
  frame_cfg_t  frame_cfg;
  logic [7:0]  next_width_mbs;
  logic [7:0]  next_height_mbs;
  logic [7:0]  core_events = '0;
  logic [26:0] frame_bytes = '0;

  ienc_regs dut (
    .scan_en        (1'b0),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .axil_port_rst_n (axil_rst_n),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .take_start     (take_start),
    .take_busy      (take_busy),
    .frame_cfg      (frame_cfg),
    .next_width_mbs  (next_width_mbs),
    .next_height_mbs (next_height_mbs),
    .core_events    (core_events),
    .frame_bytes    (frame_bytes)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int fault  = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    aw_done = 0;
    w_done  = 0;
    @(negedge axil_clk);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wvalid  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      #1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    do @(posedge axil_clk); while (!bvalid);
    check("write response", {30'd0, bresp}, 32'd0);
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
    check("read response", {30'd0, rresp}, 32'd0);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axil_read(address, value);
    check(what, value, expected);
  endtask

  task automatic commit_expect(input string what, input bit accepted);
    logic [31:0] value;
    axil_write(12'h020, 32'h0000_00FF);
    axil_write(12'h018, 32'd1);
    repeat (16) @(posedge axil_clk);
    axil_read(12'h020, value);
    check(what, value, accepted ? 32'h0 : 32'h4);
  endtask

  task automatic take_set();
    @(negedge clk);
    take_start = 1'b1;
    @(negedge clk);
    take_start = 1'b0;
    while (take_busy) @(negedge clk);
  endtask

  task automatic core_event(input int index);
    @(negedge clk);
    core_events[index] = 1'b1;
    @(negedge clk);
    core_events[index] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Same-cycle monitor
  // --------------------------------------------------------------------------
  int axil_cycle = 0;
  int status_write_cycle = -1;
  int input_error_cycle = -1;

  always @(posedge axil_clk) begin
    axil_cycle <= axil_cycle + 1;
    if (dut.irq_status_write) status_write_cycle <= axil_cycle;
    if (dut.event_seen[1]) input_error_cycle <= axil_cycle;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] value;
  int          same_cycle_seen = 0;

  initial begin
    if ($test$plusargs("fault")) fault = 1;

    repeat (6) @(posedge clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge axil_clk);

    // reset values
    expect_read("ID", 12'h000, fault ? 32'h4945_4E44 : 32'h4945_4E43);
    expect_read("CONTROL", 12'h004, 32'h0000_0001);
    expect_read("PICTURE", 12'h008, 32'h0000_87F0);
    expect_read("FRAME_WORDS", 12'h00C, 32'd104167);
    expect_read("SLICE_ROWS", 12'h010, 32'd1);
    expect_read("QP", 12'h014, 32'h0033_001E);
    expect_read("COMMIT", 12'h018, 32'd0);
    expect_read("STATUS after reset", 12'h01C, 32'h0000_0001);
    expect_read("IRQ_STATUS", 12'h020, 32'd0);
    expect_read("IRQ_ENABLE", 12'h024, 32'd0);
    expect_read("FRAME_COUNT", 12'h028, 32'd0);
    expect_read("FRAME_BYTES", 12'h02C, 32'd0);
    expect_read("unmapped", 12'h030, 32'd0);
    expect_read("unmapped top", 12'hFFC, 32'd0);

    // write and read back every writable field
    axil_write(12'h004, 32'hFFFF_FFFE);
    expect_read("CONTROL write", 12'h004, 32'h0000_0002);
    axil_write(12'h008, 32'hFFFF_0408);
    expect_read("PICTURE write", 12'h008, 32'h0000_0408);
    axil_write(12'h00C, 32'hFF12_3456);
    expect_read("FRAME_WORDS write", 12'h00C, 32'h0012_3456);
    axil_write(12'h010, 32'hFFFF_FF02);
    expect_read("SLICE_ROWS write", 12'h010, 32'h0000_0002);
    axil_write(12'h014, 32'hFFFF_FFFF);
    expect_read("QP write", 12'h014, 32'h003F_3F3F);
    axil_write(12'h014, 32'h0028_0A20);
    axil_write(12'h024, 32'hFFFF_FFFF);
    expect_read("IRQ_ENABLE write", 12'h024, 32'h0000_00FF);
    axil_write(12'h000, 32'h0);
    expect_read("ID is read-only", 12'h000, 32'h4945_4E43);
    axil_write(12'h030, 32'hFFFF_FFFF);
    expect_read("unmapped write ignored", 12'h030, 32'd0);

    // first take after reset gets the reset set
    take_set();
    check("reset set width", {24'd0, frame_cfg.width_mbs}, 32'd240);
    check("reset set words", {8'd0, frame_cfg.frame_words}, 32'd104167);
    check("first idr_id", {31'd0, frame_cfg.idr_id}, 32'd0);
    expect_read("STATUS after take", 12'h01C, 32'h0000_0002);

    // commit of 8x4 macroblocks, 2 slice rows: minimum is
    // ceil((256 + 72 x 32 + 116 x 2) / 64) = 44 words
    axil_write(12'h00C, 32'd43);
    axil_write(12'h018, 32'd1);
    repeat (16) @(posedge axil_clk);
    expect_read("STATUS after refused commit", 12'h01C, 32'h0000_0002);
    expect_read("SIZE_ERROR raised", 12'h020, 32'h0000_0004);
    axil_write(12'h020, 32'h0000_0004);
    expect_read("SIZE_ERROR cleared", 12'h020, 32'h0000_0000);
    axil_write(12'h00C, 32'd44);
    axil_write(12'h018, 32'd1);
    repeat (16) @(posedge axil_clk);
    expect_read("STATUS after commit", 12'h01C, 32'h0000_0003);
    expect_read("no SIZE_ERROR", 12'h020, 32'h0000_0000);
    take_set();
    check("taken width", {24'd0, frame_cfg.width_mbs}, 32'd8);
    check("taken height", {24'd0, frame_cfg.height_mbs}, 32'd4);
    check("taken words", {8'd0, frame_cfg.frame_words}, 32'd44);
    check("taken slice rows", {24'd0, frame_cfg.slice_rows}, 32'd2);
    check("taken qp", {26'd0, frame_cfg.frame_qp}, 32'd32);
    check("taken qp_min", {26'd0, frame_cfg.qp_min}, 32'd10);
    check("taken qp_max", {26'd0, frame_cfg.qp_max}, 32'd40);
    check("taken control", {30'd0, frame_cfg.rc_enable, frame_cfg.deblock}, 32'd1);
    check("second idr_id", {31'd0, frame_cfg.idr_id}, 32'd1);
    expect_read("STATUS after second take", 12'h01C, 32'h0000_0002);

    // a write after the commit waits for the next commit
    axil_write(12'h00C, 32'd500);
    take_set();
    check("uncommitted write not taken", {8'd0, frame_cfg.frame_words}, 32'd44);

    // frame events, counter and bytes
    check("irq low", {31'd0, irq}, 32'd0);
    frame_bytes = 27'd12345;
    core_event(0);
    repeat (4) @(posedge axil_clk);
    expect_read("FRAME_DONE", 12'h020, 32'h0000_0001);
    expect_read("FRAME_COUNT", 12'h028, 32'd1);
    expect_read("FRAME_BYTES", 12'h02C, 32'd12345);
    check("irq with enable", {31'd0, irq}, 32'd1);
    axil_write(12'h024, 32'h0000_00FE);
    repeat (2) @(posedge axil_clk);
    check("irq masked", {31'd0, irq}, 32'd0);
    axil_write(12'h020, 32'h0000_00FF);
    expect_read("W1C", 12'h020, 32'd0);

    // every event bit from the core
    for (int index = 0; index < 8; index++) begin
      if (index != 2) begin
        core_event(index);
        repeat (3) @(posedge axil_clk);
        expect_read("event bit", 12'h020, 32'd1 << index);
        axil_write(12'h020, 32'd1 << index);
      end
    end

    // W1C against an event on the same bit, swept across the write
    for (int delay = 0; delay < 16; delay++) begin
      core_event(1);
      repeat (3) @(posedge axil_clk);
      fork
        axil_write(12'h020, 32'h0000_0002);
        begin
          repeat (delay) @(negedge clk);
          core_event(1);
        end
      join
      repeat (4) @(posedge axil_clk);
      axil_read(12'h020, value);
      if (input_error_cycle >= status_write_cycle) begin
        check("event at or after W1C keeps the bit", value, 32'h0000_0002);
      end else begin
        check("event before W1C is cleared", value, 32'h0000_0000);
      end
      if (input_error_cycle == status_write_cycle) same_cycle_seen++;
      axil_write(12'h020, 32'h0000_00FF);
    end
    if (same_cycle_seen == 0) begin
      $display("FAIL W1C sweep never met the event in one cycle");
      errors++;
    end

    // read and write of one register in one cycle
    axil_write(12'h010, 32'd5);
    @(negedge axil_clk);
    araddr  = 12'h010;
    arvalid = 1'b1;
    awaddr  = 12'h010;
    awvalid = 1'b1;
    wdata   = 32'd9;
    wvalid  = 1'b1;
    @(posedge axil_clk);
    #1;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    check("same-cycle fire", {31'd0, dut.write_fire}, 32'd1);
    check("same-cycle read", {31'd0, dut.ar_held}, 32'd1);
    do @(posedge axil_clk); while (!rvalid);
    check("same-cycle read returns old value", rdata, 32'd5);
    expect_read("same-cycle write landed", 12'h010, 32'd9);

    // commit against a take, swept
    axil_write(12'h00C, 32'd44);
    for (int delay = 0; delay < 24; delay++) begin
      axil_write(12'h014, {10'd0, 6'd51, 2'd0, 6'd0, 2'd0, 6'(delay)});
      fork
        axil_write(12'h018, 32'd1);
        begin
          repeat (delay) @(negedge clk);
          take_set();
        end
      join
      repeat (16) @(posedge axil_clk);
      axil_read(12'h01C, value);
      if (frame_cfg.frame_qp == 6'(delay)) begin
        check("taken commit clears pending", value, 32'h0000_0002);
      end else begin
        check("late commit stays pending", value, 32'h0000_0003);
        take_set();
        check("pending commit taken next", {26'd0, frame_cfg.frame_qp}, 32'(delay));
      end
    end

    // core reset alone: settings stay, commit pending, no false event
    axil_write(12'h014, 32'h0033_0A1C);
    axil_write(12'h018, 32'd1);
    repeat (16) @(posedge axil_clk);
    take_set();
    axil_write(12'h020, 32'h0000_00FF);
    @(negedge clk);
    core_events = 8'hFB;
    core_rst_n  = 1'b0;
    repeat (8) @(negedge clk);
    core_rst_n = 1'b1;
    core_events = 8'h00;
    axil_read(12'h01C, value);
    check("STATUS after core reset", value, 32'h0000_0001);
    expect_read("no event through a core reset", 12'h020, 32'h0);
    expect_read("QP kept through core reset", 12'h014, 32'h0033_0A1C);
    take_set();
    check("set taken after core reset", {26'd0, frame_cfg.frame_qp}, 32'd28);
    check("idr_id restarts at 0", {31'd0, frame_cfg.idr_id}, 32'd0);

    // axil_clk reset alone: readies low in reset, defaults back, core set kept
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    #1;
    check("awready low in reset", {31'd0, awready}, 32'd0);
    check("wready low in reset", {31'd0, wready}, 32'd0);
    check("arready low in reset", {31'd0, arready}, 32'd0);
    repeat (3) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    // access in the first cycle after the reset ends
    axil_read(12'h014, value);
    check("QP default after axil reset", value, 32'h0033_001E);
    expect_read("STATUS after axil reset", 12'h01C, 32'h0000_0003);
    check("core set kept through axil reset", {26'd0, frame_cfg.frame_qp}, 32'd28);
    take_set();
    check("default set taken after axil reset", {26'd0, frame_cfg.frame_qp}, 32'd30);

    // commit ranges: 4x3 with one slice row needs exactly 23 words
    axil_write(12'h008, 32'h0000_0304);
    axil_write(12'h010, 32'd1);
    axil_write(12'h00C, 32'd23);
    commit_expect("4x3 at its minimum", 1'b1);
    axil_write(12'h00C, 32'd22);
    commit_expect("4x3 below its minimum", 1'b0);
    axil_write(12'h00C, 32'd104167);
    axil_write(12'h008, 32'h0000_0403);
    commit_expect("width 3", 1'b0);
    axil_write(12'h008, 32'h0000_88F0);
    commit_expect("height 136", 1'b0);
    axil_write(12'h008, 32'h0000_87F0);
    axil_write(12'h010, 32'd39);
    commit_expect("slices of 9,360 macroblocks", 1'b0);
    axil_write(12'h010, 32'd38);
    commit_expect("slices of 9,120 macroblocks", 1'b1);
    axil_write(12'h014, 32'h0014_1E1E);
    commit_expect("QP_MIN above QP_MAX", 1'b0);
    axil_write(12'h014, 32'h0033_0034);
    commit_expect("FRAME_QP 52", 1'b0);
    axil_write(12'h014, 32'h0033_001E);
    commit_expect("QP in range", 1'b1);

    if (errors == 0) begin
      $display("axil cycles %0d, same-cycle W1C cases %0d", axil_cycle, same_cycle_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
