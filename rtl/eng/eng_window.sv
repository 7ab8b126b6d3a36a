// ============================================================================
// eng_window.sv : window quantity RAMs, one EBR per ladder
// ============================================================================

module eng_window
  import lob_pkg::*;
#(
  parameter int SLOTS = 24
) (
  input  logic              clk,

  input  logic [SLOTS-1:0]  rd_select,
  input  logic [8:0]        rd_slot,
  output logic [2:0]        rd_tag,
  output logic [QTY_W-1:0]  rd_qty,

  input  logic              wr_en,
  input  logic [SLOTS-1:0]  wr_select,
  input  logic [8:0]        wr_slot,
  input  logic [2:0]        wr_tag,
  input  logic [QTY_W-1:0]  wr_qty
);

  localparam int WORD_W = 3 + QTY_W;

  // ==========================================================================
  // Ladder RAMs
  // ==========================================================================
  // The EBR output is slow (over 4 ns on grade 8), so each one is registered
  // beside its block before the ladder select. The register of every other
  // ladder is held at zero by its synchronous reset, which leaves the select
  // a plain OR. Data come three cycles after the address. The engine never
  // reads and writes one word in the same cycle, so no bypass is built.
  logic [SLOTS-1:0][WORD_W-1:0] held;
  logic [SLOTS-1:0]             select_1;

  always_ff @(posedge clk)
    select_1 <= rd_select;

  for (genvar l = 0; l < SLOTS; l++) begin : g_ladder
    (* no_rw_check *)
    logic [WORD_W-1:0] memory [512];
    logic [WORD_W-1:0] read_word;

    initial
      for (int i = 0; i < 512; i++)
        memory[i] = '0;

    always_ff @(posedge clk) begin
      if (wr_en && wr_select[l])
        memory[wr_slot] <= {wr_tag, wr_qty};
      read_word <= memory[rd_slot];
    end

    always_ff @(posedge clk)
      held[l] <= select_1[l] ? read_word : '0;
  end

  // ==========================================================================
  // Ladder select
  // ==========================================================================
  logic [WORD_W-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int l = 0; l < SLOTS; l++)
      chosen = chosen | held[l];
  end

  always_ff @(posedge clk)
    {rd_tag, rd_qty} <= chosen;

endmodule
