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
  output logic        rd_valid,
  output line_entry_t rd_entry,
  input  logic        rd_ready,
  output logic        full,
  output logic [9:0]  level
);

  localparam logic [9:0] DEPTH      = 10'd512;
  localparam logic [9:0] FULL_LEVEL = 10'd271;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_HIGH,
    FETCH_LOW
  } fetch_t;

  logic [1:0]  read_reset_in_rx;
  logic [1:0]  write_reset_in_book;
  logic        wr_reset;
  logic        rd_reset;

  logic [71:0] memory [0:1023];
  logic        ram_we;
  logic [9:0]  ram_waddr;
  logic [71:0] ram_wdata;
  logic        ram_re;
  logic [9:0]  ram_raddr;
  logic [71:0] ram_q;

  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic        second_pending;
  logic [71:0] second_word;
  logic [9:0]  second_addr;
  logic [9:0]  consumed_meta;
  logic [9:0]  consumed_sync;
  logic [9:0]  consumed_in_rx;
  logic [9:0]  used;
  logic        read_up_meta;
  logic        accept;

  fetch_t      fetch;
  logic        read_up;
  logic [9:0]  write_meta;
  logic [9:0]  write_sync;
  logic [9:0]  write_in_book;
  logic [9:0]  read_pointer;
  logic [9:0]  read_gray;
  logic [9:0]  next_gray;
  logic [9:0]  consumed;
  logic [9:0]  consumed_gray;
  logic [71:0] high_word;
  logic        load;
  logic        begin_fetch;
  logic        take;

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
  // side's reset reaches it through a synchronizer and clears rd_valid,
  // rd_entry and full only at a book_clk edge.
  always_ff @(posedge rx_clk or posedge rst_rd)
    if (rst_rd) read_reset_in_rx <= 2'b11;
    else        read_reset_in_rx <= {read_reset_in_rx[0], 1'b0};

  always_ff @(posedge book_clk or posedge rst_rd)
    if (rst_rd) write_reset_in_book <= 2'b11;
    else        write_reset_in_book <= {write_reset_in_book[0], rst_wr};

  assign wr_reset = rst_wr || read_reset_in_rx[1];
  assign rd_reset = rst_rd || write_reset_in_book[1];

  // ==========================================================================
  // Entry store
  // ==========================================================================
  always_ff @(posedge rx_clk)
    if (ram_we)
      memory[ram_waddr] <= ram_wdata;

  always_ff @(posedge book_clk)
    if (ram_re)
      ram_q <= memory[ram_raddr];

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The fill count is registered and lags the write pointer by one cycle.
  // That cycle is always the second word of an entry, where no entry can be
  // accepted, and free counts the pending entry itself.
  assign accept = wr_valid && wr_up && !second_pending && used != DEPTH;

  assign ram_we    = accept || second_pending;
  assign ram_waddr = second_pending ? second_addr : {write_pointer[8:0], 1'b0};
  assign ram_wdata = second_pending ? second_word : wr_entry[143:72];

  // The pointer seen by the read side moves only after the second word is
  // written, so a half-written entry is never visible.
  always_ff @(posedge rx_clk or posedge wr_reset)
    if (wr_reset) begin
      write_pointer  <= '0;
      write_gray     <= '0;
      second_pending <= 1'b0;
      second_word    <= '0;
      second_addr    <= '0;
    end else begin
      second_pending <= accept;
      if (accept) begin
        write_pointer <= write_pointer + 10'd1;
        second_word   <= wr_entry[71:0];
        second_addr   <= {write_pointer[8:0], 1'b1};
      end
      if (second_pending)
        write_gray <= binary_to_gray(write_pointer);
    end

  always_ff @(posedge rx_clk or posedge wr_reset)
    if (wr_reset) begin
      consumed_meta  <= '0;
      consumed_sync  <= '0;
      consumed_in_rx <= '0;
      read_up_meta   <= 1'b0;
      wr_up          <= 1'b0;
      used           <= '0;
      free           <= '0;
    end else begin
      consumed_meta  <= consumed_gray;
      consumed_sync  <= consumed_meta;
      consumed_in_rx <= gray_to_binary(consumed_sync);
      read_up_meta   <= read_up;
      wr_up          <= read_up_meta;
      used           <= write_pointer - consumed_in_rx;
      free           <= wr_up ? DEPTH - used - {9'd0, wr_valid || second_pending} : 10'd0;
    end

  // ==========================================================================
  // Read side
  // ==========================================================================
  assign take        = rd_valid && rd_ready;
  assign load        = fetch == FETCH_LOW && (!rd_valid || rd_ready);
  assign begin_fetch = (fetch == FETCH_IDLE && read_gray != write_sync) ||
                       (load && next_gray != write_sync);

  assign ram_re    = begin_fetch || fetch == FETCH_HIGH;
  assign ram_raddr = fetch == FETCH_HIGH ? {read_pointer[8:0], 1'b1} :
                     fetch == FETCH_LOW  ? {read_pointer[8:0] + 9'd1, 1'b0} :
                                           {read_pointer[8:0], 1'b0};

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
      fetch        <= FETCH_IDLE;
      read_pointer <= '0;
      read_gray    <= '0;
      next_gray    <= binary_to_gray(10'd1);
      high_word    <= '0;
      rd_valid     <= 1'b0;
      rd_entry     <= '0;
    end else begin
      case (fetch)
        FETCH_IDLE: if (begin_fetch) fetch <= FETCH_HIGH;
        FETCH_HIGH: fetch <= FETCH_LOW;
        default:
          if (load && begin_fetch) fetch <= FETCH_HIGH;
          else if (load)           fetch <= FETCH_IDLE;
      endcase

      if (fetch == FETCH_HIGH)
        high_word <= ram_q;

      if (load) begin
        rd_entry     <= {high_word, ram_q};
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= next_gray;
        next_gray    <= binary_to_gray(read_pointer + 10'd2);
      end

      if (load)      rd_valid <= 1'b1;
      else if (take) rd_valid <= 1'b0;
    end

  // ==========================================================================
  // Fill level
  // ==========================================================================
  // Full is a skew limit, well below the depth. A line that waits on a hole
  // fills at 46 entries per 12.176 us, so 272 entries take 72 us, which
  // covers the supported skew of 60 us plus the lagging copy's release.
  always_ff @(posedge book_clk or posedge rd_reset)
    if (rd_reset) begin
      consumed      <= '0;
      consumed_gray <= '0;
      write_in_book <= '0;
      level         <= '0;
      full          <= 1'b0;
    end else begin
      if (take) begin
        consumed      <= consumed + 10'd1;
        consumed_gray <= binary_to_gray(consumed + 10'd1);
      end
      write_in_book <= gray_to_binary(write_sync);
      level         <= write_in_book - consumed - {9'd0, take};
      full          <= write_in_book - consumed - {9'd0, take} > FULL_LEVEL;
    end

endmodule
