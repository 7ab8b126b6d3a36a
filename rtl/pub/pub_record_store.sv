// ============================================================================
// pub_record_store.sv : side records of one engine
// ============================================================================

module pub_record_store #(
  parameter int SLOTS = 24
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        commit_valid,
  input  logic [lob_pkg::SLOT_W-1:0]  commit_slot,
  input  lob_pkg::side_record_t       commit_record,
  input  logic                        clear_all,

  input  logic                        read_select,
  input  logic [lob_pkg::SLOT_W+1:0]  read_addr,
  output logic [143:0]                read_data,

  output logic [SLOTS-1:0]            empty
);

  localparam int WORDS = 4 << lob_pkg::SLOT_W;

  // --------------------------------------------------------------------------
  // Commit latch
  // --------------------------------------------------------------------------
  // Word 0 is written straight from the engine in the commit cycle, so only
  // words 1 to 3 are held. Word 3 carries the last 12 bits of the record.
  logic [443:0]               record_bits;
  logic [143:0]               word_1;
  logic [143:0]               word_2;
  logic [11:0]                word_3;
  logic [3:1]                 write_phase;
  logic                       write_busy;
  logic [lob_pkg::SLOT_W-1:0] write_slot;

  assign record_bits = commit_record;
  assign write_busy  = |write_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= '0;
      write_slot  <= '0;
    end else if (commit_valid) begin
      write_phase <= 3'b001;
      write_slot  <= commit_slot;
    end else begin
      write_phase <= {write_phase[2:1], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      word_1 <= record_bits[287:144];
      word_2 <= record_bits[431:288];
      word_3 <= record_bits[443:432];
    end
  end

  // --------------------------------------------------------------------------
  // Store write
  // --------------------------------------------------------------------------
  logic                       write_enable;
  logic [lob_pkg::SLOT_W+1:0] write_addr;
  logic [143:0]               write_data;
  logic [1:0]                 write_word;

  always_comb begin
    write_enable = !rst && (commit_valid || write_busy);
    write_word   = {write_phase[3] | write_phase[2], write_phase[3] | write_phase[1]};
    write_addr   = commit_valid ? {commit_slot, 2'd0} : {write_slot, write_word};
    write_data   = ({144{commit_valid}} & record_bits[143:0]) |
                   ({144{write_phase[1]}} & word_1) |
                   ({144{write_phase[2]}} & word_2) |
                   ({144{write_phase[3]}} & {132'd0, word_3});
  end

  // The reader never uses a word read in the cycle it is written, so the
  // read-during-write bypass is left out.
  (* ram_style = "block", no_rw_check *)
  logic [143:0] store [WORDS];

  always_ff @(posedge clk) begin
    if (write_enable)
      store[write_addr] <= write_data;
  end

  // A deselected store reads zero, so the reader ORs the four ports. The
  // EBR output is registered once more beside the EBR, because its clock to
  // output delay leaves no time for the route to the reader.
  logic [143:0] store_word;

  always_ff @(posedge clk) begin
    if (!read_select)
      store_word <= '0;
    else
      store_word <= store[read_addr];
    read_data <= store_word;
  end

  // --------------------------------------------------------------------------
  // Empty flags
  // --------------------------------------------------------------------------
  // A slot reads as an empty record until its first commit after a reset or
  // clear_all. A commit in the same cycle as clear_all counts as the later one.
  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (commit_valid && commit_slot == 5'(s))
          empty[s] <= 1'b0;
        else if (clear_all)
          empty[s] <= 1'b1;
      end
    end
  end

endmodule
