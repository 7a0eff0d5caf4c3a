// ============================================================================
// ienc_cavlc_reader.sv
// Coefficient bank reads and block assembly
// ============================================================================
module ienc_cavlc_reader (
  input  logic         clk,
  input  logic         rst_n,

  // macroblock start
  input  logic         start,
  input  logic         start_pcm,
  input  logic [33:0]  start_blocks,
  output logic         done,
  output logic         held,

  // coefficient bank
  output logic         co_rd_en,
  output logic [6:0]   co_rd_addr,
  input  logic [63:0]  co_rd_data,
  input  logic [127:0] co_rd_nonzero,

  // assembled block, on its way to the staging register
  output logic         block_complete,
  output logic [1:0]   block_kind,
  output logic [255:0] block_coeffs,

  // staged block, held until taken
  output logic [255:0] staged_coeffs,
  input  logic         block_take,
  input  logic         block_room,

  // I_PCM words in bank order
  output logic         pcm_valid,
  input  logic         pcm_ready,
  output logic [63:0]  pcm_word
);

  // ==========================================================================
  // Block pick: luma 0-15, chroma DC 16-17, chroma AC 18-33
  // ==========================================================================
  // Only blocks with a nonzero word are read. The next one is picked a cycle
  // ahead of its plan, so that the plan starts from a register. The first
  // pick is taken at the start itself.
  logic        running;
  logic        pcm;
  logic [33:0] remaining;
  logic [33:0] start_mask;
  logic        pick_valid;
  logic [5:0]  pick_id;
  logic        pick_take;

  // The lowest set bit is cleared with a borrow instead of an index and a
  // decoder, and the start mask has its own copy of the logic, so that the
  // late start only makes the last choice.
  function automatic logic [5:0] lowest(input logic [33:0] mask);
    logic [5:0] index;
    index = 6'd0;
    for (int block = 33; block >= 0; block--) begin
      if (mask[block]) begin
        index = 6'(block);
      end
    end
    return index;
  endfunction

  assign start_mask = start_pcm ? 34'd0 : start_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining  <= '0;
      pick_valid <= 1'b0;
    end else if (start) begin
      pick_valid <= (start_mask != '0);
      remaining  <= start_mask & (start_mask - 34'd1);
    end else if (~pick_valid | pick_take) begin
      pick_valid <= (remaining != '0);
      remaining  <= remaining & (remaining - 34'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pick_id <= lowest(start_mask);
    end else if (~pick_valid | pick_take) begin
      pick_id <= lowest(remaining);
    end
  end

  // --------------------------------------------------------------------------
  // Word range of the picked block
  // --------------------------------------------------------------------------
  // AC block j of component c has coefficient 1 at level 272 + 120c + 15j,
  // so its position 0 lane belongs to the block before and is never coded.
  logic [3:0] ac_index;
  logic [8:0] level_base;
  logic [6:0] first_word;
  logic [2:0] word_count;
  logic [1:0] pick_kind;

  assign ac_index = 4'(pick_id - 6'd18);

  always_comb begin
    if (pick_id < 6'd16) begin
      level_base = {1'b0, pick_id[3:0], 4'd0};
      first_word = {1'b0, pick_id[3:0], 2'd0};
      word_count = 3'd4;
      pick_kind  = 2'd0;
    end else if (pick_id < 6'd18) begin
      level_base = 9'd256 + {5'd0, pick_id[0], 3'd0};
      first_word = level_base[8:2];
      word_count = 3'd2;
      pick_kind  = 2'd2;
    end else begin
      level_base = 9'd271 + (ac_index[3] ? 9'd120 : 9'd0)
                 + {2'd0, ac_index[2:0], 4'd0} - {6'd0, ac_index[2:0]};
      first_word = 7'((level_base + 9'd1) >> 2);
      word_count = 3'(((level_base + 9'd15) >> 2) - ((level_base + 9'd1) >> 2)) + 3'd1;
      pick_kind  = 2'd1;
    end
  end

  logic [4:0] window;
  logic [4:0] in_range;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      in_range[index] = (3'(index) < word_count);
      window[index]   = in_range[index] & co_rd_nonzero[7'(first_word + 7'(index))];
    end
  end

  // ==========================================================================
  // Plan: the words of one block still to be read
  // ==========================================================================
  logic [4:0] plan_words;
  logic [6:0] plan_first;
  logic [2:0] plan_offset;
  logic [1:0] plan_rotation;
  logic [1:0] plan_kind;
  logic       plan_started;
  logic       plan_valid;
  logic [2:0] next_word;
  logic [4:0] words_after;
  logic       plan_last;
  logic [1:0] holding;
  logic       move;
  logic       block_issue;
  logic       block_start;

  assign plan_valid = (plan_words != 5'd0);

  always_comb begin
    next_word = 3'd0;
    for (int index = 4; index >= 0; index--) begin
      if (plan_words[index]) begin
        next_word = 3'(index);
      end
    end
  end

  assign words_after = plan_words & ~(5'd1 << next_word);
  assign plan_last   = (words_after == 5'd0);

  // A block's first word waits until the assembly register is free, so
  // that its data never lands on a block still waiting for staging. With
  // block_room the reader keeps up to three blocks in flight, and the
  // downstream has room for every one of them to move in turn.
  assign block_start = plan_valid & ~plan_started
                     & ((holding == 2'(move)) | (block_room & (holding - 2'(move) <= 2'd2)));
  assign block_issue = plan_valid & (plan_started | block_start);
  assign pick_take   = pick_valid & (~plan_valid | (block_issue & plan_last));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      plan_words   <= 5'd0;
      plan_started <= 1'b0;
    end else if (pick_take) begin
      plan_words   <= window;
      plan_started <= 1'b0;
    end else if (block_issue) begin
      plan_words   <= words_after;
      plan_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      plan_first    <= first_word;
      plan_offset   <= 3'(first_word - level_base[8:2]);
      plan_rotation <= level_base[1:0];
      plan_kind     <= pick_kind;
    end
  end

  // --------------------------------------------------------------------------
  // I_PCM reads, all 128 words in order
  // --------------------------------------------------------------------------
  logic [7:0] pcm_issued;
  logic [2:0] pcm_in_use;
  logic       pcm_take;
  logic       pcm_issue;

  assign pcm_take  = pcm_valid & pcm_ready;
  assign pcm_issue = pcm & ~pcm_issued[7] & ((pcm_in_use != 3'd4) | pcm_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcm        <= 1'b0;
      pcm_issued <= 8'd0;
    end else if (start) begin
      pcm        <= start_pcm;
      pcm_issued <= 8'd0;
    end else if (pcm_issue) begin
      pcm_issued <= pcm_issued + 8'd1;
    end
  end

  assign co_rd_en   = pcm_issue | block_issue;
  assign co_rd_addr = pcm ? pcm_issued[6:0] : plan_first + 7'(next_word);

  // ==========================================================================
  // Returning data, two cycles after the request
  // ==========================================================================
  logic [1:0]  pending;
  logic [2:0]  pending_group;
  logic [1:0]  pending_rotation;
  logic [15:0] pending_lanes;
  logic [3:0]  pending_turn;
  logic [1:0]  pending_kind [2];
  logic [1:0]  pending_first;
  logic [1:0]  pending_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else begin
      pending <= {pending[0], co_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (pcm) begin
      pending_group    <= {1'b0, pcm_issued[1:0]};
      pending_rotation <= 2'd0;
      pending_first[0] <= 1'b0;
      pending_last[0]  <= 1'b0;
    end else begin
      pending_group    <= plan_offset + next_word;
      pending_rotation <= plan_rotation;
      pending_first[0] <= block_start;
      pending_last[0]  <= plan_last;
    end
    pending_kind[0]  <= plan_kind;
    pending_kind[1]  <= pending_kind[0];
    pending_first[1] <= pending_first[0];
    pending_last[1]  <= pending_last[0];
  end

  // ==========================================================================
  // Assembly register: one block, or four I_PCM words
  // ==========================================================================
  // Lane l of word k holds position 4k + l - rotation, so lanes below the
  // rotation belong to the group before. The first word of a block clears
  // every lane that it does not carry, which stands in for the skipped words.
  // The lanes that a word fills and its rotation are decoded a cycle ahead,
  // so that the data arrives at one-hot selects.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      pending_lanes[i] <= ((3'(i / 4) == pending_group) && (3'(i % 4) + 3'(pending_rotation) < 3'd4))
                       || ((3'(i / 4) + 3'd1 == pending_group) && (3'(i % 4) + 3'(pending_rotation) >= 3'd4));
    end
    pending_turn <= 4'd1 << pending_rotation;
  end

  logic [63:0] rotated;

  always_comb begin
    rotated = 64'd0;
    for (int turn = 0; turn < 4; turn++) begin
      if (pending_turn[turn]) begin
        rotated = rotated | (co_rd_data >> (16 * turn)) | (co_rd_data << (64 - 16 * turn));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending[1]) begin
      for (int i = 0; i < 16; i++) begin
        if (pending_lanes[i]) begin
          block_coeffs[16*i +: 16] <= rotated[16*(i % 4) +: 16];
        end else if (pending_first[1]) begin
          block_coeffs[16*i +: 16] <= 16'd0;
        end
      end
    end
  end

  // the kind lands with the block's first word, as its data does
  always_ff @(posedge clk) begin
    if (pending[1] & pending_first[1]) begin
      block_kind <= pending_kind[1];
    end
  end

  // A block stays in the assembly register from its first read until it
  // moves to the staging register, so the next block is read while the
  // coder works on this one.
  logic assembled;
  logic staged_valid;

  assign move           = assembled & (~staged_valid | block_take);
  assign block_complete = move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding      <= 2'd0;
      assembled    <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      holding <= holding + 2'(block_start) - 2'(move);

      if (pending[1] & pending_last[1]) begin
        assembled <= 1'b1;
      end else if (move) begin
        assembled <= 1'b0;
      end

      if (move) begin
        staged_valid <= 1'b1;
      end else if (block_take) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      staged_coeffs <= block_coeffs;
    end
  end

  // --------------------------------------------------------------------------
  // I_PCM words
  // --------------------------------------------------------------------------
  // The slot is the low two bits of consumed, one-hot, for the word select.
  logic [6:0] arrived;
  logic [6:0] consumed;
  logic [3:0] pcm_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived    <= 7'd0;
      consumed   <= 7'd0;
      pcm_slot   <= 4'd1;
      pcm_in_use <= 3'd0;
    end else if (start) begin
      arrived    <= 7'd0;
      consumed   <= 7'd0;
      pcm_slot   <= 4'd1;
      pcm_in_use <= 3'd0;
    end else if (pcm) begin
      arrived    <= arrived + 7'(pending[1]);
      consumed   <= consumed + 7'(pcm_take);
      pcm_in_use <= pcm_in_use + 3'(pcm_issue) - 3'(pcm_take);
      if (pcm_take) begin
        pcm_slot <= {pcm_slot[2:0], pcm_slot[3]};
      end
    end
  end

  // The words come from the kept input bank as received. Bits above each
  // sample are dropped, and a sample of 0 is sent as 1 so that I_PCM data
  // never needs emulation prevention.
  logic [63:0] pcm_raw;

  assign pcm_valid = pcm & (arrived != consumed);

  always_comb begin
    pcm_raw = 64'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (pcm_slot[slot]) begin
        pcm_raw = pcm_raw | block_coeffs[64*slot +: 64];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (pcm_raw[16*lane +: 10] == 10'd0) begin
        pcm_word[16*lane +: 16] = 16'd1;
      end else begin
        pcm_word[16*lane +: 16] = {6'd0, pcm_raw[16*lane +: 10]};
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if ((pcm ? pcm_issued[7] : ((remaining == '0) & ~pick_valid & ~plan_valid)) & (pending == 2'b00)) begin
      running <= 1'b0;
    end
  end

  assign done = ~running;
  assign held = (holding != 2'd0) | staged_valid;

endmodule
