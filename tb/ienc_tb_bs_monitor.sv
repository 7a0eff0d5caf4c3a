// ============================================================================
// ienc_tb_bs_monitor.sv
// Bitstream sink, word compare and word timestamps
// ============================================================================
`timescale 1ns/1ps

module ienc_tb_bs_monitor
  import ienc_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  input  logic [63:0]     tdata,
  input  logic            tvalid,
  output logic            tready,
  input  logic            tlast
);

  // level 5.2 at 60 frames a second
  localparam int SLICE_LIMIT = 1440;

  logic [64:0]     expected [0:MAX_WORDS-1];
  longint unsigned leave_cycle [0:MAX_WORDS-1];

  int          word_count;
  int          next;
  int          frame;
  int          frame_first;
  int          ready_percent;
  logic [15:0] lfsr;

  bit          held_valid;
  logic [64:0] held_word;
  bit          hold_last;
  bit          release_last;

  int          zero_bytes;
  bit          nal_header_next;
  int          slices;
  int          most_slices;

  initial begin
    tready          = 1'b0;
    word_count      = 0;
    next            = 0;
    frame           = 0;
    frame_first     = 0;
    ready_percent   = 100;
    lfsr            = 16'hACE1;
    held_valid      = 1'b0;
    held_word       = '0;
    hold_last       = 1'b0;
    release_last    = 1'b0;
    zero_bytes      = 0;
    nal_header_next = 1'b0;
    slices          = 0;
    most_slices     = 0;
  end

  task automatic load(input string path, input int count, input int percent);
    $readmemh(path, expected);
    word_count    = count;
    ready_percent = percent;
  endtask

  // after a core reset the next word is the first word of a later frame
  task automatic restart_at(input int frame_index, input int word_index);
    frame           = frame_index;
    frame_first     = word_index;
    next            = word_index;
    zero_bytes      = 0;
    nal_header_next = 1'b0;
    slices          = 0;
  endtask

  // --------------------------------------------------------------------------
  // Slice count
  // --------------------------------------------------------------------------
  // NAL units are found by their start codes, which emulation prevention
  // keeps out of every payload. Each IDR slice (NAL unit type 5) counts.
  task automatic count_slices(input logic [63:0] word);
    logic [7:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data = word[8 * lane +: 8];
      if (nal_header_next) begin
        nal_header_next = 1'b0;
        if (data[4:0] == 5'd5) begin
          slices = slices + 1;
        end
      end else if (data == 8'h01 && zero_bytes >= 2) begin
        nal_header_next = 1'b1;
      end
      zero_bytes = (data == 8'h00) ? zero_bytes + 1 : 0;
    end
    if (slices > SLICE_LIMIT) begin
      bench_fail($sformatf("bitstream: frame %0d holds more than %0d slices", frame, SLICE_LIMIT));
    end
  endtask

  // --------------------------------------------------------------------------
  // Compare, timestamp and ready
  // --------------------------------------------------------------------------
  // Outputs are sampled and tready driven at the falling edge, so that the
  // order of processes within a rising edge does not matter.
  bit          taking;
  bit          taking_in_reset;
  bit          rst_at_edge;
  logic [64:0] taken_word;

  initial begin
    taking          = 1'b0;
    taking_in_reset = 1'b0;
    rst_at_edge     = 1'b1;
    taken_word      = '0;
  end

  // reset as seen by the rising edge before a transfer
  always @(posedge clk) begin
    rst_at_edge = !rst_n;
  end

  always @(negedge clk) begin
    bit ready;

    if (taking) begin
      if (taking_in_reset) begin
        bench_fail("bitstream: word left while rst_n was low");
      end
      if (next >= word_count) begin
        bench_fail($sformatf("bitstream: extra word 0x%016h after the last expected word %0d",
                             taken_word[63:0], word_count));
      end
      if (taken_word !== expected[next]) begin
        bench_fail($sformatf("bitstream: frame %0d word %0d is %0d/0x%016h, expected %0d/0x%016h",
                             frame, next - frame_first, taken_word[64], taken_word[63:0],
                             expected[next][64], expected[next][63:0]));
      end
      leave_cycle[next] = cycle;
      next = next + 1;
      count_slices(taken_word[63:0]);
      if (taken_word[64]) begin
        frame       = frame + 1;
        frame_first = next;
        most_slices = (slices > most_slices) ? slices : most_slices;
        slices      = 0;
      end
    end

    // a word offered and not taken stays until taken, unless rst_n intervenes
    if (held_valid && !rst_at_edge && !taking_in_reset && !(tvalid && {tlast, tdata} === held_word)) begin
      bench_fail("bitstream: word withdrawn or changed before it was accepted");
    end

    // ready pattern; hold_last stalls each frame's last word until released
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (ready_percent >= 100) begin
      ready = 1'b1;
    end else begin
      ready = (int'(lfsr[7:0]) * 100) < (ready_percent * 256);
    end
    if (hold_last && next < word_count && expected[next][64] && !release_last) begin
      ready = 1'b0;
    end
    tready = ready;

    taking          = tvalid && tready;
    taking_in_reset = rst_at_edge;
    taken_word      = {tlast, tdata};
    held_valid      = tvalid && !tready;
    held_word       = {tlast, tdata};
  end

endmodule
