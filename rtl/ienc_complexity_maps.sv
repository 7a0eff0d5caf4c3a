// ============================================================================
// ienc_complexity_maps.sv
// Double-buffered region activity maps and their hand-over
// ============================================================================
module ienc_complexity_maps #(
  parameter int WEIGHT_WIDTH = 30
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // pre-analysis side
  input  logic                    pa_frame_begin,
  input  logic                    pa_frame_end,
  input  logic [7:0]              pa_width_mbs,
  input  logic [7:0]              pa_height_mbs,
  input  logic [WEIGHT_WIDTH-1:0] pa_weight_sum,
  input  logic                    pa_write,
  input  logic [6:0]              pa_row,
  input  logic [3:0]              pa_word,
  input  logic [63:0]             pa_data,

  // rate controller side
  input  logic                    rc_frame_begin,
  input  logic [7:0]              rc_width_mbs,
  input  logic [7:0]              rc_height_mbs,
  output logic                    rc_flat,
  output logic [WEIGHT_WIDTH-1:0] rc_weight_sum,
  input  logic                    rc_row_free,
  input  logic                    rc_frame_end,
  input  logic                    rc_read,
  output logic                    rc_read_ready,
  input  logic [6:0]              rc_region_x,
  input  logic [6:0]              rc_region_y,
  output logic                    rc_code_valid,
  output logic [7:0]              rc_code
);

  // ==========================================================================
  // Hand-over state
  // ==========================================================================
  logic [1:0]              complete;
  logic                    newest;
  logic                    held;
  logic                    held_valid;
  logic [6:0]              freed_rows;
  logic                    target;
  logic                    target_valid;
  logic                    target_restricted;
  logic                    target_ended;
  logic [WEIGHT_WIDTH-1:0] weight_sum [2];
  logic [15:0]             map_size [2];

  // map that is neither held nor complete
  logic [1:0] free_map;
  logic       free_valid;
  logic       free_index;

  always_comb begin
    for (int map = 0; map < 2; map++) begin
      free_map[map] = ~complete[map] & ~(held_valid & (held == map[0]));
    end
    free_valid = |free_map;
    free_index = free_map[~newest] ? ~newest : newest;
  end

  // With both maps complete and untaken, the older one is given up, because a
  // frame start takes only the newest.
  logic older;
  logic older_reusable;

  assign older          = ~newest;
  assign older_reusable = &complete;

  // A second frame end from pre-analysis means that the ISP frame ran past
  // its last line. Its map loses completion, even at a take in the same cycle.
  // A frame that took the map before that beat keeps it.
  logic       withdraw;
  logic [1:0] complete_live;

  assign withdraw      = pa_frame_end & target_ended;
  assign complete_live = complete & ~({1'b0, withdraw} << target);

  // newest complete map, else the older one
  logic take_valid;
  logic take_index;
  logic take_sized;

  assign take_valid = |complete_live;
  assign take_index = complete_live[newest] ? newest : ~newest;

  // A map of another picture size is dropped like an older one, because its
  // total weight W does not cover the frame's macroblocks.
  assign take_sized = (map_size[take_index] == {rc_width_mbs, rc_height_mbs});

  // A write to the held map is allowed only into rows that the rate controller
  // has freed. Any other row stops the map, which then never completes.
  logic write_allowed;
  logic write_accepted;

  assign write_allowed  = ~target_restricted | ~held_valid | (held != target) | (pa_row < freed_rows);
  assign write_accepted = pa_write & target_valid & write_allowed;

  // A map that completes in the cycle of a take is left for the next frame
  logic [1:0] complete_kept;

  assign complete_kept = rc_frame_begin ? 2'b00 : complete_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete          <= 2'b00;
      newest            <= 1'b0;
      held              <= 1'b0;
      held_valid        <= 1'b0;
      freed_rows        <= '0;
      target            <= 1'b0;
      target_valid      <= 1'b0;
      target_restricted <= 1'b0;
      target_ended      <= 1'b0;
      rc_flat           <= 1'b1;
    end else begin
      // pre-analysis frames
      complete <= complete_kept;
      if (pa_frame_begin) begin
        target_ended <= 1'b0;
        if (free_valid) begin
          target            <= free_index;
          target_valid      <= 1'b1;
          target_restricted <= 1'b0;
        end else if (older_reusable) begin
          target            <= older;
          target_valid      <= 1'b1;
          target_restricted <= 1'b0;
          complete[older]   <= 1'b0;
        end else begin
          target            <= held;
          target_valid      <= held_valid;
          target_restricted <= 1'b1;
        end
      end else if (pa_write & target_valid & ~write_allowed) begin
        target_valid <= 1'b0;
      end else if (pa_frame_end) begin
        target_valid <= 1'b0;
        target_ended <= 1'b1;
        if (target_valid) begin
          complete <= complete_kept | (2'b01 << target);
          newest           <= target;
        end
      end

      // rate controller frames, taking the newest and dropping the older
      if (rc_frame_begin) begin
        held       <= take_index;
        held_valid <= take_valid & take_sized;
        freed_rows <= '0;
        rc_flat    <= ~(take_valid & take_sized);
      end else if (rc_frame_end) begin
        held_valid <= 1'b0;
      end else if (rc_row_free) begin
        freed_rows <= freed_rows + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pa_frame_end & target_valid) begin
      weight_sum[target] <= pa_weight_sum;
      map_size[target]   <= {pa_width_mbs, pa_height_mbs};
    end
  end

  assign rc_weight_sum = weight_sum[held];

  // ==========================================================================
  // Macros: a map is four macros, fifteen words a region row
  // ==========================================================================
  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_word = 10'({pa_row, 4'd0} - {4'd0, pa_row} + {7'd0, pa_word});
  assign read_word  = 10'({rc_region_y, 4'd0} - {4'd0, rc_region_y} + {7'd0, rc_region_x[6:3]});

  // pre-analysis cannot wait, so its write wins and the read is retried
  logic read_granted;

  assign rc_read_ready = ~pa_write;
  assign read_granted  = rc_read & ~pa_write & held_valid;

  // A write and a read never share a cycle, so all macros share one address.
  logic [7:0]  macro_enable;
  logic [7:0]  macro_write;
  logic [7:0]  address;
  logic [63:0] macro_read_data [8];

  assign address = pa_write ? write_word[7:0] : read_word[7:0];

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      macro_write[macro]  = write_accepted & ({target, write_word[9:8]} == macro[2:0]);
      macro_enable[macro] = macro_write[macro] | (read_granted & ({held, read_word[9:8]} == macro[2:0]));
    end
  end

  ienc_sram_256x64 u_map_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[0])
  );

  ienc_sram_256x64 u_map_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[1])
  );

  ienc_sram_256x64 u_map_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[2])
  );

  ienc_sram_256x64 u_map_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[3])
  );

  ienc_sram_256x64 u_map_4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[4])
  );

  ienc_sram_256x64 u_map_5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[5])
  );

  ienc_sram_256x64 u_map_6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[6])
  );

  ienc_sram_256x64 u_map_7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (address),
    .write_data (pa_data),
    .read_data  (macro_read_data[7])
  );

  // ==========================================================================
  // Code select, two cycles behind the read
  // ==========================================================================
  logic       read_1;
  logic [5:0] select_1;
  logic [5:0] select_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1        <= 1'b0;
      rc_code_valid <= 1'b0;
    end else begin
      read_1        <= read_granted;
      rc_code_valid <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      select_1 <= {held, read_word[9:8], rc_region_x[2:0]};
    end
    select_2 <= select_1;
  end

  logic [63:0] selected_word;

  assign selected_word = macro_read_data[select_2[5:3]];
  assign rc_code       = selected_word[8*select_2[2:0] +: 8];

endmodule
