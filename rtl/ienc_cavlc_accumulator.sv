// ============================================================================
// ienc_cavlc_accumulator.sv
// Packs variable-length bit groups into 32-bit chunks
// ============================================================================
module ienc_cavlc_accumulator
  import ienc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // right-aligned groups, or chunk data for the other kinds
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [55:0] in_value,
  input  logic [6:0]  in_length,
  input  logic        in_flush,
  input  logic        in_mb_last,

  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [1:0]  chunk_kind,
  output logic [31:0] chunk_data,
  output logic [5:0]  chunk_length,
  output logic        chunk_mb_last
);

  // --------------------------------------------------------------------------
  // Bit buffer, oldest bit in bit 103
  // --------------------------------------------------------------------------
  logic [103:0] buffer;
  logic [6:0]   count;
  logic         flushing;
  logic         flush_mb_last;

  logic         slot_free;
  logic         emit_full;
  logic         emit_rest;
  logic         take_bits;
  logic         take_control;
  logic [103:0] placed;

  assign slot_free = ~chunk_valid | chunk_ready;

  // A full chunk leaves only while more than 32 bits wait, so that a flush
  // always finds at least one bit to carry its macroblock mark.
  assign emit_full = slot_free & (count > 7'd32);
  assign emit_rest = slot_free & flushing & (count <= 7'd32);

  // The free space is kept beside the count, so that the ready is a plain
  // compare with the late length, with no adder in front of it.
  logic [6:0] space;

  assign in_ready     = ~flushing & ((in_kind == CHUNK_BITS) ? (in_length <= space)
                                                             : (count == 7'd0) & slot_free);
  assign take_bits    = in_valid & in_ready & (in_kind == CHUNK_BITS);
  assign take_control = in_valid & in_ready & (in_kind != CHUNK_BITS);

  // The take only makes the last choice of the new count and space.
  logic [6:0] count_emitted;
  logic [6:0] space_emitted;

  assign count_emitted = emit_full ? count - 7'd32 : count;
  assign space_emitted = emit_full ? space + 7'd32 : space;

  // the group's first bit lands just below the bits already held
  assign placed = {48'd0, in_value} << (space - in_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 7'd0;
      space         <= 7'd104;
      flushing      <= 1'b0;
      flush_mb_last <= 1'b0;
    end else begin
      if (emit_rest) begin
        count    <= 7'd0;
        space    <= 7'd104;
        flushing <= 1'b0;
      end else begin
        count <= take_bits ? count_emitted + in_length : count_emitted;
        space <= take_bits ? space_emitted - in_length : space_emitted;
        if (take_bits & in_flush) begin
          flushing      <= 1'b1;
          flush_mb_last <= in_mb_last;
        end
      end
    end
  end

  // New groups are ORed in below count, so a reset in mid-macroblock must
  // clear the bits it left behind.
  always_ff @(posedge clk) begin
    if (!rst_n || emit_rest) begin
      buffer <= '0;
    end else if (emit_full) begin
      buffer <= (buffer | (take_bits ? placed : 104'd0)) << 32;
    end else if (take_bits) begin
      buffer <= buffer | placed;
    end
  end

  // --------------------------------------------------------------------------
  // Chunk register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (slot_free) begin
      chunk_valid <= emit_full | emit_rest | take_control;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free) begin
      if (take_control) begin
        chunk_kind    <= in_kind;
        chunk_data    <= in_value[31:0];
        chunk_length  <= 6'd0;
        chunk_mb_last <= in_mb_last;
      end else begin
        chunk_kind    <= CHUNK_BITS;
        chunk_data    <= emit_full ? buffer[103:72] : (buffer[103:72] >> (7'd32 - count));
        chunk_length  <= emit_full ? 6'd32 : 6'(count);
        chunk_mb_last <= emit_rest & flush_mb_last;
      end
    end
  end

endmodule
