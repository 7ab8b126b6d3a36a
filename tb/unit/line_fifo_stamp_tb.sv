// ============================================================================
// line_fifo_stamp_tb.sv : rebuilt and aged stamps of the line FIFO
// ============================================================================

module line_fifo_stamp_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam int MESSAGE_SPACING = 32;

  // ==========================================================================
  // Clocks and book time
  // ==========================================================================
  logic rx_clk   = 1'b0;
  logic book_clk = 1'b0;
  logic rst_wr   = 1'b1;
  logic rst_rd   = 1'b1;

  always #4000 rx_clk = ~rx_clk;
  always #5333.333 book_clk = ~book_clk;

  longint             book_cycle = 0;
  logic [STAMP_W-1:0] book_time  = '0;

  always @(posedge book_clk) begin
    book_cycle <= book_cycle + 1;
    book_time  <= book_time + 1'b1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic               wr_valid = 1'b0;
  line_entry_t        wr_entry = '0;
  logic [9:0]         free;
  logic               wr_up;
  logic               rd_valid;
  line_entry_t        rd_entry;
  logic [STAMP_W-1:0] rd_stamp;
  logic               rd_ready = 1'b0;
  logic               full;
  logic [9:0]         level;

  line_fifo dut (
    .rx_clk    (rx_clk),
    .rst_wr    (rst_wr),
    .wr_valid  (wr_valid),
    .wr_entry  (wr_entry),
    .free      (free),
    .wr_up     (wr_up),
    .book_clk  (book_clk),
    .rst_rd    (rst_rd),
    .rd_time   (book_time),
    .rd_valid  (rd_valid),
    .rd_entry  (rd_entry),
    .rd_stamp  (rd_stamp),
    .rd_ready  (rd_ready),
    .full      (full),
    .level     (level)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR: book cycle %0d: %s", book_cycle, text);
  endtask

  // ==========================================================================
  // Writer
  // ==========================================================================
  // Each entry is stamped with the book cycle seen at its write. A header
  // carries all the stamp bits and a message only the low ones, as the
  // receive parser writes them.
  longint written_at [$];
  bit     written_header [$];
  int     datagrams_skipped = 0;

  task automatic write_entry(input bit is_header, input longint serial);
    line_header_t  header;
    line_message_t message;
    @(posedge rx_clk);
    #1;
    if (is_header) begin
      header        = '0;
      header.header = 1'b1;
      header.seq    = 64'(serial);
      header.stamp  = book_time;
      wr_entry      = header;
    end else begin
      message       = '0;
      message.qty   = 32'(serial);
      message.stamp = book_time[STAMP_LOW_W-1:0];
      wr_entry      = message;
    end
    wr_valid = 1'b1;
    written_at.push_back(book_cycle);
    written_header.push_back(is_header);
    @(posedge rx_clk);
    #1;
    wr_valid = 1'b0;
  endtask

  task automatic datagram(input int count, input int spacing);
    if (!wr_up || free < 10'(count + 1)) begin
      datagrams_skipped++;
      return;
    end
    write_entry(1, 0);
    for (int i = 0; i < count; i++) begin
      repeat (spacing - 2) @(posedge rx_clk);
      write_entry(0, i);
    end
  endtask

  // ==========================================================================
  // Reader
  // ==========================================================================
  // The monitor reports min(age, LATENCY_LIMIT) of the stamp it gets, so that
  // must equal min(true age, LATENCY_LIMIT) for every message taken, and the
  // age seen must leave room below the wrap for the rest of the pipeline.
  int     ready_percent = 100;
  longint taken = 0;
  longint taken_exact = 0;
  longint taken_limited = 0;
  longint age_seen_max = 0;
  longint taken_mark = 0;

  always @(posedge book_clk) begin
    if (rd_valid && rd_ready && !rst_rd) begin
      if (written_at.size() == 0)
        fail("an entry was read that was never written");
      else begin
        longint             true_age;
        logic [STAMP_W-1:0] seen_age;
        longint             reported;
        longint             expected;
        bit                 is_header;
        true_age  = book_cycle - written_at.pop_front();
        is_header = written_header.pop_front();
        seen_age  = book_time - rd_stamp;
        if (rd_entry[143] !== is_header)
          fail($sformatf("entry %0d has header bit %b, expected %b", taken, rd_entry[143], is_header));
        if (!is_header) begin
          reported = seen_age > STAMP_W'(LATENCY_LIMIT) ? LATENCY_LIMIT : longint'(seen_age);
          expected = true_age > LATENCY_LIMIT ? LATENCY_LIMIT : true_age;
          if (reported != expected)
            fail($sformatf("message %0d aged %0d cycles reads as %0d (stamp %0d at book time %0d)",
                           taken, true_age, reported, rd_stamp, book_time));
          if (seen_age > STAMP_W'(2 * STAMP_AGED + 16))
            fail($sformatf("message %0d leaves the FIFO with age %0d, beyond twice STAMP_AGED",
                           taken, seen_age));
          if (longint'(seen_age) > age_seen_max) age_seen_max = longint'(seen_age);
          if (true_age > LATENCY_LIMIT) taken_limited++;
          else taken_exact++;
        end
      end
      taken++;
    end
    // like the arbiter, a head is never taken in its first valid cycle
    rd_ready <= rd_valid && !rd_ready && ($urandom % 100) < ready_percent;
  end

  task automatic drain(input string what);
    int waited = 0;
    ready_percent = 60;
    while (written_at.size() != 0 && waited < 200000) begin
      @(posedge book_clk);
      waited++;
    end
    if (written_at.size() != 0) fail($sformatf("%s: %0d entries never came out", what, written_at.size()));
  endtask

  task automatic book_cycles(input int count);
    repeat (count) @(posedge book_clk);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    repeat (8) @(posedge book_clk);
    #1;
    rst_wr = 1'b0;
    rst_rd = 1'b0;
    book_cycles(20);

    // Stamps carried across the low part's wrap, with stalls
    ready_percent = 70;
    for (int i = 0; i < 60; i++) datagram(1 + $urandom % 45, MESSAGE_SPACING);
    drain("line rate");

    // A head held for more than the whole stamp range, with the FIFO near
    // its skew limit behind it
    ready_percent = 0;
    book_cycles(20);
    for (int i = 0; i < 5; i++) datagram(45, MESSAGE_SPACING);
    book_cycles(140000);
    drain("held past the stamp range");

    // A message at the head held past the stamp range, with its header
    // taken before the hold
    ready_percent = 100;
    taken_mark    = taken;
    write_entry(1, 0);
    while (taken == taken_mark) @(posedge book_clk);
    ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      repeat (MESSAGE_SPACING - 2) @(posedge rx_clk);
      write_entry(0, i);
    end
    book_cycles(140000);
    if (!rd_valid || rd_entry[143] !== 1'b0) fail("no message waited at the head");
    drain("message held at the head");

    // Entries written all through a long hold, so the FIFO holds older,
    // recent and new entries when it drains
    ready_percent = 0;
    book_cycles(20);
    for (int i = 0; i < 160; i++) begin
      datagram(1, MESSAGE_SPACING);
      book_cycles(500);
    end
    drain("written through a hold");

    // A hold just below the limit is read exactly
    ready_percent = 0;
    book_cycles(20);
    datagram(3, MESSAGE_SPACING);
    book_cycles(LATENCY_LIMIT - 200);
    drain("held below the limit");

    $display("NOTE: %0d entries, %0d messages read exactly and %0d at the limit, largest age seen %0d",
             taken, taken_exact, taken_limited, age_seen_max);
    if (datagrams_skipped != 0) fail($sformatf("%0d datagrams found no room", datagrams_skipped));
    if (taken_limited == 0) fail("no message reached the limit");
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "line_fifo_stamp_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog expired");
    $fatal(1, "line_fifo_stamp_tb hung");
  end

endmodule
