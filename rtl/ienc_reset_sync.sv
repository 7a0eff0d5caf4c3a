// ============================================================================
// ienc_reset_sync.sv
// Reset synchronizer, assertion and release on clock edges
// ============================================================================
module ienc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage_1;
  logic stage_2;

  // Plain kit flops with a Q output and no scan twin, so that the scan swap
  // leaves both stages out of the chains. The reset reaches the domain only
  // through stage_2 and therefore changes on clock edges alone.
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

  // scan controls every reset from its port
  assign sync_rst_n = test_mode ? async_rst_n : stage_2;

endmodule
