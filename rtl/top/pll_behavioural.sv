// ============================================================================
// pll_behavioural.sv : simulation stand-in for the EHXPLLL wrappers
// ============================================================================

// Output periods follow the measured reference period, so a reference
// offset in ppm moves every derived clock by the same ppm. The outputs run
// from the first measured period, ahead of locked, as those of the EHXPLLL
// do. A domain reset that ~locked holds therefore meets clock edges, which a
// four-state run needs because the reset sources rise at time zero, before
// any process waits on them.
module pll_behavioural #(
  parameter real MULTIPLY_0 = 1.0,
  parameter real MULTIPLY_1 = 1.0,
  parameter real MULTIPLY_2 = 1.0,
  parameter real PHASE_2    = 0.0
) (
  input  logic clk_in,
  output logic clk_0,
  output logic clk_1,
  output logic clk_2,
  output logic locked
);

  realtime last_edge;
  realtime ref_period;
  int      edges;

  initial begin
    clk_0 = 1'b0;
    clk_1 = 1'b0;
    clk_2 = 1'b0;
    locked = 1'b0;
    last_edge = 0;
    ref_period = 0;
    edges = 0;
  end

  // reference measurement
  always @(posedge clk_in) begin
    if (edges > 0) ref_period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < 16) edges = edges + 1;
    else locked = 1'b1;
  end

  // output clocks
  initial begin
    wait (edges > 1);
    forever begin
      #(ref_period / MULTIPLY_0 / 2.0) clk_0 = ~clk_0;
    end
  end

  initial begin
    wait (edges > 1);
    forever begin
      #(ref_period / MULTIPLY_1 / 2.0) clk_1 = ~clk_1;
    end
  end

  initial begin
    wait (edges > 1);
    #(ref_period / MULTIPLY_2 * PHASE_2 / 360.0);
    forever begin
      #(ref_period / MULTIPLY_2 / 2.0) clk_2 = ~clk_2;
    end
  end

endmodule
