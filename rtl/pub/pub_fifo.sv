// ============================================================================
// pub_fifo.sv : snapshot record FIFO from book_clk to tx_clk
// ============================================================================

module pub_fifo (
  // --------------------------------------------------------------------------
  // book_clk side
  // --------------------------------------------------------------------------
  input  logic        book_clk,
  input  logic        rst_book,
  input  logic        write_enable,
  input  logic [4:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        write_commit,
  output logic        write_space,
  output logic        flush,
  output logic        release_pulse,

  // --------------------------------------------------------------------------
  // tx_clk side
  // --------------------------------------------------------------------------
  input  logic        tx_clk,
  input  logic        rst_tx,
  output logic        hold,
  output logic        stall,
  input  logic        frame_busy,
  input  logic [4:0]  read_word,
  output logic [63:0] read_data,
  input  logic        read_pop,
  output logic [4:0]  read_count,
  output logic        read_ready
);

  // A record takes 25 words of a 32-word slot, and 16 slots fill two EBRs.
  localparam int PTR_W = 5;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // ==========================================================================
  // Flush handshake
  // ==========================================================================
  // Either reset empties the FIFO on both sides through one handshake that
  // tx_clk starts. After a tx_clk reset it starts at once. After a book_clk
  // reset it starts between frames, so no frame on the wire is cut. The read
  // side stays held until book_clk has answered and dropped its answer again,
  // so both pointers are zero together however short the reset was.
  logic flush_request;
  logic request_meta;
  logic request_sync;
  logic answer_meta;
  logic answer_sync;
  logic book_want;
  logic want_meta;
  logic want_sync;
  logic flush_seen;

  always_ff @(posedge tx_clk) begin
    if (rst_tx) begin
      answer_meta   <= 1'b0;
      answer_sync   <= 1'b0;
      want_meta     <= 1'b0;
      want_sync     <= 1'b0;
      flush_request <= 1'b1;
    end else begin
      answer_meta <= request_sync;
      answer_sync <= answer_meta;
      want_meta   <= book_want;
      want_sync   <= want_meta;
      if (answer_sync)
        flush_request <= 1'b0;
      else if (!hold && want_sync && !frame_busy)
        flush_request <= 1'b1;
    end
  end

  assign hold  = rst_tx || flush_request || answer_sync;
  assign stall = want_sync;

  always_ff @(posedge book_clk) begin
    if (rst_book) begin
      request_meta <= 1'b0;
      request_sync <= 1'b0;
      flush_seen   <= 1'b0;
      book_want    <= 1'b1;
    end else begin
      request_meta <= flush_request;
      request_sync <= request_meta;
      flush_seen   <= request_sync;
      if (request_sync)
        book_want <= 1'b0;
    end
  end

  assign flush         = request_sync;
  assign release_pulse = flush_seen && !request_sync;

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The pointers are cleared only by the flush, because a book_clk reset
  // alone must not move them under a frame that tx_clk is still sending.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_meta;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] next_write;
  logic [PTR_W-1:0] write_after;
  logic             write_room;

  assign next_write  = write_ptr + 1'b1;
  assign write_after = write_commit ? next_write : write_ptr;

  always_ff @(posedge book_clk) begin
    if (flush) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write_commit) begin
      write_ptr  <= next_write;
      write_gray <= to_gray(next_write);
    end
  end

  always_ff @(posedge book_clk) begin
    if (rst_book || flush) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end
  end

  // The space test is registered, so the reader's take and dirty flags start
  // at a flip-flop. It is made with the write pointer that follows this
  // cycle's commit and is never optimistic. A slot freed by tx_clk is seen
  // one book_clk cycle later.
  always_ff @(posedge book_clk) begin
    if (rst_book || flush)
      write_room <= 1'b0;
    else
      write_room <= !book_want && (write_after - from_gray(read_gray_sync)) != 5'd16;
  end

  assign write_space = write_room;

  // ==========================================================================
  // Record RAM
  // ==========================================================================
  (* ram_style = "block" *)
  logic [63:0] ram [512];

  always_ff @(posedge book_clk) begin
    if (write_enable)
      ram[{write_ptr[3:0], write_word}] <= write_data;
  end

  always_ff @(posedge tx_clk)
    read_data <= ram[{read_ptr[3:0], read_word}];

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [PTR_W-1:0] write_gray_meta;
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_level;
  logic [PTR_W-1:0] next_read;
  logic [PTR_W-1:0] count_stay;
  logic [PTR_W-1:0] count_pop;

  assign next_read = read_ptr + 1'b1;

  // The synchronized write pointer is decoded into write_level a cycle
  // before the counts use it, so a record is seen one tx_clk cycle later.
  // Both counts are formed before the pop arrives, so the pop only selects.
  // The popped count (write_level - read_ptr - 1) is written as an add of
  // ~read_ptr to keep Yosys from sharing one carry chain behind the select.
  assign count_stay = write_level - read_ptr;
  assign count_pop  = write_level + ~read_ptr;

  always_ff @(posedge tx_clk) begin
    if (hold) begin
      read_ptr        <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      write_level     <= '0;
      read_count      <= '0;
      read_ready      <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      write_level     <= from_gray(write_gray_sync);
      if (read_pop) begin
        read_ptr  <= next_read;
        read_gray <= to_gray(next_read);
      end
      read_count <= read_pop ? count_pop : count_stay;
      read_ready <= read_pop ? write_level != next_read : write_level != read_ptr;
    end
  end

endmodule
