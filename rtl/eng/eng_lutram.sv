// ============================================================================
// eng_lutram.sv : per-ladder distributed RAM word
// ============================================================================

module eng_lutram #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (wr_en)
      memory[wr_addr] <= wr_data;

  assign rd_data = memory[rd_addr];

endmodule
