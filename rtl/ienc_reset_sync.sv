// ============================================================================
// ienc_reset_sync.sv
// Reset synchronizer with local second-stage copies
// ============================================================================
module ienc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] sync_rst_n
);

  logic              stage_1;
  logic [COPIES-1:0] stage_2;

  // Plain kit flops with a Q output and no scan twin, so that the scan swap
  // leaves every stage out of the chains. The reset reaches the domain only
  // through a second stage and therefore changes on clock edges alone.
  DFFHQx4_ASAP7_75t_L u_stage_1 (
    .CLK (clk),
    .D   (async_rst_n),
    .Q   (stage_1)
  );

  // Each unit takes its own second stage, placed by its loads. All copies
  // sample the one first stage on the same edge, so they assert and release
  // together and no reset net spans the die.
  DFFHQx4_ASAP7_75t_L u_stage_2 [COPIES-1:0] (
    .CLK (clk),
    .D   (stage_1),
    .Q   (stage_2)
  );

  // scan controls every reset from its port
  assign sync_rst_n = test_mode ? {COPIES{async_rst_n}} : stage_2;

endmodule
