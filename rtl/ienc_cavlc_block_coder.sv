// ============================================================================
// ienc_cavlc_block_coder.sv
// Residual blocks of a macroblock, in coding order
// ============================================================================
module ienc_cavlc_block_coder (
  input  logic         clk,
  input  logic         rst_n,

  // macroblock start
  input  logic         start,
  input  logic         left_pcm,
  input  logic [33:0]  start_coded,
  input  logic [33:0]  start_nonzero,
  input  logic         left_available,
  input  logic         top_available,
  input  logic [39:0]  top_total,

  // nonzero blocks from the reader, in coding order
  input  logic         block_move,
  input  logic [1:0]   block_kind,
  input  logic [255:0] block_coeffs,
  input  logic [255:0] staged_coeffs,
  output logic         block_take,
  output logic         block_room,

  // right-aligned groups
  output logic         out_valid,
  input  logic         out_ready,
  output logic [55:0]  out_value,
  output logic [6:0]   out_length,
  output logic         done
);

  // block kinds, as the reader gives them (luma is 0)
  localparam logic [1:0] KIND_AC   = 2'd1;
  localparam logic [1:0] KIND_DC   = 2'd2;

  // empty blocks coded in front of a block, or alone
  localparam int PREFIX = 4;

  // Blocks waiting behind the front block. While at most one waits, every
  // block that the reader has in flight, and the staged one, can still move
  // in if the coder stops.
  localparam int QUEUE = 4;

  // statistics of a nonzero block: nonzero lanes, TotalCoeff, TrailingOnes,
  // total_zeros and the three highest nonzero lanes
  typedef struct packed {
    logic [15:0] nonzero;
    logic [4:0]  total;
    logic [1:0]  ones;
    logic [3:0]  zeros;
    logic [3:0]  first;
    logic [3:0]  second;
    logic [3:0]  third;
    logic [1:0]  kind;
  } stats_t;

  typedef struct packed {
    logic [255:0] coeffs;
    stats_t       stats;
  } block_t;

  function automatic logic [15:0] highest(input logic [15:0] lanes);
    logic [15:0] above;
    above = 16'd0;
    for (int i = 14; i >= 0; i--) begin
      above[i] = above[i + 1] | lanes[i + 1];
    end
    return lanes & ~above;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  logic advance;
  logic issue;

  // ==========================================================================
  // Block statistics, taken as the block moves to the staging register
  // ==========================================================================
  logic [15:0] lane_used;
  logic [15:0] lane_nonzero;
  logic [15:0] lane_unit;
  logic [15:0] lane_first;
  logic [15:0] lane_second;
  logic [15:0] lane_third;
  logic [4:0]  lane_total;
  logic [1:0]  lane_ones;
  logic        unit_first;
  logic        unit_second;
  logic        unit_third;

  // AC blocks skip lane 0, chroma DC blocks stop at lane 7
  always_comb begin
    unique case (block_kind)
      KIND_AC: lane_used = 16'hfffe;
      KIND_DC: lane_used = 16'h00ff;
      default: lane_used = 16'hffff;
    endcase
    for (int i = 0; i < 16; i++) begin
      lane_nonzero[i] = lane_used[i] & (block_coeffs[16*i +: 16] != 16'd0);
      lane_unit[i]    = (block_coeffs[16*i +: 16] == 16'h0001) | (block_coeffs[16*i +: 16] == 16'hffff);
    end
  end

  assign lane_first  = highest(lane_nonzero);
  assign lane_second = highest(lane_nonzero & ~lane_first);
  assign lane_third  = highest(lane_nonzero & ~lane_first & ~lane_second);

  always_comb begin
    lane_total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      lane_total = lane_total + 5'(lane_nonzero[i]);
    end
  end

  // trailing ones are the top nonzero levels of magnitude 1, at most three
  assign unit_first  = |(lane_first & lane_unit);
  assign unit_second = unit_first & |(lane_second & lane_unit);
  assign unit_third  = unit_second & |(lane_third & lane_unit);
  assign lane_ones   = 2'(unit_first) + 2'(unit_second) + 2'(unit_third);

  stats_t staged_stats;
  block_t staged;
  logic   staged_valid;

  // The coefficients stay in the reader's staging register, and the
  // statistics load beside them.
  always_ff @(posedge clk) begin
    if (block_move) begin
      staged_stats.nonzero <= lane_nonzero;
      staged_stats.total   <= lane_total;
      staged_stats.ones    <= lane_ones;
      staged_stats.zeros   <= encode(lane_first) + 4'd1 - lane_total[3:0] - 4'(block_kind == KIND_AC);
      staged_stats.first   <= encode(lane_first);
      staged_stats.second  <= encode(lane_second);
      staged_stats.third   <= encode(lane_third);
      staged_stats.kind    <= block_kind;
    end
  end

  assign staged = '{coeffs: staged_coeffs, stats: staged_stats};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      staged_valid <= 1'b0;
    end else if (block_move) begin
      staged_valid <= 1'b1;
    end else if (block_take) begin
      staged_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Block queue
  // ==========================================================================
  // The staging register is emptied every cycle that the queue has room, so
  // that the reader can keep three blocks in flight. The front block is the
  // queue head, or the staged block while the queue is empty. An open front
  // block has issued its first slot and still has slots to go.
  block_t [QUEUE-1:0] queue;
  logic [2:0]         queue_count;
  logic               queue_open;
  block_t             front;
  logic               front_valid;
  logic               front_open;
  logic               front_staged;

  assign front_staged = (queue_count == 3'd0);
  assign front        = front_staged ? staged : queue[0];
  assign front_valid  = front_staged ? staged_valid : 1'b1;
  assign front_open   = ~front_staged & queue_open;

  // ==========================================================================
  // Walk over the coded blocks
  // ==========================================================================
  // Blocks are walked in a compact order that leaves out the luma quadrants
  // outside the coded block pattern, so that the next five coded blocks are
  // five neighbouring places. Coded chroma blocks follow the coded luma ones
  // without a gap.
  logic [33:0] coded;
  logic [33:0] nonzero;
  logic [5:0]  walk;
  logic [5:0]  walk_index [5];
  logic [4:0]  walk_present;
  logic [4:0]  walk_nonzero;

  logic [5:0]  map_walk;
  logic [2:0]  map_quads;
  logic [1:0]  map_rank [4];
  logic [5:0]  map_total;
  logic [33:0] map_order;
  logic [5:0]  map_index [5];
  logic [4:0]  map_present;
  logic [4:0]  map_flags;

  logic [2:0]  lead;
  logic [2:0]  block_place;
  logic [2:0]  empties;
  logic        block_next;
  logic        head;
  logic        group_valid;
  logic [5:0]  walk_step;

  always_comb begin
    map_quads = 3'd0;
    for (int q = 0; q < 4; q++) begin
      map_rank[q] = 2'd0;
    end
    for (int q = 0; q < 4; q++) begin
      if (coded[4*q]) begin
        map_rank[map_quads[1:0]] = 2'(q);
        map_quads                = map_quads + 3'd1;
      end
    end
    map_total = {map_quads, 2'd0} + (coded[16] ? 6'd2 : 6'd0) + (coded[18] ? 6'd16 : 6'd0);

    map_order = 34'(nonzero[33:16]) << {map_quads, 2'd0};
    for (int q = 3; q >= 0; q--) begin
      if (3'(q) < map_quads) begin
        map_order[4*q +: 4] = nonzero[4*map_rank[q] +: 4];
      end
    end
    map_flags = 5'(map_order >> map_walk);

    for (int k = 0; k < 5; k++) begin
      logic [5:0] place;
      place          = map_walk + 6'(k);
      map_present[k] = (place < map_total);
      if (place < {1'b0, map_quads, 2'd0}) begin
        map_index[k] = {2'd0, map_rank[place[3:2]], place[1:0]};
      end else begin
        map_index[k] = place + 6'd16 - {1'b0, map_quads, 2'd0};
      end
    end
    map_flags = map_flags & map_present;
  end

  // leading empty blocks, and the nonzero block after them
  always_comb begin
    lead = 3'd5;
    for (int k = 4; k >= 0; k--) begin
      if (~walk_present[k] | walk_nonzero[k]) begin
        lead = 3'(k);
      end
    end
    empties     = (lead == 3'd5) ? 3'(PREFIX) : lead;
    block_place = (lead == 3'd5) ? 3'd4 : lead;
    block_next  = (lead != 3'd5) & walk_present[block_place] & walk_nonzero[block_place];
  end

  assign head        = ~front_open & block_next & front_valid;
  assign group_valid = front_open | head | (empties != 3'd0);
  assign issue       = advance & group_valid;
  assign walk_step   = 6'(empties) + 6'(head);

  // The walk starts a cycle after the macroblock, from the registered masks.
  logic walk_begin;
  logic walk_load;

  assign map_walk  = walk_begin ? 6'd0 : walk + walk_step;
  assign walk_load = walk_begin | (issue & ~front_open);

  always_ff @(posedge clk) begin
    if (start) begin
      coded   <= start_coded;
      nonzero <= start_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_begin   <= 1'b0;
      walk_present <= 5'd0;
    end else if (start) begin
      walk_begin   <= 1'b1;
      walk_present <= 5'd0;
    end else begin
      walk_begin <= 1'b0;
      if (walk_load) begin
        walk_present <= map_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk         <= map_walk;
      walk_nonzero <= map_flags;
      for (int k = 0; k < 5; k++) begin
        walk_index[k] <= map_index[k];
      end
    end
  end

  // ==========================================================================
  // Neighbour totals and nC class of every block
  // ==========================================================================
  // The coeff_token table depends only on the class of nC, so the class of
  // each block is formed from its fixed neighbours, and the next five coded
  // blocks pick theirs.
  localparam logic [2:0] CLASS_DC    = 3'd0;
  localparam logic [2:0] CLASS_SMALL = 3'd1;
  localparam logic [2:0] CLASS_TWO   = 3'd2;
  localparam logic [2:0] CLASS_FOUR  = 3'd3;
  localparam logic [2:0] CLASS_EIGHT = 3'd4;

  logic [4:0] luma_total [16];
  logic [4:0] chroma_total [2][8];
  logic [4:0] left_total [12];
  logic [2:0] block_class [34];
  logic [2:0] walk_class [5];
  logic [2:0] empty_length [5];

  // luma 4x4 block index from column and row
  function automatic logic [3:0] luma_index(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  function automatic logic [2:0] nc_class(input logic [4:0] count_a, input logic available_a,
                                          input logic [4:0] count_b, input logic available_b);
    logic [5:0] nc;
    if (available_a & available_b) begin
      nc = (6'(count_a) + 6'(count_b) + 6'd1) >> 1;
    end else if (available_a) begin
      nc = 6'(count_a);
    end else if (available_b) begin
      nc = 6'(count_b);
    end else begin
      nc = 6'd0;
    end
    if (nc < 6'd2) begin
      return CLASS_SMALL;
    end else if (nc < 6'd4) begin
      return CLASS_TWO;
    end else if (nc < 6'd8) begin
      return CLASS_FOUR;
    end
    return CLASS_EIGHT;
  endfunction

  always_comb begin
    logic [4:0] count_a;
    logic [4:0] count_b;
    for (int i = 0; i < 16; i++) begin
      logic [1:0] x;
      logic [1:0] y;
      x = {i[2], i[0]};
      y = {i[3], i[1]};
      if (x != 2'd0) begin
        count_a = luma_total[luma_index(x - 2'd1, y)];
      end else begin
        count_a = left_total[4'(y)];
      end
      if (y != 2'd0) begin
        count_b = luma_total[luma_index(x, y - 2'd1)];
      end else begin
        count_b = top_total[5*x +: 5];
      end
      block_class[i] = nc_class(count_a, (x != 2'd0) | left_available,
                                count_b, (y != 2'd0) | top_available);
    end
    block_class[16] = CLASS_DC;
    block_class[17] = CLASS_DC;

    // chroma AC block i of component c, in a grid of 2 columns and 4 rows
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 8; i++) begin
        if (i % 2 == 1) begin
          count_a = chroma_total[c][i - 1];
        end else begin
          count_a = left_total[4 + 4*c + i/2];
        end
        if (i >= 2) begin
          count_b = chroma_total[c][i - 2];
        end else begin
          count_b = top_total[20 + 10*c + 5*i +: 5];
        end
        block_class[18 + 8*c + i] = nc_class(count_a, (i % 2 == 1) | left_available,
                                             count_b, (i >= 2) | top_available);
      end
    end
  end

  // coeff_token of an empty block: 1, 11, 1111 or 000011
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      walk_class[k] = block_class[walk_index[k]];
      unique case (walk_class[k])
        CLASS_TWO:   empty_length[k] = 3'd2;
        CLASS_FOUR:  empty_length[k] = 3'd4;
        CLASS_EIGHT: empty_length[k] = 3'd6;
        default:     empty_length[k] = 3'd1;
      endcase
    end
  end

  // Totals of the macroblock before stay for the left edge. An I_PCM
  // neighbour counts 16.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 4; i++) begin
        left_total[i]     <= left_pcm ? 5'd16 : luma_total[luma_index(2'd3, 2'(i))];
        left_total[4 + i] <= left_pcm ? 5'd16 : chroma_total[0][2*i + 1];
        left_total[8 + i] <= left_pcm ? 5'd16 : chroma_total[1][2*i + 1];
      end
      for (int i = 0; i < 16; i++) begin
        luma_total[i] <= 5'd0;
      end
      for (int i = 0; i < 8; i++) begin
        chroma_total[0][i] <= 5'd0;
        chroma_total[1][i] <= 5'd0;
      end
    end else if (issue & head) begin
      if (walk_index[block_place] < 6'd16) begin
        luma_total[walk_index[block_place][3:0]] <= front.stats.total;
      end else if (walk_index[block_place] >= 6'd26) begin
        chroma_total[1][3'(walk_index[block_place] - 6'd26)] <= front.stats.total;
      end else if (walk_index[block_place] >= 6'd18) begin
        chroma_total[0][3'(walk_index[block_place] - 6'd18)] <= front.stats.total;
      end
    end
  end

  // ==========================================================================
  // Slot issue: two nonzero levels of the front block a cycle
  // ==========================================================================
  // Slot s codes the levels of rank 2s and 2s+1, counted from the highest
  // scan position. The next block_place's positions and levels are picked while
  // this one issues.
  logic [3:0]  next_rank;
  logic [3:0]  next_position [3];
  logic [15:0] next_coeff [2];

  logic [3:0]  rank;
  logic [3:0]  position [3];
  logic [15:0] coeff [2];
  logic [2:0]  suffix_state;
  logic        last;

  always_comb begin
    if (front_open) begin
      rank     = next_rank;
      position = next_position;
      coeff    = next_coeff;
    end else begin
      rank        = 4'd0;
      position[0] = front.stats.first;
      position[1] = front.stats.second;
      position[2] = front.stats.third;
      coeff[0]    = front.coeffs[16*front.stats.first +: 16];
      coeff[1]    = front.coeffs[16*front.stats.second +: 16];
    end
  end

  assign last = ({1'b0, rank} + 5'd2 >= front.stats.total);

  // positions of the block_place after this one
  always_ff @(posedge clk) begin
    logic [15:0] below;
    logic [15:0] lower;
    logic [15:0] lowest;
    if (issue & (front_open | head)) begin
      below            = front.stats.nonzero & ((16'd1 << position[2]) - 16'd1);
      lower            = highest(below);
      lowest           = highest(below & ~lower);
      next_rank        <= rank + 4'd2;
      next_position[0] <= position[2];
      next_position[1] <= encode(lower);
      next_position[2] <= encode(lowest);
      next_coeff[0]    <= front.coeffs[16*position[2] +: 16];
      next_coeff[1]    <= front.coeffs[16*encode(lower) +: 16];
    end
  end

  // lanes of the block_place
  logic [1:0]  lane_present;
  logic [1:0]  lane_sign_only;
  logic [1:0]  lane_sign;
  logic [15:0] lane_code [2];
  logic [2:0]  lane_suffix [2];
  logic [2:0]  suffix_after;
  logic [1:0]  run_coded;
  logic [3:0]  run_length [2];
  logic [3:0]  run_zeros [2];

  always_comb begin
    logic [2:0] suffix;
    logic [3:0] lane_rank;
    logic [2:0] size_class;
    logic [3:0] below;
    logic       adjust;
    logic [4:0] zeros;

    suffix = (rank == 4'd0) ? 3'((front.stats.total > 5'd10) & (front.stats.ones != 2'd3)) : suffix_state;
    for (int j = 0; j < 2; j++) begin
      lane_rank         = rank + 4'(j);
      lane_present[j]   = ({1'b0, lane_rank} < front.stats.total);
      lane_sign_only[j] = (lane_rank < 4'(front.stats.ones));
      lane_sign[j]      = coeff[j][15];

      // levelCode, less 2 for the first level after fewer than three trailing ones
      adjust = (lane_rank == 4'(front.stats.ones)) & (front.stats.ones != 2'd3);
      if (coeff[j][15]) begin
        lane_code[j] = {~coeff[j][14:0] - 15'(adjust), 1'b1};
      end else begin
        lane_code[j] = {coeff[j][14:0] - 15'd1 - 15'(adjust), 1'b0};
      end

      lane_suffix[j] = suffix;
      size_class = 3'(($signed(coeff[j]) > 16'sd3) | ($signed(coeff[j]) < -16'sd3))
                 + 3'(($signed(coeff[j]) > 16'sd6) | ($signed(coeff[j]) < -16'sd6))
                 + 3'(($signed(coeff[j]) > 16'sd12) | ($signed(coeff[j]) < -16'sd12))
                 + 3'(($signed(coeff[j]) > 16'sd24) | ($signed(coeff[j]) < -16'sd24))
                 + 3'(($signed(coeff[j]) > 16'sd48) | ($signed(coeff[j]) < -16'sd48));
      if (lane_present[j] & ~lane_sign_only[j]) begin
        if (suffix == 3'd0) begin
          suffix = 3'd1;
        end
        if (size_class >= suffix) begin
          suffix = suffix + 3'd1;
        end
      end

      // zeros below this level, and its run down to the next one
      below         = front.stats.total[3:0] - 4'd1 - lane_rank;
      zeros         = 5'(position[j]) - 5'(front.stats.kind == KIND_AC) - 5'(below);
      run_zeros[j]  = zeros[3:0];
      run_length[j] = position[j] - position[j + 1] - 4'd1;
      run_coded[j]  = ({1'b0, lane_rank} + 5'd1 < front.stats.total) & (zeros != 5'd0);
    end
    suffix_after = suffix;
  end

  always_ff @(posedge clk) begin
    if (issue & (front_open | head)) begin
      suffix_state <= suffix_after;
    end
  end

  // ==========================================================================
  // Queue and staging register
  // ==========================================================================
  logic       pop;
  logic       staged_done;
  logic       push;
  logic [2:0] queue_after;

  assign pop         = issue & (front_open | head) & last & ~front_staged;
  assign staged_done = issue & head & last & front_staged;
  assign queue_after = queue_count - 3'(pop);
  assign push        = staged_valid & ~staged_done & (queue_after != 3'(QUEUE));
  assign block_take  = staged_valid & (staged_done | push);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= 3'd0;
      queue_open  <= 1'b0;
      block_room  <= 1'b0;
    end else begin
      queue_count <= queue_after + 3'(push);
      block_room  <= (queue_after + 3'(push) <= 3'(QUEUE - 3));
      if (pop) begin
        queue_open <= 1'b0;
      end else if (issue & head & ~last) begin
        queue_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (push) begin
      queue[queue_after] <= staged;
    end
  end

  // ==========================================================================
  // Group register: what one group holds before its codes are looked up
  // ==========================================================================
  logic              group_valid_q;
  logic [2:0]        group_empty [PREFIX];
  logic              group_token;
  logic [2:0]        group_class;
  logic [4:0]        group_total;
  logic [1:0]        group_ones;
  logic [1:0]        group_present;
  logic [1:0]        group_sign_only;
  logic [1:0]        group_sign;
  logic [15:0]       group_code [2];
  logic [2:0]        group_suffix [2];
  logic [1:0]        group_run_coded;
  logic [3:0]        group_run_length [2];
  logic [3:0]        group_run_zeros [2];
  logic              group_first;
  logic              group_last;
  logic              group_zeros_coded;
  logic [3:0]        group_zeros;
  logic              group_dc;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_valid_q <= 1'b0;
    end else if (advance) begin
      group_valid_q <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic       lanes;
    logic [4:0] limit;
    if (advance) begin
      lanes = front_open | head;
      for (int k = 0; k < PREFIX; k++) begin
        group_empty[k] <= (~front_open & (3'(k) < empties)) ? empty_length[k] : 3'd0;
      end
      group_token      <= ~front_open & head;
      group_class      <= walk_class[block_place];
      group_total      <= front.stats.total;
      group_ones       <= front.stats.ones;
      group_present    <= lanes ? lane_present : 2'b00;
      group_sign_only  <= lane_sign_only;
      group_sign       <= lane_sign;
      group_code       <= lane_code;
      group_suffix     <= lane_suffix;
      group_run_coded  <= lanes ? run_coded : 2'b00;
      group_run_length <= run_length;
      group_run_zeros  <= run_zeros;
      group_first      <= (rank == 4'd0);
      group_last       <= lanes & last;

      unique case (front.stats.kind)
        KIND_AC: limit = 5'd15;
        KIND_DC: limit = 5'd8;
        default: limit = 5'd16;
      endcase
      group_zeros_coded <= lanes & last & (front.stats.total != 5'd0) & (front.stats.total < limit);
      group_zeros       <= front.stats.zeros;
      group_dc          <= (front.stats.kind == KIND_DC);
    end
  end

  // ==========================================================================
  // Code lookup, in three parts: empty blocks and token, levels, tail
  // ==========================================================================
  logic [15:0] token_code;
  logic [4:0]  token_length;
  logic [16:0] level_code [2];
  logic [5:0]  level_length [2];
  logic [2:0]  run_code [2];
  logic [3:0]  run_size [2];
  logic [8:0]  zeros_code;
  logic [3:0]  zeros_length;

  logic signed [5:0] token_nc;

  always_comb begin
    unique case (group_class)
      CLASS_DC:    token_nc = -6'sd2;
      CLASS_TWO:   token_nc = 6'sd2;
      CLASS_FOUR:  token_nc = 6'sd4;
      CLASS_EIGHT: token_nc = 6'sd8;
      default:     token_nc = 6'sd0;
    endcase
  end

  ienc_cavlc_coeff_token u_coeff_token (
    .nc            (token_nc),
    .total_coeff   (group_total),
    .trailing_ones (group_ones),
    .code          (token_code),
    .length        (token_length)
  );

  ienc_cavlc_total_zeros u_total_zeros (
    .chroma_dc   (group_dc),
    .total_coeff (group_total[3:0]),
    .total_zeros (group_zeros),
    .code        (zeros_code),
    .length      (zeros_length)
  );

  for (genvar j = 0; j < 2; j++) begin : g_lane
    ienc_cavlc_level u_level (
      .level_code    (group_code[j]),
      .suffix_length (group_suffix[j]),
      .code          (level_code[j]),
      .length        (level_length[j])
    );

    ienc_cavlc_run_before u_run_before (
      .zeros_left (group_run_zeros[j]),
      .run        (group_run_length[j]),
      .code       (run_code[j]),
      .length     (run_size[j])
    );
  end

  logic [23:0] prefix_value;
  logic [4:0]  prefix_length;
  logic [39:0] head_value;
  logic [5:0]  head_length;
  logic [16:0] lane_value [2];
  logic [5:0]  lane_length [2];
  logic [55:0] levels_value;
  logic [6:0]  levels_length;
  logic [13:0] slot_runs;
  logic [4:0]  slot_runs_length;
  logic [24:0] runs;
  logic [4:0]  runs_length;
  logic [24:0] runs_before;
  logic [4:0]  runs_before_length;
  logic [29:0] tail_value;
  logic [4:0]  tail_length;

  // empty blocks: ones, with 000011 where nC is 8 or more
  always_comb begin
    prefix_value  = 24'd0;
    prefix_length = 5'd0;
    for (int k = 0; k < PREFIX; k++) begin
      prefix_value  = (prefix_value << group_empty[k])
                    | ((group_empty[k] == 3'd6) ? 24'd3 : ~(24'hffffff << group_empty[k]));
      prefix_length = prefix_length + 5'(group_empty[k]);
    end
    head_value  = (40'(prefix_value) << (group_token ? token_length : 5'd0))
                | (group_token ? 40'(token_code) : 40'd0);
    head_length = 6'(prefix_length) + (group_token ? 6'(token_length) : 6'd0);
  end

  // trailing ones give their sign, other levels their level code
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (~group_present[j]) begin
        lane_value[j]  = 17'd0;
        lane_length[j] = 6'd0;
      end else if (group_sign_only[j]) begin
        lane_value[j]  = 17'(group_sign[j]);
        lane_length[j] = 6'd1;
      end else begin
        lane_value[j]  = level_code[j];
        lane_length[j] = level_length[j];
      end
    end
    levels_value  = (56'(lane_value[0]) << lane_length[1]) | 56'(lane_value[1]);
    levels_length = 7'(lane_length[0]) + 7'(lane_length[1]);
  end

  // run_before codes gather until the block's last slot
  always_comb begin
    logic [3:0] size_0;
    logic [3:0] size_1;
    size_0           = group_run_coded[0] ? run_size[0] : 4'd0;
    size_1           = group_run_coded[1] ? run_size[1] : 4'd0;
    slot_runs        = (14'(group_run_coded[0] ? run_code[0] : 3'd0) << size_1)
                     | 14'(group_run_coded[1] ? run_code[1] : 3'd0);
    slot_runs_length = 5'(size_0) + 5'(size_1);

    runs_before        = group_first ? 25'd0 : runs;
    runs_before_length = group_first ? 5'd0 : runs_length;

    tail_value  = ((group_zeros_coded ? 30'(zeros_code) : 30'd0) << (runs_before_length + slot_runs_length))
                | (30'(runs_before) << slot_runs_length) | 30'(slot_runs);
    tail_length = (group_zeros_coded ? 5'(zeros_length) : 5'd0) + runs_before_length + slot_runs_length;
  end

  always_ff @(posedge clk) begin
    if (advance & group_valid_q & (group_present != 2'b00) & ~group_last) begin
      runs        <= 25'((runs_before << slot_runs_length) | 25'(slot_runs));
      runs_length <= runs_before_length + slot_runs_length;
    end
  end

  logic        code_valid;
  logic [39:0] code_head;
  logic [5:0]  code_head_length;
  logic [55:0] code_levels;
  logic [6:0]  code_levels_length;
  logic [29:0] code_tail;
  logic [4:0]  code_tail_length;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      code_valid <= 1'b0;
    end else if (advance) begin
      code_valid <= group_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      code_head          <= head_value;
      code_head_length   <= head_length;
      code_levels        <= levels_value;
      code_levels_length <= levels_length;
      code_tail          <= group_last ? tail_value : 30'd0;
      code_tail_length   <= group_last ? tail_length : 5'd0;
    end
  end

  // ==========================================================================
  // Group queue towards the accumulator
  // ==========================================================================
  // The three parts leave as one group where they fit in 56 bits, else as two
  // or three. A level part longer than 56 bits has escape codes whose leading
  // zeros keep its value within 56 bits, so it always leaves alone. The
  // pipeline moves whenever at most one group waits, which leaves room for
  // three more, so the accumulator's ready only pops the queue and never
  // reaches the walk or the reader.
  localparam int GROUPS = 4;

  logic [6:0]  length_all;
  logic [6:0]  length_head_levels;
  logic [6:0]  length_levels_tail;
  logic [55:0] value_all;
  logic [55:0] value_head_levels;
  logic [55:0] value_levels_tail;
  logic [1:0]  parts;
  logic [55:0] part_value [3];
  logic [6:0]  part_length [3];
  logic [1:0]  group_push;
  logic [2:0]  out_count;
  logic        out_pop;
  logic [55:0] out_queue_value [GROUPS];
  logic [6:0]  out_queue_length [GROUPS];

  assign length_all         = 7'(code_head_length) + code_levels_length + 7'(code_tail_length);
  assign length_head_levels = 7'(code_head_length) + code_levels_length;
  assign length_levels_tail = code_levels_length + 7'(code_tail_length);
  assign value_levels_tail  = (code_levels << code_tail_length) | 56'(code_tail);
  assign value_head_levels  = (56'(code_head) << code_levels_length) | code_levels;
  assign value_all          = (56'(code_head) << length_levels_tail) | value_levels_tail;

  always_comb begin
    part_value[1]  = 56'(code_tail);
    part_length[1] = 7'(code_tail_length);
    part_value[2]  = 56'(code_tail);
    part_length[2] = 7'(code_tail_length);
    if (length_all <= 7'd56) begin
      parts          = 2'd1;
      part_value[0]  = value_all;
      part_length[0] = length_all;
    end else if (length_head_levels <= 7'd56) begin
      parts          = 2'd2;
      part_value[0]  = value_head_levels;
      part_length[0] = length_head_levels;
    end else if (code_head_length == 6'd0) begin
      parts          = (code_tail_length != 5'd0) ? 2'd2 : 2'd1;
      part_value[0]  = code_levels;
      part_length[0] = code_levels_length;
    end else if (length_levels_tail <= 7'd56) begin
      parts          = 2'd2;
      part_value[0]  = 56'(code_head);
      part_length[0] = 7'(code_head_length);
      part_value[1]  = value_levels_tail;
      part_length[1] = length_levels_tail;
    end else begin
      parts          = (code_tail_length != 5'd0) ? 2'd3 : 2'd2;
      part_value[0]  = 56'(code_head);
      part_length[0] = 7'(code_head_length);
      part_value[1]  = code_levels;
      part_length[1] = code_levels_length;
    end
  end

  assign advance    = (out_count <= 3'(GROUPS - 3));
  assign group_push = (advance & code_valid) ? parts : 2'd0;
  assign out_valid  = (out_count != 3'd0);
  assign out_pop    = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_count <= 3'd0;
    end else begin
      out_count <= out_count - 3'(out_pop) + 3'(group_push);
    end
  end

  // Each entry's next value is formed for both outcomes of the pop, which
  // comes late from the accumulator and only makes the last choice.
  always_ff @(posedge clk) begin
    logic [55:0] stay;
    logic [55:0] shift;
    for (int i = 0; i < GROUPS; i++) begin
      stay  = out_queue_value[i];
      shift = (i < GROUPS - 1) ? out_queue_value[(i + 1) % GROUPS] : out_queue_value[i];
      for (int k = 0; k < 3; k++) begin
        if ((2'(k) < group_push) & (out_count + 3'(k) == 3'(i))) begin
          stay = part_value[k];
        end
        if ((2'(k) < group_push) & (out_count + 3'(k) == 3'(i + 1))) begin
          shift = part_value[k];
        end
      end
      out_queue_value[i] <= out_pop ? shift : stay;
    end
  end

  // The lengths are reset because the accumulator's ready decodes the head
  // length while no group is valid.
  always_ff @(posedge clk) begin
    logic [6:0] stay;
    logic [6:0] shift;
    for (int i = 0; i < GROUPS; i++) begin
      stay  = out_queue_length[i];
      shift = (i < GROUPS - 1) ? out_queue_length[(i + 1) % GROUPS] : out_queue_length[i];
      for (int k = 0; k < 3; k++) begin
        if ((2'(k) < group_push) & (out_count + 3'(k) == 3'(i))) begin
          stay = part_length[k];
        end
        if ((2'(k) < group_push) & (out_count + 3'(k) == 3'(i + 1))) begin
          shift = part_length[k];
        end
      end
      if (!rst_n) begin
        out_queue_length[i] <= 7'd0;
      end else begin
        out_queue_length[i] <= out_pop ? shift : stay;
      end
    end
  end

  assign out_value  = out_queue_value[0];
  assign out_length = out_queue_length[0];

  assign done = ~walk_begin & (walk_present == 5'd0) & (queue_count == 3'd0) & ~staged_valid
              & ~group_valid_q & ~code_valid & ~out_valid;

endmodule
