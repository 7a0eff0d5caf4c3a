// ============================================================================
// ienc_cavlc.sv
// Stage 2: CAVLC coder with stream headers
// ============================================================================
module ienc_cavlc
  import ienc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // coefficient bank
  input  logic        co_rd_valid,
  input  mb_rec_t     co_rd_rec,
  output logic        co_rd_en,
  output logic [6:0]  co_rd_addr,
  input  logic [63:0] co_rd_data,
  input  logic [127:0] co_rd_nonzero,
  output logic        co_rd_release,

  // pause cut from the rate controller
  input  logic        slice_cut,

  // bit chunks to the packer
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [1:0]  chunk_kind,
  output logic [31:0] chunk_data,
  output logic [5:0]  chunk_length,
  output logic        chunk_mb_last
);

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_SPS_START,
    STEP_SPS_FIXED,
    STEP_SPS_WIDTH,
    STEP_SPS_HEIGHT,
    STEP_SPS_TAIL,
    STEP_SPS_END,
    STEP_PPS_START,
    STEP_PPS_BITS,
    STEP_PPS_END,
    STEP_SLICE_START,
    STEP_SLICE_ADDRESS,
    STEP_SLICE_FIXED,
    STEP_SLICE_QP,
    STEP_MODES,
    STEP_CHROMA_CBP,
    STEP_PCM_TYPE,
    STEP_PCM_SAMPLES,
    STEP_BLOCKS,
    STEP_FLUSH,
    STEP_NAL_END,
    STEP_FRAME_END
  } step_t;

  // fixed fields: SPS from profile_idc to frame gaps, and the whole PPS
  localparam logic [41:0] SPS_FIXED_BITS = 42'h1e840d2db2e;
  localparam logic [18:0] PPS_BITS       = 19'h671e5;

  step_t step;
  logic  step_valid;
  logic  step_done;


  // --------------------------------------------------------------------------
  // Macroblock start and held record fields
  // --------------------------------------------------------------------------
  logic        mb_start;
  logic        blocks_done;
  logic        reader_done;
  logic        block_held;
  logic        released;
  logic [14:0] mb_address;
  logic        header_ahead;
  logic        is_pcm;
  logic        left_available;
  logic        top_available;
  logic [39:0] top_total;
  logic        slice_last;
  logic        frame_last;
  logic [23:0] frame_words;
  logic [5:0]  frame_qp;
  logic        idr_id;
  logic        deblock;
  logic [1:0]  mode_group;
  logic [6:0]  pcm_count;

  // --------------------------------------------------------------------------
  // Pause cut
  // --------------------------------------------------------------------------
  // A cut ends the open slice after the macroblock in hand, or at once when
  // that macroblock is already out. The rate controller asks only after
  // macroblock n is in the bank and n - 1 has left, so an open slice in idle
  // always ends with n.
  logic cut_pending;
  logic cut_now;
  logic cut_end;
  logic slice_open;
  logic cut_idle;
  logic cut_flush;

  assign cut_now   = cut_pending | slice_cut;
  assign cut_idle  = (step == STEP_IDLE) & slice_open & cut_now;
  assign cut_flush = (step == STEP_FLUSH) & step_done & ~slice_last & cut_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      cut_end     <= 1'b0;
      slice_open  <= 1'b0;
    end else begin
      if (cut_idle | cut_flush) begin
        cut_pending <= 1'b0;
        cut_end     <= 1'b1;
      end else if (slice_cut) begin
        cut_pending <= 1'b1;
      end
      if ((step == STEP_NAL_END) & step_done) begin
        cut_end <= 1'b0;
      end
      if (mb_start | cut_idle) begin
        slice_open <= 1'b0;
      end else if ((step == STEP_FLUSH) & step_done & ~slice_last & ~cut_now) begin
        slice_open <= 1'b1;
      end
    end
  end

  assign mb_start = (step == STEP_IDLE) & co_rd_valid & ~cut_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_address <= 15'd0;
      is_pcm     <= 1'b0;
    end else if (mb_start) begin
      mb_address <= co_rd_rec.frame_first ? 15'd0 : mb_address + {14'd0, ~header_ahead};
      is_pcm     <= (co_rd_rec.mb_kind == MB_IPCM);
    end else if (step_done & (step == STEP_NAL_END) & ~frame_last) begin
      mb_address <= mb_address + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      left_available <= co_rd_rec.left_available;
      top_available  <= co_rd_rec.top_available;
      top_total      <= co_rd_rec.top_total_coeff;
      slice_last     <= co_rd_rec.slice_last;
      frame_last     <= co_rd_rec.frame_last;
      frame_words    <= co_rd_rec.cfg.frame_words;
      frame_qp       <= co_rd_rec.cfg.frame_qp;
      idr_id         <= co_rd_rec.cfg.idr_id;
      deblock        <= co_rd_rec.cfg.deblock;
    end
  end

  // The bank goes back once every word is read and the header no longer
  // needs the record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b1;
    end else if (mb_start) begin
      released <= 1'b0;
    end else if (co_rd_release) begin
      released <= 1'b1;
    end
  end

  assign co_rd_release = ~released & reader_done
                       & ((step == STEP_BLOCKS) | (step == STEP_PCM_SAMPLES) | (step == STEP_FLUSH));

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  logic [14:0] golomb_value;
  logic [15:0] golomb_code;
  logic [4:0]  golomb_length;
  logic [15:0] cbp_code;
  logic [4:0]  cbp_length;
  logic [15:0] delta_code;
  logic [4:0]  delta_length;
  logic [5:0]  cbp_code_number;
  logic [6:0]  qp_offset;
  logic [2:0]  chroma_length;
  logic [2:0]  chroma_code;
  logic [17:0] modes_value;
  logic [4:0]  modes_length;
  logic [2:0]  nal_position;
  logic [2:0]  pcm_align;
  logic [63:0] pcm_word;
  logic        pcm_valid;
  logic        pcm_ready;

  // Table 9-4, intra column: coded_block_pattern to codeNum
  always_comb begin
    unique case (co_rd_rec.cbp)
      6'd0:  cbp_code_number = 6'd3;
      6'd1:  cbp_code_number = 6'd29;
      6'd2:  cbp_code_number = 6'd30;
      6'd3:  cbp_code_number = 6'd17;
      6'd4:  cbp_code_number = 6'd31;
      6'd5:  cbp_code_number = 6'd18;
      6'd6:  cbp_code_number = 6'd37;
      6'd7:  cbp_code_number = 6'd8;
      6'd8:  cbp_code_number = 6'd32;
      6'd9:  cbp_code_number = 6'd38;
      6'd10: cbp_code_number = 6'd19;
      6'd11: cbp_code_number = 6'd9;
      6'd12: cbp_code_number = 6'd20;
      6'd13: cbp_code_number = 6'd10;
      6'd14: cbp_code_number = 6'd11;
      6'd15: cbp_code_number = 6'd2;
      6'd16: cbp_code_number = 6'd16;
      6'd17: cbp_code_number = 6'd33;
      6'd18: cbp_code_number = 6'd34;
      6'd19: cbp_code_number = 6'd21;
      6'd20: cbp_code_number = 6'd35;
      6'd21: cbp_code_number = 6'd22;
      6'd22: cbp_code_number = 6'd39;
      6'd23: cbp_code_number = 6'd4;
      6'd24: cbp_code_number = 6'd36;
      6'd25: cbp_code_number = 6'd40;
      6'd26: cbp_code_number = 6'd23;
      6'd27: cbp_code_number = 6'd5;
      6'd28: cbp_code_number = 6'd24;
      6'd29: cbp_code_number = 6'd6;
      6'd30: cbp_code_number = 6'd7;
      6'd31: cbp_code_number = 6'd1;
      6'd32: cbp_code_number = 6'd41;
      6'd33: cbp_code_number = 6'd42;
      6'd34: cbp_code_number = 6'd43;
      6'd35: cbp_code_number = 6'd25;
      6'd36: cbp_code_number = 6'd44;
      6'd37: cbp_code_number = 6'd26;
      6'd38: cbp_code_number = 6'd46;
      6'd39: cbp_code_number = 6'd12;
      6'd40: cbp_code_number = 6'd45;
      6'd41: cbp_code_number = 6'd47;
      6'd42: cbp_code_number = 6'd27;
      6'd43: cbp_code_number = 6'd13;
      6'd44: cbp_code_number = 6'd28;
      6'd45: cbp_code_number = 6'd14;
      6'd46: cbp_code_number = 6'd15;
      6'd47: cbp_code_number = 6'd0;
      default: cbp_code_number = 6'd0;
    endcase
  end

  // se(v) maps k > 0 to 2k - 1 and k <= 0 to -2k
  function automatic logic [14:0] signed_code(input logic [6:0] value);
    logic [6:0] magnitude;
    magnitude = 7'd0 - value;
    if (value[6] | (value == 7'd0)) begin
      return {7'd0, magnitude, 1'b0};
    end
    return {7'd0, value, 1'b0} - 15'd1;
  endfunction

  assign qp_offset = 7'(frame_qp) - 7'd26;

  always_comb begin
    unique case (step)
      STEP_SPS_WIDTH:     golomb_value = 15'(co_rd_rec.cfg.width_mbs) - 15'd1;
      STEP_SPS_HEIGHT:    golomb_value = 15'(co_rd_rec.cfg.height_mbs) - 15'd1;
      STEP_SLICE_ADDRESS: golomb_value = mb_address;
      default:            golomb_value = signed_code(qp_offset);
    endcase
  end

  ienc_cavlc_exp_golomb u_exp_golomb (
    .value  (golomb_value),
    .code   (golomb_code),
    .length (golomb_length)
  );

  ienc_cavlc_exp_golomb u_cbp (
    .value  (15'(cbp_code_number)),
    .code   (cbp_code),
    .length (cbp_length)
  );

  ienc_cavlc_exp_golomb u_qp_delta (
    .value  (signed_code(co_rd_rec.qp_delta)),
    .code   (delta_code),
    .length (delta_length)
  );

  // intra_chroma_pred_mode, ue(v) of 0 to 3
  always_comb begin
    unique case (co_rd_rec.chroma_mode)
      2'd0:    {chroma_length, chroma_code} = {3'd1, 3'b001};
      2'd1:    {chroma_length, chroma_code} = {3'd3, 3'b010};
      2'd2:    {chroma_length, chroma_code} = {3'd3, 3'b011};
      default: {chroma_length, chroma_code} = {3'd5, 3'b100};
    endcase
  end

  // mb_type and transform_size_8x8_flag ahead of the first four modes, then
  // prev_intra_pred_mode_flag, else 0 and rem_intra_pred_mode for each block
  function automatic logic [22:0] modes_field(input mb_rec_t record, input logic [1:0] group);
    logic [17:0] value;
    logic [4:0]  length;
    if (group == 2'd0) begin
      value  = {16'd0, 1'b1, record.mb_kind == MB_I8X8};
      length = 5'd2;
    end else begin
      value  = 18'd0;
      length = 5'd0;
    end
    for (int i = 0; i < 4; i++) begin
      logic [3:0] block;
      block = {group, 2'(i)};
      if (record.prev_mode_flag[block]) begin
        value  = {value[16:0], 1'b1};
        length = length + 5'd1;
      end else begin
        value  = {value[13:0], 1'b0, record.rem_mode[3*block +: 3]};
        length = length + 5'd4;
      end
    end
    return {length, value};
  endfunction

  // The record stands from the macroblock start until the bank is released,
  // so the mode and coded_block_pattern fields are registered a cycle before
  // their steps can use them. The modes follow the group of the next cycle.
  logic [1:0]  group_next;
  logic [31:0] cbp_value;
  logic [5:0]  cbp_field_length;

  always_comb begin
    group_next = mode_group;
    if (mb_start) begin
      group_next = 2'd0;
    end else if ((step == STEP_MODES) & step_done) begin
      group_next = mode_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    {modes_length, modes_value} <= modes_field(co_rd_rec, group_next);
  end

  // mb_qp_delta only with a nonzero coded_block_pattern
  always_ff @(posedge clk) begin
    if (co_rd_rec.cbp != 6'd0) begin
      cbp_value        <= (((32'(chroma_code) << cbp_length) | 32'(cbp_code)) << delta_length)
                        | 32'(delta_code);
      cbp_field_length <= 6'(chroma_length) + 6'(cbp_length) + 6'(delta_length);
    end else begin
      cbp_value        <= (32'(chroma_code) << cbp_length) | 32'(cbp_code);
      cbp_field_length <= 6'(chroma_length) + 6'(cbp_length);
    end
  end

  assign pcm_align = 3'd7 - nal_position;

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------
  logic        field_load;

  // two field registers towards the accumulator
  logic        align_valid;
  logic        align_ready;
  logic [1:0]  align_kind;
  logic [55:0] align_value;
  logic [6:0]  align_length;
  logic        align_flush;
  logic        align_mb_last;
  logic        spare_valid;
  logic [1:0]  spare_kind;
  logic [55:0] spare_value;
  logic [6:0]  spare_length;
  logic        spare_flush;
  logic        spare_mb_last;
  logic [1:0]  field_kind;
  logic [55:0] field_value;
  logic [6:0]  field_length;
  logic        field_flush;
  logic        field_mb_last;

  always_comb begin
    step_valid    = 1'b1;
    field_kind    = CHUNK_BITS;
    field_value   = '0;
    field_length  = 7'd0;
    field_flush   = 1'b0;
    field_mb_last = 1'b0;
    unique case (step)
      STEP_SPS_START: begin
        field_kind  = CHUNK_NAL_START;
        field_value = 56'({frame_words, 8'h67});
      end
      STEP_SPS_FIXED: begin
        field_value  = 56'(SPS_FIXED_BITS);
        field_length = 7'd42;
      end
      STEP_SPS_WIDTH, STEP_SPS_HEIGHT, STEP_SLICE_ADDRESS: begin
        field_value  = 56'(golomb_code);
        field_length = 7'(golomb_length);
      end
      STEP_SPS_TAIL: begin
        field_value  = 56'b1100;
        field_length = 7'd4;
        field_flush  = 1'b1;
      end
      STEP_PPS_START: begin
        field_kind  = CHUNK_NAL_START;
        field_value = 56'({frame_words, 8'h68});
      end
      STEP_PPS_BITS: begin
        field_value  = 56'(PPS_BITS);
        field_length = 7'd19;
        field_flush  = 1'b1;
      end
      STEP_SPS_END, STEP_PPS_END: begin
        field_kind = CHUNK_NAL_END;
      end
      STEP_SLICE_START: begin
        field_kind  = CHUNK_NAL_START;
        field_value = 56'({frame_words, 8'h65});
      end
      // slice_type 7, pps id 0, frame_num 0, idr_pic_id, two marking flags
      STEP_SLICE_FIXED: begin
        if (idr_id) begin
          field_value  = 56'h2208;
          field_length = 7'd17;
        end else begin
          field_value  = 56'h884;
          field_length = 7'd15;
        end
      end
      // slice_qp_delta, then the deblocking fields
      // a header sent ahead is flushed, so that it completes the open word
      STEP_SLICE_QP: begin
        field_value  = 56'({golomb_code, deblock ? 3'b111 : 3'b010});
        field_length = 7'(golomb_length) + 7'd3;
        field_flush  = header_ahead;
      end
      STEP_MODES: begin
        field_value  = 56'(modes_value);
        field_length = 7'(modes_length);
      end
      STEP_CHROMA_CBP: begin
        field_value  = 56'(cbp_value);
        field_length = 7'(cbp_field_length);
      end
      // mb_type 25 and the alignment zeros
      STEP_PCM_TYPE: begin
        field_value  = 56'd26 << pcm_align;
        field_length = 7'd9 + 7'(pcm_align);
      end
      STEP_PCM_SAMPLES: begin
        step_valid   = pcm_valid;
        field_value  = 56'({pcm_word[9:0], pcm_word[25:16], pcm_word[41:32], pcm_word[57:48]});
        field_length = 7'd40;
      end
      STEP_FLUSH: begin
        field_flush   = 1'b1;
        field_mb_last = ~slice_last;
      end
      // a cut macroblock was marked at its flush
      STEP_NAL_END: begin
        field_kind    = CHUNK_NAL_END;
        field_mb_last = ~cut_end;
      end
      STEP_FRAME_END: begin
        field_kind  = CHUNK_FRAME_END;
        field_value = 56'(frame_words);
      end
      default: begin
        step_valid = 1'b0;
      end
    endcase
  end

  assign field_load = step_valid & ~spare_valid;
  assign pcm_ready  = (step == STEP_PCM_SAMPLES) & field_load;

  // next step
  always_comb begin
    step_done = field_load;
    if (step == STEP_BLOCKS) begin
      step_done = blocks_done;
    end
  end

  // The next slice header follows a slice end at once, because it completes
  // the last word of the slice and every slice starts at FRAME_QP.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step         <= STEP_IDLE;
      header_ahead <= 1'b0;
      mode_group   <= 2'd0;
      pcm_count    <= 7'd0;
    end else if (cut_idle) begin
      step <= STEP_NAL_END;
    end else if (mb_start) begin
      header_ahead <= 1'b0;
      mode_group   <= 2'd0;
      pcm_count    <= 7'd0;
      if (co_rd_rec.frame_first) begin
        step <= STEP_SPS_START;
      end else if (co_rd_rec.slice_first & ~header_ahead) begin
        step <= STEP_SLICE_START;
      end else if (co_rd_rec.mb_kind == MB_IPCM) begin
        step <= STEP_PCM_TYPE;
      end else begin
        step <= STEP_MODES;
      end
    end else if (step_done) begin
      unique case (step)
        STEP_SPS_START:     step <= STEP_SPS_FIXED;
        STEP_SPS_FIXED:     step <= STEP_SPS_WIDTH;
        STEP_SPS_WIDTH:     step <= STEP_SPS_HEIGHT;
        STEP_SPS_HEIGHT:    step <= STEP_SPS_TAIL;
        STEP_SPS_TAIL:      step <= STEP_SPS_END;
        STEP_SPS_END:       step <= STEP_PPS_START;
        STEP_PPS_START:     step <= STEP_PPS_BITS;
        STEP_PPS_BITS:      step <= STEP_PPS_END;
        STEP_PPS_END:       step <= STEP_SLICE_START;
        STEP_SLICE_START:   step <= STEP_SLICE_ADDRESS;
        STEP_SLICE_ADDRESS: step <= STEP_SLICE_FIXED;
        STEP_SLICE_FIXED:   step <= STEP_SLICE_QP;
        STEP_SLICE_QP: begin
          if (header_ahead) begin
            step <= STEP_IDLE;
          end else begin
            step <= is_pcm ? STEP_PCM_TYPE : STEP_MODES;
          end
        end
        STEP_MODES: begin
          mode_group <= mode_group + 2'd1;
          if ((mode_group == 2'd3) | (co_rd_rec.mb_kind == MB_I8X8)) begin
            step <= STEP_CHROMA_CBP;
          end
        end
        STEP_CHROMA_CBP:    step <= STEP_BLOCKS;
        STEP_PCM_TYPE:      step <= STEP_PCM_SAMPLES;
        STEP_PCM_SAMPLES: begin
          pcm_count <= pcm_count + 7'd1;
          if (pcm_count == 7'd127) begin
            step <= STEP_FLUSH;
          end
        end
        STEP_BLOCKS:        step <= STEP_FLUSH;
        STEP_FLUSH:         step <= (slice_last | cut_now) ? STEP_NAL_END : STEP_IDLE;
        STEP_NAL_END: begin
          header_ahead <= ~frame_last;
          step         <= frame_last ? STEP_FRAME_END : STEP_SLICE_START;
        end
        default:            step <= STEP_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Coded and nonzero blocks: luma 0-15, chroma DC 16-17, chroma AC 18-33
  // --------------------------------------------------------------------------
  logic [33:0] coded_now;
  logic [33:0] nonzero_now;

  always_comb begin
    for (int block = 0; block < 16; block++) begin
      coded_now[block]   = co_rd_rec.cbp[block / 4];
      nonzero_now[block] = |co_rd_nonzero[4*block +: 4];
    end
    for (int component = 0; component < 2; component++) begin
      coded_now[16 + component]   = (co_rd_rec.cbp[5:4] != 2'd0);
      nonzero_now[16 + component] = |co_rd_nonzero[64 + 2*component +: 2];
    end
    // AC block j covers levels 272 + 15j to 286 + 15j, with Cr from level 392
    for (int block = 0; block < 16; block++) begin
      coded_now[18 + block]   = (co_rd_rec.cbp[5:4] == 2'd2);
      nonzero_now[18 + block] = 1'b0;
      for (int word = (272 + 15*block) / 4; word <= (286 + 15*block) / 4; word++) begin
        nonzero_now[18 + block] = nonzero_now[18 + block] | co_rd_nonzero[word];
      end
    end
  end

  logic [33:0] start_coded;

  assign start_coded = (co_rd_rec.mb_kind == MB_IPCM) ? 34'd0 : coded_now;

  // --------------------------------------------------------------------------
  // Bank reads and block coding
  // --------------------------------------------------------------------------
  logic         assembly_complete;
  logic [1:0]   assembly_kind;
  logic [255:0] assembly_coeffs;
  logic [255:0] staged_coeffs;
  logic         staged_take;
  logic         staged_room;

  ienc_cavlc_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (mb_start),
    .start_pcm      (co_rd_rec.mb_kind == MB_IPCM),
    .start_blocks   (start_coded & nonzero_now),
    .done           (reader_done),
    .held           (block_held),
    .co_rd_en       (co_rd_en),
    .co_rd_addr     (co_rd_addr),
    .co_rd_data     (co_rd_data),
    .co_rd_nonzero  (co_rd_nonzero),
    .block_complete (assembly_complete),
    .block_kind     (assembly_kind),
    .block_coeffs   (assembly_coeffs),
    .staged_coeffs  (staged_coeffs),
    .block_take     (staged_take),
    .block_room     (staged_room),
    .pcm_valid      (pcm_valid),
    .pcm_ready      (pcm_ready),
    .pcm_word       (pcm_word)
  );

  logic        coder_valid;
  logic        coder_ready;
  logic [55:0] coder_value;
  logic [6:0]  coder_length;
  logic        coder_done;

  // is_pcm still describes the previous macroblock at the start
  ienc_cavlc_block_coder u_block_coder (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (mb_start),
    .left_pcm       (is_pcm),
    .start_coded    (start_coded),
    .start_nonzero  (start_coded & nonzero_now),
    .left_available (left_available),
    .top_available  (top_available),
    .top_total      (top_total),
    .block_move     (assembly_complete),
    .block_kind     (assembly_kind),
    .block_coeffs   (assembly_coeffs),
    .staged_coeffs  (staged_coeffs),
    .block_take     (staged_take),
    .block_room     (staged_room),
    .out_valid      (coder_valid),
    .out_ready      (coder_ready),
    .out_value      (coder_value),
    .out_length     (coder_length),
    .done           (coder_done)
  );

  assign blocks_done = coder_done & reader_done & ~block_held;

  // --------------------------------------------------------------------------
  // Field registers and accumulator input
  // --------------------------------------------------------------------------
  // Header fields and I_PCM samples pass two field registers, while block
  // codes come straight from the coder's group queue. A field loads while
  // the second register is free, so the accumulator's ready only moves the
  // registers and never reaches the step sequence. The step sequence is idle
  // while blocks are coded, so fields and block codes never meet.
  logic        coder_turn;
  logic        group_valid;
  logic        group_ready;
  logic [1:0]  group_kind;
  logic [55:0] group_value;
  logic [6:0]  group_length;
  logic        field_to_align;
  logic        field_to_spare;
  logic        coder_select;

  assign coder_turn  = ~align_valid & (step == STEP_BLOCKS);
  assign coder_ready = coder_turn & group_ready;
  assign align_ready = align_valid & group_ready;

  // The select of the wide group mux is a copy of ~align_valid. It is kept
  // inverted so that synthesis cannot merge it with align_valid, which then
  // keeps only the control loads.
  assign group_valid  = align_valid | (coder_turn & coder_valid);
  assign group_kind   = coder_select ? CHUNK_BITS : align_kind;
  assign group_value  = coder_select ? coder_value : align_value;
  assign group_length = coder_select ? coder_length : align_length;

  // a new field goes behind the fields that stay
  assign field_to_align = field_load & (align_ready ? ~spare_valid : ~align_valid);
  assign field_to_spare = field_load & ~field_to_align;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid  <= 1'b0;
      coder_select <= 1'b1;
      spare_valid  <= 1'b0;
      nal_position <= 3'd0;
    end else begin
      if (field_to_align) begin
        align_valid <= 1'b1;
      end else if (align_ready) begin
        align_valid <= spare_valid;
      end
      if (field_to_align) begin
        coder_select <= 1'b0;
      end else if (align_ready) begin
        coder_select <= ~spare_valid;
      end
      if (field_to_spare) begin
        spare_valid <= 1'b1;
      end else if (align_ready) begin
        spare_valid <= 1'b0;
      end
      if (field_load & (field_kind == CHUNK_NAL_START)) begin
        nal_position <= 3'd0;
      end else if (field_load) begin
        nal_position <= nal_position + field_length[2:0];
      end else if (coder_valid & coder_ready) begin
        nal_position <= nal_position + coder_length[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_to_align) begin
      align_kind    <= field_kind;
      align_value   <= field_value;
      align_length  <= field_length;
      align_flush   <= field_flush;
      align_mb_last <= field_mb_last;
    end else if (align_ready) begin
      align_kind    <= spare_kind;
      align_value   <= spare_value;
      align_length  <= spare_length;
      align_flush   <= spare_flush;
      align_mb_last <= spare_mb_last;
    end
    if (field_to_spare) begin
      spare_kind    <= field_kind;
      spare_value   <= field_value;
      spare_length  <= field_length;
      spare_flush   <= field_flush;
      spare_mb_last <= field_mb_last;
    end
  end

  ienc_cavlc_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (group_valid),
    .in_ready      (group_ready),
    .in_kind       (group_kind),
    .in_value      (group_value),
    .in_length     (group_length),
    .in_flush      (align_valid & align_flush),
    .in_mb_last    (align_valid & align_mb_last),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_kind    (chunk_kind),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_mb_last (chunk_mb_last)
  );

endmodule
