// ============================================================================
// DFFHQx4_ASAP7_75t_L.sv
// Behavioural plain flop cell for front-end unit tests
// ============================================================================
module DFFHQx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule
