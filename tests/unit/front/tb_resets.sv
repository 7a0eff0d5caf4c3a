// ============================================================================
// tb_resets.sv
// Core reset at random phases against the register unit
// ============================================================================
`timescale 1ps/1ps

module tb_resets;
  import ienc_pkg::*;

  localparam int RESETS = 300;

  // --------------------------------------------------------------------------
  // Clocks and reset ports
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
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

  logic core_rst_n;
  logic axil_sync_rst_n;

  ienc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_rst_n)
  );

  ienc_reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .async_rst_n (axil_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (axil_sync_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register unit
  // --------------------------------------------------------------------------
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic        rvalid;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic        bvalid;
  logic        irq;
  logic        take_start = 1'b0;
  logic        take_busy;
  frame_cfg_t  frame_cfg;
  logic [7:0]  core_events = '0;

  ienc_regs dut (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_sync_rst_n),
    .axil_port_rst_n (axil_rst_n),
    .scan_en         (1'b0),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (4'hF),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (1'b1),
    .irq             (irq),
    .take_start      (take_start),
    .take_busy       (take_busy),
    .frame_cfg       (frame_cfg),
    .next_width_mbs  (),
    .next_height_mbs (),
    .core_events     (core_events),
    .frame_bytes     (27'd0)
  );

  int errors = 0;
  int fault = 0;
  int irq_cycles = 0;

  always @(posedge axil_clk) begin
    if (irq === 1'b1 || irq === 1'bx) irq_cycles <= irq_cycles + 1;
  end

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

  // held from the current time, so a read can start in any cycle
  task automatic axil_read_now(input logic [11:0] address, output logic [31:0] data);
    araddr  = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
  endtask

  task automatic take_set();
    @(negedge clk);
    take_start = 1'b1;
    @(negedge clk);
    take_start = 1'b0;
    while (take_busy) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] value;

  initial begin
    if ($test$plusargs("fault")) fault = 1;
    repeat (8) @(posedge axil_clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge axil_clk);
    axil_write(12'h024, 32'h0000_00FF);
    axil_write(12'h018, 32'h1);
    repeat (20) @(posedge axil_clk);
    take_set();

    // Each core reset falls and rises at a random picosecond of the axil_clk
    // period, while a read is offered at a random moment around it.
    for (int count = 0; count < RESETS; count++) begin
      if (fault && count == RESETS / 2) begin
        @(negedge clk);
        core_events[1] = 1'b1;
        @(negedge clk);
        core_events[1] = 1'b0;
      end
      @(posedge axil_clk);
      #($urandom_range(1, 1885));
      rst_n = 1'b0;
      #($urandom_range(4 * 1886, 12 * 1886));
      rst_n = 1'b1;

      // read in the first axil_clk cycle after the core reset ends
      repeat (3) @(posedge clk);
      #1;
      axil_read_now(12'h01C, value);
      if (value[1:0] !== 2'b01) begin
        $display("FAIL reset %0d: STATUS 0x%08h, expected a commit pending and no taken set", count, value);
        errors++;
      end
      axil_read_now(12'h020, value);
      if (value !== 32'h0) begin
        $display("FAIL reset %0d: IRQ_STATUS 0x%08h after a core reset", count, value);
        errors++;
        axil_write(12'h020, 32'h0000_00FF);
      end

      // the take still works after the reset
      take_set();
      axil_read_now(12'h01C, value);
      if (value[1:0] !== 2'b10) begin
        $display("FAIL reset %0d: STATUS 0x%08h after a take", count, value);
        errors++;
      end
    end

    if (irq_cycles != 0) begin
      $display("FAIL irq high in %0d axil_clk cycles", irq_cycles);
      errors++;
    end
    $display("%0d core resets at random phases", RESETS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
