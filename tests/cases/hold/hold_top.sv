// ============================================================================
// hold_top.sv : two flops with one clock delayed through fabric
// ============================================================================

// Each stage is kept as its own LUT so that the delay is not folded away.
module clock_stage (
  input  logic a,
  input  logic b,
  output logic y
);
  assign y = a & b;
endmodule

module hold_top #(
  parameter bit DELAY_CAPTURE = 0
) (
  input  logic clk,
  input  logic gate,
  input  logic d,
  output logic q
);
  logic [8:0] chain;
  logic       launch_clk;
  logic       capture_clk;
  logic       launch;
  logic       capture;

  // Clock delay chain
  assign chain[0] = clk;
  for (genvar i = 0; i < 8; i++) begin : g_stage
    clock_stage u_stage (.a(chain[i]), .b(gate), .y(chain[i + 1]));
  end

  assign launch_clk  = DELAY_CAPTURE ? clk : chain[8];
  assign capture_clk = DELAY_CAPTURE ? chain[8] : clk;

  // Flop to flop with no logic between
  always_ff @(posedge launch_clk) launch <= d;
  always_ff @(posedge capture_clk) capture <= launch;

  assign q = capture;
endmodule
