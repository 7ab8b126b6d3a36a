// ============================================================================
// line_fifo.sv : line entries from rx_clk into book_clk
// ============================================================================

module line_fifo
  import lob_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rst_wr,
  input  logic        wr_valid,
  input  line_entry_t wr_entry,
  output logic [9:0]  free,
  output logic        wr_up,

  input  logic        book_clk,
  input  logic        rst_rd,
  input  stamp_t      rd_time,
  output logic        rd_valid,
  output line_entry_t rd_entry,
  output stamp_t      rd_stamp,
  input  logic        rd_ready,
  output logic        full,
  output logic [9:0]  level
);

  localparam logic [9:0] DEPTH      = 10'd512;
  localparam logic [9:0] FULL_LEVEL = 10'd271;

  logic [1:0]   read_reset_in_rx;
  logic [1:0]   write_reset_in_book;
  logic         wr_reset;
  logic         rd_reset;

  logic [143:0] memory [0:511];
  logic [143:0] ram_q;
  logic         ram_valid;

  logic [9:0]   write_pointer;
  logic [9:0]   write_next;
  logic [9:0]   write_gray;
  logic [9:0]   consumed_meta;
  logic [9:0]   consumed_sync;
  logic [9:0]   consumed_in_rx;
  logic [9:0]   limit;
  logic [9:0]   room;
  logic [9:0]   room_after;
  logic         open;
  logic         read_up_meta;
  logic         accept;

  logic         read_up;
  logic [9:0]   write_meta;
  logic [9:0]   write_sync;
  logic [9:0]   write_in_book;
  logic [9:0]   read_pointer;
  logic [9:0]   read_gray;
  logic [9:0]   consumed;
  logic [9:0]   consumed_gray;
  logic         move;
  logic         issue;
  logic         take;
  logic         taken;

  function automatic logic [9:0] binary_to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // ==========================================================================
  // Resets of both sides
  // ==========================================================================
  // Each side is held in reset while the other one is, so a reset of either
  // flushes both pointers. The write side may take the read side's reset
  // asynchronously. The read side feeds the running arbiter, so the write
  // side's reset reaches it through a synchronizer and clears rd_valid and
  // full only at a book_clk edge.
  always_ff @(posedge rx_clk or posedge rst_rd)
    if (rst_rd) read_reset_in_rx <= 2'b11;
    else        read_reset_in_rx <= {read_reset_in_rx[0], 1'b0};

  always_ff @(posedge book_clk or posedge rst_rd)
    if (rst_rd) write_reset_in_book <= 2'b11;
    else        write_reset_in_book <= {write_reset_in_book[0], rst_wr};

  assign wr_reset = rst_wr || read_reset_in_rx[1];
  assign rd_reset = rst_rd || write_reset_in_book[1];

  // ==========================================================================
  // Entry store, one 144-bit word an entry
  // ==========================================================================
  always_ff @(posedge rx_clk)
    if (accept)
      memory[write_pointer[8:0]] <= wr_entry;

  always_ff @(posedge book_clk)
    if (issue)
      ram_q <= memory[read_pointer[8:0]];

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The gray pointer moves in the same edge as the store write, so the read
  // side never sees an entry before it is written.
  //
  // Admission uses registers alone. free and open for the next cycle are
  // computed both with and without this cycle's entry and accept picks one,
  // so open is set exactly when free is not zero. The limit (the consumed
  // count plus the depth) lags the read side, so free can only understate
  // the room.
  assign accept     = wr_valid && wr_up && open;
  assign write_next = write_pointer + 10'd1;
  assign limit      = consumed_in_rx ^ DEPTH;
  assign room       = limit - write_pointer;
  assign room_after = limit + ~write_pointer;

  always_ff @(posedge rx_clk or posedge wr_reset)
    if (wr_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (accept) begin
      write_pointer <= write_next;
      write_gray    <= binary_to_gray(write_next);
    end

  always_ff @(posedge rx_clk or posedge wr_reset)
    if (wr_reset) begin
      consumed_meta  <= '0;
      consumed_sync  <= '0;
      consumed_in_rx <= '0;
      read_up_meta   <= 1'b0;
      wr_up          <= 1'b0;
      free           <= '0;
      open           <= 1'b0;
    end else begin
      consumed_meta  <= consumed_gray;
      consumed_sync  <= consumed_meta;
      consumed_in_rx <= gray_to_binary(consumed_sync);
      read_up_meta   <= read_up;
      wr_up          <= read_up_meta;

      if (!wr_up)      free <= '0;
      else if (accept) free <= room_after;
      else             free <= room;

      if (accept) open <= wr_up && write_next != limit;
      else        open <= wr_up && write_pointer != limit;
    end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // Two stages: the store's own output register, then rd_entry in fabric,
  // because the EBR clock-to-output delay is too long for the arbiter's
  // compare.
  assign take  = rd_valid && rd_ready;
  assign move  = ram_valid && (!rd_valid || take);
  assign issue = read_up && read_gray != write_sync && (!ram_valid || move);

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset) begin
      read_up    <= 1'b0;
      write_meta <= '0;
      write_sync <= '0;
    end else begin
      read_up    <= 1'b1;
      write_meta <= write_gray;
      write_sync <= write_meta;
    end

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      ram_valid    <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= binary_to_gray(read_pointer + 10'd1);
      end

      if (issue)     ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      if (move)      rd_valid <= 1'b1;
      else if (take) rd_valid <= 1'b0;
    end

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset)  rd_entry <= '0;
    else if (move) rd_entry <= ram_q;

  // ==========================================================================
  // Registered take
  // ==========================================================================
  // The take comes late from the arbiter's decision, so it drives only the
  // read enables and the level select. The consumed count, the stamp carry
  // and the age counters follow the take one cycle later. rd_stamp is then
  // stale in the first valid cycle of the next head, and the level takes
  // the pending take from taken. The arbiter never takes a head in that
  // cycle, and the assertion below holds every user of the FIFO to it.
  logic rd_first;

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset) begin
      taken    <= 1'b0;
      rd_first <= 1'b0;
    end else begin
      taken    <= take;
      rd_first <= move;
    end

`ifdef LOB_BEHAVIOURAL
  always_ff @(posedge book_clk)
    if (rd_first && take)
      $error("line_fifo: head taken in its first valid cycle");
`endif

  // ==========================================================================
  // Fill level
  // ==========================================================================
  // Full is a skew limit well below the depth. Full datagrams bring 272
  // waiting entries at 72.3 us of skew between the two copies of a lost
  // datagram, which covers the supported 60 us with 12.3 us to spare. Both
  // levels are formed ahead from registers. Two takes are never adjacent, so
  // take or taken selects the level after one more entry.
  logic [9:0] consumed_ahead;
  logic [9:0] level_kept;
  logic [9:0] level_taken;

  assign level_kept  = write_in_book - consumed;
  assign level_taken = write_in_book - consumed_ahead;

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset) begin
      consumed       <= '0;
      consumed_ahead <= 10'd1;
      consumed_gray  <= '0;
      write_in_book  <= '0;
      level          <= '0;
      full           <= 1'b0;
    end else begin
      if (taken) begin
        consumed       <= consumed_ahead;
        consumed_ahead <= consumed_ahead + 10'd1;
        consumed_gray  <= binary_to_gray(consumed_ahead);
      end
      write_in_book  <= gray_to_binary(write_sync);
      level          <= take || taken ? level_taken : level_kept;
      full           <= take || taken ? level_taken > FULL_LEVEL : level_kept > FULL_LEVEL;
    end

  // ==========================================================================
  // Message stamps
  // ==========================================================================
  // A message entry holds only the low bits of its stamp. The high bits are
  // carried from the entry before it, a header or a message of the same
  // datagram, which its MAC released 32 rx_clk cycles earlier. A low part
  // below the previous one therefore means a carry. A flush always leaves a
  // header first. The stamp is formed from rd_entry and last_stamp alone,
  // because a compare behind the EBR output was the slowest path here.
  // head_stamp keeps the taken head's stamp for the registered take.
  line_header_t                   head_header;
  line_message_t                  head_message;
  stamp_t                         last_stamp;
  stamp_t                         head_stamp;
  logic [STAMP_W-STAMP_LOW_W-1:0] high_next;
  logic                           carry;
  stamp_t                         rebuilt_stamp;

  assign head_header   = rd_entry;
  assign head_message  = rd_entry;
  assign high_next     = last_stamp[STAMP_W-1:STAMP_LOW_W] + 1'b1;
  assign carry         = head_message.stamp < last_stamp[STAMP_LOW_W-1:0];
  assign rebuilt_stamp = head_header.header ? head_header.stamp
                       : {carry ? high_next : last_stamp[STAMP_W-1:STAMP_LOW_W], head_message.stamp};

  always_ff @(posedge book_clk)
    head_stamp <= rebuilt_stamp;

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset)   last_stamp <= '0;
    else if (taken) last_stamp <= head_stamp;

  // ==========================================================================
  // Aged entries
  // ==========================================================================
  // A head can wait behind a hole for longer than the stamp range, so the
  // read side keeps every age from wrapping. At a tick, every STAMP_AGED
  // cycles, the entries held become recent, and those still held at the
  // next tick become older. An older entry is more than STAMP_AGED cycles
  // old, and while it is the head its stamp gives exactly that age. Any
  // other head is less than twice that old, so its rebuilt stamp is exact.
  // The monitor reports every age from STAMP_AGED up as LATENCY_LIMIT.
  logic       aged_tick;
  logic [9:0] recent;
  logic [9:0] older;

  assign aged_tick = rd_time[STAMP_W-3:0] == '0;
  assign rd_stamp  = older != '0 ? rd_time - STAMP_W'(STAMP_AGED) : rebuilt_stamp;

  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset) begin
      recent <= '0;
      older  <= '0;
    end else if (aged_tick) begin
      recent <= taken ? level_taken : level_kept;
      older  <= taken && recent != '0 ? recent - 10'd1 : recent;
    end else if (taken) begin
      if (recent != '0) recent <= recent - 10'd1;
      if (older != '0)  older  <= older - 10'd1;
    end

endmodule
