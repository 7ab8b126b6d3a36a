// ============================================================================
// eng_window.sv : window quantity RAMs of every ladder
// ============================================================================

module eng_window
  import lob_pkg::*;
#(
  parameter int SLOTS = 24
) (
  input  logic              clk,

  input  logic [SLOT_W-1:0] rd_ladder,
  input  logic [8:0]        rd_slot,
  output logic [2:0]        rd_tag,
  output logic [QTY_W-1:0]  rd_qty,

  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_ladder,
  input  logic [8:0]        wr_slot,
  input  logic [2:0]        wr_tag,
  input  logic [QTY_W-1:0]  wr_qty
);

  localparam int WORD_W = 3 + QTY_W;

  // Four ladders share a group of four 2K x 9 EBRs, so each EBR holds a
  // nine-bit lane of four windows. A group left over at the end holds two
  // ladders in 1K x 18 EBRs, which keeps one EBR per ladder for 26 slots.
  localparam int FULL   = SLOTS / 4;
  localparam int REST   = SLOTS % 4;
  localparam int GROUPS = FULL + (REST != 0 ? 1 : 0);

  function automatic int group_size(input int g);
    return g < FULL ? 4 : REST == 3 ? 4 : 2;
  endfunction

  function automatic int lane_width(input int g);
    return group_size(g) == 4 ? 9 : 18;
  endfunction

  // ==========================================================================
  // Ladder within its group
  // ==========================================================================
  // Both ports are registered in front of the EBRs, which keeps the group
  // decode off the EBR address and enable pins. Reads and writes keep their
  // order, so a read still sees exactly the writes presented before it. A
  // ladder index beyond the last group selects no group and reads zero.
  logic [1:0]        rd_member;
  logic [1:0]        wr_member;
  logic [GROUPS-1:0] rd_group;
  logic [GROUPS-1:0] wr_group;
  logic [10:0]       rd_place_1;
  logic [GROUPS-1:0] rd_group_1;
  logic [10:0]       wr_place_1;
  logic [GROUPS-1:0] wr_group_1;
  logic [WORD_W-1:0] wr_word_1;

  assign rd_member = rd_ladder[1:0];
  assign wr_member = wr_ladder[1:0];

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      rd_group[g] = rd_ladder[SLOT_W-1:2] == (SLOT_W-2)'(g) && rd_ladder < SLOT_W'(SLOTS);
      wr_group[g] = wr_ladder[SLOT_W-1:2] == (SLOT_W-2)'(g) && wr_ladder < SLOT_W'(SLOTS);
    end

  always_ff @(posedge clk) begin
    rd_place_1 <= {rd_member, rd_slot};
    rd_group_1 <= rd_group;
    wr_place_1 <= {wr_member, wr_slot};
    wr_group_1 <= wr_en ? wr_group : '0;
    wr_word_1  <= {wr_tag, wr_qty};
  end

  // ==========================================================================
  // Groups
  // ==========================================================================
  // Each EBR's read register is cleared by its synchronous reset whenever its
  // group is not selected, which leaves the ladder select a plain OR in
  // front of the output register. The EBR output is slow (over 4 ns on grade
  // 8), so nothing but that OR may sit behind it. Data come three cycles
  // after the address.
  logic [GROUPS-1:0][WORD_W-1:0] held;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LANE  = lane_width(g);
    localparam int LANES = (WORD_W + LANE - 1) / LANE;
    localparam int DEPTH = 512 * group_size(g);
    localparam int AW    = $clog2(DEPTH);

    logic [AW-1:0]           rd_addr;
    logic [AW-1:0]           wr_addr;
    logic [LANES*LANE-1:0]   wr_word;
    logic [LANES*LANE-1:0]   rd_word;

    assign rd_addr = AW'(rd_place_1);
    assign wr_addr = AW'(wr_place_1);
    assign wr_word = (LANES*LANE)'(wr_word_1);

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      (* no_rw_check *)
      logic [LANE-1:0] memory [DEPTH];
      logic [LANE-1:0] lane_word;

      initial
        for (int i = 0; i < DEPTH; i++)
          memory[i] = '0;

      always_ff @(posedge clk) begin
        if (wr_group_1[g])
          memory[wr_addr] <= wr_word[LANE*k +: LANE];
        if (!rd_group_1[g])
          lane_word <= '0;
        else
          lane_word <= memory[rd_addr];
      end

      assign rd_word[LANE*k +: LANE] = lane_word;
    end

    assign held[g] = rd_word[WORD_W-1:0];
  end

  // ==========================================================================
  // Ladder select
  // ==========================================================================
  logic [WORD_W-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int g = 0; g < GROUPS; g++)
      chosen = chosen | held[g];
  end

  always_ff @(posedge clk)
    {rd_tag, rd_qty} <= chosen;

endmodule
