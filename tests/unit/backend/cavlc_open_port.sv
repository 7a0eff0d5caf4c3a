// ============================================================================
// cavlc_open_port.sv
// Coder instance with the nonzero word flags left open
// ============================================================================
module cavlc_open_port
  import ienc_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  mb_rec_t co_rd_rec,
  output logic    chunk_valid
);

  ienc_cavlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .co_rd_valid   (1'b0),
    .co_rd_rec     (co_rd_rec),
    .co_rd_en      (),
    .co_rd_addr    (),
    .co_rd_data    (64'd0),
    .co_rd_release (),
    .slice_cut     (1'b0),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (1'b1),
    .chunk_kind    (),
    .chunk_data    (),
    .chunk_length  (),
    .chunk_mb_last ()
  );

endmodule
