// ============================================================================
// fourstate_tb.sv
// Unknown-value check of the control outputs after reset
// ============================================================================
`timescale 1ns/100fs

module fourstate_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 100;
  localparam int MACROBLOCK_CYCLES = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk and axil_clk change in one assignment, so that their rising edges
  // coincide as at the block's pins.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic isp_clk = 1'b0;

  initial begin
    #1.0;
    forever begin
      {clk, axil_clk} = {1'b1, ~axil_clk};
      #0.4715;
      clk = 1'b0;
      #0.4715;
    end
  end

  initial begin
    #1.3;
    forever begin
      #0.833 isp_clk = ~isp_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        isp_rst_n = 1'b0;

  logic [63:0] s_mb_tdata = '0;
  logic        s_mb_tvalid = 1'b0;
  logic        s_mb_tlast = 1'b0;
  logic        s_mb_tuser = 1'b0;
  wire         s_mb_tready;

  logic [31:0] s_isp_tdata = '0;
  logic        s_isp_tvalid = 1'b0;
  logic        s_isp_tlast = 1'b0;
  logic        s_isp_tuser = 1'b0;
  wire         s_isp_tready;

  wire  [63:0] m_bs_tdata;
  wire         m_bs_tvalid;
  wire         m_bs_tlast;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire  [15:0] scan_out;

  ienc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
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
    .m_bs_tready    (1'b1),
    .m_bs_tlast     (m_bs_tlast),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq)
  );

  // --------------------------------------------------------------------------
  // Control outputs by domain
  // --------------------------------------------------------------------------
  localparam int CONTROLS = 10;

  wire [CONTROLS-1:0] controls = {irq, s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready,
                                  s_axil_awready, s_isp_tready, m_bs_tlast, m_bs_tvalid, s_mb_tready};
  string names [CONTROLS];
  string domains [CONTROLS];
  int    checked [CONTROLS];
  int    unknown [CONTROLS];
  real   first_unknown [CONTROLS];
  string phase = "start";

  initial begin
    names[0] = "s_mb_tready";
    names[1] = "m_bs_tvalid";
    names[2] = "m_bs_tlast";
    names[3] = "s_isp_tready";
    names[4] = "s_axil_awready";
    names[5] = "s_axil_wready";
    names[6] = "s_axil_arready";
    names[7] = "s_axil_bvalid";
    names[8] = "s_axil_rvalid";
    names[9] = "irq";
    for (int i = 0; i < CONTROLS; i++) begin
      domains[i] = i < 3 ? "clk" : i == 3 ? "isp_clk" : "axil_clk";
      checked[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1.0;
    end
  end

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------
  // Each domain is checked from SETTLE_CYCLES of its clock after its first
  // reset release, and from then on, through the later resets too.
  // s_isp_tready waits for both the ISP and the core reset.
  logic core_armed = 1'b0;
  logic axil_armed = 1'b0;
  logic isp_armed = 1'b0;

  initial begin
    wait (rst_n);
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (axil_rst_n);
    repeat (SETTLE_CYCLES) @(posedge axil_clk);
    axil_armed = 1'b1;
  end

  initial begin
    wait (isp_rst_n && rst_n);
    repeat (SETTLE_CYCLES) @(posedge isp_clk);
    isp_armed = 1'b1;
  end

  function automatic void sample(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      checked[i]++;
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        unknown[i]++;
        if (first_unknown[i] < 0.0) begin
          first_unknown[i] = $realtime;
          $display("FOURSTATE UNKNOWN %s %b at %0.3f ns during %s", names[i], controls[i], $realtime, phase);
        end
      end
    end
  endfunction

  // sampled half a period after each rising edge
  always @(negedge clk) begin
    if (core_armed) begin
      sample(0, 2);
    end
  end

  always @(negedge isp_clk) begin
    if (isp_armed) begin
      sample(3, 3);
    end
  end

  always @(negedge axil_clk) begin
    if (axil_armed) begin
      sample(4, 9);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  int axil_writes = 0;
  int axil_reads = 0;
  logic [31:0] read_value;

  // inputs change on falling edges, handshakes are taken at rising edges
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int   cycles;
    logic address_taken;
    logic data_taken;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    cycles = 0;
    while (!(address_taken && data_taken) && cycles < TIMEOUT_CYCLES) begin
      @(posedge axil_clk);
      address_taken |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken |= s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge axil_clk);
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
      cycles++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do begin
      @(posedge axil_clk);
      cycles++;
    end while (s_axil_bvalid !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (cycles < TIMEOUT_CYCLES) begin
      axil_writes++;
    end
  endtask

  task automatic axil_read(input logic [11:0] address);
    int   cycles;
    logic address_taken;
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    address_taken = 1'b0;
    cycles = 0;
    while (!address_taken && cycles < TIMEOUT_CYCLES) begin
      @(posedge axil_clk);
      address_taken = s_axil_arready === 1'b1;
      @(negedge axil_clk);
      s_axil_arvalid = !address_taken;
      cycles++;
    end
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge axil_clk);
      cycles++;
    end while (s_axil_rvalid !== 1'b1 && cycles < TIMEOUT_CYCLES);
    read_value = s_axil_rdata;
    if (cycles < TIMEOUT_CYCLES) begin
      axil_reads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  int mb_beats = 0;
  int isp_beats = 0;

  always @(posedge clk) begin
    if (s_mb_tvalid && s_mb_tready === 1'b1) begin
      mb_beats++;
    end
  end

  always @(posedge isp_clk) begin
    if (s_isp_tvalid && s_isp_tready === 1'b1) begin
      isp_beats++;
    end
  end

  // One macroblock of a ramp, beat by beat. A stalled port gets one budget
  // for the whole macroblock, so that a dead port costs little time.
  task automatic send_macroblock(input logic frame_start);
    int cycles = 0;
    for (int beat = 0; beat < 128 && cycles < MACROBLOCK_CYCLES; beat++) begin
      @(negedge clk);
      s_mb_tdata = {4{6'd0, 10'(beat * 7)}};
      s_mb_tuser = frame_start && beat == 0;
      s_mb_tlast = beat == 127;
      s_mb_tvalid = 1'b1;
      do begin
        @(posedge clk);
        cycles++;
      end while (s_mb_tready !== 1'b1 && cycles < MACROBLOCK_CYCLES);
    end
    @(negedge clk);
    s_mb_tvalid = 1'b0;
  endtask

  // ISP lines of a small picture, never stalled
  task automatic send_isp_lines(input int lines, input int beats_per_line);
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < beats_per_line; beat++) begin
        @(negedge isp_clk);
        s_isp_tdata = {6'd0, 10'(line + beat), 6'd0, 10'(line * 3)};
        s_isp_tuser = line == 0 && beat == 0;
        s_isp_tlast = beat == beats_per_line - 1;
        s_isp_tvalid = 1'b1;
      end
      @(negedge isp_clk);
      s_isp_tvalid = 1'b0;
      repeat (4) @(negedge isp_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] id_value;

  task automatic traffic;
    fork
      begin
        axil_read(12'h000);
        axil_read(12'h01C);
      end
      send_macroblock(1'b1);
      send_isp_lines(2, 16);
    join
  endtask

  initial begin
    id_value = 'x;

    // every reset at once, released in turn
    repeat (12) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (3) @(posedge axil_clk);
    @(negedge axil_clk) axil_rst_n = 1'b1;
    repeat (3) @(posedge isp_clk);
    @(negedge isp_clk) isp_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    phase = "traffic";

    // set-up for a 4x2 picture
    axil_write(12'h008, 32'h0000_0204);
    axil_write(12'h00C, 32'd400);
    axil_write(12'h024, 32'h0000_00ff);
    axil_write(12'h018, 32'h0000_0001);
    axil_read(12'h000);
    id_value = read_value;
    traffic();

    // each reset alone in mid-traffic
    phase = "core reset";
    fork
      traffic();
      begin
        repeat (40) @(posedge clk);
        @(negedge clk) rst_n = 1'b0;
        repeat (6) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
    join

    phase = "register reset";
    fork
      traffic();
      begin
        repeat (30) @(posedge axil_clk);
        @(negedge axil_clk) axil_rst_n = 1'b0;
        repeat (6) @(posedge axil_clk);
        @(negedge axil_clk) axil_rst_n = 1'b1;
      end
    join

    phase = "ISP reset";
    fork
      traffic();
      begin
        repeat (30) @(posedge isp_clk);
        @(negedge isp_clk) isp_rst_n = 1'b0;
        repeat (6) @(posedge isp_clk);
        @(negedge isp_clk) isp_rst_n = 1'b1;
      end
    join

    phase = "drain";
    repeat (100) @(posedge clk);

    // summary
    for (int i = 0; i < CONTROLS; i++) begin
      $display("FOURSTATE SIGNAL %s %s %0d %0d", names[i], domains[i], checked[i], unknown[i]);
    end
    $display("FOURSTATE TRAFFIC id=%h reads=%0d writes=%0d mb_beats=%0d isp_beats=%0d",
             id_value, axil_reads, axil_writes, mb_beats, isp_beats);
    $display("FOURSTATE DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
