// ============================================================================
// ienc.sv
// H.264 High 4:2:2 Intra encoder, top level
// ============================================================================
module ienc
  import ienc_pkg::*;
(
  // core clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // macroblock input stream
  input  logic [63:0] s_mb_tdata,
  input  logic        s_mb_tvalid,
  output logic        s_mb_tready,
  input  logic        s_mb_tlast,
  input  logic        s_mb_tuser,

  // ISP luma stream
  input  logic        isp_clk,
  input  logic        isp_rst_n,
  input  logic [31:0] s_isp_tdata,
  input  logic        s_isp_tvalid,
  output logic        s_isp_tready,
  input  logic        s_isp_tlast,
  input  logic        s_isp_tuser,

  // bitstream output
  output logic [63:0] m_bs_tdata,
  output logic        m_bs_tvalid,
  input  logic        m_bs_tready,
  output logic        m_bs_tlast,

  // register interface
  input  logic        axil_clk,
  input  logic        axil_rst_n,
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
  output logic        irq
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic front_rst_n;
  logic decision_rst_n;
  logic banks_rst_n;
  logic cavlc_rst_n;
  logic packer_rst_n;
  logic output_rst_n;
  logic axil_sync_rst_n;
  logic isp_sync_rst_n;
  logic isp_side_core_rst_n;
  logic core_side_isp_rst_n;

  // one third-stage copy for each core unit and one for the output mask
  ienc_reset_sync #(
    .COPIES (6)
  ) u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  ({output_rst_n, packer_rst_n, cavlc_rst_n,
                   banks_rst_n, decision_rst_n, front_rst_n})
  );

  ienc_reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .async_rst_n (axil_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (axil_sync_rst_n)
  );

  ienc_reset_sync u_isp_reset_sync (
    .clk         (isp_clk),
    .async_rst_n (isp_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (isp_sync_rst_n)
  );

  // far ends of the ISP crossing
  ienc_reset_sync u_core_to_isp_reset_sync (
    .clk         (isp_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (isp_side_core_rst_n)
  );

  ienc_reset_sync u_isp_to_core_reset_sync (
    .clk         (clk),
    .async_rst_n (isp_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_side_isp_rst_n)
  );

  // --------------------------------------------------------------------------
  // Scan ports, stitched after synthesis
  // --------------------------------------------------------------------------
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Front end: registers, ISP path, rate control and macroblock input
  // --------------------------------------------------------------------------

  // macroblock commands to stage 1
  logic        cmd_valid;
  logic        cmd_ready;
  mb_cmd_t     cmd;
  frame_cfg_t  cmd_cfg;
  logic        slice_cut;

  // stage 1 results
  logic        s1_done;
  logic [12:0] s1_done_bits;
  logic        s1_slice_room;
  logic        s1_free_soon;

  // input banks, stage 1 side
  logic        in_rd_valid;
  logic        in_rd_frame_first;
  logic        in_rd_en;
  logic [6:0]  in_rd_addr;
  logic [63:0] in_rd_data;
  logic        in_rd_release;
  logic        in_rd_keep;

  // kept input bank, stage 2 side
  logic        kept_rd_en;
  logic [6:0]  kept_rd_addr;
  logic [63:0] kept_rd_data;
  logic        kept_release;

  // packer progress
  logic        pk_mb_done;
  logic [29:0] pk_frame_bits;
  logic        pk_frame_done;
  logic        pk_overflow;
  logic        s1_pcm_event;

  ienc_front u_front (
    .clk                 (clk),
    .core_rst_n          (front_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .isp_clk             (isp_clk),
    .isp_rst_n           (isp_sync_rst_n),
    .isp_side_core_rst_n (isp_side_core_rst_n),
    .core_side_isp_rst_n (core_side_isp_rst_n),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_sync_rst_n),
    .core_port_rst_n     (rst_n),
    .isp_port_rst_n      (isp_rst_n),
    .axil_port_rst_n     (axil_rst_n),
    .s_mb_tdata          (s_mb_tdata),
    .s_mb_tvalid         (s_mb_tvalid),
    .s_mb_tready         (s_mb_tready),
    .s_mb_tlast          (s_mb_tlast),
    .s_mb_tuser          (s_mb_tuser),
    .s_isp_tdata         (s_isp_tdata),
    .s_isp_tvalid        (s_isp_tvalid),
    .s_isp_tready        (s_isp_tready),
    .s_isp_tlast         (s_isp_tlast),
    .s_isp_tuser         (s_isp_tuser),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd                 (cmd),
    .cmd_cfg             (cmd_cfg),
    .slice_cut           (slice_cut),
    .s1_done             (s1_done),
    .s1_done_bits        (s1_done_bits),
    .s1_slice_room       (s1_slice_room),
    .s1_free_soon        (s1_free_soon),
    .s1_pcm_event        (s1_pcm_event),
    .in_rd_valid         (in_rd_valid),
    .in_rd_frame_first   (in_rd_frame_first),
    .in_rd_en            (in_rd_en),
    .in_rd_addr          (in_rd_addr),
    .in_rd_data          (in_rd_data),
    .in_rd_release       (in_rd_release),
    .in_rd_keep          (in_rd_keep),
    .kept_rd_en          (kept_rd_en),
    .kept_rd_addr        (kept_rd_addr),
    .kept_rd_data        (kept_rd_data),
    .kept_release        (kept_release),
    .pk_mb_done          (pk_mb_done),
    .pk_frame_bits       (pk_frame_bits),
    .pk_frame_done       (pk_frame_done),
    .pk_overflow         (pk_overflow)
  );

  // --------------------------------------------------------------------------
  // Stage 1: mode decision, transform, reconstruction and size count
  // --------------------------------------------------------------------------
  logic        co_wr_ready;
  logic        co_wr_en;
  logic [6:0]  co_wr_addr;
  logic [63:0] co_wr_data;
  logic        co_wr_done;
  mb_rec_t     co_wr_rec;

  ienc_mode_decision u_mode_decision (
    .clk               (clk),
    .rst_n             (decision_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd               (cmd),
    .cmd_cfg           (cmd_cfg),
    .done              (s1_done),
    .done_bits         (s1_done_bits),
    .slice_room        (s1_slice_room),
    .free_soon         (s1_free_soon),
    .pcm_event         (s1_pcm_event),
    .in_rd_valid       (in_rd_valid),
    .in_rd_frame_first (in_rd_frame_first),
    .in_rd_en          (in_rd_en),
    .in_rd_addr        (in_rd_addr),
    .in_rd_data        (in_rd_data),
    .in_rd_release     (in_rd_release),
    .in_rd_keep        (in_rd_keep),
    .co_wr_ready       (co_wr_ready),
    .co_wr_en          (co_wr_en),
    .co_wr_addr        (co_wr_addr),
    .co_wr_data        (co_wr_data),
    .co_wr_done        (co_wr_done),
    .co_wr_rec         (co_wr_rec)
  );

  // --------------------------------------------------------------------------
  // Coefficient banks between stage 1 and stage 2
  // --------------------------------------------------------------------------
  logic        co_rd_valid;
  mb_rec_t     co_rd_rec;
  logic        co_rd_en;
  logic [6:0]  co_rd_addr;
  logic [63:0] co_rd_data;
  logic [127:0] co_rd_nonzero;
  logic        co_rd_release;
  logic        bank_rd_en;
  logic [63:0] bank_rd_data;

  ienc_pingpong #(
    .TAG_WIDTH ($bits(mb_rec_t))
  ) u_coeff_banks (
    .clk          (clk),
    .rst_n        (banks_rst_n),
    .wr_ready     (co_wr_ready),
    .wr_en        (co_wr_en),
    .wr_addr      (co_wr_addr),
    .wr_data      (co_wr_data),
    .wr_done      (co_wr_done),
    .wr_tag       (co_wr_rec),
    .rd_valid     (co_rd_valid),
    .rd_tag       (co_rd_rec),
    .rd_en        (bank_rd_en),
    .rd_addr      (co_rd_addr),
    .rd_data      (bank_rd_data),
    .rd_nonzero   (co_rd_nonzero),
    .rd_release   (co_rd_release),
    .rd_keep      (1'b0),
    .kept_rd_en   (1'b0),
    .kept_rd_addr (7'd0),
    .kept_rd_data (),
    .kept_release (1'b0)
  );

  // --------------------------------------------------------------------------
  // Stage 2 reads of I_PCM samples
  // --------------------------------------------------------------------------
  // Stage 2 reads an I_PCM macroblock's samples from its kept input bank and
  // returns that bank together with the coefficient bank, which still
  // carries the macroblock record.
  logic       s2_pcm;
  logic [1:0] kept_return;

  assign s2_pcm       = co_rd_valid & (co_rd_rec.mb_kind == MB_IPCM);
  assign kept_rd_en   = co_rd_en & s2_pcm;
  assign kept_rd_addr = co_rd_addr;
  assign kept_release = co_rd_release & s2_pcm;
  assign bank_rd_en   = co_rd_en & ~s2_pcm;

  always_ff @(posedge clk) begin
    if (!banks_rst_n) begin
      kept_return <= 2'b00;
    end else begin
      kept_return <= {kept_return[0], kept_rd_en};
    end
  end

  assign co_rd_data = kept_return[1] ? kept_rd_data : bank_rd_data;

  // --------------------------------------------------------------------------
  // Stage 2: CAVLC coder and stream headers
  // --------------------------------------------------------------------------
  logic        chunk_valid;
  logic        chunk_ready;
  logic [1:0]  chunk_kind;
  logic [31:0] chunk_data;
  logic [5:0]  chunk_length;
  logic        chunk_mb_last;

  ienc_cavlc u_cavlc (
    .clk           (clk),
    .rst_n         (cavlc_rst_n),
    .co_rd_valid   (co_rd_valid),
    .co_rd_rec     (co_rd_rec),
    .co_rd_en      (co_rd_en),
    .co_rd_addr    (co_rd_addr),
    .co_rd_data    (co_rd_data),
    .co_rd_nonzero (co_rd_nonzero),
    .co_rd_release (co_rd_release),
    .slice_cut     (slice_cut),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_kind    (chunk_kind),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_mb_last (chunk_mb_last)
  );

  // --------------------------------------------------------------------------
  // Stage 3: packer
  // --------------------------------------------------------------------------
  logic packer_tvalid;

  // The reset port ends the output at once, two edges ahead of the core
  // reset. The mask's own copy of the core reset keeps the port's net short.
  assign m_bs_tvalid = packer_tvalid & output_rst_n & rst_n;

  ienc_packer u_packer (
    .clk            (clk),
    .rst_n          (packer_rst_n),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_kind     (chunk_kind),
    .chunk_data     (chunk_data),
    .chunk_length   (chunk_length),
    .chunk_mb_last  (chunk_mb_last),
    .m_bs_tdata     (m_bs_tdata),
    .m_bs_tvalid    (packer_tvalid),
    .m_bs_tready    (m_bs_tready),
    .m_bs_tlast     (m_bs_tlast),
    .mb_done        (pk_mb_done),
    .frame_bits     (pk_frame_bits),
    .frame_done     (pk_frame_done),
    .overflow       (pk_overflow)
  );

endmodule
