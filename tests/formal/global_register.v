// ============================================================================
// global_register.v : state that advances on every formal step
// ============================================================================

module global_register (
  input      [31:0] next,
  output reg [31:0] state
);

  initial state = 32'd0;

  always @($global_clock)
    state <= next;

endmodule

// ============================================================================
// Clock pair
// ============================================================================
module step_clocks (
  input      grade_7,
  input      coinciding,
  output reg book_clk,
  output reg sram_clk,
  output     settled
);

  reg  [2:0] step;
  reg  [7:0] warm;
  wire [2:0] step_next;

  initial begin
    step     = 3'd2;
    warm     = 8'd0;
    book_clk = 1'b0;
    sram_clk = 1'b1;
  end

  assign step_next = step == (grade_7 ? 3'd5 : 3'd7) ? 3'd0 : step + 3'd1;
  assign settled   = warm[7];

  always @($global_clock) begin
    step     <= step_next;
    sram_clk <= !step_next[0];
    book_clk <= step_next == 3'd3 || (step_next == 3'd5 && !grade_7) || step_next == (coinciding ? 3'd0 : 3'd1);
    if (!settled)
      warm <= warm + 8'd1;
  end

endmodule
