// ============================================================================
// ienc_reset_sync.sv
// Reset synchronizer with local third-stage copies
// ============================================================================
module ienc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] sync_rst_n
);

  logic stage_1;
  logic stage_2;

  // Plain kit flops with a Q output and no scan twin, so that the scan swap
  // leaves every stage out of the chains. The reset reaches the domain only
  // through the second stage and therefore changes on clock edges alone.
  DFFHQx4_ASAP7_75t_L u_stage_1 (
    .CLK (clk),
    .D   (async_rst_n),
    .Q   (stage_1)
  );

  DFFHQx4_ASAP7_75t_L u_stage_2 (
    .CLK (clk),
    .D   (stage_1),
    .Q   (stage_2)
  );

  // With several copies, each unit takes its own third-stage flop, placed by
  // its loads. The copies sample the one resolved second stage on the same
  // edge, so they assert and release together and no reset net spans the
  // die. A single copy is the second stage itself.
  logic [COPIES-1:0] stage_out;

  if (COPIES > 1) begin : g_copies
    DFFHQx4_ASAP7_75t_L u_stage_3 [COPIES-1:0] (
      .CLK (clk),
      .D   ({COPIES{stage_2}}),
      .Q   (stage_out)
    );
  end else begin : g_single
    assign stage_out = stage_2;
  end

  // scan controls every reset from its port
  assign sync_rst_n = test_mode ? {COPIES{async_rst_n}} : stage_out;

endmodule
