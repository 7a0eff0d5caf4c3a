// ============================================================================
// ienc_preanalysis.sv
// Luma gradient activity per 32x32 region of the ISP frame
// ============================================================================
module ienc_preanalysis #(
  parameter int WEIGHT_WIDTH = 30
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    isp_alive,

  // picture size of the staging set
  input  logic [7:0]              width_mbs,
  input  logic [7:0]              height_mbs,

  // ISP beats from the FIFO
  input  logic                    beat_valid,
  output logic                    beat_ready,
  input  logic [19:0]             beat_samples,
  input  logic                    beat_last,
  input  logic                    beat_user,
  input  logic                    fifo_overflow,

  // complexity map writes
  output logic                    pa_frame_begin,
  output logic                    pa_frame_end,
  output logic [7:0]              pa_width_mbs,
  output logic [7:0]              pa_height_mbs,
  output logic [WEIGHT_WIDTH-1:0] pa_weight_sum,
  output logic                    pa_write,
  output logic [6:0]              pa_row,
  output logic [3:0]              pa_word,
  output logic [63:0]             pa_data,

  output logic                    isp_error
);

  // line words 0 to 639, region sums from word 640
  localparam logic [9:0] SUM_BASE = 10'd640;

  // ==========================================================================
  // Frame control
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    RESTART,
    DONE
  } frame_state_t;

  frame_state_t state;
  logic [10:0]  line_beats;
  logic [11:0]  frame_lines;
  logic [10:0]  column;
  logic [11:0]  line;
  logic [1:0]   group_position;
  logic [9:0]   group;
  logic         accept;
  logic         quiet;
  logic         stall;

  logic line_end;
  logic group_end;
  logic segment_end;
  logic frame_last_line;
  logic last_in_band;

  assign line_end        = (column == line_beats - 11'd1);
  assign pa_width_mbs    = line_beats[10:3];
  assign pa_height_mbs   = frame_lines[11:4];
  assign group_end       = (group_position == 2'd2) | line_end;
  assign segment_end     = (column[3:0] == 4'hF) | line_end;
  assign frame_last_line = (line == frame_lines - 12'd1);
  assign last_in_band    = (line[4:0] == 5'd31) | frame_last_line;

  // beat kinds, by state
  logic data_beat;
  logic bad_last;

  assign data_beat  = beat_valid & ~beat_user & (state == FRAME);
  assign bad_last   = beat_last != line_end;

  always_comb begin
    beat_ready = 1'b0;
    case (state)
      IDLE:    beat_ready = ~beat_user | quiet;
      FRAME:   beat_ready = ~beat_user | quiet;
      RESTART: beat_ready = quiet;
      DONE:    beat_ready = quiet;
      default: beat_ready = 1'b0;
    endcase
    if (data_beat & stall) begin
      beat_ready = 1'b0;
    end
  end

  assign accept = beat_valid & beat_ready;

  logic frame_begin;
  logic data_accept;

  assign frame_begin = accept & beat_user;
  assign data_accept = accept & ~beat_user & (state == FRAME) & ~bad_last;

  // A beat after the last line makes the frame long. It is held in DONE until
  // the frame end has reached the maps, and a second frame end then withdraws
  // the map.
  logic overrun;

  assign overrun = accept & ~beat_user & (state == DONE) & isp_alive & ~fifo_overflow;

  // A frame cut by an ISP reset is reported when the next frame starts,
  // because a register reset in between would clear an earlier event.
  logic frame_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      isp_error      <= 1'b0;
      frame_cut      <= 1'b0;
      pa_frame_begin <= 1'b0;
      line_beats     <= '0;
      frame_lines    <= '0;
      column         <= '0;
      line           <= '0;
      group_position <= '0;
      group          <= '0;
    end else begin
      isp_error      <= fifo_overflow;
      pa_frame_begin <= frame_begin;

      if (beat_valid & beat_user & (state == FRAME)) begin
        isp_error <= 1'b1;
      end

      if (frame_begin & frame_cut) begin
        isp_error <= 1'b1;
      end

      if (frame_begin) begin
        frame_cut      <= 1'b0;
        state          <= FRAME;
        line_beats     <= {width_mbs, 3'd0};
        frame_lines    <= {height_mbs, 4'd0};
        column         <= 11'd1;
        line           <= '0;
        group_position <= 2'd1;
        group          <= '0;
      end else if (!isp_alive || fifo_overflow) begin
        if (state == FRAME) begin
          frame_cut <= ~isp_alive;
          state     <= IDLE;
        end else if ((state == DONE) & ~isp_alive) begin
          state <= IDLE;
        end
      end else if (beat_valid & beat_user & (state == FRAME)) begin
        state <= RESTART;
      end else if (accept & (state == FRAME) & bad_last) begin
        isp_error <= 1'b1;
        state     <= IDLE;
      end else if (overrun) begin
        isp_error <= 1'b1;
        state     <= IDLE;
      end else if (data_accept) begin
        if (line_end) begin
          column         <= '0;
          line           <= line + 12'd1;
          group_position <= '0;
          group          <= '0;
          if (frame_last_line) begin
            state <= DONE;
          end
        end else begin
          column <= column + 11'd1;
          if (group_position == 2'd2) begin
            group_position <= '0;
            group          <= group + 10'd1;
          end else begin
            group_position <= group_position + 2'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================
  // The first beat of a frame is a data beat too, so both kinds enter here.
  logic        take;
  logic        take_group_start;
  logic [1:0]  take_position;

  assign take             = frame_begin | data_accept;
  assign take_position    = frame_begin ? 2'd0 : group_position;
  assign take_group_start = (take_position == 2'd0);

  // stage 1: samples and neighbours
  logic        valid_1;
  logic [9:0]  sample_0_1;
  logic [9:0]  sample_1_1;
  logic [9:0]  left_1;
  logic        has_left_1;
  logic        has_above_1;
  logic [1:0]  position_1;
  logic        group_end_1;
  logic        segment_end_1;
  logic        line_end_1;
  logic [9:0]  group_1;
  logic [6:0]  region_1;
  logic [6:0]  band_1;
  logic        first_in_band_1;
  logic        last_in_band_1;
  logic        frame_end_1;
  logic [59:0] previous_word;
  logic [59:0] fetched_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= take;
    end
  end

  // wide registers are clock gated by their load condition
  logic take_clk;
  logic previous_clk;

  ienc_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  ienc_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (take & take_group_start),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge take_clk) begin
    begin
      sample_0_1      <= beat_samples[9:0];
      sample_1_1      <= beat_samples[19:10];
      left_1          <= sample_1_1;
      has_left_1      <= ~frame_begin & (column != 11'd0);
      has_above_1     <= ~frame_begin & (line != 12'd0);
      position_1      <= take_position;
      group_end_1     <= ~frame_begin & group_end;
      segment_end_1   <= ~frame_begin & segment_end;
      line_end_1      <= ~frame_begin & line_end;
      group_1         <= frame_begin ? 10'd0 : group;
      region_1        <= frame_begin ? 7'd0 : column[10:4];
      band_1          <= frame_begin ? 7'd0 : line[11:5];
      first_in_band_1 <= frame_begin | (line[4:0] == 5'd0);
      last_in_band_1  <= ~frame_begin & last_in_band;
      frame_end_1     <= ~frame_begin & line_end & frame_last_line;
    end
  end

  always_ff @(posedge previous_clk) begin
    previous_word <= fetched_word;
  end

  // stage 2: four gradients
  logic [9:0]  above_0_1;
  logic [9:0]  above_1_1;
  logic [10:0] gradient_1 [4];
  logic [10:0] gradient_2 [4];
  logic        valid_2;
  logic        segment_end_2;
  logic        line_end_2;
  logic [6:0]  region_2;
  logic [6:0]  band_2;
  logic        first_in_band_2;
  logic        last_in_band_2;
  logic        frame_end_2;

  assign above_0_1 = previous_word[20*position_1 +: 10];
  assign above_1_1 = previous_word[20*position_1 + 10 +: 10];

  function automatic logic [10:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? {1'b0, a - b} : {1'b0, b - a};
  endfunction

  assign gradient_1[0] = has_left_1  ? absolute_difference(sample_0_1, left_1) : 11'd0;
  assign gradient_1[1] = absolute_difference(sample_1_1, sample_0_1);
  assign gradient_1[2] = has_above_1 ? absolute_difference(sample_0_1, above_0_1) : 11'd0;
  assign gradient_1[3] = has_above_1 ? absolute_difference(sample_1_1, above_1_1) : 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  logic stage_2_clk;

  ienc_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    begin
      gradient_2      <= gradient_1;
      segment_end_2   <= segment_end_1;
      line_end_2      <= line_end_1;
      region_2        <= region_1;
      band_2          <= band_1;
      first_in_band_2 <= first_in_band_1;
      last_in_band_2  <= last_in_band_1;
      frame_end_2     <= frame_end_1;
    end
  end

  // stage 3: segment sum over a region's part of one line
  logic [15:0] segment_sum;
  logic [12:0] beat_activity;
  logic        segment_valid;

  assign beat_activity = {2'd0, gradient_2[0]} + {2'd0, gradient_2[1]} + {2'd0, gradient_2[2]} + {2'd0, gradient_2[3]};

  logic [15:0] segment_total;
  logic        segment_open;

  assign segment_total = (segment_open ? segment_sum : 16'd0) + {3'd0, beat_activity};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open  <= 1'b0;
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= valid_2 & segment_end_2;
      // a frame start drops the open segment of a broken frame
      if (frame_begin) begin
        segment_open <= 1'b0;
      end else if (valid_2) begin
        segment_open <= ~segment_end_2;
      end
    end
  end

  // ==========================================================================
  // Region sum engine
  // ==========================================================================
  logic [15:0] engine_segment;
  logic [6:0]  engine_region;
  logic [6:0]  engine_band;
  logic        engine_first;
  logic        engine_last;
  logic        engine_line_end;
  logic        engine_frame_end;

  logic segment_clk;
  logic engine_clk;

  ienc_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  ienc_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (valid_2 & segment_end_2),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_sum <= segment_total;
  end

  always_ff @(posedge engine_clk) begin
    begin
      engine_segment   <= segment_total;
      engine_region    <= region_2;
      engine_band      <= band_2;
      engine_first     <= first_in_band_2;
      engine_last      <= last_in_band_2;
      engine_line_end  <= line_end_2;
      engine_frame_end <= frame_end_2;
    end
  end

  typedef enum logic [2:0] {
    SUM_IDLE,
    SUM_READ,
    SUM_WAIT,
    SUM_ADD,
    SUM_WRITE,
    SUM_CODE
  } sum_state_t;

  sum_state_t  sum_state;
  logic        sum_read_granted;
  logic        sum_write_granted;
  logic        sum_data_valid;
  logic [20:0] region_total;
  logic [63:0] sum_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_state <= SUM_IDLE;
    end else begin
      case (sum_state)
        SUM_IDLE: begin
          if (segment_valid) begin
            sum_state <= engine_first ? SUM_ADD : SUM_READ;
          end
        end
        SUM_READ: begin
          if (sum_read_granted) begin
            sum_state <= SUM_WAIT;
          end
        end
        SUM_WAIT: begin
          if (sum_data_valid) begin
            sum_state <= engine_last ? SUM_CODE : SUM_WRITE;
          end
        end
        SUM_ADD: begin
          sum_state <= engine_last ? SUM_CODE : SUM_WRITE;
        end
        SUM_WRITE: begin
          if (sum_write_granted) begin
            sum_state <= SUM_IDLE;
          end
        end
        SUM_CODE: begin
          sum_state <= SUM_IDLE;
        end
        default: begin
          sum_state <= SUM_IDLE;
        end
      endcase
    end
  end

  // A region cut to 16 samples by an odd picture size is scaled to a full
  // region once its sum is final.
  logic        half_width;
  logic        half_height;
  logic [1:0]  region_scale;
  logic [20:0] region_sum;

  assign half_width   = line_beats[3] & (engine_region == line_beats[10:4]);
  assign half_height  = frame_lines[4] & (engine_band == frame_lines[11:5]);
  assign region_scale = engine_last ? 2'({1'b0, half_width} + {1'b0, half_height}) : 2'd0;
  assign region_sum   = ((sum_state == SUM_ADD) ? 21'd0 : sum_read_data[20:0]) + {5'd0, engine_segment};

  // the read data is taken in the one cycle that it is sure to be there
  logic total_clk;

  ienc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      ((sum_state == SUM_ADD) | ((sum_state == SUM_WAIT) & sum_data_valid)),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    region_total <= region_sum << region_scale;
  end

  // one segment end may be in the pipeline or the engine at a time
  logic segment_in_flight;

  assign segment_in_flight = (valid_1 & segment_end_1) | (valid_2 & segment_end_2) | segment_valid | (sum_state != SUM_IDLE);

  // ==========================================================================
  // Line memory port
  // ==========================================================================
  logic        fetch_request;
  logic [9:0]  fetch_word;
  logic        fetch_pending;
  logic        fetched_valid;
  logic        store_pending;
  logic [9:0]  store_word;
  logic [59:0] store_data;
  logic [59:0] packing;
  logic [59:0] packing_next;

  // beat stalls: previous line not fetched, store slot or sum engine busy
  assign stall = ((group_position == 2'd0) & ~fetched_valid)
               | (group_end & (store_pending | (valid_1 & group_end_1)))
               | (segment_end & segment_in_flight);

  // the next group's word, or word 0 for the next line from the last group
  logic [9:0] next_fetch;
  logic       last_group;

  assign last_group    = (column + 11'd3 > line_beats - 11'd1);
  assign next_fetch    = frame_begin ? 10'd1 : (last_group ? 10'd0 : group + 10'd1);
  assign fetch_request = take & take_group_start;

  // port grant: fetch, then store, then region sums
  logic       grant_fetch;
  logic       grant_store;
  logic       grant_sum_read;
  logic       grant_sum_write;
  logic       port_enable;
  logic       port_write;
  logic [9:0] port_word;
  logic [63:0] port_data;

  assign grant_fetch       = fetch_pending;
  assign grant_store       = store_pending & ~fetch_pending;
  assign grant_sum_read    = (sum_state == SUM_READ) & ~fetch_pending & ~store_pending;
  assign grant_sum_write   = (sum_state == SUM_WRITE) & ~fetch_pending & ~store_pending;
  assign sum_read_granted  = grant_sum_read;
  assign sum_write_granted = grant_sum_write;

  always_comb begin
    port_enable = grant_fetch | grant_store | grant_sum_read | grant_sum_write;
    port_write  = grant_store | grant_sum_write;
    port_word   = fetch_word;
    port_data   = {4'd0, store_data};
    if (grant_store) begin
      port_word = store_word;
    end else if (grant_sum_read | grant_sum_write) begin
      port_word = SUM_BASE + {3'd0, engine_region};
    end
    if (grant_sum_write) begin
      port_data = {43'd0, region_total};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      store_pending <= 1'b0;
    end else begin
      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end else if (grant_fetch) begin
        fetch_pending <= 1'b0;
      end
      if (valid_1 & group_end_1) begin
        store_pending <= 1'b1;
      end else if (grant_store) begin
        store_pending <= 1'b0;
      end
    end
  end

  logic store_clk;

  ienc_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (valid_1 & group_end_1),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge clk) begin
    if (fetch_request) begin
      fetch_word <= next_fetch;
    end
  end

  always_ff @(posedge store_clk) begin
    store_word <= group_1;
    store_data <= packing_next;
  end

  // current line packed six samples to a word, lowest column first

  // Each lane is written at a constant index, because Yosys turns a write at
  // a moving index into a negative shift that Verilator reads wrongly.
  always_comb begin
    packing_next = packing;
    for (int lane = 0; lane < 3; lane++) begin
      if (position_1 == 2'(lane)) begin
        packing_next[20*lane +: 20] = {sample_1_1, sample_0_1};
      end
    end
  end

  always_ff @(posedge stage_2_clk) begin
    packing <= packing_next;
  end

  // ==========================================================================
  // Line macros
  // ==========================================================================
  logic [2:0]  macro_enable;
  logic [63:0] macro_read_data [3];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      macro_enable[macro] = port_enable & (port_word[9:8] == macro[1:0]);
    end
  end

  ienc_sram_256x64 u_line_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[0]),
    .write      (port_write),
    .address    (port_word[7:0]),
    .write_data (port_data),
    .read_data  (macro_read_data[0])
  );

  ienc_sram_256x64 u_line_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[1]),
    .write      (port_write),
    .address    (port_word[7:0]),
    .write_data (port_data),
    .read_data  (macro_read_data[1])
  );

  ienc_sram_256x64 u_line_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (macro_enable[2]),
    .write      (port_write),
    .address    (port_word[7:0]),
    .write_data (port_data),
    .read_data  (macro_read_data[2])
  );

  // read return, two cycles behind the grant
  logic       fetch_1;
  logic       fetch_2;
  logic       sum_1;
  logic [1:0] macro_1;
  logic [1:0] macro_2;
  logic [63:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_1        <= 1'b0;
      fetch_2        <= 1'b0;
      sum_1          <= 1'b0;
      sum_data_valid <= 1'b0;
      fetched_valid  <= 1'b0;
    end else begin
      fetch_1        <= grant_fetch;
      fetch_2        <= fetch_1;
      sum_1          <= grant_sum_read;
      sum_data_valid <= sum_1;
      // A frame start may meet the return of the last frame's fetch, which
      // must not stand for its own fetch.
      if (take & take_group_start) begin
        fetched_valid <= 1'b0;
      end else if (fetch_2) begin
        fetched_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_enable & ~port_write) begin
      macro_1 <= port_word[9:8];
    end
    macro_2 <= macro_1;
  end

  assign returned      = macro_read_data[macro_2];
  assign sum_read_data = returned;

  logic fetched_clk;

  ienc_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (fetch_2),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_word <= returned[59:0];
  end

  // ==========================================================================
  // Activity codes, map words and the frame weight
  // ==========================================================================
  logic [7:0] code;
  logic [4:0] leading;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (region_total[bit_index]) begin
        leading = bit_index[4:0];
      end
    end
  end

  assign code = {leading, 3'(({region_total, 3'd0} >> leading) & 24'd7)};

  logic [63:0]             code_word;
  logic                    quiet_engine;
  logic                    frame_end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pa_write          <= 1'b0;
      pa_frame_end      <= 1'b0;
      frame_end_pending <= 1'b0;
    end else begin
      pa_write          <= (sum_state == SUM_CODE) & ((engine_region[2:0] == 3'd7) | engine_line_end);
      pa_frame_end      <= frame_end_pending | overrun;
      frame_end_pending <= (sum_state == SUM_CODE) & engine_frame_end;
    end
  end

  // map word built in place, one gated byte a region
  logic code_clk;

  ienc_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (sum_state == SUM_CODE),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    pa_row  <= engine_band;
    pa_word <= engine_region[6:3];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_code_lane
    logic lane_clk;

    ienc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((sum_state == SUM_CODE) & (engine_region[2:0] == 3'(lane))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [7:0] lane_code;

    always_ff @(posedge lane_clk) begin
      lane_code <= code;
    end

    assign code_word[8*lane +: 8] = lane_code;
  end

  assign pa_data = code_word;

  // weight of the code, once for each macroblock of the region
  logic [14:0] code_weight;
  logic [1:0]  region_mbs_log;

  assign code_weight    = 15'({4'd1, code[3:0]} << code[7:4]);
  assign region_mbs_log = 2'd2 - 2'({1'b0, half_width} + {1'b0, half_height});

  logic weight_clk;

  ienc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (pa_frame_begin | (sum_state == SUM_CODE)),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (pa_frame_begin) begin
      pa_weight_sum <= '0;
    end else begin
      pa_weight_sum <= pa_weight_sum + (WEIGHT_WIDTH'(code_weight) << region_mbs_log);
    end
  end

  assign quiet_engine = (sum_state == SUM_IDLE) & ~segment_valid & ~frame_end_pending & ~pa_frame_end;
  assign quiet        = ~valid_1 & ~valid_2 & quiet_engine & ~store_pending;

endmodule
