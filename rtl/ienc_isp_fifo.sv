// ============================================================================
// ienc_isp_fifo.sv
// Asynchronous ISP luma FIFO into the core clock
// ============================================================================
module ienc_isp_fifo (
  input  logic        scan_en,

  // ISP side
  input  logic        isp_clk,
  input  logic        isp_rst_n,
  input  logic        isp_side_core_rst_n,
  input  logic        isp_port_rst_n,
  input  logic        core_port_rst_n,
  input  logic [31:0] s_isp_tdata,
  input  logic        s_isp_tvalid,
  output logic        s_isp_tready,
  input  logic        s_isp_tlast,
  input  logic        s_isp_tuser,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_side_isp_rst_n,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [19:0] beat_samples,
  output logic        beat_last,
  output logic        beat_user,
  output logic        overflow
);

  localparam int DEPTH = 16;

  logic write_rst_n;
  logic read_rst_n;

  assign write_rst_n = isp_rst_n & isp_side_core_rst_n;
  assign read_rst_n  = core_rst_n & core_side_isp_rst_n;

  // ==========================================================================
  // Write side, isp_clk
  // ==========================================================================
  logic        ready;
  logic        accepting;
  logic        capture_valid;
  logic [21:0] capture_word;

  always_ff @(posedge isp_clk) begin
    if (!write_rst_n) begin
      ready         <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      ready         <= 1'b1;
      capture_valid <= s_isp_tvalid & accepting;
    end
  end

  // Either reset port closes the port at once, while the synchronized resets
  // clear the write side two edges later. The ports reach this gate and no
  // flop.
  assign accepting    = ready & write_rst_n;
  assign s_isp_tready = accepting & isp_port_rst_n & core_port_rst_n;

  // samples are 10 bits in 16-bit lanes, so only the low bits are kept
  always_ff @(posedge isp_clk) begin
    capture_word <= {s_isp_tuser, s_isp_tlast, s_isp_tdata[25:16], s_isp_tdata[9:0]};
  end

  // --------------------------------------------------------------------------
  // Write pointer and storage
  // --------------------------------------------------------------------------
  logic [4:0]  write_binary;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synced;
  logic        full;
  logic        write_toggle;
  logic        write_entry;
  logic [DEPTH-1:0][21:0] storage;

  assign full              = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge isp_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_toggle <= 1'b0;
    end else if (capture_valid) begin
      if (full) begin
        write_toggle <= ~write_toggle;
      end else begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  assign write_entry = capture_valid & ~full;

  // one clock gate an entry, so the entries need no hold path
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ienc_clock_gate u_gate (
      .clk         (isp_clk),
      .enable      (write_entry & (write_binary[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [21:0] word;

    always_ff @(posedge entry_clk) begin
      word <= capture_word;
    end

    assign storage[entry] = word;
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic       overflow_toggle;

  ienc_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk      (isp_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  ienc_sync #(
    .WIDTH (6)
  ) u_write_gray_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in ({write_toggle, write_gray}),
    .sync_out ({overflow_toggle, write_gray_synced})
  );

  // ==========================================================================
  // Read side, clk
  // ==========================================================================
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic       empty;
  logic       load;
  logic       overflow_seen;

  assign empty            = (read_gray == write_gray_synced);
  assign load             = ~empty & (~beat_valid | beat_ready);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_binary   <= '0;
      read_gray     <= '0;
      beat_valid    <= 1'b0;
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle;
      overflow      <= overflow_toggle ^ overflow_seen;
      if (load) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
      if (load) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // entry held stable by the synchronized write pointer
  always_ff @(posedge clk) begin
    if (load) begin
      {beat_user, beat_last, beat_samples} <= storage[read_binary[3:0]];
    end
  end

endmodule
