// ============================================================================
// line_fifo_tb.sv : line FIFO across two clocks, stalls and resets
// ============================================================================

module line_fifo_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam int          DEPTH      = 512;
  localparam int          FULL_ABOVE = 271;
  localparam int          SERIALS    = 1 << 17;
  localparam logic [31:0] JUNK       = 32'h8000_0000;
  localparam logic [31:0] REFUSED    = 32'h4000_0000;

  // Entry states
  localparam byte UNWRITTEN = 0;
  localparam byte MANDATORY = 1;
  localparam byte OPTIONAL  = 2;
  localparam byte TAKEN     = 3;

  // Edges that a side may take to learn of the other side's reset
  localparam int SYNC_EDGES = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  wr_half  = 4000.0;
  real  rd_half  = 5333.3333;
  logic rx_clk   = 1'b0;
  logic book_clk = 1'b0;
  logic rst_wr   = 1'b1;
  logic rst_rd   = 1'b1;

  always #(wr_half) rx_clk = ~rx_clk;
  always #(rd_half) book_clk = ~book_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        wr_valid;
  line_entry_t wr_entry;
  logic [9:0]  free;
  logic        wr_up;
  logic        rd_valid;
  line_entry_t rd_entry;
  stamp_t      rd_stamp;
  stamp_t      book_time = '0;
  logic        rd_ready = 1'b0;
  logic        full;
  logic [9:0]  level;

  line_fifo dut (
    .rx_clk   (rx_clk),
    .rst_wr   (rst_wr),
    .wr_valid (wr_valid),
    .wr_entry (wr_entry),
    .free     (free),
    .wr_up    (wr_up),
    .book_clk (book_clk),
    .rst_rd   (rst_rd),
    .rd_time  (book_time),
    .rd_valid (rd_valid),
    .rd_entry (rd_entry),
    .rd_stamp (rd_stamp),
    .rd_ready (rd_ready),
    .full     (full),
    .level    (level)
  );

  always @(posedge book_clk) book_time <= book_time + 1'b1;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR: %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // ==========================================================================
  // Entry contents
  // ==========================================================================
  // The serial number sits in the top word and the rest is a hash of it,
  // so any torn or shifted entry fails the comparison.
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value ^ (value >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    return h ^ (h >> 16);
  endfunction

  function automatic line_entry_t make_entry(input logic [31:0] serial);
    logic [31:0] a, b, c, d;
    a = mix(serial ^ 32'h9e3779b9);
    b = mix(a);
    c = mix(b);
    d = mix(c);
    return {serial, a, b, c, d[31:16]};
  endfunction

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  byte     state      [SERIALS];
  realtime written_at [SERIALS];

  // Every reset assertion flushes what was written before it. Reads of such
  // entries are tolerated only until the reading side can have seen it.
  realtime flush_assert [$];
  realtime flush_limit  [$];

  logic [31:0] next_serial   = 0;
  logic [31:0] junk_serial   = JUNK;
  logic [31:0] refused_serial = REFUSED;
  int          refused_offers = 0;
  longint      last_read     = -1;
  int          reads_total   = 0;
  int          writes_total  = 0;
  int          junk_attempts = 0;

  int          writes_since_drain = 0;
  int          reads_since_drain  = 0;
  bit          reset_since_drain  = 0;
  int          full_cycles        = 0;
  int          max_level          = 0;

  task automatic note_reset(input realtime grace);
    for (int s = 0; s < next_serial; s++)
      if (state[s] == MANDATORY) state[s] = OPTIONAL;
    flush_assert.push_back($realtime);
    flush_limit.push_back($realtime + grace);
    reset_since_drain = 1;
  endtask

  // ==========================================================================
  // Write side
  // ==========================================================================
  bit   write_enable  = 0;
  int   write_percent = 50;
  logic want_write    = 1'b0;
  logic force_write   = 1'b0;
  int   write_gap     = 1;
  int   write_budget  = -1;
  int   spacing       = 1;
  int   rd_reset_edges_wr = 0;
  logic rst_wr_seen   = 1'b1;

  // Garbage is offered on every cycle of a write-side reset, and with
  // offer_full in every cycle in which free is zero. Neither may be stored.
  logic offer_full = 1'b0;
  logic offer_refused;

  assign offer_refused = offer_full & wr_up & (free == 10'd0) & !rst_wr;
  assign wr_valid = rst_wr | force_write | offer_refused | (want_write & wr_up & (free != 10'd0));
  assign wr_entry = rst_wr ? make_entry(junk_serial) : offer_refused ? make_entry(refused_serial)
                                                                     : make_entry(next_serial);

  always @(posedge rx_clk) begin
    if (free > DEPTH) fail($sformatf("free %0d above the depth", free));

    // room reported during a reset
    if (rst_wr && rst_wr_seen && wr_up && free != 0)
      fail("write side reports room while its reset is asserted");
    if (rst_rd && rd_reset_edges_wr >= SYNC_EDGES && wr_up && free != 0)
      fail($sformatf("write side reports room %0d edges into a read-side reset", rd_reset_edges_wr));

    // accepted write
    if (wr_valid) begin
      if (rst_wr) begin
        junk_serial   <= junk_serial + 1;
        junk_attempts <= junk_attempts + 1;
      end else if (offer_refused) begin
        refused_serial <= refused_serial + 1;
        refused_offers <= refused_offers + 1;
      end else begin
        if (rst_rd || rd_reset_edges_wr != 0 || !wr_up || free == 0)
          state[next_serial] = OPTIONAL;
        else
          state[next_serial] = MANDATORY;
        written_at[next_serial] = $realtime;
        next_serial        <= next_serial + 1;
        writes_total       <= writes_total + 1;
        writes_since_drain <= writes_since_drain + 1;
        if (write_budget > 0) write_budget = write_budget - 1;
      end
    end

    // Offers are spaced by write_gap cycles, counted from the last one taken.
    spacing            = (wr_valid && !rst_wr) ? 1 : spacing + 1;
    rst_wr_seen       <= rst_wr;
    rd_reset_edges_wr <= rst_rd ? rd_reset_edges_wr + 1 : 0;
    want_write        <= write_enable && spacing >= write_gap && write_budget != 0 &&
                         ($urandom % 100) < write_percent;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  bit          read_enable  = 0;
  int          read_percent = 50;
  int          read_limit   = -1;
  logic        force_read   = 1'b0;
  logic        rst_rd_seen  = 1'b1;
  int          wr_reset_edges_rd = 0;
  int          wr_reset_quiet = 0;
  int          quiet_edges  = 0;
  logic        held_valid   = 1'b0;
  line_entry_t held_entry;

  task automatic check_read(input line_entry_t entry);
    logic [31:0] serial;
    serial = entry[143:112];
    if (entry !== make_entry(serial)) begin
      fail($sformatf("corrupt entry %h", entry));
      return;
    end
    if (serial[31]) begin
      fail($sformatf("entry offered during a write-side reset was read (junk %0d)", serial & ~JUNK));
      return;
    end
    if (serial[30]) begin
      fail($sformatf("entry offered while free was zero was read (offer %0d)", serial & ~REFUSED));
      return;
    end
    if (serial >= SERIALS || state[serial] == UNWRITTEN) begin
      fail($sformatf("entry %0d was never written", serial));
      return;
    end
    if (state[serial] == TAKEN) begin
      fail($sformatf("entry %0d read twice", serial));
      return;
    end
    if (longint'(serial) <= last_read)
      fail($sformatf("entry %0d read after entry %0d", serial, last_read));
    foreach (flush_assert[i])
      if (written_at[serial] < flush_assert[i] && $realtime > flush_limit[i])
        fail($sformatf("entry %0d written before a reset at %0.3f ns was read after it", serial,
                       flush_assert[i] / 1000.0));
    for (longint s = last_read + 1; s < serial; s++)
      if (state[s] == MANDATORY)
        fail($sformatf("entry %0d lost, entry %0d read next", s, serial));
    state[serial] = TAKEN;
    if (longint'(serial) > last_read) last_read = serial;
  endtask

  always @(posedge book_clk) begin
    if (level > DEPTH) fail($sformatf("level %0d above the depth", level));
    // Level may lag the writes but never count an entry already read.
    if (int'(level) > writes_total - reads_total)
      fail($sformatf("level %0d with only %0d entries written and not read", level, writes_total - reads_total));
    if (level > max_level) max_level = level;
    if (full) full_cycles++;

    // valid during a reset
    if (rst_rd && rst_rd_seen && rd_valid) fail("rd_valid high while the read side is in reset");
    if (rst_wr && wr_reset_edges_rd >= SYNC_EDGES && rd_valid)
      fail($sformatf("rd_valid high %0d edges into a write-side reset", wr_reset_edges_rd));

    // Show-ahead holds until taken. A write-side reset reaches this side
    // through a synchronizer, so its flush may land a few edges after it ends.
    if (held_valid && !rst_rd && !rst_rd_seen && wr_reset_quiet > SYNC_EDGES) begin
      if (!rd_valid) fail("rd_valid dropped before its entry was taken");
      else if (rd_entry !== held_entry) fail("rd_entry changed before it was taken");
    end

    if (rd_valid && rd_ready) begin
      check_read(rd_entry);
      reads_total++;
      reads_since_drain++;
      if (read_limit > 0) read_limit--;
    end

    held_valid <= rd_valid && !rd_ready;
    held_entry <= rd_entry;
    quiet_edges <= (rd_valid && rd_ready) ? 0 : quiet_edges + 1;
    rst_rd_seen <= rst_rd;
    wr_reset_edges_rd <= rst_wr ? wr_reset_edges_rd + 1 : 0;
    wr_reset_quiet    <= rst_wr ? 0 : (wr_reset_quiet > SYNC_EDGES ? wr_reset_quiet : wr_reset_quiet + 1);
    // like the arbiter, a head is never taken in its first valid cycle
    if (!rd_valid || rd_ready)
      rd_ready <= 1'b0;
    else if (force_read)
      rd_ready <= 1'b1;
    else if (read_limit == 0)
      rd_ready <= 1'b0;
    else
      rd_ready <= read_enable && ($urandom % 100) < read_percent;
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic wr_cycles(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic rd_cycles(input int count);
    repeat (count) @(posedge book_clk);
  endtask

  task automatic random_delay(input int max_ps);
    #($urandom_range(max_ps, 1));
  endtask

  task automatic wait_write_up(input string where);
    int cycles = 0;
    while (!(wr_up && free != 0)) begin
      @(posedge rx_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("%s: write side not up 200 cycles after the reset", where));
        return;
      end
    end
  endtask

  // Stops both sides, then compares level, full and free with the count of
  // entries written and not read.
  task automatic settle_and_check(input string where);
    int outstanding;
    write_enable = 0;
    read_enable  = 0;
    wr_cycles(3);
    rd_cycles(16);
    wr_cycles(16);
    outstanding = writes_since_drain - reads_since_drain;
    if (reset_since_drain) begin
      fail($sformatf("%s: no drain since the last reset, so nothing to compare", where));
      return;
    end
    if (level != outstanding)
      fail($sformatf("%s: level %0d with %0d entries held", where, level, outstanding));
    if (full !== (outstanding > FULL_ABOVE))
      fail($sformatf("%s: full %b with %0d entries held", where, full, outstanding));
    if (free != DEPTH - outstanding)
      fail($sformatf("%s: free %0d with %0d entries held", where, free, outstanding));
    if (!wr_up) fail($sformatf("%s: wr_up low with both sides out of reset", where));
    if (rd_valid !== (outstanding != 0))
      fail($sformatf("%s: rd_valid %b with %0d entries held", where, rd_valid, outstanding));
  endtask

  task automatic drain(input string where);
    write_enable = 0;
    read_enable  = 1;
    read_percent = 100;
    wr_cycles(4);
    while (quiet_edges < 40) @(posedge book_clk);
    read_enable = 0;
    rd_cycles(2);
    for (longint s = last_read + 1; s < next_serial; s++)
      if (state[s] == MANDATORY) fail($sformatf("%s: entry %0d never read", where, s));
    writes_since_drain = 0;
    reads_since_drain  = 0;
    reset_since_drain  = 0;
  endtask

  task automatic traffic(input int entries, input int write_pct, input int read_pct);
    int target;
    int previous;
    int idle_chunks;
    target = writes_total + entries;
    write_percent = write_pct;
    read_percent  = read_pct;
    write_enable  = 1;
    read_enable   = 1;
    idle_chunks   = 0;
    while (writes_total < target) begin
      previous = writes_total;
      rd_cycles(50);
      idle_chunks = writes_total == previous ? idle_chunks + 1 : 0;
      if (idle_chunks == 40) begin
        fail("no entry written for 2,000 read cycles of traffic");
        write_enable = 0;
        return;
      end
      // stall bursts on the read side
      if ($urandom % 4 == 0) begin
        read_enable = 0;
        rd_cycles($urandom_range(80, 5));
        read_enable = 1;
      end
      read_percent = ($urandom % 3 == 0) ? 100 : read_pct;
    end
  endtask

  // ==========================================================================
  // Resets of one side in mid-traffic
  // ==========================================================================
  // The reset is asserted at an arbitrary time and released just after an
  // edge of its own clock, as the reset synchronizers do.
  task automatic reset_read_side(input int cycles);
    random_delay(20000);
    rst_rd = 1'b1;
    note_reset(2.0 * rd_half);
    rd_cycles(cycles);
    force_read = 1'b1;
    @(posedge book_clk);
    #1 rst_rd = 1'b0;
    rd_cycles(4);
    force_read = 1'b0;
  endtask

  task automatic reset_write_side(input int cycles);
    random_delay(20000);
    rst_wr = 1'b1;
    note_reset(2.0 * rd_half * (SYNC_EDGES + 1));
    wr_cycles(cycles);
    @(posedge rx_clk);
    #1;
    rst_wr      = 1'b0;
    force_write = 1'b1;
    @(posedge rx_clk);
    #1 force_write = 1'b0;
  endtask

  task automatic run_ratio(input string name, input real wr_period, input real rd_period);
    int reads_before;
    $display("NOTE: %s, write period %0.3f ns, read period %0.3f ns", name, wr_period / 1000.0,
             rd_period / 1000.0);
    wr_half = wr_period / 2.0;
    rd_half = rd_period / 2.0;

    // both sides from reset
    rst_wr = 1'b1;
    rst_rd = 1'b1;
    note_reset(0.0);
    wr_cycles(8);
    rd_cycles(8);
    @(posedge rx_clk);
    #1 rst_wr = 1'b0;
    @(posedge book_clk);
    #1 rst_rd = 1'b0;
    wait_write_up({name, " start"});
    rd_cycles(8);
    drain({name, " start"});
    settle_and_check({name, " empty after reset"});
    if (free != DEPTH) fail($sformatf("%s: free %0d after reset", name, free));

    // ordering and integrity under stalls
    traffic(5000, 40, 90);
    traffic(5000, 100, 30);
    traffic(5000, 70, 70);
    drain({name, " random traffic"});
    settle_and_check({name, " empty after traffic"});

    // full threshold, one entry either side of it
    write_budget  = FULL_ABOVE;
    write_percent = 100;
    write_enable  = 1;
    while (write_budget != 0) @(posedge rx_clk);
    settle_and_check({name, " at the full threshold"});
    write_budget = 1;
    write_enable = 1;
    while (write_budget != 0) @(posedge rx_clk);
    settle_and_check({name, " one above the full threshold"});
    read_limit   = 1;
    read_enable  = 1;
    read_percent = 100;
    rd_cycles(6);
    settle_and_check({name, " back at the full threshold"});
    read_limit   = -1;
    write_budget = -1;
    drain({name, " full threshold"});

    // Full and level. From here to the refill an entry is offered in every
    // cycle in which free is zero.
    write_percent = 100;
    write_enable  = 1;
    while (free != 0) @(posedge rx_clk);
    offer_full = 1'b1;
    wr_cycles(40);
    settle_and_check({name, " full"});
    if (level != DEPTH) fail($sformatf("%s: level %0d after %0d writes", name, level, DEPTH));
    read_limit   = 1;
    read_enable  = 1;
    read_percent = 100;
    rd_cycles(6);
    settle_and_check({name, " one read from full"});
    read_limit   = DEPTH - FULL_ABOVE - 1;
    read_enable  = 1;
    rd_cycles(DEPTH);
    settle_and_check({name, " reads from full to the threshold"});
    read_limit    = -1;
    write_enable  = 1;
    write_percent = 100;
    rd_cycles(DEPTH);
    offer_full = 1'b0;
    settle_and_check({name, " refilled"});
    drain({name, " full"});

    // read-side reset in traffic, with a read in the first cycle after it
    for (int i = 0; i < 4; i++) begin
      write_percent = i % 2 ? 100 : 60;
      read_percent  = i % 2 ? 40 : 80;
      write_enable  = 1;
      read_enable   = 1;
      rd_cycles($urandom_range(400, 100));
      reset_read_side($urandom_range(20, 2));
      reads_before = reads_total;
      rd_cycles(300);
      if (reads_total == reads_before) fail($sformatf("%s: nothing read after a read-side reset", name));
    end
    drain({name, " read-side resets"});
    settle_and_check({name, " after read-side resets"});

    // write-side reset in traffic, with a write in the first cycle after it
    for (int i = 0; i < 4; i++) begin
      write_percent = i % 2 ? 100 : 60;
      read_percent  = i % 2 ? 40 : 80;
      write_enable  = 1;
      read_enable   = 1;
      rd_cycles($urandom_range(400, 100));
      reset_write_side($urandom_range(20, 2));
      reads_before = reads_total;
      rd_cycles(300);
      if (reads_total == reads_before) fail($sformatf("%s: nothing read after a write-side reset", name));
    end
    drain({name, " write-side resets"});
    settle_and_check({name, " after write-side resets"});

    // a write in the first cycle after reset into an idle FIFO
    write_enable = 0;
    read_enable  = 0;
    rd_cycles(10);
    reset_write_side(5);
    wait_write_up({name, " idle write reset"});
    read_enable  = 1;
    read_percent = 100;
    rd_cycles(20);
    drain({name, " idle write reset"});

    // overlapping resets of both sides
    write_enable  = 1;
    write_percent = 80;
    read_enable   = 1;
    rd_cycles(200);
    fork
      reset_read_side(12);
      reset_write_side(9);
    join
    rd_cycles(300);
    drain({name, " both resets"});
    settle_and_check({name, " after both resets"});
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    if (!$value$plusargs("write_gap=%d", write_gap)) write_gap = 1;
    $display("NOTE: seed %0d, writes offered at most every %0d rx_clk cycles", seed, write_gap);
    void'($urandom(seed));
    foreach (state[i]) state[i] = UNWRITTEN;

    run_ratio("write 125 MHz, read 93.75 MHz", 8000.0, 10667.2);
    run_ratio("write 93.75 MHz, read 125 MHz", 10666.4, 8000.8);

    $display("NOTE: %0d entries written, %0d read, %0d offered in reset, %0d offered at free 0, %0d cycles full, level up to %0d",
             writes_total, reads_total, junk_attempts, refused_offers, full_cycles, max_level);
    if (refused_offers < 100) fail($sformatf("only %0d entries offered while free was zero", refused_offers));
    if (reads_total < 30000) fail($sformatf("only %0d entries read", reads_total));
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "line_fifo_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog expired");
    $fatal(1, "line_fifo_tb hung");
  end

endmodule
