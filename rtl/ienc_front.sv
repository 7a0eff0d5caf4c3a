// ============================================================================
// ienc_front.sv
// Registers, ISP analysis, rate control and macroblock input
// ============================================================================
module ienc_front
  import ienc_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        isp_clk,
  input  logic        isp_rst_n,
  input  logic        isp_side_core_rst_n,
  input  logic        core_side_isp_rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // reset ports, for the handshake gates alone
  input  logic        core_port_rst_n,
  input  logic        isp_port_rst_n,
  input  logic        axil_port_rst_n,

  // macroblock input stream
  input  logic [63:0] s_mb_tdata,
  input  logic        s_mb_tvalid,
  output logic        s_mb_tready,
  input  logic        s_mb_tlast,
  input  logic        s_mb_tuser,

  // ISP luma stream
  input  logic [31:0] s_isp_tdata,
  input  logic        s_isp_tvalid,
  output logic        s_isp_tready,
  input  logic        s_isp_tlast,
  input  logic        s_isp_tuser,

  // register interface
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

  // macroblock commands to stage 1
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output mb_cmd_t     cmd,
  output frame_cfg_t  cmd_cfg,
  output logic        slice_cut,

  // stage 1 results
  input  logic        s1_done,
  input  logic [12:0] s1_done_bits,
  output logic        s1_slice_room,
  input  logic        s1_free_soon,
  input  logic        s1_pcm_event,

  // input banks, stage 1 side
  output logic        in_rd_valid,
  output logic        in_rd_frame_first,
  input  logic        in_rd_en,
  input  logic [6:0]  in_rd_addr,
  output logic [63:0] in_rd_data,
  input  logic        in_rd_release,
  input  logic        in_rd_keep,

  // kept input bank, stage 2 side
  input  logic        kept_rd_en,
  input  logic [6:0]  kept_rd_addr,
  output logic [63:0] kept_rd_data,
  input  logic        kept_release,

  // packer progress
  input  logic        pk_mb_done,
  input  logic [29:0] pk_frame_bits,
  input  logic        pk_frame_done,
  input  logic        pk_overflow
);

  // --------------------------------------------------------------------------
  // Register unit
  // --------------------------------------------------------------------------
  logic       take_start;
  logic       take_busy;
  logic [7:0] next_width_mbs;
  logic [7:0] next_height_mbs;
  logic [7:0] core_events;
  logic       input_error;
  logic       flat_map_event;
  logic       fallback_event;
  logic       isp_error;

  assign core_events = {isp_error, s1_pcm_event, fallback_event, pk_overflow,
                        flat_map_event, 1'b0, input_error, pk_frame_done};

  ienc_regs u_regs (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .axil_port_rst_n (axil_port_rst_n),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .take_start      (take_start),
    .take_busy       (take_busy),
    .frame_cfg       (cmd_cfg),
    .next_width_mbs  (next_width_mbs),
    .next_height_mbs (next_height_mbs),
    .core_events     (core_events),
    .frame_bytes     (pk_frame_bits[29:3])
  );

  // --------------------------------------------------------------------------
  // ISP path
  // --------------------------------------------------------------------------
  logic        beat_valid;
  logic        beat_ready;
  logic [19:0] beat_samples;
  logic        beat_last;
  logic        beat_user;
  logic        fifo_overflow;

  ienc_isp_fifo u_isp_fifo (
    .scan_en             (scan_en),
    .isp_clk             (isp_clk),
    .isp_rst_n           (isp_rst_n),
    .isp_side_core_rst_n (isp_side_core_rst_n),
    .isp_port_rst_n      (isp_port_rst_n),
    .core_port_rst_n     (core_port_rst_n),
    .s_isp_tdata         (s_isp_tdata),
    .s_isp_tvalid        (s_isp_tvalid),
    .s_isp_tready        (s_isp_tready),
    .s_isp_tlast         (s_isp_tlast),
    .s_isp_tuser         (s_isp_tuser),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_side_isp_rst_n (core_side_isp_rst_n),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_samples        (beat_samples),
    .beat_last           (beat_last),
    .beat_user           (beat_user),
    .overflow            (fifo_overflow)
  );

  logic        pa_frame_begin;
  logic        pa_frame_end;
  logic [7:0]  pa_width_mbs;
  logic [7:0]  pa_height_mbs;
  logic [29:0] pa_weight_sum;
  logic        pa_write;
  logic [6:0]  pa_row;
  logic [3:0]  pa_word;
  logic [63:0] pa_data;

  ienc_preanalysis u_preanalysis (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .isp_alive      (core_side_isp_rst_n),
    .width_mbs      (next_width_mbs),
    .height_mbs     (next_height_mbs),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_samples   (beat_samples),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .fifo_overflow  (fifo_overflow),
    .pa_frame_begin (pa_frame_begin),
    .pa_frame_end   (pa_frame_end),
    .pa_width_mbs   (pa_width_mbs),
    .pa_height_mbs  (pa_height_mbs),
    .pa_weight_sum  (pa_weight_sum),
    .pa_write       (pa_write),
    .pa_row         (pa_row),
    .pa_word        (pa_word),
    .pa_data        (pa_data),
    .isp_error      (isp_error)
  );

  // --------------------------------------------------------------------------
  // Complexity maps
  // --------------------------------------------------------------------------
  logic        rc_frame_begin;
  logic        rc_flat;
  logic [29:0] rc_weight_sum;
  logic        rc_row_free;
  logic        rc_frame_end;
  logic        rc_read;
  logic        rc_read_ready;
  logic [6:0]  rc_region_x;
  logic [6:0]  rc_region_y;
  logic        rc_code_valid;
  logic [7:0]  rc_code;

  ienc_complexity_maps u_maps (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pa_frame_begin (pa_frame_begin),
    .pa_frame_end   (pa_frame_end),
    .pa_width_mbs   (pa_width_mbs),
    .pa_height_mbs  (pa_height_mbs),
    .pa_weight_sum  (pa_weight_sum),
    .pa_write       (pa_write),
    .pa_row         (pa_row),
    .pa_word        (pa_word),
    .pa_data        (pa_data),
    .rc_frame_begin (rc_frame_begin),
    .rc_width_mbs   (cmd_cfg.width_mbs),
    .rc_height_mbs  (cmd_cfg.height_mbs),
    .rc_flat        (rc_flat),
    .rc_weight_sum  (rc_weight_sum),
    .rc_row_free    (rc_row_free),
    .rc_frame_end   (rc_frame_end),
    .rc_read        (rc_read),
    .rc_read_ready  (rc_read_ready),
    .rc_region_x    (rc_region_x),
    .rc_region_y    (rc_region_y),
    .rc_code_valid  (rc_code_valid),
    .rc_code        (rc_code)
  );

  // --------------------------------------------------------------------------
  // Macroblock input, stage 0
  // --------------------------------------------------------------------------
  logic        wr_ready;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_done;
  logic        wr_frame_first;
  logic        frame_start;
  logic        frame_cut;
  logic        input_stalled;
  logic        drop_mb;
  logic        mb_dropped;
  logic        mb_tready;

  // The reset port closes the input at once, two edges ahead of the core reset.
  assign s_mb_tready = mb_tready & core_port_rst_n;

  ienc_mb_input u_mb_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_mb_tdata     (s_mb_tdata),
    .s_mb_tvalid    (s_mb_tvalid),
    .s_mb_tready    (mb_tready),
    .s_mb_tlast     (s_mb_tlast),
    .s_mb_tuser     (s_mb_tuser),
    .take_start     (take_start),
    .take_busy      (take_busy),
    .width_mbs      (cmd_cfg.width_mbs),
    .height_mbs     (cmd_cfg.height_mbs),
    .s1_free_soon   (s1_free_soon),
    .pk_frame_done  (pk_frame_done),
    .wr_ready       (wr_ready),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .wr_frame_first (wr_frame_first),
    .drop_mb        (drop_mb),
    .mb_dropped     (mb_dropped),
    .frame_start    (frame_start),
    .frame_cut      (frame_cut),
    .input_stalled  (input_stalled),
    .input_error    (input_error)
  );

  // An I_PCM macroblock's bank is kept after stage 1 releases it, because
  // stage 2 reads the samples from there.
  ienc_pingpong #(
    .TAG_WIDTH (1)
  ) u_input_banks (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_ready     (wr_ready),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_done      (wr_done),
    .wr_tag       (wr_frame_first),
    .rd_valid     (in_rd_valid),
    .rd_tag       (in_rd_frame_first),
    .rd_en        (in_rd_en),
    .rd_addr      (in_rd_addr),
    .rd_data      (in_rd_data),
    .rd_nonzero   (),
    .rd_release   (in_rd_release),
    .rd_keep      (in_rd_keep),
    .kept_rd_en   (kept_rd_en),
    .kept_rd_addr (kept_rd_addr),
    .kept_rd_data (kept_rd_data),
    .kept_release (kept_release)
  );

  // --------------------------------------------------------------------------
  // Rate controller and sequencer
  // --------------------------------------------------------------------------
  ienc_rate_control u_rate_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg            (cmd_cfg),
    .frame_start    (frame_start),
    .mb_stored      (wr_done),
    .mb_dropped     (mb_dropped),
    .drop_next      (drop_mb),
    .frame_cut      (frame_cut),
    .input_stalled  (input_stalled),
    .rc_frame_begin (rc_frame_begin),
    .rc_flat        (rc_flat),
    .rc_weight_sum  (rc_weight_sum),
    .rc_row_free    (rc_row_free),
    .rc_frame_end   (rc_frame_end),
    .rc_read        (rc_read),
    .rc_read_ready  (rc_read_ready),
    .rc_region_x    (rc_region_x),
    .rc_region_y    (rc_region_y),
    .rc_code_valid  (rc_code_valid),
    .rc_code        (rc_code),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd            (cmd),
    .s1_done        (s1_done),
    .s1_done_bits   (s1_done_bits),
    .slice_room     (s1_slice_room),
    .slice_cut      (slice_cut),
    .pk_mb_done     (pk_mb_done),
    .pk_frame_bits  (pk_frame_bits),
    .flat_map_event (flat_map_event),
    .fallback_event (fallback_event)
  );

endmodule
