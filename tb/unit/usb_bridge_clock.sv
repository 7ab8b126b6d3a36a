// ============================================================================
// usb_bridge_clock.sv : target clock that can be stopped
// ============================================================================

module usb_bridge_clock #(
  parameter real HALF_PS  = 4000.0,
  parameter real PHASE_PS = 0.0
) (
  input  logic run,
  output logic clk
);
  timeunit 1ps;
  timeprecision 1fs;

  // A stopped clock holds its level, so it can stop high or low.
  initial begin
    clk = 1'b0;
    #(PHASE_PS);
    forever begin
      #(HALF_PS);
      if (run) clk = ~clk;
    end
  end

endmodule
