// ============================================================================
// ienc_mode_decision.sv
// Stage 1: mode decision, reconstruction and size count
// ============================================================================
module ienc_mode_decision
  import ienc_pkg::*;
  import ienc_s1_pkg::*;
#(
  parameter int COST_UNITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // commands from the rate controller
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  mb_cmd_t     cmd,
  input  frame_cfg_t  cmd_cfg,
  output logic        done,
  output logic [12:0] done_bits,
  input  logic        slice_room,
  output logic        free_soon,
  output logic        pcm_event,

  // input bank
  input  logic        in_rd_valid,
  input  logic        in_rd_frame_first,
  output logic        in_rd_en,
  output logic [6:0]  in_rd_addr,
  input  logic [63:0] in_rd_data,
  output logic        in_rd_release,
  output logic        in_rd_keep,

  // coefficient bank
  input  logic        co_wr_ready,
  output logic        co_wr_en,
  output logic [6:0]  co_wr_addr,
  output logic [63:0] co_wr_data,
  output logic        co_wr_done,
  output mb_rec_t     co_wr_rec
);

  localparam int LUMA4X4_UNITS      = COST_UNITS - 2;
  localparam int LUMA8X8_LEAD_READS = 8;

  // --------------------------------------------------------------------------
  // Clock gates for macroblock work
  // --------------------------------------------------------------------------
  // One gate for each part of stage 1, all on the same enable, so that each
  // gate can sit beside its own registers and the clock tree balances several
  // small gated branches instead of one branch of about 11,000 registers.
  logic line_clk;
  logic luma4x4_clk;
  logic luma8x8_clk;
  logic chroma_clk;
  logic count_clk;
  logic work_enable;

  ienc_clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  ienc_clock_gate u_luma4x4_clock_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (luma4x4_clk)
  );

  ienc_clock_gate u_luma8x8_clock_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (luma8x8_clk)
  );

  ienc_clock_gate u_chroma_clock_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (chroma_clk)
  );

  ienc_clock_gate u_count_clock_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // --------------------------------------------------------------------------
  // Macroblock sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    RUN,
    WRITEBACK,
    SIZE,
    HANDOVER
  } mb_state_t;

  mb_state_t  state;
  mb_cmd_t    mb_cmd;
  frame_cfg_t mb_cfg;
  logic [1:0] head_count;
  logic       accept;
  logic       path_start;
  logic       size_ready;
  logic       choose_pcm;
  logic       size_pcm;
  logic       edges_settled;
  logic       writes_idle;
  logic       luma_settled;
  logic       use_8x8;
  logic       luma8x8_wins;
  logic       luma4x4_wins;
  logic       writeback_start;
  logic       chroma_busy;
  logic       chroma_coded;
  logic       writeback_done_seen;

  // counts and write state that the sequence reads
  logic [2:0]  luma_words_left;
  logic        count_pending;
  logic [4:0]  luma_counted;
  logic [12:0] quadrant_bits [4];
  logic [3:0]  quadrant_coded;
  logic [12:0] chroma_dc_bits;
  logic [13:0] chroma_ac_bits;
  logic        chroma_dc_coded;
  logic        chroma_ac_coded;
  logic        pcm_early;
  logic        parts_valid;
  logic        size_valid;
  logic        size_over;

  assign cmd_ready   = (state == IDLE) & co_wr_ready & (cmd.no_input | in_rd_valid);
  assign accept      = cmd_valid & cmd_ready;
  assign path_start  = (state == HEAD) & (head_count == 2'd2);
  assign work_enable = (state != IDLE) | cmd_valid | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      head_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          head_count <= '0;
          if (accept) begin
            state <= HEAD;
          end
        end

        HEAD: begin
          head_count <= head_count + 2'd1;
          if (path_start) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (writeback_start) begin
            state <= WRITEBACK;
          end else if (luma4x4_wins && luma_settled) begin
            state <= SIZE;
          end
        end

        WRITEBACK: begin
          if (writeback_done_seen && luma_settled) begin
            state <= SIZE;
          end
        end

        SIZE: begin
          if (size_ready && writes_idle && edges_settled) begin
            state <= HANDOVER;
          end
        end

        HANDOVER: begin
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      mb_cmd <= cmd;
      mb_cfg <= cmd_cfg;
    end
  end

  // the input bank's frame flag must agree with the command it serves
  always_ff @(posedge clk) begin
    if (rst_n && accept && !cmd.no_input) begin
      assert (in_rd_frame_first == cmd.frame_first);
    end
  end

  // --------------------------------------------------------------------------
  // Slice and picture position
  // --------------------------------------------------------------------------
  logic       slice_end_pending;
  logic [7:0] slice_number;
  logic [7:0] grid_row;
  logic       slice_first;
  logic       slice_last;
  logic [5:0] predicted_qp;
  logic [5:0] predicted_qp_next;
  logic       row_last;
  logic       grid_end;
  logic       end_barred;
  logic       barred_now;

  // slices also end on a fixed grid of SLICE_ROWS picture rows
  assign row_last = mb_cmd.mb_x == 8'(mb_cfg.width_mbs - 8'd1);
  assign grid_end = row_last & (grid_row == 8'(mb_cfg.slice_rows - 8'd1));

  // Without slice room a macroblock may not end its slice early. The 4x4
  // path then sends every mode explicitly, so that its coding is at least
  // 65 bits, and the 8x8 coding may win only when it is 64 bits or more for
  // certain. The macroblock so completes the word before it.
  assign barred_now = ~slice_room & ~grid_end & ~mb_cmd.frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_end_pending <= 1'b1;
      slice_number      <= '0;
      grid_row          <= '0;
      slice_first       <= 1'b0;
      end_barred        <= 1'b0;
      predicted_qp      <= '0;
    end else begin
      if (accept) begin
        slice_first <= cmd.frame_first | slice_end_pending | cmd.slice_start;
        if (cmd.frame_first || slice_end_pending || cmd.slice_start) begin
          slice_number <= slice_number + 8'd1;
          predicted_qp <= cmd_cfg.frame_qp;
        end
        if (cmd.frame_first) begin
          grid_row <= '0;
        end
      end

      // The slice count is current once the previous macroblock is reported
      // and any pause cut before this one is taken.
      if (path_start) begin
        end_barred <= barred_now;
      end

      if (state == HANDOVER) begin
        slice_end_pending <= slice_last;
        predicted_qp      <= predicted_qp_next;
        if (grid_end) begin
          grid_row <= '0;
        end else if (row_last) begin
          grid_row <= grid_row + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour and context lines
  // --------------------------------------------------------------------------
  logic         line_enable;
  logic         line_write;
  logic [7:0]   line_address;
  logic [319:0] line_write_data;
  logic [319:0] line_read_data;
  logic [63:0]  context_write_data;
  logic [63:0]  context_read_data;

  // above-right entry in the accept cycle, above entry next
  always_comb begin
    line_enable  = 1'b0;
    line_write   = 1'b0;
    line_address = mb_cmd.mb_x;
    if (accept) begin
      line_enable  = 1'b1;
      line_address = 8'(cmd.mb_x + 8'd1);
    end else if (state == HEAD && head_count == 2'd0) begin
      line_enable = 1'b1;
    end else if (state == HANDOVER) begin
      line_enable = 1'b1;
      line_write  = 1'b1;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_neighbor_line
    ienc_sram_256x64 u_neighbor_line (
      .clk        (line_clk),
      .rst_n      (rst_n),
      .enable     (line_enable),
      .write      (line_write),
      .address    (line_address),
      .write_data (line_write_data[64 * i +: 64]),
      .read_data  (line_read_data[64 * i +: 64])
    );
  end

  ienc_sram_256x64 u_context_line (
    .clk        (line_clk),
    .rst_n      (rst_n),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  // Above-right data arrives first and is kept. The above data stays in the
  // wrappers' output registers until the next macroblock reads, and the
  // paths take their availability from it in the path_start cycle.
  logic [79:0] top_right_luma;
  logic [7:0]  top_right_slice;
  logic [9:0]  above_last_luma;
  logic [7:0]  above_slice;
  logic [9:0]  top_left_luma;
  logic [19:0] above_last_chroma;
  logic [19:0] top_left_chroma;
  logic [7:0]  top_left_slice;
  logic        left_available;
  logic        top_available;
  logic        top_right_available;
  logic        top_left_available;
  logic        left_available_now;
  logic        top_available_now;
  logic        top_right_available_now;
  logic        top_left_available_now;
  logic        row_has_top;
  logic        has_right;

  assign row_has_top = mb_cmd.mb_y != 8'd0;
  assign has_right   = 8'(mb_cmd.mb_x + 8'd1) < mb_cfg.width_mbs;

  assign left_available_now      = (mb_cmd.mb_x != 8'd0) & ~slice_first;
  assign top_available_now       = row_has_top & (context_read_data[63:56] == slice_number);
  assign top_right_available_now = row_has_top & has_right & (top_right_slice == slice_number);
  assign top_left_available_now  = row_has_top & (mb_cmd.mb_x != 8'd0) & (top_left_slice == slice_number);

  always_ff @(posedge clk) begin
    if (state == HEAD && head_count == 2'd1) begin
      top_right_luma    <= line_read_data[79:0];
      top_right_slice   <= context_read_data[63:56];
      top_left_luma     <= above_last_luma;
      top_left_chroma   <= above_last_chroma;
      top_left_slice    <= above_slice;
    end
    if (path_start) begin
      above_last_luma     <= line_read_data[159:150];
      above_last_chroma   <= {line_read_data[319:310], line_read_data[239:230]};
      above_slice         <= context_read_data[63:56];
      left_available      <= left_available_now;
      top_available       <= top_available_now;
      top_right_available <= top_right_available_now;
      top_left_available  <= top_left_available_now;
    end
  end

  // --------------------------------------------------------------------------
  // Input bank reads
  // --------------------------------------------------------------------------
  // The 4x4 loop reads first, because its next block waits on the data. The
  // chroma and 8x8 paths take turns in the remaining cycles, so that both
  // finish near the end of the 4x4 loop. I_PCM edge reads come last.
  //
  // With left and top neighbours the 8x8 path scores all nine modes and
  // finishes last, so its first eight reads go ahead of the chroma path. The
  // count is tuned so that both finish about together.
  logic        luma_rd_request;
  logic [6:0]  luma_rd_address;
  logic        luma_rd_grant;
  logic        luma8x8_rd_request;
  logic [6:0]  luma8x8_rd_address;
  logic        luma8x8_rd_grant;
  logic [1:0]  return_8x8;
  logic        chroma_rd_request;
  logic [6:0]  chroma_rd_address;
  logic        chroma_rd_grant;
  logic        chroma_turn;
  logic        edge_rd_request;
  logic [6:0]  edge_rd_address;
  logic        edge_rd_grant;
  logic [1:0]  return_luma;
  logic [1:0]  return_edge;
  logic [63:0] pcm_samples;
  logic [3:0]  luma8x8_reads;
  logic        luma8x8_ahead;

  assign luma_rd_grant    = luma_rd_request;
  assign chroma_rd_grant  = chroma_rd_request & ~luma_rd_request & ~(luma8x8_rd_request & (luma8x8_ahead | ~chroma_turn));
  assign luma8x8_rd_grant = luma8x8_rd_request & ~luma_rd_request & ~chroma_rd_grant;
  assign edge_rd_grant    = edge_rd_request & ~luma_rd_request & ~luma8x8_rd_request & ~chroma_rd_request;
  assign in_rd_en         = luma_rd_request | luma8x8_rd_request | chroma_rd_request | edge_rd_request;

  assign luma8x8_ahead = (luma8x8_reads != 4'(LUMA8X8_LEAD_READS)) & left_available & top_available;

  always_ff @(posedge clk) begin
    if (!rst_n || path_start) begin
      luma8x8_reads <= '0;
    end else if (luma8x8_rd_grant && luma8x8_ahead) begin
      luma8x8_reads <= luma8x8_reads + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_turn <= 1'b1;
    end else if (chroma_rd_grant) begin
      chroma_turn <= 1'b0;
    end else if (luma8x8_rd_grant) begin
      chroma_turn <= 1'b1;
    end
  end

  always_comb begin
    if (luma_rd_request) begin
      in_rd_addr = luma_rd_address;
    end else if (chroma_rd_grant) begin
      in_rd_addr = chroma_rd_address;
    end else if (luma8x8_rd_request) begin
      in_rd_addr = luma8x8_rd_address;
    end else begin
      in_rd_addr = edge_rd_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_luma <= '0;
      return_8x8  <= '0;
      return_edge <= '0;
    end else begin
      return_luma <= {return_luma[0], luma_rd_request};
      return_8x8  <= {return_8x8[0], luma8x8_rd_grant};
      return_edge <= {return_edge[0], edge_rd_grant};
    end
  end

  // --------------------------------------------------------------------------
  // Luma 4x4 path
  // --------------------------------------------------------------------------
  logic [8:0]   lambda;
  logic         luma4x4_levels_valid;
  logic [3:0]   luma4x4_levels_block;
  logic [255:0] luma4x4_levels;
  logic [63:0]  luma4x4_modes;
  logic [15:0]  luma4x4_prev_mode_flag;
  logic [47:0]  luma4x4_rem_mode;
  logic [159:0] luma4x4_right_column;
  logic [159:0] luma4x4_bottom_row;
  logic [19:0]  luma4x4_cost;
  logic         luma4x4_cost_final;
  logic         luma4x4_busy;
  logic         luma_levels_valid;
  logic [3:0]   luma_levels_block;
  logic [255:0] luma_levels;
  logic [63:0]  luma_modes;
  logic [15:0]  luma_prev_mode_flag;
  logic [47:0]  luma_rem_mode;
  logic [159:0] luma_right_column;
  logic [159:0] luma_bottom_row;
  logic         luma_from_8x8;
  logic [15:0]  left_modes;
  logic         edge_write;
  logic [6:0]   edge_address;

  assign lambda = lambda_of(mb_cmd.qp);

  ienc_luma4x4_path #(
    .UNITS (LUMA4X4_UNITS)
  ) u_luma4x4_path (
    .clk                 (luma4x4_clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .mb_start            (path_start),
    .cancel              (writeback_start),
    .qp                  (mb_cmd.qp),
    .lambda              (lambda),
    .fallback            (mb_cmd.fallback),
    .explicit_modes      (barred_now),
    .no_input            (mb_cmd.no_input),
    .left_available      (left_available_now),
    .top_available       (top_available_now),
    .top_right_available (top_right_available_now),
    .top_left_available  (top_left_available_now),
    .top_row             (line_read_data[159:0]),
    .top_right_row       (top_right_luma[39:0]),
    .top_left_sample     (top_left_luma),
    .left_column         (luma_right_column),
    .top_modes           (context_read_data[15:0]),
    .left_modes          (left_modes),
    .rd_request          (luma_rd_request),
    .rd_address          (luma_rd_address),
    .rd_grant            (luma_rd_grant),
    .rd_return           (return_luma[1]),
    .rd_data             (in_rd_data),
    .pcm_write           (edge_write),
    .pcm_address         (edge_address),
    .pcm_data            (pcm_samples),
    .levels_valid        (luma4x4_levels_valid),
    .levels_block        (luma4x4_levels_block),
    .levels              (luma4x4_levels),
    .busy                (luma4x4_busy),
    .block_modes         (luma4x4_modes),
    .prev_mode_flag      (luma4x4_prev_mode_flag),
    .rem_mode            (luma4x4_rem_mode),
    .right_column        (luma4x4_right_column),
    .bottom_row          (luma4x4_bottom_row),
    .total_cost          (luma4x4_cost),
    .cost_final          (luma4x4_cost_final),
    .block_start         ()
  );

  // --------------------------------------------------------------------------
  // Luma 8x8 path
  // --------------------------------------------------------------------------
  // A fallback macroblock is I4x4 by rule, so the 8x8 path stays idle and
  // never reads a bank that may hold no input.
  logic         luma8x8_done;
  logic [19:0]  luma8x8_cost;
  logic [15:0]  luma8x8_modes;
  logic [3:0]   luma8x8_prev_mode_flag;
  logic [11:0]  luma8x8_rem_mode;
  logic [159:0] luma8x8_right_column;
  logic [159:0] luma8x8_bottom_row;
  logic [79:0]  luma8x8_total_coeff;
  logic         luma8x8_levels_valid;
  logic [3:0]   luma8x8_levels_block;
  logic [255:0] luma8x8_levels;
  logic         luma8x8_writeback_done;
  logic         luma8x8_done_seen;
  logic [19:0]  luma8x8_done_cost;

  ienc_luma8x8_path u_luma8x8_path (
    .clk                 (luma8x8_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mb_start            (path_start & ~mb_cmd.fallback),
    .qp                  (mb_cmd.qp),
    .lambda              (lambda),
    .left_available      (left_available_now),
    .top_available       (top_available_now),
    .top_right_available (top_right_available_now),
    .top_left_available  (top_left_available_now),
    .top_row             (line_read_data[159:0]),
    .top_right_row       (top_right_luma),
    .top_left_sample     (top_left_luma),
    .left_column         (luma_right_column),
    .top_modes           (context_read_data[15:0]),
    .left_modes          (left_modes),
    .rd_request          (luma8x8_rd_request),
    .rd_address          (luma8x8_rd_address),
    .rd_grant            (luma8x8_rd_grant),
    .rd_return           (return_8x8[1]),
    .rd_data             (in_rd_data),
    .busy                (),
    .done                (luma8x8_done),
    .total_cost          (luma8x8_cost),
    .modes               (luma8x8_modes),
    .prev_mode_flag      (luma8x8_prev_mode_flag),
    .rem_mode            (luma8x8_rem_mode),
    .right_column        (luma8x8_right_column),
    .bottom_row          (luma8x8_bottom_row),
    .total_coeff         (luma8x8_total_coeff),
    .writeback_start     (writeback_start),
    .levels_valid        (luma8x8_levels_valid),
    .levels_block        (luma8x8_levels_block),
    .levels              (luma8x8_levels),
    .writeback_done      (luma8x8_writeback_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma8x8_done_seen   <= 1'b0;
      writeback_done_seen <= 1'b0;
      use_8x8             <= 1'b0;
    end else begin
      if (path_start) begin
        luma8x8_done_seen   <= 1'b0;
        writeback_done_seen <= 1'b0;
      end else begin
        if (luma8x8_done) begin
          luma8x8_done_seen <= 1'b1;
        end
        if (luma8x8_writeback_done) begin
          writeback_done_seen <= 1'b1;
        end
      end

      if (writeback_start) begin
        use_8x8 <= 1'b1;
      end else if (state == RUN && luma4x4_wins) begin
        use_8x8 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma8x8_done) begin
      luma8x8_done_cost <= luma8x8_cost;
    end
  end

  // The 8x8 path wins only when strictly cheaper. The 4x4 cost only grows
  // block by block, so the 8x8 path can win before the 4x4 loop ends, which
  // then stops. The 8x8 cost is compared in its done cycle already.
  //
  // The write-back brings a block every four cycles and needs the write port
  // and the counter in each of them, so it starts once the chroma path has
  // issued its last count and is writing its last word. A block may wait up
  // to three cycles for a count still in the counter, and the later blocks
  // then keep that lag. 4x4 levels are no longer counted once the 8x8 path
  // has won, and 4x4 counts still in flight are discarded by tag. The flag is
  // registered to keep the cost compare out of the counter's input select.
  //
  // Past the slice room the 8x8 coding may win only when a lower bound of its
  // size is 64 bits or more, since the 4x4 candidate is lost once the 8x8
  // path wins. The bound takes mb_type and the transform flag, the modes, one
  // bit each for the chroma mode and the coded block pattern, one for
  // mb_qp_delta when an 8x8 block is coded, and in each coded 8x8 block one
  // bit for each 4x4 block without levels and, for each other, its count of
  // levels plus two, and one more below sixteen (coeff_token, a bit or more a
  // level and total_zeros). It is taken in the done cycle, so that past the
  // room the 8x8 path is known a cycle late.
  logic        luma8x8_known;
  logic [19:0] luma8x8_known_cost;
  logic        luma4x4_dropped;
  logic        chroma_closing;
  logic [6:0]  quadrant_floor [4];
  logic [3:0]  quadrant_levels;
  logic [8:0]  luma8x8_bound;
  logic        luma8x8_big;

  // The counts settle blocks before the done cycle, so the quadrant sums
  // are registered every cycle and the bound is summed from them.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [4:0] block_floor [4];
      for (int b = 0; b < 4; b++) begin
        logic [4:0] count;
        count          = luma8x8_total_coeff[5 * (4 * q + b) +: 5];
        block_floor[b] = (count == 5'd0) ? 5'd1 : count + 5'd2 + 5'(count != 5'd16);
      end
      quadrant_floor[q]  <= (7'(block_floor[0]) + 7'(block_floor[1])) + (7'(block_floor[2]) + 7'(block_floor[3]));
      quadrant_levels[q] <= |luma8x8_total_coeff[20 * q +: 20];
    end
  end

  always_comb begin
    logic [8:0] mode_floor;
    logic [8:0] residual_floor;
    mode_floor     = 9'd20 - 9'(3 * $countones(luma8x8_prev_mode_flag)) + 9'(quadrant_levels != 4'd0);
    residual_floor = (9'(quadrant_levels[0] ? quadrant_floor[0] : 7'd0) + 9'(quadrant_levels[1] ? quadrant_floor[1] : 7'd0))
                   + (9'(quadrant_levels[2] ? quadrant_floor[2] : 7'd0) + 9'(quadrant_levels[3] ? quadrant_floor[3] : 7'd0));
    luma8x8_bound  = mode_floor + residual_floor;
  end

  always_ff @(posedge clk) begin
    if (luma8x8_done) begin
      luma8x8_big <= luma8x8_bound >= 9'(SLICE_END_BITS);
    end
  end

  assign luma8x8_known      = luma8x8_done_seen | (luma8x8_done & ~end_barred);
  assign luma8x8_known_cost = luma8x8_done_seen ? luma8x8_done_cost : luma8x8_cost;

  assign luma8x8_wins    = ~mb_cmd.fallback & luma8x8_known & (~end_barred | luma8x8_big)
                         & (luma8x8_known_cost < luma4x4_cost);
  assign luma4x4_wins    = luma4x4_cost_final & (mb_cmd.fallback | (luma8x8_known & ~luma8x8_wins));
  assign writeback_start = (state == RUN) & luma8x8_wins & chroma_closing;

  always_ff @(posedge clk) begin
    if (!rst_n || path_start || writeback_start) begin
      luma4x4_dropped <= 1'b0;
    end else if (state == RUN && luma8x8_wins) begin
      luma4x4_dropped <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Winning luma path
  // --------------------------------------------------------------------------
  // The choice holds until the next decision, so that the next macroblock
  // starts from the winner's edges. I_PCM edges are kept by the 4x4 path.
  assign luma_from_8x8     = use_8x8 & ~choose_pcm;
  assign luma_levels_valid = luma4x4_levels_valid | luma8x8_levels_valid;
  assign luma_right_column = luma_from_8x8 ? luma8x8_right_column : luma4x4_right_column;
  assign luma_bottom_row   = luma_from_8x8 ? luma8x8_bottom_row : luma4x4_bottom_row;

  always_comb begin
    if (state == WRITEBACK) begin
      luma_levels_block = luma8x8_levels_block;
      luma_levels       = luma8x8_levels;
    end else begin
      luma_levels_block = luma4x4_levels_block;
      luma_levels       = luma4x4_levels;
    end

    if (use_8x8) begin
      for (int i = 0; i < 16; i++) begin
        luma_modes[4 * i +: 4] = luma8x8_modes[4 * (i >> 2) +: 4];
      end
      luma_prev_mode_flag = {12'd0, luma8x8_prev_mode_flag};
      luma_rem_mode       = {36'd0, luma8x8_rem_mode};
    end else begin
      luma_modes          = luma4x4_modes;
      luma_prev_mode_flag = luma4x4_prev_mode_flag;
      luma_rem_mode       = luma4x4_rem_mode;
    end
  end

  // --------------------------------------------------------------------------
  // Chroma path
  // --------------------------------------------------------------------------
  logic         chroma_wr_valid;
  logic [6:0]   chroma_wr_address;
  logic [63:0]  chroma_wr_data;
  logic         chroma_count_valid;
  logic         chroma_count_ready;
  logic         chroma_count_dc;
  logic signed [5:0] chroma_count_nc;
  logic [255:0] chroma_count_levels;
  logic [1:0]   chroma_mode;
  logic [1:0]   chroma_cbp;
  logic [19:0]  chroma_bottom_total_coeff;
  logic [159:0] chroma_bottom_row;

  ienc_chroma_path u_chroma_path (
    .clk                (chroma_clk),
    .rst_n              (rst_n),
    .mb_start           (path_start),
    .qp                 (mb_cmd.qp),
    .lambda             (lambda),
    .fallback           (mb_cmd.fallback),
    .no_input           (mb_cmd.no_input),
    .left_available     (left_available_now),
    .top_available      (top_available_now),
    .top_left_available (top_left_available_now),
    .top_row            (line_read_data[319:160]),
    .top_left_sample    (top_left_chroma),
    .top_total_coeff    (context_read_data[55:36]),
    .rd_request         (chroma_rd_request),
    .rd_address         (chroma_rd_address),
    .rd_grant           (chroma_rd_grant),
    .rd_data            (in_rd_data),
    .pcm_write          (edge_write),
    .pcm_address        (edge_address),
    .pcm_data           (pcm_samples),
    .wr_valid           (chroma_wr_valid),
    .wr_address         (chroma_wr_address),
    .wr_data            (chroma_wr_data),
    .count_valid        (chroma_count_valid),
    .count_ready        (chroma_count_ready),
    .count_dc           (chroma_count_dc),
    .count_nc           (chroma_count_nc),
    .count_levels       (chroma_count_levels),
    .busy               (chroma_busy),
    .chroma_mode        (chroma_mode),
    .chroma_cbp         (chroma_cbp),
    .bottom_total_coeff (chroma_bottom_total_coeff),
    .bottom_row         (chroma_bottom_row)
  );

  // --------------------------------------------------------------------------
  // Coefficient bank writes
  // --------------------------------------------------------------------------
  // Chroma words go first, because the chroma path can't stall. Luma levels
  // leave four words a block in the gaps.
  logic [1:0] luma_word;
  logic [3:0] luma_block;
  logic       luma_write;

  // A block's first word goes out in the cycle its levels arrive, because the
  // 8x8 write-back brings a block every four cycles.
  assign luma_write  = (luma_levels_valid | (luma_words_left != 3'd0)) & ~chroma_wr_valid;
  assign writes_idle = (luma_words_left == 3'd0) & ~chroma_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || writeback_start) begin
      luma_words_left <= '0;
      luma_word       <= '0;
    end else begin
      if (luma_levels_valid) begin
        luma_words_left <= luma_write ? 3'd3 : 3'd4;
        luma_word       <= luma_write ? 2'd1 : 2'd0;
        luma_block      <= luma_levels_block;
      end else if (luma_write) begin
        luma_words_left <= luma_words_left - 3'd1;
        luma_word       <= luma_word + 2'd1;
      end
    end
  end

  // levels must leave before the next block overwrites them
  always_ff @(posedge clk) begin
    if (rst_n && luma_levels_valid) begin
      assert (luma_words_left == 3'd0 && !count_pending);
    end
  end

  always_comb begin
    co_wr_en   = 1'b0;
    co_wr_addr = '0;
    co_wr_data = '0;
    if (chroma_wr_valid) begin
      co_wr_en   = 1'b1;
      co_wr_addr = chroma_wr_address;
      co_wr_data = chroma_wr_data;
    end else if (luma_write && luma_levels_valid) begin
      co_wr_en   = 1'b1;
      co_wr_addr = {1'b0, luma_levels_block, 2'd0};
      co_wr_data = luma_levels[63:0];
    end else if (luma_write) begin
      co_wr_en   = 1'b1;
      co_wr_addr = {1'b0, luma_block, luma_word};
      co_wr_data = luma_levels[64 * luma_word +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // I_PCM decision
  // --------------------------------------------------------------------------
  // The samples of an I_PCM macroblock stay in its input bank for stage 2, so
  // stage 1 only has to know the choice as early as it can. The running size
  // is a lower bound of the final size once a nonzero level fixes each part
  // of the coded block pattern, so passing the limit with it is final for the
  // path whose levels are being counted.
  logic [15:0] size_low;
  logic        size_low_over;
  logic        pcm_sure;

  // A 4x4 header is at least 20 bits. After the loop the levels may be the
  // 8x8 path's, whose header is at least 9.
  always_comb begin
    size_low = (state == RUN) ? 16'd20 : 16'd9;
    for (int q = 0; q < 4; q++) begin
      if (quadrant_coded[q]) begin
        size_low = size_low + 16'(quadrant_bits[q]);
      end
    end
    if (chroma_ac_coded) begin
      size_low = size_low + 16'(chroma_dc_bits) + 16'(chroma_ac_bits);
    end else if (chroma_dc_coded) begin
      size_low = size_low + 16'(chroma_dc_bits);
    end
  end

  // The 4x4 flag is registered, so that it acts a cycle late. During the
  // write-back the sums restart from the 8x8 counts and the bound is used
  // at once, because the chroma edges wait for it.
  always_ff @(posedge clk) begin
    if (!rst_n || path_start) begin
      size_low_over <= 1'b0;
    end else begin
      size_low_over <= size_low > 16'(PCM_LIMIT_BITS);
    end
  end

  // pcm_early marks a 4x4 path already over the limit, which the 8x8 path can
  // still beat.
  always_ff @(posedge clk) begin
    if (!rst_n || path_start) begin
      pcm_early <= 1'b0;
    end else if (state == RUN && !mb_cmd.fallback && size_low_over) begin
      pcm_early <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || path_start) begin
      pcm_sure <= 1'b0;
    end else if (((state == RUN) & luma4x4_wins & pcm_early)
                 | ((state == WRITEBACK) & (size_low > 16'(PCM_LIMIT_BITS)))
                 | ((state == SIZE) & parts_valid & size_pcm)) begin
      pcm_sure <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == HANDOVER) begin
      assert (pcm_sure == choose_pcm);
    end
  end

  // --------------------------------------------------------------------------
  // I_PCM edges
  // --------------------------------------------------------------------------
  // The I_PCM samples on the right column and bottom row are read again and
  // written into the neighbour state of the 4x4 and chroma paths: 19 luma
  // words, then 17 words of each chroma component.
  //
  // The 4x4 path's edges serve the next macroblock only when the 4x4 path
  // wins, so luma words may go there as soon as the 4x4 path is over the
  // limit or has lost to the 8x8 path. Each word waits for the last block
  // that writes it, so that no edge that a later block predicts from is
  // touched. Chroma words wait until I_PCM is certain and the chroma path is
  // idle.
  localparam int LUMA_EDGE_WORDS = 19;
  localparam int EDGE_WORDS      = 53;

  logic [5:0] edge_issued;
  logic [5:0] edge_written;
  logic [4:0] luma_blocks_done;
  logic [3:0] edge_block;
  logic [5:0] chroma_index;
  logic       chroma_cr;
  logic [4:0] chroma_row;
  logic [6:0] chroma_address;
  logic       luma_edges_open;
  logic       edge_ready;
  logic [6:0] edge_address_1;

  // luma words in the order of the blocks that finish them
  always_comb begin
    case (edge_issued)
      6'd0, 6'd1, 6'd2, 6'd3: begin
        edge_block      = 4'd5;
        edge_rd_address = {1'b0, edge_issued[3:0], 2'd3};
      end
      6'd4, 6'd5, 6'd6, 6'd7: begin
        edge_block      = 4'd7;
        edge_rd_address = {1'b0, edge_issued[3:0], 2'd3};
      end
      6'd8: begin
        edge_block      = 4'd10;
        edge_rd_address = 7'd60;
      end
      6'd9: begin
        edge_block      = 4'd11;
        edge_rd_address = 7'd61;
      end
      6'd10, 6'd11, 6'd12, 6'd13: begin
        edge_block      = 4'd13;
        edge_rd_address = {1'b0, 4'(edge_issued - 6'd2), 2'd3};
      end
      6'd14: begin
        edge_block      = 4'd14;
        edge_rd_address = 7'd62;
      end
      6'd15, 6'd16, 6'd17, 6'd18: begin
        edge_block      = 4'd15;
        edge_rd_address = {1'b0, 4'(edge_issued - 6'd3), 2'd3};
      end
      default: begin
        edge_block      = 4'd15;
        edge_rd_address = chroma_address;
      end
    endcase
  end

  // chroma words: rows 0 to 15 of the right column, then the left half of
  // the bottom row
  assign chroma_index   = edge_issued - 6'(LUMA_EDGE_WORDS);
  assign chroma_cr      = chroma_index >= 6'd17;
  assign chroma_row     = 5'(chroma_cr ? chroma_index - 6'd17 : chroma_index);
  assign chroma_address = (chroma_row == 5'd16) ? {1'b1, chroma_cr, 5'd30}
                                                : {1'b1, chroma_cr, chroma_row[3:0], 1'b1};

  assign luma_blocks_done = luma4x4_busy ? {1'b0, luma4x4_levels_block} : 5'd16;
  assign luma_edges_open  = ((state == RUN) & pcm_early) | ((state == WRITEBACK) & size_over) | pcm_sure;
  assign edge_ready       = (edge_issued < 6'(LUMA_EDGE_WORDS)) ? (luma_edges_open & (5'(edge_block) < luma_blocks_done))
                                                                : (pcm_sure & ~chroma_busy);
  assign edge_rd_request  = (edge_issued != 6'(EDGE_WORDS)) & edge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || path_start) begin
      edge_issued  <= '0;
      edge_written <= '0;
    end else begin
      if (edge_rd_grant) begin
        edge_issued <= edge_issued + 6'd1;
      end
      if (edge_write) begin
        edge_written <= edge_written + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    edge_address_1 <= edge_rd_address;
    edge_address   <= edge_address_1;
  end

  // I_PCM sends a sample of 0 as 1, and the paths take the same value as
  // the reconstruction.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pcm_samples[16 * i +: 16] = (in_rd_data[16 * i +: 10] == 10'd0) ? 16'd1 : 16'(in_rd_data[16 * i +: 10]);
    end
  end

  assign edge_write = return_edge[1];

  // A coded macroblock leaves once no edge read is in flight, an I_PCM one
  // once every edge is written.
  assign edges_settled = size_pcm ? ((edge_written == 6'(EDGE_WORDS)) | ((edge_written == 6'(EDGE_WORDS - 1)) & edge_write))
                                   : (return_edge == 2'b00);

  // --------------------------------------------------------------------------
  // Residual size count
  // --------------------------------------------------------------------------
  // One counter serves both paths. Luma goes first, because its levels are
  // overwritten by the next block, and the results return in request order.
  logic [4:0]        total_coeff [16];
  logic [4:0]        left_total_coeff [4];
  logic [4:0]        top_total_coeff [4];
  logic              count_valid;
  logic              count_ready;
  logic              count_luma;
  logic [1:0]        count_kind;
  logic [3:0]        count_block;
  logic [3:0]        luma_count_block;
  logic signed [5:0] luma_nc;
  logic signed [5:0] count_nc;
  logic [255:0]      count_levels;
  logic              count_done;
  logic [9:0]        count_bits;
  logic [4:0]        count_total;
  logic [4:0]        chroma_counted;
  logic              count_finished;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      top_total_coeff[i] = context_read_data[16 + 5 * i +: 5];
    end
  end

  // nC from the left and upper blocks
  always_comb begin
    logic [1:0] bx;
    logic [1:0] by;
    logic [1:0] x_left;
    logic [1:0] y_top;
    logic [4:0] n_left;
    logic [4:0] n_top;
    logic       left_ok;
    logic       top_ok;
    bx     = {luma_count_block[2], luma_count_block[0]};
    by     = {luma_count_block[3], luma_count_block[1]};
    x_left = bx - 2'd1;
    y_top  = by - 2'd1;
    left_ok = (bx != 2'd0) | left_available;
    top_ok  = (by != 2'd0) | top_available;
    n_left  = (bx != 2'd0) ? total_coeff[{by[1], x_left[1], by[0], x_left[0]}] : left_total_coeff[by];
    n_top   = (by != 2'd0) ? total_coeff[{y_top[1], bx[1], y_top[0], bx[0]}] : top_total_coeff[bx];
    if (left_ok && top_ok) begin
      luma_nc = 6'((6'(n_left) + 6'(n_top) + 6'd1) >> 1);
    end else if (left_ok) begin
      luma_nc = 6'(n_left);
    end else if (top_ok) begin
      luma_nc = 6'(n_top);
    end else begin
      luma_nc = 6'd0;
    end
  end

  // Chroma requests go first, so that the chroma path finishes early and
  // frees the write port for the 8x8 write-back. A 4x4 block waits at most
  // one chroma count, far less than the loop.
  logic luma_count_request;
  logic luma_count_grant;

  assign luma_count_request = (count_pending | luma_levels_valid) & ~luma4x4_dropped;
  assign count_luma         = luma_count_request & ~chroma_count_valid;
  assign luma_count_grant   = count_luma & count_ready;
  assign count_valid        = luma_count_request | chroma_count_valid;
  assign chroma_count_ready = count_ready;
  assign luma_count_block   = luma_levels_valid ? luma_levels_block : count_block;

  always_comb begin
    if (count_luma) begin
      count_kind   = 2'd0;
      count_nc     = luma_nc;
      count_levels = luma_levels;
    end else begin
      count_kind   = chroma_count_dc ? 2'd2 : 2'd1;
      count_nc     = chroma_count_nc;
      count_levels = chroma_count_levels;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || luma4x4_dropped || writeback_start) begin
      count_pending <= 1'b0;
    end else begin
      if (luma_levels_valid) begin
        count_pending <= ~luma_count_grant;
      end else if (luma_count_grant) begin
        count_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_levels_valid) begin
      count_block <= luma_levels_block;
    end
  end

  // request kinds in flight, luma with its block number and its path
  logic [6:0] count_tag [4];
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [6:0] result_tag;
  logic       luma_result;
  logic       chroma_result;

  assign result_tag    = count_tag[tag_read];
  assign luma_result   = count_done & (result_tag[5:4] == 2'd0) & (result_tag[6] | (state != WRITEBACK));
  assign chroma_result = count_done & (result_tag[5:4] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read  <= '0;
    end else begin
      if (count_valid && count_ready) begin
        tag_write <= tag_write + 2'd1;
      end
      if (count_done) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_ready) begin
      count_tag[tag_write] <= {state == WRITEBACK, count_kind, luma_count_block};
    end
  end

  ienc_cavlc_block_bits u_block_bits (
    .clk             (count_clk),
    .rst_n           (rst_n),
    .in_valid        (count_valid),
    .in_ready        (count_ready),
    .in_kind         (count_kind),
    .in_nc           (count_nc),
    .in_coeffs       (count_levels),
    .out_valid       (count_done),
    .out_bits        (count_bits),
    .out_total_coeff (count_total)
  );

  // An 8x8 winner is counted again from its write-back, with the nC of every
  // block taken from the path's own counts, because the blocks arrive faster
  // than the counter returns them.
  assign luma_settled   = (luma_counted == 5'd16) & (luma_words_left == 3'd0);
  assign count_finished = (luma_counted == 5'd16) & (chroma_counted == 5'd18);

  always_ff @(posedge clk) begin
    if (path_start || writeback_start) begin
      for (int q = 0; q < 4; q++) begin
        quadrant_bits[q] <= '0;
      end
      quadrant_coded <= '0;
      luma_counted   <= '0;
    end else if (luma_result) begin
      luma_counted                    <= luma_counted + 5'd1;
      quadrant_bits[result_tag[3:2]]  <= quadrant_bits[result_tag[3:2]] + 13'(count_bits);
      quadrant_coded[result_tag[3:2]] <= quadrant_coded[result_tag[3:2]] | (count_total != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_start) begin
      for (int i = 0; i < 16; i++) begin
        total_coeff[i] <= luma8x8_total_coeff[5 * i +: 5];
      end
    end else if (luma_result) begin
      total_coeff[result_tag[3:0]] <= count_total;
    end
  end

  // Once the chroma path has sent all its words and count requests, the
  // write port and the counter are free for the 8x8 write-back.
  logic [4:0] chroma_requested;
  logic [6:0] chroma_words;

  assign chroma_coded   = (chroma_requested == 5'd18) & (chroma_words == 7'd64);
  assign chroma_closing = (chroma_requested == 5'd18)
                        & ((chroma_words == 7'd64) | ((chroma_words == 7'd63) & chroma_wr_valid));

  always_ff @(posedge clk) begin
    if (!rst_n || path_start) begin
      chroma_requested <= '0;
      chroma_words     <= '0;
    end else begin
      if (chroma_count_valid && chroma_count_ready) begin
        chroma_requested <= chroma_requested + 5'd1;
      end
      if (chroma_wr_valid) begin
        chroma_words <= chroma_words + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == WRITEBACK) begin
      assert (!chroma_wr_valid && !chroma_count_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (path_start) begin
      chroma_counted <= '0;
      chroma_dc_bits <= '0;
      chroma_ac_bits <= '0;
      chroma_dc_coded <= 1'b0;
      chroma_ac_coded <= 1'b0;
    end else if (chroma_result) begin
      chroma_counted <= chroma_counted + 5'd1;
      if (result_tag[5:4] == 2'd2) begin
        chroma_dc_bits  <= chroma_dc_bits + 13'(count_bits);
        chroma_dc_coded <= chroma_dc_coded | (count_total != 5'd0);
      end else begin
        chroma_ac_bits  <= chroma_ac_bits + 14'(count_bits);
        chroma_ac_coded <= chroma_ac_coded | (count_total != 5'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macroblock size
  // --------------------------------------------------------------------------
  logic [12:0] mode_bits;
  logic [15:0] residual_bits;
  logic [3:0]  chroma_mode_length;
  logic [5:0]  cbp;
  logic [5:0]  cbp_code;
  logic [3:0]  cbp_length;
  logic [5:0]  qp_difference;
  logic signed [6:0] qp_delta;
  logic [6:0]  qp_delta_code;
  logic [3:0]  qp_delta_length;
  logic [15:0] mb_bits;
  logic        mb_pcm;
  logic [12:0] coded_bits;

  assign size_ready = parts_valid;

  // A predicted mode takes one bit and any other four. The path is chosen
  // after the count, to keep the fanout of use_8x8 out of the sum.
  always_comb begin
    logic [4:0] predicted_modes;
    predicted_modes = use_8x8 ? 5'($countones(luma8x8_prev_mode_flag)) : 5'($countones(luma4x4_prev_mode_flag));
    mode_bits       = (use_8x8 ? 13'd16 : 13'd64) - 13'(3 * predicted_modes);

    residual_bits = '0;
    for (int q = 0; q < 4; q++) begin
      if (quadrant_coded[q]) begin
        residual_bits = residual_bits + 16'(quadrant_bits[q]);
      end
    end
    if (chroma_cbp != 2'd0) begin
      residual_bits = residual_bits + 16'(chroma_dc_bits);
    end
    if (chroma_cbp == 2'd2) begin
      residual_bits = residual_bits + 16'(chroma_ac_bits);
    end

    case (chroma_mode)
      2'd0:    chroma_mode_length = 4'd1;
      2'd3:    chroma_mode_length = 4'd5;
      default: chroma_mode_length = 4'd3;
    endcase

    cbp        = {chroma_cbp, quadrant_coded};
    cbp_code   = intra_cbp_code(cbp);
    cbp_length = ue_length(7'(cbp_code));

    // mb_qp_delta is taken modulo 64 into -32 to 31
    qp_difference = 6'(mb_cmd.qp - predicted_qp);
    qp_delta      = 7'(signed'(qp_difference));
    qp_delta_code   = (qp_delta > 0) ? 7'((qp_delta <<< 1) - 7'sd1) : 7'(-(qp_delta <<< 1));
    qp_delta_length = ue_length(qp_delta_code);
  end

  // The size fields are registered first and summed in the next cycle, to
  // keep the code tables and the adder tree in separate cycles. The sum
  // decides the hand-over and I_PCM in that cycle, and is registered for the
  // hand-over itself. mb_type and the transform flag take one bit each.
  logic [6:0]  mode_part;
  logic [3:0]  chroma_part;
  logic [3:0]  cbp_part;
  logic [3:0]  qp_part;
  logic [15:0] residual_part;
  logic        size_enter;
  logic [15:0] size_sum;

  // After a write-back every field is final once the last luma count is in,
  // so the fields are taken in the cycle that moves to SIZE.
  assign size_enter = (state == WRITEBACK) & writeback_done_seen & luma_settled;

  always_ff @(posedge clk) begin
    if (state != SIZE && !size_enter) begin
      parts_valid <= 1'b0;
      size_valid  <= 1'b0;
    end else begin
      if (count_finished && !chroma_busy && !parts_valid) begin
        parts_valid   <= 1'b1;
        mode_part     <= 7'(mode_bits);
        chroma_part   <= chroma_mode_length;
        cbp_part      <= cbp_length;
        qp_part       <= (cbp != 6'd0) ? qp_delta_length : 4'd0;
        residual_part <= residual_bits;
      end
      if (parts_valid && !size_valid) begin
        size_valid <= 1'b1;
        mb_bits    <= size_sum;
        mb_pcm     <= size_pcm;
      end
    end
  end

  // I_PCM replaces a macroblock over the limit.
  assign size_sum   = 16'd2 + 16'(chroma_part) + 16'(mode_part) + 16'(cbp_part) + 16'(qp_part) + residual_part;
  assign size_pcm   = size_sum > 16'(PCM_LIMIT_BITS);
  assign choose_pcm = mb_pcm;

  // I_PCM size is mb_type, the worst-case alignment and the samples
  assign coded_bits = choose_pcm ? 13'(9 + 7 + 5120) : 13'(mb_bits);

  assign predicted_qp_next = (!choose_pcm && cbp != 6'd0) ? mb_cmd.qp : predicted_qp;

  // --------------------------------------------------------------------------
  // Context for the next macroblock and the next row
  // --------------------------------------------------------------------------
  logic [15:0] bottom_modes;
  logic [19:0] bottom_total_coeff;
  logic [19:0] bottom_chroma_total_coeff;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      logic [3:0] bottom_block;
      bottom_block = {1'b1, 1'(x >> 1), 1'b1, 1'(x & 1)};
      bottom_modes[4 * x +: 4]       = choose_pcm ? 4'd2  : luma_modes[4 * bottom_block +: 4];
      bottom_total_coeff[5 * x +: 5] = choose_pcm ? 5'd16 : total_coeff[bottom_block];
    end
    bottom_chroma_total_coeff = choose_pcm ? {4{5'd16}} : chroma_bottom_total_coeff;
  end

  always_ff @(posedge clk) begin
    if (state == HANDOVER) begin
      for (int y = 0; y < 4; y++) begin
        logic [3:0] right_block;
        right_block = {1'(y >> 1), 1'b1, 1'(y & 1), 1'b1};
        left_modes[4 * y +: 4] <= choose_pcm ? 4'd2  : luma_modes[4 * right_block +: 4];
        left_total_coeff[y]    <= choose_pcm ? 5'd16 : total_coeff[right_block];
      end
    end
  end

  assign line_write_data    = {chroma_bottom_row, luma_bottom_row};
  assign context_write_data = {slice_number, bottom_chroma_total_coeff, bottom_total_coeff, bottom_modes};

  // --------------------------------------------------------------------------
  // Hand-over
  // --------------------------------------------------------------------------
  assign slice_last = (13'(coded_bits) < 13'(SLICE_END_BITS)) | mb_cmd.frame_last | grid_end;

  always_comb begin
    co_wr_rec                 = '0;
    co_wr_rec.cfg             = mb_cfg;
    co_wr_rec.mb_x            = mb_cmd.mb_x;
    co_wr_rec.mb_y            = mb_cmd.mb_y;
    co_wr_rec.frame_first     = mb_cmd.frame_first;
    co_wr_rec.frame_last      = mb_cmd.frame_last;
    co_wr_rec.slice_first     = slice_first;
    co_wr_rec.slice_last      = slice_last;
    co_wr_rec.left_available  = left_available;
    co_wr_rec.top_available   = top_available;
    co_wr_rec.mb_kind         = choose_pcm ? MB_IPCM : (use_8x8 ? MB_I8X8 : MB_I4X4);
    co_wr_rec.prev_mode_flag  = luma_prev_mode_flag;
    co_wr_rec.rem_mode        = luma_rem_mode;
    co_wr_rec.chroma_mode     = choose_pcm ? 2'd0 : chroma_mode;
    co_wr_rec.cbp             = choose_pcm ? 6'd0 : cbp;
    co_wr_rec.qp_delta        = (choose_pcm || cbp == 6'd0) ? 7'd0 : 7'(qp_delta);
    co_wr_rec.top_total_coeff = context_read_data[55:16];
    co_wr_rec.mb_bits         = coded_bits;
  end

  // past the slice room no macroblock ends its slice for its size
  always_ff @(posedge clk) begin
    if (rst_n && state == HANDOVER && end_barred) begin
      assert (coded_bits >= 13'(SLICE_END_BITS));
    end
  end

  assign co_wr_done    = state == HANDOVER;
  assign in_rd_release = (state == HANDOVER) & ~mb_cmd.no_input;
  assign in_rd_keep    = choose_pcm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done      <= 1'b0;
      done_bits <= '0;
      pcm_event <= 1'b0;
    end else begin
      done      <= state == HANDOVER;
      pcm_event <= (state == HANDOVER) & choose_pcm;
      if (state == HANDOVER) begin
        done_bits <= coded_bits;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Early release
  // --------------------------------------------------------------------------
  // free_soon rises once the rest of the macroblock runs on fixed timers with
  // at most 32 cycles to go. A size bound, with 512 bits for each block still
  // to be counted, must also rule out I_PCM, unless I_PCM is certain and its
  // last 26 edge reads are under way. The write-back sends a block every four
  // cycles and hands over 14 to 17 cycles after its last block, and an I_PCM
  // macroblock hands over 3 cycles after its last edge read.
  localparam int WRITEBACK_RELEASE = 12;
  localparam int EDGE_RELEASE      = EDGE_WORDS - 26;

  logic [5:0]  blocks_open;
  logic [15:0] size_bound;
  logic [4:0]  writeback_beats;
  logic        edges_late;

  always_comb begin
    blocks_open = 6'(5'd16 - luma_counted) + 6'(5'd18 - chroma_counted);
    size_bound  = 16'd97 + 16'(chroma_dc_bits) + 16'(chroma_ac_bits) + 16'({blocks_open, 9'd0});
    for (int q = 0; q < 4; q++) begin
      size_bound = size_bound + 16'(quadrant_bits[q]);
    end
  end

  // registered, since it only ever delays free_soon by a cycle
  always_ff @(posedge clk) begin
    size_over <= size_bound > 16'(PCM_LIMIT_BITS);
  end

  always_ff @(posedge clk) begin
    if (state != WRITEBACK) begin
      writeback_beats <= '0;
    end else if (luma8x8_levels_valid) begin
      writeback_beats <= writeback_beats + 5'd1;
    end
  end

  assign edges_late = pcm_sure & ~chroma_busy & (edge_issued >= 6'(EDGE_RELEASE));

  assign free_soon = (state == IDLE)
                   | ((((state == RUN) & luma4x4_wins) | (state == SIZE)) & chroma_coded
                      & (~size_over | edges_late))
                   | ((state == WRITEBACK) & (writeback_beats >= 5'(WRITEBACK_RELEASE))
                      & (~size_over | edges_late))
                   | (state == HANDOVER);

endmodule
