// ============================================================================
// eng_bitmap.sv : occupancy group words of every ladder
// ============================================================================

module eng_bitmap
  import lob_pkg::*;
#(
  parameter int SLOTS = 24
) (
  input  logic               clk,

  input  logic [SLOT_W-1:0]  rd_ladder,
  input  logic [5:0]         rd_group,
  input  logic [5:0]         rd_bit,
  output logic [63:0]        rd_word,
  output logic               rd_bit_set,

  input  logic               wr_en,
  input  logic [SLOT_W-1:0]  wr_ladder,
  input  logic [5:0]         wr_group,
  input  logic [63:0]        wr_word
);

  // Eight ladders share a bank of 512 words of 64 bits, which is two EBRs.
  localparam int BANKS = (SLOTS + 7) / 8;

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [BANKS-1:0][63:0] held;
  logic [BANKS-1:0]       bank_1;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* no_rw_check *)
    logic [63:0] memory [512];
    logic [63:0] read_word;

    initial
      for (int i = 0; i < 512; i++)
        memory[i] = '0;

    always_ff @(posedge clk) begin
      if (wr_en && wr_ladder[SLOT_W-1:3] == (SLOT_W-3)'(b))
        memory[{wr_ladder[2:0], wr_group}] <= wr_word;
      read_word <= memory[{rd_ladder[2:0], rd_group}];
    end

    always_ff @(posedge clk)
      held[b] <= bank_1[b] ? read_word : '0;
  end

  // ==========================================================================
  // Bank select and bit test
  // ==========================================================================
  // The bit under test is taken here, which keeps the occupancy test off the
  // engine's decision path. Its position is kept as two one-hot bytes, for
  // the byte and for the bit within it.
  logic [7:0]       byte_1;
  logic [7:0]       byte_2;
  logic [7:0]       bit_1;
  logic [7:0]       bit_2;
  logic [63:0]      chosen;
  logic             chosen_bit;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_1[b] <= rd_ladder[SLOT_W-1:3] == (SLOT_W-3)'(b);
    byte_1 <= 8'd1 << rd_bit[5:3];
    bit_1  <= 8'd1 << rd_bit[2:0];
    byte_2 <= byte_1;
    bit_2  <= bit_1;
  end

  always_comb begin
    chosen     = '0;
    chosen_bit = 1'b0;
    for (int b = 0; b < BANKS; b++)
      chosen = chosen | held[b];
    for (int i = 0; i < 8; i++)
      chosen_bit = chosen_bit | (byte_2[i] && |(chosen[8*i +: 8] & bit_2));
  end

  always_ff @(posedge clk) begin
    rd_word    <= chosen;
    rd_bit_set <= chosen_bit;
  end

endmodule
