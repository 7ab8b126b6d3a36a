// ============================================================================
// skid_buffer.sv : register slice with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare;
  logic             spare_valid;

  // The spare takes the item that arrives while the output stalls, so
  // in_ready never depends on out_ready in the same cycle.
  assign in_ready = !rst && !spare_valid;

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_data    <= spare;
        out_valid   <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        out_data  <= in_data;
        out_valid <= in_valid;
      end
    end else if (in_valid && !spare_valid) begin
      spare       <= in_data;
      spare_valid <= 1'b1;
    end

    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

endmodule
