// ============================================================================
// ienc_packer_escape.sv
// Emulation prevention on NAL unit payload bytes
// ============================================================================
module ienc_packer_escape (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_bytes,
  input  logic [2:0]  in_count,
  input  logic        in_nal_start,
  input  logic        in_frame_end,
  input  logic [23:0] in_frame_words,
  input  logic        in_mb_last,
  input  logic [2:0]  in_partial,
  input  logic        in_mark_before,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_bytes,
  output logic [3:0]  out_count,
  output logic        out_nal_start,
  output logic        out_frame_end,
  output logic [23:0] out_frame_words,
  output logic        out_mb_last,
  output logic [2:0]  out_partial,
  output logic        out_mark_before
);

  logic [1:0]  zeros;
  logic [1:0]  zeros_next;
  logic [63:0] escaped;
  logic [3:0]  escaped_count;
  logic        take;
  logic [7:0]  byte_value [4];
  logic [3:0]  byte_valid;
  logic [3:0]  byte_escape;
  logic [1:0]  zeros_before [5];
  logic [3:0]  slot [5];

  assign in_ready = ~out_valid | out_ready;
  assign take     = in_valid & in_ready;

  // Output places are counted first, so that every byte lane is written at a
  // constant index. Yosys turns a write at a moving index into a negative
  // shift, which Verilator reads wrongly.
  always_comb begin
    zeros_before[0] = zeros;
    slot[0]         = 4'd0;
    for (int i = 0; i < 4; i++) begin
      byte_value[i]     = in_bytes[8*i +: 8];
      byte_valid[i]     = 3'(i) < in_count;
      byte_escape[i]    = byte_valid[i] && (zeros_before[i] == 2'd2) && (byte_value[i] <= 8'd3);
      zeros_before[i+1] = zeros_before[i];
      if (byte_valid[i]) begin
        zeros_before[i+1] = (byte_value[i] != 8'd0) ? 2'd0
                          : byte_escape[i]          ? 2'd1
                          :                           zeros_before[i] + 2'd1;
      end
      slot[i+1] = slot[i] + 4'(byte_valid[i]) + 4'(byte_escape[i]);
    end
    zeros_next    = zeros_before[4];
    escaped_count = slot[4];
  end

  // A payload holds at most four bytes here, so at most two 03 bytes go in.
  // No two bytes in a row are escaped, so byte i lands in places i to i + 2
  // and its 03 in place i or i + 1. Places 6 and 7 stay zero.
  always_comb begin
    escaped = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = i; k < i + 2; k++) begin
        if (byte_escape[i] && (slot[i] == 4'(k))) begin
          escaped[8*k +: 8] = 8'h03;
        end
      end
      for (int k = i; k < i + 3; k++) begin
        if (byte_valid[i] && (slot[i] + 4'(byte_escape[i]) == 4'(k))) begin
          escaped[8*k +: 8] = byte_value[i];
        end
      end
    end
  end

  // The start code passes as it is and the NAL header byte clears the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeros <= 2'd0;
    end else if (take) begin
      zeros <= in_nal_start ? 2'd0 : zeros_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_bytes       <= in_nal_start ? {24'd0, in_bytes} : escaped;
      out_count       <= in_nal_start ? 4'(in_count) : escaped_count;
      out_nal_start   <= in_nal_start;
      out_frame_end   <= in_frame_end;
      out_frame_words <= in_frame_words;
      out_mb_last     <= in_mb_last;
      out_partial     <= in_partial;
      out_mark_before <= in_mark_before;
    end
  end

endmodule
