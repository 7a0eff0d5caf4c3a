// ============================================================================
// ienc_tb_pkg.sv
// Testbench constants, vector layout and failure reporting
// ============================================================================
`timescale 1ns/1ps

package ienc_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_PICTURE     = 12'h008;
  localparam logic [11:0] REG_FRAME_WORDS = 12'h00C;
  localparam logic [11:0] REG_SLICE_ROWS  = 12'h010;
  localparam logic [11:0] REG_QP          = 12'h014;
  localparam logic [11:0] REG_COMMIT      = 12'h018;
  localparam logic [11:0] REG_STATUS      = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h028;
  localparam logic [11:0] REG_FRAME_BYTES = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4945_4E43;

  // IRQ_STATUS bits
  localparam int IRQ_FRAME_DONE  = 0;
  localparam int IRQ_INPUT_ERROR = 1;
  localparam int IRQ_SIZE_ERROR  = 2;
  localparam int IRQ_FLAT_MAP    = 3;
  localparam int IRQ_OVERFLOW    = 4;
  localparam int IRQ_FALLBACK    = 5;
  localparam int IRQ_PCM         = 6;
  localparam int IRQ_ISP_ERROR   = 7;

  // STATUS bits
  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_CONFIG_VALID   = 1;

  // --------------------------------------------------------------------------
  // Vector layout, as written by tests/gen_cases.py
  // --------------------------------------------------------------------------
  localparam int CASE_WORDS   = 512;
  localparam int MAX_BEATS    = 1048576;
  localparam int MAX_ISP      = 32768;
  localparam int MAX_WORDS    = 32768;
  localparam int MAX_MBS      = 8192;
  localparam int MAX_FRAMES   = 16;
  localparam int MAX_SETS     = 4;
  localparam int MAX_EVENTS   = 8;

  localparam logic [31:0] CASE_MAGIC = 32'h4945_0003;

  // header words
  localparam int H_MAGIC          = 0;
  localparam int H_FRAMES         = 1;
  localparam int H_BEATS          = 2;
  localparam int H_WORDS          = 3;
  localparam int H_MBS            = 4;
  localparam int H_ISP_BEATS      = 5;
  localparam int H_ISP_FRAMES     = 6;
  localparam int H_SETS           = 7;
  localparam int H_BEAT_GAP       = 8;
  localparam int H_ISP_START_NS   = 9;
  localparam int H_ISP_PERIOD_NS  = 10;
  localparam int H_ISP_LINE_PS    = 11;
  localparam int H_ISP_LINE_BEATS = 12;
  localparam int H_ISP_LINES      = 13;
  localparam int H_READY_PATTERN  = 14;
  localparam int H_LIMIT_CYCLES   = 15;
  localparam int H_EVENT          = 16;

  // settings sets, eight words each
  localparam int SET_BASE      = 32;
  localparam int S_CONTROL     = 0;
  localparam int S_PICTURE     = 1;
  localparam int S_FRAME_WORDS = 2;
  localparam int S_SLICE_ROWS  = 3;
  localparam int S_QP          = 4;

  // frame table, sixteen words each
  localparam int FRAME_BASE   = 64;
  localparam int FRAME_STRIDE = 16;
  localparam int F_FIRST_WORD = 0;
  localparam int F_WORDS      = 1;
  localparam int F_BYTES      = 2;
  localparam int F_FLAGS      = 3;
  localparam int F_SET        = 4;
  localparam int F_FIRST_BEAT = 5;
  localparam int F_BEATS      = 6;
  localparam int F_START_NS   = 7;
  localparam int F_RATE       = 8;
  localparam int F_GAP_FIRST  = 9;
  localparam int F_GAP_LIMIT  = 10;
  localparam int F_GAP_LATE   = 11;

  // frame flag word: IRQ bits expected in 7:0, allowed in 15:8
  localparam int FF_PARTIAL    = 16;
  localparam int FF_LATENCY    = 17;
  localparam int FF_RATE_INPUT = 18;

  // ISP slot: data, tlast, tuser, or no beat
  localparam int ISP_BITS       = 35;
  localparam int I_LAST         = 32;
  localparam int I_USER         = 33;
  localparam int I_EMPTY        = 34;

  // beat record: data, tlast, tuser, hold base and hold cycles
  localparam int BEAT_BITS      = 96;
  localparam int B_LAST         = 64;
  localparam int B_USER         = 65;
  localparam int B_FROM_FRAME   = 66;
  localparam int B_FROM_BEAT    = 67;
  localparam int B_HOLD_LSB     = 72;

  // macroblock record: frame, bits, last beat, last word, kind, flags and pause
  localparam int MB_BITS        = 120;
  localparam int M_WORD_LSB     = 0;
  localparam int M_BEAT_LSB     = 32;
  localparam int M_SIZE_LSB     = 64;
  localparam int M_FRAME_LSB    = 80;
  localparam int M_PCM          = 96;
  localparam int M_FALLBACK     = 97;
  localparam int M_LATE_NEXT    = 98;
  localparam int M_REFUSED_NEXT = 99;
  localparam int M_LATE_PCM     = 100;
  localparam int M_PAUSE_LSB    = 104;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  // $finish ends the run at the end of the time step, so later lines of the
  // same step are held back by failed
  bit failed = 1'b0;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string line);
    if (!failed) begin
      $display("%s", line);
    end
  endfunction

endpackage
