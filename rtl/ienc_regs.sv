// ============================================================================
// ienc_regs.sv
// AXI4-Lite register unit, staging set and interrupt
// ============================================================================
module ienc_regs
  import ienc_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        axil_port_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // core side, clk domain
  input  logic        take_start,
  output logic        take_busy,
  output frame_cfg_t  frame_cfg,
  output logic [7:0]  next_width_mbs,
  output logic [7:0]  next_height_mbs,
  input  logic [7:0]  core_events,
  input  logic [26:0] frame_bytes
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [3:0] ADDR_ID          = 4'h0;
  localparam logic [3:0] ADDR_CONTROL     = 4'h1;
  localparam logic [3:0] ADDR_PICTURE     = 4'h2;
  localparam logic [3:0] ADDR_FRAME_WORDS = 4'h3;
  localparam logic [3:0] ADDR_SLICE_ROWS  = 4'h4;
  localparam logic [3:0] ADDR_QP          = 4'h5;
  localparam logic [3:0] ADDR_COMMIT      = 4'h6;
  localparam logic [3:0] ADDR_STATUS      = 4'h7;
  localparam logic [3:0] ADDR_IRQ_STATUS  = 4'h8;
  localparam logic [3:0] ADDR_IRQ_ENABLE  = 4'h9;
  localparam logic [3:0] ADDR_FRAME_COUNT = 4'hA;
  localparam logic [3:0] ADDR_FRAME_BYTES = 4'hB;
  localparam logic [3:0] ADDR_NONE        = 4'hF;

  // register number of a byte address, ADDR_NONE where no register is
  function automatic logic [3:0] register_index(input logic [11:0] address);
    if ((address[11:6] == 6'd0) && (address[5:2] <= ADDR_FRAME_BYTES)) begin
      return address[5:2];
    end
    return ADDR_NONE;
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h4945_4E43;

  localparam int EVENT_FRAME_DONE  = 0;
  localparam int EVENT_SIZE_ERROR  = 2;

  localparam frame_cfg_t RESET_SET = '{
    width_mbs:   8'd240,
    height_mbs:  8'd135,
    frame_words: 24'd104167,
    slice_rows:  8'd1,
    frame_qp:    6'd30,
    qp_min:      6'd0,
    qp_max:      6'd51,
    rc_enable:   1'b1,
    deblock:     1'b0,
    idr_id:      1'b0
  };

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        aw_held;
  logic        w_held;
  logic [3:0]  write_index;
  logic [23:0] write_data;
  logic        write_fire;
  logic        check_busy;
  logic        check_start;

  // The unit takes no new write while a commit is being checked, so the
  // settings it copies are still those of the commit write.
  assign write_fire = aw_held & w_held & ~bvalid & ~check_busy;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      if (s_axil_awvalid & awready) begin
        aw_held <= 1'b1;
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end

      if (s_axil_wvalid & wready) begin
        w_held <= 1'b1;
      end else if (write_fire) begin
        w_held <= 1'b0;
      end

      if (write_fire) begin
        bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end

      awready <= ~(aw_held | (s_axil_awvalid & awready)) | write_fire;
      wready  <= ~(w_held | (s_axil_wvalid & wready)) | write_fire;

      if (check_start | check_busy) begin
        awready <= 1'b0;
        wready  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates of the wide registers
  // --------------------------------------------------------------------------
  localparam int GATE_CONTROL     = 0;
  localparam int GATE_PICTURE     = 1;
  localparam int GATE_FRAME_WORDS = 2;
  localparam int GATE_SLICE_ROWS  = 3;
  localparam int GATE_QP          = 4;
  localparam int GATE_STAGING     = 5;
  localparam int GATE_TAKEN       = 6;
  localparam int GATE_WRITE_DATA  = 7;
  localparam int GATE_READ_DATA   = 8;
  localparam int GATE_FRAME       = 9;

  logic [9:0] gate_enable;
  logic [9:0] gated_clk;

  for (genvar index = 0; index < 10; index++) begin : g_gate
    ienc_clock_gate u_gate (
      .clk         (axil_clk),
      .enable      (gate_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[index])
    );
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid & awready) begin
      write_index <= register_index(s_axil_awaddr);
    end
  end

  always_ff @(posedge gated_clk[GATE_WRITE_DATA]) begin
    write_data <= s_axil_wdata[23:0];
  end

  // The reset port closes the handshake at once, while the synchronized reset
  // clears the unit two edges later. The port reaches these gates and no flop.
  logic port_open;

  assign port_open      = axil_rst_n & axil_port_rst_n;
  assign s_axil_awready = awready & port_open;
  assign s_axil_wready  = wready & port_open;
  assign s_axil_arready = arready & port_open;
  assign s_axil_bvalid  = bvalid & port_open;
  assign s_axil_bresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Settings registers
  // --------------------------------------------------------------------------
  frame_cfg_t settings;
  frame_cfg_t staging;
  logic       commit_write;
  logic       irq_status_write;

  assign gate_enable[GATE_CONTROL]     = ~axil_rst_n | (write_fire & (write_index == ADDR_CONTROL));
  assign gate_enable[GATE_PICTURE]     = ~axil_rst_n | (write_fire & (write_index == ADDR_PICTURE));
  assign gate_enable[GATE_FRAME_WORDS] = ~axil_rst_n | (write_fire & (write_index == ADDR_FRAME_WORDS));
  assign gate_enable[GATE_SLICE_ROWS]  = ~axil_rst_n | (write_fire & (write_index == ADDR_SLICE_ROWS));
  assign gate_enable[GATE_QP]          = ~axil_rst_n | (write_fire & (write_index == ADDR_QP));
  assign gate_enable[GATE_WRITE_DATA]  = s_axil_wvalid & wready;

  logic [1:0]  control;
  logic [15:0] picture;
  logic [23:0] frame_words;
  logic [7:0]  slice_rows;
  logic [17:0] qp_fields;

  always_ff @(posedge gated_clk[GATE_CONTROL]) begin
    control <= axil_rst_n ? write_data[1:0] : {RESET_SET.deblock, RESET_SET.rc_enable};
  end

  always_ff @(posedge gated_clk[GATE_PICTURE]) begin
    picture <= axil_rst_n ? write_data[15:0] : {RESET_SET.height_mbs, RESET_SET.width_mbs};
  end

  always_ff @(posedge gated_clk[GATE_FRAME_WORDS]) begin
    frame_words <= axil_rst_n ? write_data[23:0] : RESET_SET.frame_words;
  end

  always_ff @(posedge gated_clk[GATE_SLICE_ROWS]) begin
    slice_rows <= axil_rst_n ? write_data[7:0] : RESET_SET.slice_rows;
  end

  always_ff @(posedge gated_clk[GATE_QP]) begin
    qp_fields <= axil_rst_n ? {write_data[21:16], write_data[13:8], write_data[5:0]}
                            : {RESET_SET.qp_max, RESET_SET.qp_min, RESET_SET.frame_qp};
  end

  always_comb begin
    settings             = '0;
    settings.rc_enable   = control[0];
    settings.deblock     = control[1];
    settings.width_mbs   = picture[7:0];
    settings.height_mbs  = picture[15:8];
    settings.frame_words = frame_words;
    settings.slice_rows  = slice_rows;
    settings.frame_qp    = qp_fields[5:0];
    settings.qp_min      = qp_fields[11:6];
    settings.qp_max      = qp_fields[17:12];
  end

  assign commit_write     = write_fire & (write_index == ADDR_COMMIT) & write_data[0];
  assign irq_status_write = write_fire & (write_index == ADDR_IRQ_STATUS);

  // ==========================================================================
  // Commit check against the minimum frame size
  // ==========================================================================
  logic check_done;
  logic check_pass;

  assign check_start = commit_write;

  ienc_front_size_check u_size_check (
    .clk         (axil_clk),
    .rst_n       (axil_rst_n),
    .start       (check_start),
    .width_mbs   (settings.width_mbs),
    .height_mbs  (settings.height_mbs),
    .slice_rows  (settings.slice_rows),
    .frame_words (settings.frame_words),
    .frame_qp    (settings.frame_qp),
    .qp_min      (settings.qp_min),
    .qp_max      (settings.qp_max),
    .busy        (check_busy),
    .done        (check_done),
    .pass        (check_pass)
  );

  // ==========================================================================
  // Staging set and the core's take
  // ==========================================================================
  logic commit_pending;
  logic config_valid;
  logic take_request;
  logic take_ack;
  logic take_grant;

  assign take_grant = take_request & ~take_ack;

  // Either reset marks a commit pending, so the next frame start takes the
  // staging set.
  assign gate_enable[GATE_STAGING] = ~axil_rst_n | (check_done & check_pass);
  assign gate_enable[GATE_TAKEN]   = take_grant & commit_pending;

  always_ff @(posedge gated_clk[GATE_STAGING]) begin
    staging <= axil_rst_n ? settings : RESET_SET;
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      commit_pending <= 1'b1;
    end else begin
      if (!core_rst_n) begin
        commit_pending <= 1'b1;
      end else if (check_done & check_pass) begin
        commit_pending <= 1'b1;
      end else if (take_grant) begin
        commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n || !core_rst_n) begin
      take_ack <= 1'b0;
    end else if (take_grant) begin
      take_ack <= 1'b1;
    end else if (!take_request) begin
      take_ack <= 1'b0;
    end
  end

  // CONFIG_VALID follows the core's copy, which an axil_clk reset leaves alone
  always_ff @(posedge axil_clk) begin
    if (!core_rst_n) begin
      config_valid <= 1'b0;
    end else if (axil_rst_n & take_grant & commit_pending) begin
      config_valid <= 1'b1;
    end
  end

  // The frame set is data held across an axil_clk reset, so a frame in flight
  // keeps its settings.
  frame_cfg_t taken_set;

  always_ff @(posedge gated_clk[GATE_TAKEN]) begin
    taken_set <= staging;
  end

  // --------------------------------------------------------------------------
  // Core end of the take
  // --------------------------------------------------------------------------
  logic idr_id;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      take_request <= 1'b0;
      idr_id       <= 1'b1;
    end else begin
      if (take_start) begin
        take_request <= 1'b1;
        idr_id       <= ~idr_id;
      end else if (take_ack) begin
        take_request <= 1'b0;
      end
    end
  end

  assign take_busy = take_request;

  // frames start thousands of cycles apart, long after the last handshake
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(take_start & take_ack));
    end
  end

  always_comb begin
    frame_cfg        = taken_set;
    frame_cfg.idr_id = idr_id;
  end

  // pre-analysis sizes the next ISP frame by the staging set
  assign next_width_mbs  = staging.width_mbs;
  assign next_height_mbs = staging.height_mbs;

  // ==========================================================================
  // Events from the core
  // ==========================================================================
  logic [7:0]  event_first;
  logic [7:0]  event_held;
  logic [7:0]  event_seen;
  logic [26:0] frame_bytes_held;

  // Each core event is held for two clk cycles, so exactly one axil_clk edge
  // samples it.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !axil_rst_n) begin
      event_first <= '0;
      event_held  <= '0;
    end else begin
      event_first <= core_events;
      event_held  <= core_events | event_first;
    end
  end

  always_ff @(posedge clk) begin
    if (core_events[EVENT_FRAME_DONE]) begin
      frame_bytes_held <= frame_bytes;
    end
  end

  always_comb begin
    event_seen                   = event_held & {8{core_rst_n}};
    event_seen[EVENT_SIZE_ERROR] = check_done & ~check_pass;
  end

  // --------------------------------------------------------------------------
  // Interrupt status, enable and frame counters
  // --------------------------------------------------------------------------
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [31:0] frame_count;
  logic [26:0] last_frame_bytes;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      irq         <= 1'b0;
    end else begin
      if (irq_status_write) begin
        irq_status <= (irq_status & ~write_data[7:0]) | event_seen;
      end else begin
        irq_status <= irq_status | event_seen;
      end

      if (write_fire & (write_index == ADDR_IRQ_ENABLE)) begin
        irq_enable <= write_data[7:0];
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  assign gate_enable[GATE_FRAME] = ~axil_rst_n | event_seen[EVENT_FRAME_DONE];

  always_ff @(posedge gated_clk[GATE_FRAME]) begin
    if (!axil_rst_n) begin
      frame_count      <= '0;
      last_frame_bytes <= '0;
    end else begin
      frame_count      <= frame_count + 32'd1;
      last_frame_bytes <= frame_bytes_held;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        ar_held;
  logic        rvalid;
  logic [3:0]  read_index;
  logic [31:0] read_value;

  always_comb begin
    case (read_index)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {30'd0, settings.deblock, settings.rc_enable};
      ADDR_PICTURE:     read_value = {16'd0, settings.height_mbs, settings.width_mbs};
      ADDR_FRAME_WORDS: read_value = {8'd0, settings.frame_words};
      ADDR_SLICE_ROWS:  read_value = {24'd0, settings.slice_rows};
      ADDR_QP:          read_value = {10'd0, settings.qp_max, 2'd0, settings.qp_min, 2'd0, settings.frame_qp};
      ADDR_STATUS:      read_value = {30'd0, config_valid, commit_pending};
      ADDR_IRQ_STATUS:  read_value = {24'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {24'd0, irq_enable};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_FRAME_BYTES: read_value = {5'd0, last_frame_bytes};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ar_held <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
    end else begin
      if (s_axil_arvalid & arready) begin
        ar_held <= 1'b1;
        arready <= 1'b0;
      end else if (ar_held & ~rvalid) begin
        ar_held <= 1'b0;
        rvalid  <= 1'b1;
      end else if (rvalid & s_axil_rready) begin
        rvalid  <= 1'b0;
        arready <= 1'b1;
      end else if (~ar_held & ~rvalid) begin
        arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid & arready) begin
      read_index <= register_index(s_axil_araddr);
    end
  end

  assign gate_enable[GATE_READ_DATA] = ar_held & ~rvalid;

  always_ff @(posedge gated_clk[GATE_READ_DATA]) begin
    s_axil_rdata <= read_value;
  end

  assign s_axil_rvalid = rvalid & port_open;
  assign s_axil_rresp  = 2'b00;

endmodule
