// ============================================================================
// rx_line_tb.sv : receive line from RGMII pins to FIFO entries
// ============================================================================

module rx_line_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam int          LINE         = 3;
  localparam int          SEGMENT      = 1;
  localparam logic [15:0] DEFAULT_PORT = 16'd20000 + 16'(SEGMENT);
  localparam int          DEPTH        = 512;
  localparam int          FRAMES_MAX   = 4096;

  // Register map
  localparam logic [11:0] UDP_PORT      = 12'h000;
  localparam logic [11:0] FRAMES        = 12'h010;
  localparam logic [11:0] FCS_ERRORS    = 12'h011;
  localparam logic [11:0] FILTERED      = 12'h012;
  localparam logic [11:0] DATAGRAMS     = 12'h013;
  localparam logic [11:0] BAD_DATAGRAMS = 12'h014;
  localparam logic [11:0] OVERRUNS      = 12'h015;

  // Counter indices
  localparam int K_FRAMES = 0;
  localparam int K_FCS    = 1;
  localparam int K_FILTER = 2;
  localparam int K_GOOD   = 3;
  localparam int K_BAD    = 4;
  localparam int K_OVER   = 5;

  // Message parse and FIFO write in the latency budget, in rx_clk cycles
  localparam int TRACE_TO_WRITE = 2;
  // Frames leave the MAC in order at line rate once stored, so a frame is
  // out by its own length after it arrived or after the frame before it was
  // out. This much slack is allowed on top.
  localparam int RELEASE_SLACK  = 64;

  // ==========================================================================
  // Pins, clocks and book time
  // ==========================================================================
  logic       rxc      = 1'b0;
  logic       rx_ctl   = 1'b0;
  logic [3:0] rxd      = 4'd0;
  logic       rst      = 1'b1;
  logic       book_clk = 1'b0;
  logic [STAMP_W-1:0] book_time = '0;
  logic [STAMP_W-1:0] book_time_gray = '0;

  function automatic logic [STAMP_W-1:0] gray_to_binary(input logic [STAMP_W-1:0] gray);
    logic [STAMP_W-1:0] value;
    value[STAMP_W-1] = gray[STAMP_W-1];
    for (int i = STAMP_W - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  always #5333.333 book_clk = ~book_clk;

  always @(posedge book_clk) begin
    book_time      <= book_time + 1'b1;
    book_time_gray <= (book_time + 1'b1) ^ ((book_time + 1'b1) >> 1);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         fifo_wr_valid;
  line_entry_t  fifo_wr_entry;
  logic [9:0]   fifo_free;
  logic         fifo_wr_up = 1'b1;
  logic         reg_stb    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic [31:0]  reg_rdata;
  logic         trace_msg;
  logic [63:0]  trace_seq;

  rx_line #(
    .LINE    (LINE),
    .SEGMENT (SEGMENT)
  ) dut (
    .rx_clk         (rxc),
    .rst            (rst),
    .rx_ctl         (rx_ctl),
    .rxd            (rxd),
    .book_time_gray (book_time_gray),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_entry  (fifo_wr_entry),
    .fifo_free      (fifo_free),
    .fifo_wr_up     (fifo_wr_up),
    .reg_stb        (reg_stb),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .trace_msg      (trace_msg),
    .trace_seq      (trace_seq)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int     errors = 0;
  longint rx_cycle = 0;
  string  case_name = "start";

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR: %s: rx cycle %0d: %s", case_name, rx_cycle, text);
  endtask

  // ==========================================================================
  // Line FIFO model
  // ==========================================================================
  // With drain set the FIFO is emptied as fast as it is written.
  int room  = DEPTH;
  bit drain = 1;

  assign fifo_free = 10'(room);

  // ==========================================================================
  // RGMII source
  // ==========================================================================
  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] index;
    logic        last;
    logic        dv;
    logic        er;
    logic [7:0]  data;
  } wire_t;

  localparam wire_t IDLE = {16'hFFFF, 16'hFFFF, 1'b0, 1'b0, 1'b0, 8'h00};

  wire_t wire_queue [$];
  wire_t current = IDLE;
  bit    clock_run = 1;

  // Data change 2 ns from each edge, so they are centred between the edges:
  // the low nibble and RX_DV for the rising edge, the high nibble and
  // RX_DV xor RX_ER for the falling edge.
  initial begin
    forever begin
      current = wire_queue.size() != 0 ? wire_queue.pop_front() : IDLE;
      rxd     = current.data[3:0];
      rx_ctl  = current.dv;
      #2000 rxc = 1'b1;
      #2000;
      rxd     = current.data[7:4];
      rx_ctl  = current.dv ^ current.er;
      #2000 rxc = 1'b0;
      #2000;
      while (!clock_run) #1000;
    end
  end

  // ==========================================================================
  // Frame building
  // ==========================================================================
  typedef struct packed {
    logic [15:0] ethertype;
    logic [3:0]  ihl;
    logic        bad_ip_checksum;
    logic [7:0]  protocol;
    logic [15:0] fragment;
    logic [15:0] udp_port;
    logic [15:0] udp_length_delta;
    logic [7:0]  version;
    logic [7:0]  segment;
    logic        count_set;
    logic [15:0] count_field;
    logic        bad_fcs;
    logic        corrupt;
    logic        odd_messages;
  } options_t;

  byte unsigned fb [$];
  logic [15:0]  port_now = DEFAULT_PORT;

  function automatic options_t good_options();
    options_t o;
    o.ethertype        = 16'h0800;
    o.ihl              = 4'd5;
    o.bad_ip_checksum  = 1'b0;
    o.protocol         = 8'd17;
    o.fragment         = ($urandom % 2) ? 16'h4000 : 16'h0000;
    o.udp_port         = port_now;
    o.udp_length_delta = 16'd0;
    o.version          = 8'd1;
    o.segment          = 8'(SEGMENT);
    o.count_set        = 1'b0;
    o.count_field      = 16'd0;
    o.bad_fcs          = 1'b0;
    o.corrupt          = 1'b0;
    o.odd_messages     = 1'b0;
    return o;
  endfunction

  task automatic put8(input logic [7:0] value);
    fb.push_back(value);
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put64(input logic [63:0] value);
    put32(value[63:32]);
    put32(value[31:0]);
  endtask

  function automatic logic [31:0] crc32(input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'd0, fb[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = first; i < first + count; i += 2) sum += {fb[i], fb[i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic logic [7:0] message_type(input bit odd);
    logic [7:0] odd_types [6] = '{8'd0, 8'd5, 8'd6, 8'd8, 8'h7F, 8'hFF};
    if (odd && $urandom % 3 == 0) return odd_types[$urandom % 6];
    return 8'($urandom_range(4, 1));
  endfunction

  function automatic logic [7:0] message_side(input bit odd);
    logic [7:0] odd_sides [4] = '{8'd2, 8'd3, 8'h80, 8'hFF};
    if (odd && $urandom % 3 == 0) return odd_sides[$urandom % 4];
    return 8'($urandom % 2);
  endfunction

  // Builds a frame from the destination address to the FCS in fb.
  task automatic build_frame(input options_t o, input int present, input logic [63:0] seq);
    int          udp_length;
    int          ip_length;
    logic [15:0] checksum;
    logic [31:0] fcs;
    int          spot;

    fb.delete();
    udp_length = 8 + 16 + 32 * present;
    ip_length  = 4 * o.ihl + udp_length;

    // Ethernet
    put16($urandom);
    put32($urandom);
    put16($urandom);
    put32($urandom);
    put16(o.ethertype);

    // IPv4
    put8({4'h4, o.ihl});
    put8(8'h00);
    put16(16'(ip_length));
    put16($urandom);
    put16(o.fragment);
    put8(8'd64);
    put8(o.protocol);
    put16(16'h0000);
    put32({8'd10, 8'd0, 8'd0, 8'($urandom)});
    put32({8'd239, 8'd1, 8'd2, 8'($urandom)});
    // Options carry the port where a filter that ignores IHL would look, and
    // sum to zero so that a checksum over the first 20 bytes also holds.
    for (int i = 5; i < o.ihl; i++) put32({16'hFFFF - o.udp_port, o.udp_port});
    checksum = ip_checksum(14, 4 * o.ihl);
    if (o.bad_ip_checksum) checksum = checksum ^ 16'h0100;
    fb[24] = checksum[15:8];
    fb[25] = checksum[7:0];

    // UDP, with a checksum the filter must ignore
    put16($urandom);
    put16(o.udp_port);
    put16(16'(udp_length) + o.udp_length_delta);
    put16($urandom);

    // datagram
    put8(o.version);
    put8(o.segment);
    put16(o.count_set ? o.count_field : 16'(present));
    put32($urandom);
    put64(seq);
    for (int i = 0; i < present; i++) begin
      put8(message_type(o.odd_messages));
      put8(message_side(o.odd_messages));
      put8($urandom);
      put8($urandom);
      put32($urandom);
      put64({$urandom, $urandom});
      put32($urandom);
      put32($urandom);
      put32($urandom);
      put32($urandom);
    end
    while (fb.size() < 60) put8($urandom);

    fcs = crc32(0, fb.size());
    if (o.bad_fcs) fcs = fcs ^ (32'd1 << ($urandom % 32));
    put8(fcs[7:0]);
    put8(fcs[15:8]);
    put8(fcs[23:16]);
    put8(fcs[31:24]);
    if (o.corrupt) begin
      spot = $urandom_range(fb.size() - 5, 14);
      fb[spot] = fb[spot] ^ 8'h10;
    end
  endtask

  // ==========================================================================
  // Expected entries
  // ==========================================================================
  typedef struct packed {
    line_entry_t entry;
    logic        side_known;
    logic        last;
    logic [15:0] frame;
    logic [15:0] index;
  } expect_t;

  expect_t expected [$];
  longint  frame_end    [FRAMES_MAX];
  longint  frame_out    [FRAMES_MAX];
  int      frame_length [FRAMES_MAX];
  longint  previous_out = 0;
  int      frame_count  = 0;

  // Reads the datagram of an accepted frame back out of its bytes.
  task automatic expect_datagram(input int frame);
    line_header_t  header;
    line_message_t message;
    expect_t       e;
    logic [63:0]   seq;
    int            count;
    int            base;

    seq = 0;
    for (int i = 0; i < 8; i++) seq = {seq[55:0], fb[50 + i]};
    count = {fb[44], fb[45]};
    header = '0;
    header.header = 1'b1;
    header.seq    = seq;
    header.count  = 6'(count);
    e = {header, 1'b1, count == 0, 16'(frame), 16'hFFFF};
    expected.push_back(e);

    for (int i = 0; i < count; i++) begin
      base = 58 + 32 * i;
      message = '0;
      message.header = 1'b0;
      message.mtype  = (fb[base] >= 1 && fb[base] <= 4 && fb[base + 1] <= 1) ? fb[base][2:0] : MT_INVALID;
      message.side   = fb[base + 1][0];
      message.flags  = fb[base + 2][1:0];
      message.instrument = {fb[base + 4], fb[base + 5], fb[base + 6], fb[base + 7]};
      for (int b = 0; b < 8; b++) message.price = {message.price[55:0], fb[base + 8 + b]};
      message.qty    = {fb[base + 16], fb[base + 17], fb[base + 18], fb[base + 19]};
      e = {message, fb[base + 1] <= 8'd1, i == count - 1, 16'(frame), 16'(i)};
      expected.push_back(e);
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] counter_base [6];
  int          counter_low  [6];
  int          counter_high [6];

  localparam int OUT_GOOD     = 0;
  localparam int OUT_FCS      = 1;
  localparam int OUT_FILTERED = 2;
  localparam int OUT_BAD      = 3;
  localparam int OUT_OVERRUN  = 4;
  localparam int OUT_LOST     = 5;
  localparam int OUT_OVERSIZE = 6;

  task automatic expect_outcome(input int outcome);
    case (outcome)
      OUT_GOOD:     begin counter_low[K_FRAMES]++; counter_high[K_FRAMES]++;
                          counter_low[K_GOOD]++;   counter_high[K_GOOD]++; end
      OUT_FCS:      begin counter_high[K_FRAMES]++;
                          counter_low[K_FCS]++;    counter_high[K_FCS]++; end
      OUT_FILTERED: begin counter_low[K_FRAMES]++; counter_high[K_FRAMES]++;
                          counter_low[K_FILTER]++; counter_high[K_FILTER]++; end
      OUT_BAD:      begin counter_low[K_FRAMES]++; counter_high[K_FRAMES]++;
                          counter_low[K_BAD]++;    counter_high[K_BAD]++; end
      OUT_OVERRUN:  begin counter_low[K_FRAMES]++; counter_high[K_FRAMES]++;
                          counter_low[K_OVER]++;   counter_high[K_OVER]++; end
      OUT_LOST:     begin counter_high[K_FRAMES]++; counter_high[K_FCS]++; end
      OUT_OVERSIZE: begin counter_high[K_FRAMES]++; counter_high[K_FCS]++; counter_high[K_FILTER]++;
                          counter_high[K_BAD]++;    counter_high[K_OVER]++; end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Sending
  // ==========================================================================
  logic [63:0] next_seq = 64'h0000_0001_0000_0000;

  // Queues the frame in fb with its preamble and the gap after it. Returns
  // the frame number.
  function automatic int queue_frame(input int gap, input int error_at);
    int    frame;
    wire_t w;
    frame = frame_count % FRAMES_MAX;
    frame_count++;
    frame_end[frame]    = -1;
    frame_length[frame] = fb.size();
    for (int i = 0; i < 8; i++)
      wire_queue.push_back({16'(frame), 16'hFFFF, 1'b0, 1'b1, 1'b0, i == 7 ? 8'hD5 : 8'h55});
    foreach (fb[i]) begin
      w = {16'(frame), 16'(i), i == fb.size() - 1, 1'b1, i == error_at, fb[i]};
      wire_queue.push_back(w);
    end
    repeat (gap) wire_queue.push_back(IDLE);
    return frame;
  endfunction

  task automatic send(input options_t o, input int present, input int outcome, input int gap = 12);
    int frame;
    build_frame(o, present, next_seq);
    next_seq = next_seq + 64'(present) + 64'($urandom_range(3, 0));
    frame = queue_frame(gap, -1);
    if (outcome == OUT_GOOD) expect_datagram(frame);
    expect_outcome(outcome);
  endtask

  task automatic send_good(input int present, input int gap = 12);
    send(good_options(), present, OUT_GOOD, gap);
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  typedef struct packed {
    longint      cycle;
    logic [63:0] seq;
  } trace_t;

  trace_t      traces [$];
  logic [STAMP_W-1:0] book_seen [8];
  longint      last_write = -10;
  longint      previous_trace = 0;
  int          back_to_back = 0;
  int          entries_seen = 0;
  int          messages_seen = 0;
  int          trace_lag_max = 0;
  longint      release_max = 0;
  logic        rst_seen = 1'b1;
  logic [63:0] trace_base = 0;

  // A message entry holds the low bits of its stamp and a header all of them
  task automatic check_stamp(input logic [STAMP_W-1:0] stamp, input int width, input int index);
    logic [STAMP_W-1:0] mask = STAMP_W'((1 << width) - 1);
    for (int k = 1; k < 8; k++)
      if ((book_seen[(rx_cycle - k) % 8] & mask) == stamp) return;
    fail($sformatf("entry %0d: stamp %0d is not a book time seen in the last 7 cycles", index, stamp));
  endtask

  task automatic check_trace(input logic [63:0] seq, input int index);
    for (int i = 0; i < traces.size(); i++)
      if (traces[i].seq == seq) begin
        if (rx_cycle - traces[i].cycle > TRACE_TO_WRITE)
          fail($sformatf("message seq %0d written %0d cycles after its trace_msg", seq, rx_cycle - traces[i].cycle));
        if (rx_cycle - traces[i].cycle > trace_lag_max) trace_lag_max = int'(rx_cycle - traces[i].cycle);
        if (index > 0 && traces[i].cycle - previous_trace != 32)
          fail($sformatf("message seq %0d left the MAC %0d cycles after the one before it", seq,
                         traces[i].cycle - previous_trace));
        previous_trace = traces[i].cycle;
        traces.delete(i);
        return;
      end
    fail($sformatf("message seq %0d written with no trace_msg before it", seq));
  endtask

  task automatic check_write(input line_entry_t entry);
    expect_t       e;
    line_message_t got;
    line_message_t want;
    line_header_t  header;
    logic [63:0]   seq;

    entries_seen++;
    header = entry;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected entry, header %b seq %0d", entry[143], header.seq));
      return;
    end

    // An entry while the next expected frame is still arriving is either
    // from a frame that should have been dropped or released before its FCS.
    if (frame_end[expected[0].frame] < 0 || rx_cycle <= frame_end[expected[0].frame]) begin
      fail($sformatf("entry (header %b seq %0d) written while frame %0d is still arriving", entry[143],
                     header.seq, expected[0].frame));
      return;
    end
    e = expected.pop_front();

    if (e.entry[143]) begin
      check_stamp(header.stamp, STAMP_W, e.index);
      header.stamp = '0;
      if (header !== e.entry) begin
        header = e.entry;
        fail($sformatf("header entry %h, expected %h (seq %0d)", entry, e.entry, header.seq));
      end
    end else begin
      messages_seen++;
      got  = entry;
      want = e.entry;
      header = '0;
      if (got.header !== 1'b0) fail($sformatf("message %0d of frame %0d written as a header", e.index, e.frame));
      if (got.mtype !== want.mtype)
        fail($sformatf("message %0d of frame %0d: mtype %0d, expected %0d", e.index, e.frame, got.mtype, want.mtype));
      if (e.side_known && got.side !== want.side)
        fail($sformatf("message %0d of frame %0d: side %b", e.index, e.frame, got.side));
      if (got.flags !== want.flags || got.instrument !== want.instrument || got.price !== want.price ||
          got.qty !== want.qty)
        fail($sformatf("message %0d of frame %0d: flags %b instrument %h price %h qty %h, expected %b %h %h %h",
                       e.index, e.frame, got.flags, got.instrument, got.price, got.qty, want.flags,
                       want.instrument, want.price, want.qty));
      check_stamp(STAMP_W'(got.stamp), STAMP_LOW_W, e.index);
    end

    if (!e.entry[143]) begin
      seq = trace_base + 64'(e.index);
      check_trace(seq, e.index);
    end else begin
      header = e.entry;
      trace_base = header.seq;
    end

    if (e.last) begin
      if (rx_cycle - frame_end[e.frame] > release_max) release_max = rx_cycle - frame_end[e.frame];
      if (rx_cycle > frame_out[e.frame] + RELEASE_SLACK)
        fail($sformatf("last entry of frame %0d (%0d bytes) written %0d cycles after its last byte, %0d after it could be out",
                       e.frame, frame_length[e.frame], rx_cycle - frame_end[e.frame],
                       rx_cycle - frame_out[e.frame]));
    end
  endtask

  always @(posedge rxc) begin
    book_seen[rx_cycle % 8] = gray_to_binary(book_time_gray);
    if (current.last) begin
      frame_end[current.frame] = rx_cycle;
      frame_out[current.frame] = (rx_cycle > previous_out ? rx_cycle : previous_out) + frame_length[current.frame];
      previous_out = frame_out[current.frame];
    end
    if (trace_msg) traces.push_back({64'(rx_cycle), trace_seq});

    if (fifo_wr_valid && rst && rst_seen) fail("FIFO write during reset");
    if (fifo_wr_valid && !rst) begin
      if (!fifo_wr_up || fifo_free == 0)
        fail($sformatf("FIFO write with wr_up %b and free %0d", fifo_wr_up, fifo_free));
      if (!drain) room <= room - 1;
      if (last_write == rx_cycle - 1) back_to_back++;
      last_write = rx_cycle;
      check_write(fifo_wr_entry);
    end
    rst_seen <= rst;
    rx_cycle = rx_cycle + 1;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge rxc);
    #1;
    reg_stb   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge rxc);
    #1;
    reg_stb = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge rxc);
    #1;
    reg_stb  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    @(posedge rxc);
    #1;
    reg_stb = 1'b0;
    @(posedge rxc);
    #1;
    data = reg_rdata;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic set_port(input logic [15:0] port);
    reg_write(UDP_PORT, {16'd0, port});
    port_now = port;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic begin_case(input string name);
    case_name = name;
    for (int k = 0; k < 6; k++) begin
      reg_read(FRAMES + 12'(k), counter_base[k]);
      counter_low[k]  = 0;
      counter_high[k] = 0;
    end
    traces.delete();
  endtask

  // Waits for the line to go quiet, then checks that every expected entry
  // came, that no trace was left unmatched and that the counters moved as
  // expected.
  task automatic end_case(input bit strict_traces);
    logic [31:0] now;
    int          waited;
    expect_t     e;
    waited = 0;
    while (wire_queue.size() != 0) @(posedge rxc);
    while (expected.size() != 0 && waited < 4000) begin
      @(posedge rxc);
      waited++;
    end
    repeat (200) @(posedge rxc);
    if (expected.size() != 0) begin
      e = expected[0];
      fail($sformatf("%0d entries never written, first: frame %0d index %0d", expected.size(), e.frame,
                     e.index == 16'hFFFF ? -1 : int'(e.index)));
      expected.delete();
    end
    if (strict_traces && traces.size() != 0)
      fail($sformatf("%0d trace_msg pulses with no entry, first seq %0d", traces.size(), traces[0].seq));
    traces.delete();
    for (int k = 0; k < 6; k++) begin
      reg_read(FRAMES + 12'(k), now);
      now = now - counter_base[k];
      if (int'(now) < counter_low[k] || int'(now) > counter_high[k])
        fail($sformatf("counter 0x%03h moved by %0d, expected %0d to %0d", FRAMES + 12'(k), now,
                       counter_low[k], counter_high[k]));
    end
  endtask

  task automatic wait_for_byte(input int frame, input int index);
    while (!(current.frame == frame && current.index == index && current.dv)) @(current);
  endtask

  // Queues a frame and gives its number, for cases that act on it mid-way.
  task automatic queue_good(input int present, output int frame);
    build_frame(good_options(), present, next_seq);
    next_seq = next_seq + 64'(present);
    frame = queue_frame(12, -1);
  endtask

  // Drops the rest of a cut frame, as a PHY does when its clock stops.
  task automatic cut_frame(input int frame);
    while (wire_queue.size() != 0 && wire_queue[0].frame == frame) void'(wire_queue.pop_front());
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int           seed;
    int           file;
    string        known_path;
    logic [15:0]  known [0:2047];
    int           known_length;
    logic [31:0]  data;
    options_t     o;
    int           frame;
    int           cut;
    int           pick;

    if (!$value$plusargs("seed=%d", seed)) seed = 5;
    void'($urandom(seed));
    if (!$value$plusargs("known_frame=%s", known_path)) known_path = "tests/cases/unit/rx_known_frame.hex";
    $display("NOTE: seed %0d, line %0d, segment %0d", seed, LINE, SEGMENT);
    for (int i = 0; i < FRAMES_MAX; i++) frame_end[i] = -1;
    foreach (book_seen[i]) book_seen[i] = '1;

    repeat (10) @(posedge rxc);
    #1 rst = 1'b0;
    repeat (10) @(posedge rxc);

    // ------------------------------------------------------------------------
    // Registers after reset
    // ------------------------------------------------------------------------
    case_name = "registers";
    expect_reg(UDP_PORT, {16'd0, DEFAULT_PORT}, "UDP_PORT reset value");
    for (int k = 0; k < 6; k++) expect_reg(FRAMES + 12'(k), 32'd0, "counter after reset");
    expect_reg(12'h001, 32'd0, "unused address");
    expect_reg(12'h016, 32'd0, "unused address");
    expect_reg(12'h100, 32'd0, "unused address");
    expect_reg(12'hFFF, 32'd0, "unused address");
    set_port(16'd30000);
    expect_reg(UDP_PORT, 32'd30000, "UDP_PORT written");
    set_port(DEFAULT_PORT);
    expect_reg(UDP_PORT, {16'd0, DEFAULT_PORT}, "UDP_PORT written back");

    // ------------------------------------------------------------------------
    // Reference frame from the case file
    // ------------------------------------------------------------------------
    begin_case("reference frame");
    file = $fopen(known_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", known_path));
    end else begin
      $fclose(file);
      for (int i = 0; i < 2048; i++) known[i] = 16'hxxxx;
      $readmemh(known_path, known);
      known_length = known[0];
      fb.delete();
      for (int i = 1; i <= known_length; i++) fb.push_back(known[i][7:0]);
      if (known_length < 64 || $isunknown(known[known_length]))
        fail($sformatf("%s holds %0d bytes", known_path, known_length));
      else if (crc32(0, known_length - 4) != {fb[known_length - 1], fb[known_length - 2],
                                              fb[known_length - 3], fb[known_length - 4]} ||
               ip_checksum(14, 20) != 16'h0000)
        fail("the testbench's CRC-32 or IPv4 checksum disagrees with the reference frame");
      else begin
        frame = queue_frame(12, -1);
        expect_datagram(frame);
        expect_outcome(OUT_GOOD);
      end
    end
    end_case(1);

    // ------------------------------------------------------------------------
    // Single datagrams
    // ------------------------------------------------------------------------
    begin_case("one message");
    send_good(1);
    end_case(1);

    begin_case("45 messages");
    send_good(45);
    end_case(1);

    begin_case("no messages, padded frame");
    send_good(0);
    end_case(1);

    // ------------------------------------------------------------------------
    // Back-to-back frames at line rate
    // ------------------------------------------------------------------------
    begin_case("back-to-back frames");
    send_good(45);
    send_good(45);
    send_good(0);
    send_good(1);
    send_good(45);
    send_good(2);
    send_good(45);
    send_good(45);
    send_good(13);
    send_good(0);
    send_good(0);
    send_good(45);
    end_case(1);

    // ------------------------------------------------------------------------
    // Frame check sequence
    // ------------------------------------------------------------------------
    begin_case("bad FCS");
    o = good_options();
    o.bad_fcs = 1'b1;
    send(o, 45, OUT_FCS);
    o = good_options();
    o.corrupt = 1'b1;
    send(o, 3, OUT_FCS);
    send_good(2);
    end_case(0);

    // ------------------------------------------------------------------------
    // Filter
    // ------------------------------------------------------------------------
    begin_case("EtherType");
    o = good_options(); o.ethertype = 16'h86DD; send(o, 2, OUT_FILTERED);
    o = good_options(); o.ethertype = 16'h0801; send(o, 2, OUT_FILTERED);
    o = good_options(); o.ethertype = 16'h8100; send(o, 2, OUT_FILTERED);
    send_good(1);
    end_case(0);

    begin_case("IHL");
    o = good_options(); o.ihl = 4'd6; send(o, 2, OUT_FILTERED);
    o = good_options(); o.ihl = 4'd15; send(o, 2, OUT_FILTERED);
    send_good(1);
    end_case(0);

    begin_case("IPv4 checksum");
    o = good_options(); o.bad_ip_checksum = 1'b1; send(o, 5, OUT_FILTERED);
    send_good(1);
    end_case(0);

    begin_case("protocol");
    o = good_options(); o.protocol = 8'd6; send(o, 2, OUT_FILTERED);
    o = good_options(); o.protocol = 8'd145; send(o, 2, OUT_FILTERED);
    send_good(1);
    end_case(0);

    begin_case("fragment");
    o = good_options(); o.fragment = 16'h2000; send(o, 2, OUT_FILTERED);
    o = good_options(); o.fragment = 16'h0001; send(o, 2, OUT_FILTERED);
    o = good_options(); o.fragment = 16'h4400; send(o, 2, OUT_FILTERED);
    o = good_options(); o.fragment = 16'h4000; send(o, 2, OUT_GOOD);
    end_case(0);

    begin_case("UDP port");
    o = good_options(); o.udp_port = 16'd20000; send(o, 2, OUT_FILTERED);
    o = good_options(); o.udp_port = DEFAULT_PORT ^ 16'h8000; send(o, 2, OUT_FILTERED);
    send_good(1);
    end_case(0);

    begin_case("UDP port register");
    set_port(16'd41234);
    o = good_options(); o.udp_port = DEFAULT_PORT; send(o, 2, OUT_FILTERED);
    send_good(3);
    end_case(0);
    set_port(DEFAULT_PORT);

    // ------------------------------------------------------------------------
    // Datagram header
    // ------------------------------------------------------------------------
    begin_case("UDP length");
    o = good_options(); o.udp_length_delta = 16'd32; send(o, 2, OUT_BAD);
    o = good_options(); o.udp_length_delta = 16'hFFFF; send(o, 2, OUT_BAD);
    o = good_options(); o.udp_length_delta = 16'hFFE0; send(o, 2, OUT_BAD);
    o = good_options(); o.count_set = 1'b1; o.count_field = 16'd2; send(o, 1, OUT_BAD);
    o = good_options(); o.count_set = 1'b1; o.count_field = 16'h0101; send(o, 1, OUT_BAD);
    send_good(1);
    end_case(0);

    begin_case("version");
    o = good_options(); o.version = 8'd0; send(o, 2, OUT_BAD);
    o = good_options(); o.version = 8'd2; send(o, 2, OUT_BAD);
    o = good_options(); o.version = 8'h81; send(o, 2, OUT_BAD);
    send_good(1);
    end_case(0);

    begin_case("segment");
    o = good_options(); o.segment = 8'(SEGMENT ^ 1); send(o, 2, OUT_BAD);
    o = good_options(); o.segment = 8'(SEGMENT + 2); send(o, 2, OUT_BAD);
    send_good(1);
    end_case(0);

    begin_case("count above 45");
    o = good_options(); o.count_set = 1'b1; o.count_field = 16'd46; send(o, 45, OUT_BAD);
    o = good_options(); o.count_set = 1'b1; o.count_field = 16'd63; send(o, 45, OUT_BAD);
    o = good_options(); o.count_set = 1'b1; o.count_field = 16'd109; send(o, 2, OUT_BAD);
    send_good(45);
    end_case(0);

    // A count above 45 with a matching length needs a frame longer than
    // 1,518 bytes. Only its loss is checked, because no maximum frame length
    // or counter for it is given.
    begin_case("oversize frame");
    o = good_options(); send(o, 46, OUT_OVERSIZE);
    o = good_options(); send(o, 63, OUT_OVERSIZE);
    send_good(45);
    end_case(0);

    // ------------------------------------------------------------------------
    // Message contents
    // ------------------------------------------------------------------------
    begin_case("invalid types and sides");
    o = good_options();
    o.odd_messages = 1'b1;
    for (int i = 0; i < 6; i++) send(o, 45, OUT_GOOD);
    end_case(1);

    // ------------------------------------------------------------------------
    // Line FIFO without room
    // ------------------------------------------------------------------------
    begin_case("FIFO one entry short");
    repeat (4) @(posedge rxc);
    drain = 0;
    room  = 45;
    send(good_options(), 45, OUT_OVERRUN);
    end_case(0);

    begin_case("FIFO exactly full");
    room = 46;
    send_good(45);
    end_case(0);
    if (room != 0) fail($sformatf("FIFO model has %0d entries of room left, expected 0", room));

    begin_case("FIFO room for a header only");
    room = 1;
    send(good_options(), 1, OUT_OVERRUN);
    send_good(0);
    end_case(0);

    begin_case("FIFO not up");
    drain = 1;
    room  = DEPTH;
    fifo_wr_up = 1'b0;
    send(good_options(), 4, OUT_OVERRUN);
    send(good_options(), 0, OUT_OVERRUN);
    while (wire_queue.size() != 0) @(posedge rxc);
    repeat (300) @(posedge rxc);
    fifo_wr_up = 1'b1;
    send_good(4);
    end_case(0);

    // ------------------------------------------------------------------------
    // RX_ER inside a frame
    // ------------------------------------------------------------------------
    begin_case("RX_ER");
    build_frame(good_options(), 10, next_seq);
    next_seq = next_seq + 10;
    void'(queue_frame(12, 200));
    expect_outcome(OUT_LOST);
    send_good(3);
    end_case(0);

    // ------------------------------------------------------------------------
    // Clock stop in mid-frame
    // ------------------------------------------------------------------------
    // The first frame is still leaving the MAC when the second one is cut.
    begin_case("clock stop");
    queue_good(45, frame);
    expect_datagram(frame);
    expect_outcome(OUT_GOOD);
    queue_good(45, cut);
    expect_outcome(OUT_LOST);
    wait_for_byte(cut, 300);
    clock_run = 0;
    cut_frame(cut);
    #2us;
    clock_run = 1;
    send_good(45);
    end_case(0);

    // The monitor holds the domain in reset while the clock is lost, so the
    // frame being released is lost too and the counters start again.
    begin_case("clock stop with reset");
    set_port(16'd40000);
    expect_reg(UDP_PORT, 32'd40000, "UDP_PORT before the reset");
    queue_good(45, frame);
    expect_datagram(frame);
    queue_good(45, cut);
    wait_for_byte(cut, 300);
    clock_run = 0;
    cut_frame(cut);
    #500ns;
    rst = 1'b1;
    // entries of the first frame still to come are lost with the reset
    while (expected.size() != 0 && expected[0].frame == frame) void'(expected.pop_front());
    #1500ns;
    clock_run = 1;
    repeat (3) @(posedge rxc);
    #1 rst = 1'b0;
    port_now = DEFAULT_PORT;
    case_name = "clock stop with reset";
    expect_reg(UDP_PORT, {16'd0, DEFAULT_PORT}, "UDP_PORT after an rx_clk reset");
    for (int k = 0; k < 6; k++) expect_reg(FRAMES + 12'(k), 32'd0, "counter after an rx_clk reset");
    for (int k = 0; k < 6; k++) begin
      counter_base[k] = 0;
      counter_low[k]  = 0;
      counter_high[k] = 0;
    end
    traces.delete();
    send_good(45);
    send_good(1);
    end_case(1);

    // A frame during the reset is ignored and not counted. The first cycle
    // after the release carries a register write and the frame's first
    // preamble byte.
    begin_case("reset with the clock running");
    repeat (5) @(posedge rxc);
    #3210;
    rst = 1'b1;
    build_frame(good_options(), 5, next_seq);
    next_seq = next_seq + 5;
    void'(queue_frame(12, -1));
    while (wire_queue.size() != 0) @(posedge rxc);
    repeat (40) @(posedge rxc);
    for (int k = 0; k < 6; k++) begin
      counter_base[k] = 0;
      counter_low[k]  = 0;
      counter_high[k] = 0;
    end
    #1;
    rst       = 1'b0;
    reg_stb   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = UDP_PORT;
    reg_wdata = 32'd45000;
    port_now  = 16'd45000;
    build_frame(good_options(), 7, next_seq);
    next_seq = next_seq + 7;
    frame = queue_frame(12, -1);
    expect_datagram(frame);
    expect_outcome(OUT_GOOD);
    @(posedge rxc);
    #1;
    reg_stb = 1'b0;
    reg_we  = 1'b0;
    end_case(1);
    expect_reg(UDP_PORT, 32'd45000, "UDP_PORT written in the first cycle after reset");
    set_port(DEFAULT_PORT);

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------
    begin_case("random traffic");
    for (int i = 0; i < 40; i++) begin
      o = good_options();
      o.odd_messages = $urandom % 4 == 0;
      pick = $urandom % 20;
      case (pick)
        0:  begin o.bad_fcs = 1'b1;                           send(o, $urandom % 46, OUT_FCS, 12 + $urandom % 30); end
        1:  begin o.ethertype = 16'($urandom) | 16'h0001;     send(o, $urandom % 46, OUT_FILTERED, 12); end
        2:  begin o.bad_ip_checksum = 1'b1;                   send(o, $urandom % 46, OUT_FILTERED, 12); end
        3:  begin o.udp_port = port_now + 16'($urandom_range(100, 1)); send(o, $urandom % 46, OUT_FILTERED, 12); end
        4:  begin o.version = 8'($urandom_range(255, 2));     send(o, $urandom % 46, OUT_BAD, 12); end
        5:  begin o.udp_length_delta = 16'($urandom_range(40, 1)); send(o, $urandom % 46, OUT_BAD, 12); end
        default: send(o, $urandom % 46, OUT_GOOD, 12 + ($urandom % 3 == 0 ? $urandom % 40 : 0));
      endcase
    end
    end_case(0);

    // ------------------------------------------------------------------------
    // Counter clears out of address order with traffic between them
    // ------------------------------------------------------------------------
    // Every counter is moved again before each clear, so a clear that reaches
    // another counter finds it nonzero.
    begin
      int          order [12] = '{3, 0, 5, 1, 4, 2, 2, 5, 0, 4, 1, 3};
      logic [31:0] counts_before [6];
      logic [31:0] counts_after [6];
      foreach (order[n]) begin
        automatic int k = order[n];
        begin_case($sformatf("counter clear %0d of 12", n + 1));
        send_good(3);
        o = good_options(); o.bad_fcs = 1'b1;            send(o, 2, OUT_FCS);
        o = good_options(); o.ethertype = 16'h86DD;      send(o, 2, OUT_FILTERED);
        o = good_options(); o.version = 8'd7;            send(o, 2, OUT_BAD);
        while (wire_queue.size() != 0) @(posedge rxc);
        repeat (4) @(posedge rxc);
        drain = 0;
        room  = 1;
        send(good_options(), 1, OUT_OVERRUN);
        send_good(0);
        end_case(0);
        drain = 1;
        room  = DEPTH;
        for (int j = 0; j < 6; j++) begin
          reg_read(FRAMES + 12'(j), counts_before[j]);
          if (counts_before[j] == 0) fail($sformatf("counter 0x%03h reads zero after traffic", FRAMES + 12'(j)));
        end
        reg_write(FRAMES + 12'(k), 32'hFFFF_FFFF);
        for (int j = 0; j < 6; j++) begin
          reg_read(FRAMES + 12'(j), counts_after[j]);
          if (j == k && counts_after[j] != 0)
            fail($sformatf("counter 0x%03h reads %0d after its clear", FRAMES + 12'(j), counts_after[j]));
          if (j != k && counts_after[j] != counts_before[j])
            fail($sformatf("counter 0x%03h went from %0d to %0d on the clear of 0x%03h", FRAMES + 12'(j),
                           counts_before[j], counts_after[j], FRAMES + 12'(k)));
        end
      end
    end

    // ------------------------------------------------------------------------
    // Counters clear on a write
    // ------------------------------------------------------------------------
    case_name = "counter writes";
    for (int k = 0; k < 6; k++) begin
      reg_read(FRAMES + 12'(k), data);
      if (k == K_FRAMES && data == 0) fail("FRAMES reads zero after the traffic");
    end
    expect_reg(12'h001, 32'd0, "unused address");
    expect_reg(12'h016, 32'd0, "unused address");
    expect_reg(12'h110, 32'd0, "unused address");
    expect_reg(12'hFFF, 32'd0, "unused address");
    for (int k = 0; k < 6; k++) begin
      reg_write(FRAMES + 12'(k), 32'hFFFF_FFFF);
      expect_reg(FRAMES + 12'(k), 32'd0, "counter after a write");
    end
    expect_reg(UDP_PORT, {16'd0, DEFAULT_PORT}, "UDP_PORT after counter writes");

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    case_name = "summary";
    $display("NOTE: %0d frames, %0d entries, %0d messages written", frame_count, entries_seen, messages_seen);
    $display("NOTE: trace_msg up to %0d cycles before its entry, last entry up to %0d cycles after the last byte",
             trace_lag_max, release_max);
    $display("NOTE: %0d entry writes in the cycle after another", back_to_back);
    if (messages_seen < 1000) fail($sformatf("only %0d messages written", messages_seen));
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "rx_line_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL: watchdog expired");
    $fatal(1, "rx_line_tb hung");
  end

endmodule
