// ============================================================================
// ab_arbiter_tb.sv : A/B arbiter against the sequence rules
// ============================================================================

module ab_arbiter_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam int ERROR_SHOW = 20;

  localparam logic [11:0] A_LINE_STATUS = 12'h201;
  localparam logic [11:0] A_GAPS        = 12'h210;
  localparam logic [11:0] A_SKEW_GAPS   = 12'h212;
  localparam logic [11:0] A_DUPLICATES  = 12'h213;
  localparam logic [11:0] A_FORWARDED   = 12'h214;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5333.333 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [1:0]        line_valid;
  line_entry_t [1:0] line_entry;
  stamp_t [1:0]      line_stamp;
  logic [1:0]        line_ready;
  logic [1:0]        line_full = '0;
  logic [1:0]        line_up   = 2'b11;
  logic              out_valid;
  logic              out_ready = 1'b0;
  seg_msg_t          out_msg;
  logic              reg_stb   = 1'b0;
  logic              reg_we    = 1'b0;
  logic [11:0]       reg_addr  = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;

  ab_arbiter #(
    .SEGMENT (0)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .line_valid (line_valid),
    .line_entry (line_entry),
    .line_stamp (line_stamp),
    .line_ready (line_ready),
    .line_full  (line_full),
    .line_up    (line_up),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_msg    (out_msg),
    .reg_stb    (reg_stb),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int    errors = 0;
  string case_name = "power-up";

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_SHOW) $display("ERROR: %s: cycle %0d: %s", case_name, cycle, text);
  endfunction

  // ==========================================================================
  // Line FIFOs
  // ==========================================================================
  // Each line is a show-ahead FIFO whose entries become visible at their
  // arrival cycle, in order.
  typedef struct {
    line_entry_t entry;
    longint      arrival;
  } slot_t;

  slot_t line_q [2][$];

  // The full stamp of a message comes beside the entry, as the line FIFO
  // rebuilds it, and is derived here from the message's own fields.
  always_comb
    for (int l = 0; l < 2; l++) begin
      line_message_t head;
      line_valid[l] = line_q[l].size() != 0 && line_q[l][0].arrival <= cycle && line_up[l];
      line_entry[l] = line_q[l].size() != 0 ? line_q[l][0].entry : '0;
      head          = line_entry[l];
      line_stamp[l] = stamp_of(head.instrument ^ 32'h5A5A_0000);
    end

  // ==========================================================================
  // Datagrams and the expected stream
  // ==========================================================================
  function automatic logic [STAMP_W-1:0] stamp_of(input logic [31:0] hash);
    return STAMP_W'(hash >> 7);
  endfunction

  function automatic line_message_t message_of(input longint seq);
    line_message_t m;
    logic [31:0]   hash;
    hash         = 32'(seq) * 32'h9E37_79B1 ^ 32'(seq >> 32);
    m            = '0;
    m.header     = 1'b0;
    m.mtype      = 3'(1 + hash[1:0]);
    m.side       = hash[2];
    m.flags      = hash[4:3];
    m.instrument = hash ^ 32'h5A5A_0000;
    m.price      = {hash, ~hash};
    m.qty        = hash + 32'd17;
    m.stamp      = STAMP_LOW_W'(hash >> 7);
    return m;
  endfunction

  seg_msg_t expected_q [$];
  longint   next_seq = 1000;
  int       sent_copies;
  int       expect_forwarded;
  int       expect_gaps;
  longint   lost_last = -1;

  // A datagram goes on each line whose mask bit is set, line B skew cycles
  // after line A. A hole left on both lines becomes one marker that carries
  // its last number, ahead of the next delivered message.
  task automatic datagram(input int count, input logic [1:0] lines, input longint at, input int skew);
    line_header_t h;
    h        = '0;
    h.header = 1'b1;
    h.seq    = next_seq;
    h.count  = 6'(count);
    for (int l = 0; l < 2; l++) begin
      if (!lines[l]) continue;
      line_q[l].push_back('{entry: h, arrival: at + (l == 1 ? skew : 0)});
      for (int i = 0; i < count; i++)
        line_q[l].push_back('{entry: message_of(next_seq + i), arrival: at + (l == 1 ? skew : 0) + i + 1});
      sent_copies += count;
    end
    if (lines == 2'b00) begin
      if (count != 0) lost_last = next_seq + count - 1;
    end else if (count != 0) begin
      if (lost_last >= 0) begin
        seg_msg_t marker;
        marker     = '0;
        marker.gap = 1'b1;
        marker.seq = lost_last;
        expected_q.push_back(marker);
        expect_gaps++;
        lost_last = -1;
      end
      for (int i = 0; i < count; i++) begin
        line_message_t m;
        seg_msg_t      s;
        m            = message_of(next_seq + i);
        s            = '0;
        s.seq        = next_seq + i;
        s.mtype      = m.mtype;
        s.side       = m.side;
        s.flags      = m.flags;
        s.instrument = m.instrument;
        s.price      = m.price;
        s.qty        = m.qty;
        s.stamp      = stamp_of(m.instrument ^ 32'h5A5A_0000);
        expected_q.push_back(s);
        expect_forwarded++;
      end
    end
    next_seq += count;
  endtask

  // ==========================================================================
  // Line pops and output check
  // ==========================================================================
  int ready_percent = 80;
  int seen_forwarded;
  int seen_gaps;

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++)
        if (line_valid[l] && line_ready[l]) void'(line_q[l].pop_front());
      if (out_valid && out_ready) begin
        if (expected_q.size() == 0) fail($sformatf("unexpected item gap %b seq %0d", out_msg.gap, out_msg.seq));
        else begin
          seg_msg_t want;
          want = expected_q.pop_front();
          if (want.gap != out_msg.gap || want.seq != out_msg.seq)
            fail($sformatf("item gap %b seq %0d, expected gap %b seq %0d", out_msg.gap, out_msg.seq, want.gap,
                           want.seq));
          else if (!want.gap && out_msg != want)
            fail($sformatf("message seq %0d carries other fields than its line entry", want.seq));
          if (out_msg.gap) seen_gaps++;
          else seen_forwarded++;
        end
      end
    end
    out_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic expect_reg(input logic [11:0] address, input int value, input string what);
    @(posedge clk);
    #1;
    {reg_stb, reg_addr} = {1'b1, address};
    @(posedge clk);
    #1;
    reg_stb = 1'b0;
    if (reg_rdata != 32'(value)) fail($sformatf("%s reads %0d, expected %0d", what, reg_rdata, value));
  endtask

  // ==========================================================================
  // Case bracket
  // ==========================================================================
  task automatic begin_case(input string name);
    case_name = name;
    @(posedge clk);
    #1;
    rst = 1'b1;
    line_q[0].delete();
    line_q[1].delete();
    expected_q.delete();
    line_up          = 2'b11;
    sent_copies      = 0;
    expect_forwarded = 0;
    expect_gaps      = 0;
    seen_forwarded   = 0;
    seen_gaps        = 0;
    lost_last        = -1;
    next_seq        += 5000;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  task automatic end_case(input int skew_gaps = 0);
    int waited = 0;
    while ((expected_q.size() != 0 || line_q[0].size() != 0 || line_q[1].size() != 0) && waited < 50000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (expected_q.size() != 0)
      fail($sformatf("%0d items never forwarded, next seq %0d", expected_q.size(), expected_q[0].seq));
    repeat (20) @(posedge clk);
    #1;
    expect_reg(A_FORWARDED, expect_forwarded, "FORWARDED");
    expect_reg(A_DUPLICATES, sent_copies - expect_forwarded, "DUPLICATES");
    expect_reg(A_GAPS, expect_gaps, "GAPS");
    expect_reg(A_SKEW_GAPS, skew_gaps, "SKEW_GAPS");
    $display("NOTE: %s: %0d forwarded, %0d gaps, %0d copies", case_name, seen_forwarded, seen_gaps, sent_copies);
  endtask

  function automatic int pick_count();
    return $urandom_range(99, 0) < 10 ? 0 : $urandom_range(8, 1);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic case_both_lines();
    longint at = cycle + 10;
    begin_case("both_lines");
    for (int d = 0; d < 60; d++) begin
      datagram(d == 0 ? 4 : pick_count(), 2'b11, at, $urandom_range(30, 0));
      at += 12;
    end
    end_case();
  endtask

  // Line A loses datagrams that line B brings 60 cycles later, and line A
  // brings some that line B loses.
  task automatic case_one_line_loss();
    longint at = cycle + 10;
    begin_case("one_line_loss");
    for (int d = 0; d < 80; d++) begin
      logic [1:0] lines;
      int         pick = $urandom_range(99, 0);
      lines = d < 3 || pick >= 30 ? 2'b11 : pick < 15 ? 2'b10 : 2'b01;
      datagram($urandom_range(8, 1), lines, at, 60);
      at += 14;
    end
    end_case();
  endtask

  // Runs of one to three datagrams lost on both lines, with skew either way
  task automatic case_both_lose();
    longint at = cycle + 10;
    begin_case("both_lose");
    for (int d = 0; d < 80; d++) begin
      bit lose = d >= 3 && d < 76 && $urandom_range(99, 0) < 20;
      int run  = lose ? $urandom_range(3, 1) : 1;
      for (int r = 0; r < run; r++) begin
        datagram($urandom_range(8, 1), lose ? 2'b00 : 2'b11, at, $urandom_range(40, 0));
        at += 14;
      end
    end
    end_case();
  endtask

  // With line B down a hole on line A is a gap at once
  task automatic case_line_down();
    longint at = cycle + 10;
    begin_case("line_down");
    line_up = 2'b01;
    for (int d = 0; d < 40; d++) begin
      bit lose = d >= 3 && d < 37 && d % 7 == 3;
      datagram($urandom_range(8, 1), lose ? 2'b00 : 2'b01, at, 0);
      at += 12;
    end
    end_case();
    expect_reg(A_LINE_STATUS, 1, "LINE_STATUS with line B down");
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 5;
    void'($urandom(seed));
    $display("NOTE: seed %0d", seed);
    repeat (6) @(posedge clk);
    #1;
    rst = 1'b0;

    case_both_lines();
    case_one_line_loss();
    case_both_lose();
    case_line_down();
    ready_percent = 100;
    case_both_lose();

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "ab_arbiter_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: watchdog expired in %s", case_name);
    $fatal(1, "ab_arbiter_tb hung");
  end

endmodule
