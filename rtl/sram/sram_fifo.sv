// ============================================================================
// sram_fifo.sv : 16-entry FIFO between two clocks
// ============================================================================

module sram_fifo #(
  parameter int WIDTH      = 8,
  parameter bit REGISTERED = 1'b1,
  parameter bit BLOCK_RAM  = 1'b0,
  parameter bit FLAG_AHEAD = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_hold,
  input  logic             wr_clear,
  input  logic             wr_valid,
  input  logic             wr_store,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [4:0]       wr_seen_read,

  input  logic             rd_clk,
  input  logic             rd_hold,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_take,
  output logic             rd_more_kept,
  output logic             rd_more_taken,
  output logic [1:0]       rd_head_top,
  output logic [2:0]       rd_kept_class,
  output logic [2:0]       rd_taken_class
);

  logic [4:0]       write_pointer;
  logic [4:0]       write_gray;
  logic [4:0]       write_next;
  (* keep *)
  logic [4:0]       read_meta;
  logic [4:0]       read_in_write;

  logic [4:0]       read_pointer;
  logic [4:0]       read_gray;
  logic [4:0]       read_ahead;
  logic [4:0]       read_gray_ahead;
  logic [4:0]       read_beyond;
  logic [4:0]       read_gray_beyond;
  logic [4:0]       read_following;
  (* keep *)
  logic [4:0]       write_meta;
  logic [4:0]       write_in_read;
  logic             more_now;
  logic             more_after_take;
  logic             more_kept_late;
  logic             more_taken_late;
  logic             valid_late;
  logic [WIDTH-1:0] data_late;
  logic [1:0]       head_top_next;
  logic [1:0]       next_top_next;
  logic             kept_next;
  logic             taken_next;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // ==========================================================================
  // Entry store
  // ==========================================================================
  // An entry is written two cycles before its pointer can be seen on the read
  // side, so both reads below only ever see a settled entry. Block RAM reads
  // through its own register and serves only the registered read side.
  //
  // wr_store may write the free entry at the write pointer in any cycle
  // without wr_valid, which lets a late valid reach only the pointer. It
  // must be low while the FIFO is full.
  logic [WIDTH-1:0] entry_now;

  if (BLOCK_RAM) begin : g_block
    (* ram_style = "block" *)
    logic [WIDTH-1:0] memory [0:15];

    always_ff @(posedge wr_clk)
      if (wr_store)
        memory[write_pointer[3:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      data_late <= memory[read_following[3:0]];

    assign entry_now     = data_late;
    assign head_top_next = '0;
    assign next_top_next = '0;
  end else begin : g_distributed
    logic [WIDTH-1:0] memory [0:15];
    logic [WIDTH-1:0] entry_ahead;
    logic [WIDTH-1:0] entry_next;

    always_ff @(posedge wr_clk)
      if (wr_store)
        memory[write_pointer[3:0]] <= wr_data;

    // Distributed RAM reads both candidates for the next head from pointer
    // registers, so the take, which comes late from the reader's grant,
    // selects between two settled words and never passes the RAM's address.
    // Each read port is a copy of the RAM. The third reads the entry two
    // ahead, for the class of the entry behind the head after a take.
    assign entry_now   = memory[read_pointer[3:0]];
    assign entry_ahead = memory[read_ahead[3:0]];
    assign entry_next  = memory[read_beyond[3:0]];

    always_ff @(posedge rd_clk)
      data_late <= rd_take ? entry_ahead : entry_now;

    assign head_top_next = rd_take ? entry_ahead[WIDTH-1 -: 2] : entry_now[WIDTH-1 -: 2];
    assign next_top_next = rd_take ? entry_next[WIDTH-1 -: 2] : entry_ahead[WIDTH-1 -: 2];
  end

  // ==========================================================================
  // Write side
  // ==========================================================================
  assign write_next = write_pointer + 5'd1;

  // The write pointer has no asynchronous reset. A jump to zero at the start
  // of a reset could reach the read side before it holds, and it would take
  // the jump for new entries. The pointer clears only on wr_clear, once the
  // read side is known to hold.
  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_valid) begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end

  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) begin
      read_meta     <= '0;
      read_in_write <= '0;
      wr_seen_read  <= '0;
    end else begin
      read_meta     <= read_gray;
      read_in_write <= read_meta;
      wr_seen_read  <= from_gray(read_in_write);
    end

  assign wr_full = write_gray == {~read_in_write[4:3], read_in_write[2:0]};

  // ==========================================================================
  // Read side
  // ==========================================================================
  // A registered read side shows a new entry one cycle after its pointer has
  // been synchronized, with the head entry and its valid flag in flip-flops.
  // Both next values of the flag are compared before the take is known, so
  // the take only selects one. The combinational read side saves that cycle
  // where the reader is simple. FLAG_AHEAD saves it as well and keeps the
  // flip-flops, because it takes the valid flag from the copy of more_now
  // compared a cycle ahead, and the head entry in data_late is exact in every
  // cycle that this flag is set.
  assign read_following  = rd_take ? read_ahead : read_pointer;
  assign more_now        = write_in_read != read_gray;
  assign more_after_take = write_in_read != read_gray_ahead;
  assign rd_valid        = !REGISTERED ? more_now : FLAG_AHEAD ? more_kept_late : valid_late;
  assign rd_data         = REGISTERED ? data_late : entry_now;
  assign rd_more_kept    = more_kept_late;
  assign rd_more_taken   = more_taken_late;
  assign rd_head_top     = data_late[WIDTH-1 -: 2];

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      write_meta    <= '0;
      write_in_read <= '0;
    end else begin
      write_meta    <= write_gray;
      write_in_read <= write_meta;
    end

  // The pointers one and two ahead are kept in their own registers, so a
  // take only selects values that are already there.
  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      read_ahead       <= 5'd1;
      read_gray_ahead  <= 5'd1;
      read_beyond      <= 5'd2;
      read_gray_beyond <= 5'd3;
      valid_late       <= 1'b0;
    end else begin
      if (rd_take) begin
        read_pointer     <= read_ahead;
        read_gray        <= read_gray_ahead;
        read_ahead       <= read_beyond;
        read_gray_ahead  <= read_gray_beyond;
        read_beyond      <= read_beyond + 5'd1;
        read_gray_beyond <= to_gray(read_beyond + 5'd1);
      end
      valid_late <= rd_take ? more_after_take : more_now;
    end

  // The arbiter's copies of more_now and more_after_take come from flip-flops.
  // Each is compared a cycle ahead from the values that the pointers and the
  // synchronized write pointer take at the next edge, so it equals the
  // combinational flag in every cycle. The top two bits of an entry give its
  // class, {write, command} in the message queues. rd_head_top is the
  // registered read of the head entry. rd_kept_class gives the class of the
  // head, {write, command, neither}, with the command bit set as well for a
  // head of neither class with a command right behind it, and
  // rd_taken_class that of the entry behind the head, for a queue granted
  // now. An entry was written at least a cycle
  // before it can be seen, so every copy is exact while its entry is in the
  // queue.
  assign kept_next  = write_meta != (rd_take ? read_gray_ahead : read_gray);
  assign taken_next = write_meta != (rd_take ? read_gray_beyond : read_gray_ahead);

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      more_kept_late  <= 1'b0;
      more_taken_late <= 1'b1;
      rd_kept_class   <= '0;
      rd_taken_class  <= '0;
    end else begin
      more_kept_late  <= kept_next;
      more_taken_late <= taken_next;
      rd_kept_class   <= {3{kept_next}} & {head_top_next[1],
                                           head_top_next[0] || (head_top_next == 2'b00 && taken_next && next_top_next[0]),
                                           head_top_next == 2'b00};
      rd_taken_class  <= {3{taken_next}} & {next_top_next[1], next_top_next[0], next_top_next == 2'b00};
    end

endmodule
