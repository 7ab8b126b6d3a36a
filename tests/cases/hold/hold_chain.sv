// ============================================================================
// hold_chain.sv : shift register on one fabric-routed clock
// ============================================================================

// The flow keeps this clock off the primary network, so each stage sees the
// clock at its own fabric delay and some neighbours miss hold.
module hold_chain #(
  parameter int STAGES = 256
) (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];
endmodule
