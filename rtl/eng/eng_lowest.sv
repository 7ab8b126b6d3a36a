// ============================================================================
// eng_lowest.sv : nearest set bit of a 64-bit word
// ============================================================================

module eng_lowest #(
  parameter bit FROM_TOP = 1'b0
) (
  input  logic        clk,
  input  logic [63:0] bits,
  output logic        found,
  output logic [5:0]  index
);

  // A highest-bit search is the lowest-bit search of the reversed word, and
  // the reversal is wiring only.
  logic [63:0] ordered;

  always_comb
    for (int i = 0; i < 64; i++)
      ordered[i] = FROM_TOP ? bits[63 - i] : bits[i];

  // ==========================================================================
  // Stage 1: lowest bit of each byte
  // ==========================================================================
  logic [7:0]      byte_any;
  logic [7:0][2:0] byte_low;

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++) begin
      logic [7:0] part;
      part        = ordered[8*b +: 8];
      byte_any[b] <= |part;
      byte_low[b] <= part[0] ? 3'd0 : part[1] ? 3'd1 : part[2] ? 3'd2 : part[3] ? 3'd3
                   : part[4] ? 3'd4 : part[5] ? 3'd5 : part[6] ? 3'd6 : 3'd7;
    end

  // ==========================================================================
  // Stage 2: lowest byte
  // ==========================================================================
  logic [2:0] first;
  logic [5:0] low;

  always_comb begin
    first = byte_any[0] ? 3'd0 : byte_any[1] ? 3'd1 : byte_any[2] ? 3'd2 : byte_any[3] ? 3'd3
          : byte_any[4] ? 3'd4 : byte_any[5] ? 3'd5 : byte_any[6] ? 3'd6 : 3'd7;
    low   = {first, byte_low[first]};
  end

  always_ff @(posedge clk) begin
    found <= |byte_any;
    index <= FROM_TOP ? ~low : low;
  end

endmodule
