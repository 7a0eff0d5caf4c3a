// ============================================================================
// ienc_mb_input.sv
// Macroblock stream input into the free input bank
// ============================================================================
module ienc_mb_input (
  input  logic        clk,
  input  logic        rst_n,

  // macroblock stream
  input  logic [63:0] s_mb_tdata,
  input  logic        s_mb_tvalid,
  output logic        s_mb_tready,
  input  logic        s_mb_tlast,
  input  logic        s_mb_tuser,

  // frame settings
  output logic        take_start,
  input  logic        take_busy,
  input  logic [7:0]  width_mbs,
  input  logic [7:0]  height_mbs,

  // pipeline state
  input  logic        s1_free_soon,
  input  logic        pk_frame_done,

  // input bank writes
  input  logic        wr_ready,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_done,
  output logic        wr_frame_first,

  // frame progress
  input  logic        drop_mb,
  output logic        mb_dropped,
  output logic        frame_start,
  output logic        frame_cut,
  output logic        input_stalled,
  output logic        input_error
);

  // ==========================================================================
  // Two-entry buffer written straight from the pins
  // ==========================================================================
  // Ready is registered, so one more beat can land after the buffer decides
  // to stop. Two entries keep one beat a cycle flowing.
  logic        ready;
  logic        accept;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_slot;
  logic        read_slot;
  logic [65:0] slot [2];

  assign accept     = s_mb_tvalid & s_mb_tready;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // Beat position at the pins. The 128th beat of a macroblock is held here,
  // not in the buffer, so that its wait for stage 1 is the 32 cycles of
  // free_soon and not the rest of the macroblock before.
  logic [6:0] pin_index;
  logic [6:0] pin_index_next;
  logic       pin_hold_next;

  always_comb begin
    pin_index_next = pin_index;
    if (accept) begin
      pin_index_next = s_mb_tuser ? 7'd1 : pin_index + 7'd1;
    end
  end

  assign pin_hold_next = (pin_index_next == 7'd127) & ~s1_free_soon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      pin_index  <= '0;
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      ready     <= (count_next != 2'd2) & ~pin_hold_next;
      pin_index <= pin_index_next;
      count     <= count_next;
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // The synchronized reset asserts without a clock, so gating with it drops
  // ready before the first edge that resets the buffer.
  assign s_mb_tready = ready & rst_n;

  // beat offered and refused, for the pause cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_stalled <= 1'b0;
    end else begin
      input_stalled <= s_mb_tvalid & ~s_mb_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot[write_slot] <= {s_mb_tuser, s_mb_tlast, s_mb_tdata};
    end
  end

  logic        head_valid;
  logic        head_user;
  logic        head_last;
  logic [63:0] head_data;

  assign head_valid                       = (count != 2'd0);
  assign {head_user, head_last, head_data} = slot[read_slot];

  // ==========================================================================
  // Frame and macroblock position
  // ==========================================================================
  typedef enum logic [1:0] {
    WAIT_START,
    TAKE_SET,
    IN_FRAME
  } input_state_t;

  input_state_t state;
  logic         frame_busy;
  logic         dropping;
  logic [6:0]   beat_index;
  logic [7:0]   mb_x;
  logic [7:0]   mb_y;
  logic         last_beat;
  logic         last_mb;
  logic         first_position;

  assign last_beat = (beat_index == 7'd127);
  assign last_mb   = (mb_x == width_mbs - 8'd1) & (mb_y == height_mbs - 8'd1);

  assign first_position = (beat_index == 7'd0) & (mb_x == 8'd0) & (mb_y == 8'd0);

  // head user beat inside a frame cuts it, outside a frame starts one
  always_comb begin
    pop         = 1'b0;
    take_start  = 1'b0;
    input_error = 1'b0;
    frame_cut   = 1'b0;
    case (state)
      // a frame's first beat waits for the previous frame's last word
      WAIT_START: begin
        if (head_valid & ~head_user) begin
          pop         = 1'b1;
          input_error = 1'b1;
        end else if (head_valid & ~frame_busy & ~take_busy) begin
          take_start = 1'b1;
        end
      end
      IN_FRAME: begin
        if (head_valid & head_user & ~first_position) begin
          frame_cut   = 1'b1;
          input_error = 1'b1;
        end else if (head_valid & (wr_ready | dropping)) begin
          pop         = 1'b1;
          input_error = (head_last != last_beat);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WAIT_START;
      frame_busy  <= 1'b0;
      frame_start <= 1'b0;
      beat_index  <= '0;
      mb_x        <= '0;
      mb_y        <= '0;
    end else begin
      frame_start <= 1'b0;

      if (pk_frame_done) begin
        frame_busy <= 1'b0;
      end

      case (state)
        WAIT_START: begin
          if (take_start) begin
            state      <= TAKE_SET;
            frame_busy <= 1'b1;
          end
        end
        TAKE_SET: begin
          if (!take_busy) begin
            state       <= IN_FRAME;
            frame_start <= 1'b1;
            beat_index  <= '0;
            mb_x        <= '0;
            mb_y        <= '0;
          end
        end
        IN_FRAME: begin
          if (frame_cut) begin
            state <= WAIT_START;
          end else if (pop) begin
            beat_index <= beat_index + 7'd1;
            if (last_beat) begin
              if (last_mb) begin
                state <= WAIT_START;
              end else if (mb_x == width_mbs - 8'd1) begin
                mb_x <= '0;
                mb_y <= mb_y + 8'd1;
              end else begin
                mb_x <= mb_x + 8'd1;
              end
            end
          end
        end
        default: begin
          state <= WAIT_START;
        end
      endcase
    end
  end

  // The macroblock in progress at a refused pause cut has already been coded
  // without input, so its remaining beats are taken and not written. Beats
  // written before stay in the free bank, which the next macroblock refills.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_cut || state != IN_FRAME) begin
      dropping <= 1'b0;
    end else if (drop_mb) begin
      dropping <= 1'b1;
    end else if (pop && last_beat) begin
      dropping <= 1'b0;
    end
  end

  assign mb_dropped = (state == IN_FRAME) & pop & last_beat & dropping;

  // ==========================================================================
  // Bank writes
  // ==========================================================================
  assign wr_en          = (state == IN_FRAME) & pop & ~dropping;
  assign wr_addr        = beat_index;
  assign wr_data        = head_data;
  assign wr_done        = wr_en & last_beat;
  assign wr_frame_first = (mb_x == 8'd0) & (mb_y == 8'd0);

endmodule
