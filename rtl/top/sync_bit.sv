// ============================================================================
// sync_bit.sv : two-flop synchronizer for a level
// ============================================================================

module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  (* keep *) logic meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) {q, meta} <= {2{RESET_VALUE}};
    else     {q, meta} <= {meta, d};

endmodule
