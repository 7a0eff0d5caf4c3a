// ============================================================================
// ienc_tb_isp_source.sv
// ISP luma stream source on a fixed line schedule
// ============================================================================
`timescale 1ns/1ps

module ienc_tb_isp_source
  import ienc_tb_pkg::*;
(
  input  logic        isp_clk,
  input  logic        isp_rst_n,
  input  logic        rst_n,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);

  // tready may stay low this many cycles after both resets are released
  localparam int RELEASE_CYCLES = 8;

  logic [ISP_BITS-1:0] beats [0:MAX_ISP-1];

  int  frames;
  int  line_beats;
  int  lines;
  longint unsigned start_ps;
  longint unsigned period_ps;
  longint unsigned line_ps;
  int  sent;
  int  lost;
  int  released;
  bit  in_reset;
  bit  reset_at_edge;

  initial begin
    tdata    = '0;
    tvalid   = 1'b0;
    tlast    = 1'b0;
    tuser    = 1'b0;
    frames   = 0;
    sent     = 0;
    lost     = 0;
    released = 0;
    in_reset = 1'b1;
    reset_at_edge = 1'b1;
  end

  // reset as seen by the rising edge before a transfer
  always @(posedge isp_clk) begin
    reset_at_edge = !isp_rst_n || !rst_n;
    if (tvalid && tready && reset_at_edge) begin
      bench_fail("isp source: beat taken at an edge with a reset low");
    end
  end

  task automatic load(input string path, input int frame_count, input int beats_per_line,
                      input int line_count, input longint unsigned first_ns,
                      input longint unsigned frame_ns, input longint unsigned line_time_ps);
    if (frame_count > 0) begin
      $readmemh(path, beats);
    end
    frames     = frame_count;
    line_beats = beats_per_line;
    lines      = line_count;
    start_ps   = first_ns * 1000;
    period_ps  = frame_ns * 1000;
    line_ps    = line_time_ps;
  endtask

  // used by the testbench top for its own schedules
  task automatic wait_until_ps(input longint unsigned target_ps);
    longint unsigned now_ps;
    now_ps = longint'($realtime * 1000.0);
    if (target_ps > now_ps) begin
      #((target_ps - now_ps) / 1000.0);
    end
  endtask

  function automatic longint unsigned line_start_ps(input int line_number);
    return start_ps + (line_number / lines) * period_ps + (line_number % lines) * line_ps;
  endfunction

  // --------------------------------------------------------------------------
  // Line schedule; the source never waits for tready
  // --------------------------------------------------------------------------
  // Driven and sampled at the falling edge, like the other sources. An empty
  // slot keeps its place in the schedule with tvalid low.
  int line_number;
  int beat_in_line;
  bit in_line;

  initial begin
    line_number  = 0;
    beat_in_line = 0;
    in_line      = 1'b0;
  end

  always @(negedge isp_clk) begin
    if (!in_line && line_number < frames * lines
        && longint'($realtime * 1000.0) >= line_start_ps(line_number)) begin
      in_line      = 1'b1;
      beat_in_line = 0;
    end

    if (in_line) begin
      tdata  = beats[sent][31:0];
      tlast  = beats[sent][I_LAST];
      tuser  = beats[sent][I_USER];
      tvalid = !beats[sent][I_EMPTY];
      sent   = sent + 1;
      beat_in_line = beat_in_line + 1;
      if (beat_in_line == line_beats) begin
        in_line     = 1'b0;
        line_number = line_number + 1;
      end
    end else begin
      tvalid = 1'b0;
    end

    // ready and reset rules for the coming rising edge
    if (tvalid && tready && reset_at_edge) begin
      bench_fail("isp source: beat accepted while a reset was low");
    end
    if (tvalid && !tready) begin
      lost = lost + 1;
    end

    in_reset = !isp_rst_n || !rst_n;
    if (in_reset) begin
      released = 0;
    end else if (released < RELEASE_CYCLES) begin
      released = released + 1;
    end
    if (!tready && released >= RELEASE_CYCLES) begin
      bench_fail("isp source: s_isp_tready low with both resets released");
    end
  end

endmodule
