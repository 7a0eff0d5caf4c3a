// ============================================================================
// ienc_tb_mb_source.sv
// Macroblock stream source with pacing and beat timestamps
// ============================================================================
`timescale 1ns/1ps

module ienc_tb_mb_source
  import ienc_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  output logic [63:0]     tdata,
  output logic            tvalid,
  input  logic            tready,
  output logic            tlast,
  output logic            tuser
);

  logic [BEAT_BITS-1:0] beats [0:MAX_BEATS-1];
  longint unsigned accept_cycle [0:MAX_BEATS-1];
  int              refused_cycles [0:MAX_BEATS-1];

  int  beat_count;
  int  limit;
  int  gap;
  int  next;
  int  idle;

  longint unsigned frame_cycle;
  longint unsigned end_cycle;
  longint unsigned beat_cycle;
  bit              first_macroblock;

  initial begin
    tdata            = '0;
    tvalid           = 1'b0;
    tlast            = 1'b0;
    tuser            = 1'b0;
    beat_count       = 0;
    limit            = 0;
    gap              = 0;
    next             = 0;
    idle             = 0;
    frame_cycle      = 0;
    end_cycle        = 0;
    beat_cycle       = 0;
    first_macroblock = 1'b0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      refused_cycles[i] = 0;
    end
  end

  task automatic load(input string path, input int count);
    $readmemh(path, beats);
    beat_count = count;
  endtask

  // --------------------------------------------------------------------------
  // Handshake and pacing
  // --------------------------------------------------------------------------
  // Outputs are driven at the falling edge, and the handshake is sampled
  // SAMPLE_NS later, so that the order of processes within an edge does not
  // matter. A reset asserted just after the falling edge must already have
  // dropped s_mb_tready by then.
  localparam real SAMPLE_NS = 0.2;

  bit taking;
  bit taking_in_reset;

  initial begin
    taking          = 1'b0;
    taking_in_reset = 1'b0;
  end

  always @(negedge clk) begin
    #(SAMPLE_NS);
    taking          = tvalid && tready;
    taking_in_reset = !rst_n;
    if (tvalid && !tready && rst_n) begin
      refused_cycles[next] = refused_cycles[next] + 1;
    end
  end

  // A beat with a hold waits until that many cycles after the last beat of
  // the previous macroblock, of the first macroblock of its frame, or the
  // beat before it was taken. The first beat of a frame can be taken long
  // before its frame starts, so it is no base.
  function automatic bit held(input int index);
    longint unsigned base;
    if (beats[index][B_FROM_BEAT]) begin
      base = beat_cycle;
    end else if (beats[index][B_FROM_FRAME]) begin
      base = frame_cycle;
    end else begin
      base = end_cycle;
    end
    return cycle < base + longint'(beats[index][BEAT_BITS-1:B_HOLD_LSB]);
  endfunction

  always @(negedge clk) begin
    if (taking) begin
      if (taking_in_reset) begin
        bench_fail($sformatf("mb source: beat %0d accepted while rst_n was low", next));
      end
      accept_cycle[next] = cycle;
      beat_cycle         = cycle;
      if (beats[next][B_USER]) begin
        first_macroblock = 1'b1;
      end
      if (beats[next][B_LAST]) begin
        end_cycle = cycle;
        if (first_macroblock) begin
          frame_cycle      = cycle;
          first_macroblock = 1'b0;
        end
      end
      next = next + 1;
      idle = gap;
    end

    if (taking || !tvalid) begin
      if (idle > 0) begin
        idle   = idle - 1;
        tvalid = 1'b0;
      end else if (next < limit && next < beat_count && !held(next)) begin
        tvalid = 1'b1;
        tdata  = beats[next][63:0];
        tlast  = beats[next][B_LAST];
        tuser  = beats[next][B_USER];
      end else begin
        tvalid = 1'b0;
      end
    end
  end

endmodule
