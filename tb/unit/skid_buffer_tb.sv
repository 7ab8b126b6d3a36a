// ============================================================================
// skid_buffer_tb.sv : register slice under random stalls and resets
// ============================================================================

module skid_buffer_bench #(
  parameter int WIDTH = 8
) (
  input logic clk,
  input logic rst,
  input int   in_percent,
  input int   out_percent,
  input bit   expect_full_rate,
  input bit   check_reset_ready
);
  timeunit 1ps;
  timeprecision 1fs;

  // Offsets after each rising edge. The reset is released before the state
  // sample, so a ready that follows the reset still reads as registered.
  localparam realtime STATE_SAMPLE = 1000.0;
  localparam realtime PROBE        = 2000.0;

  localparam int CAPACITY   = 2;
  localparam int ERROR_SHOW = 20;
  localparam int RECENT     = 8;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic             in_valid  = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data   = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  skid_buffer #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text, input bit always_show = 0);
    errors++;
    if (errors <= ERROR_SHOW || always_show)
      $display("ERROR: WIDTH %0d, %0.3f ns: %s", WIDTH, $realtime / 1000.0, text);
  endtask

  // ==========================================================================
  // Item contents
  // ==========================================================================
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value ^ (value >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    return h ^ (h >> 16);
  endfunction

  // Every bit depends on the serial number, so a torn item never matches.
  function automatic logic [WIDTH-1:0] make_data(input logic [31:0] serial);
    logic [WIDTH-1:0] data;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      logic [31:0] word;
      word = mix(serial ^ (32'h9e3779b9 * (bit_index / 32 + 1)));
      for (int k = 0; k < 32 && bit_index + k < WIDTH; k++)
        data[bit_index + k] = word[k];
    end
    return data;
  endfunction

  // Items offered during a reset come from their own serial range.
  localparam logic [31:0] JUNK = 32'h8000_0000;

  typedef struct {
    int unsigned      serial;
    logic [WIDTH-1:0] data;
  } item_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  item_t held    [$];
  item_t recent  [$];
  item_t flushed [$];

  int unsigned next_serial      = 0;
  int unsigned junk_serial      = JUNK;
  int          accepted         = 0;
  int          delivered        = 0;
  int          discarded        = 0;
  int          junk_offered     = 0;
  int          stall_cycles     = 0;
  int          spare_cycles     = 0;
  int          full_rate_cycles = 0;
  int          resets           = 0;
  int          first_accesses   = 0;
  int          probes           = 0;

  function automatic int find(input item_t items [$], input logic [WIDTH-1:0] data);
    foreach (items[i])
      if (items[i].data === data) return i;
    return -1;
  endfunction

  task automatic take_output(input logic [WIDTH-1:0] data);
    int position;
    if (held.size() != 0 && data === held[0].data) begin
      recent.push_back(held.pop_front());
      if (recent.size() > RECENT) void'(recent.pop_front());
      delivered++;
      return;
    end

    position = find(held, data);
    if (position > 0) begin
      fail($sformatf("items %0d to %0d lost, item %0d came out next", held[0].serial,
                     held[position - 1].serial, held[position].serial));
      repeat (position) void'(held.pop_front());
      recent.push_back(held.pop_front());
      if (recent.size() > RECENT) void'(recent.pop_front());
      delivered++;
      return;
    end

    position = find(recent, data);
    if (position >= 0) begin
      fail($sformatf("item %0d came out again", recent[position].serial));
      return;
    end

    position = find(flushed, data);
    if (position >= 0) begin
      fail($sformatf("item %0d, held at the last reset, came out after it", flushed[position].serial));
      return;
    end

    if (held.size() == 0) begin
      fail($sformatf("item %h came out with nothing held", data));
      return;
    end
    fail($sformatf("item %h came out, item %0d %h expected", data, held[0].serial, held[0].data));
    void'(held.pop_front());
  endtask

  // ==========================================================================
  // Source and sink
  // ==========================================================================
  // Each cycle the inputs are first set to the opposite of their planned
  // values and in_ready is probed, then the planned values are driven.
  logic             offer_valid   = 1'b0;
  item_t            offer;
  logic             offer_taken   = 1'b0;
  logic             ready_sampled = 1'b0;
  logic             rst_sampled   = 1'b1;
  logic             probe_ready   = 1'b0;
  logic             started       = 1'b0;
  logic             reset_edge    = 1'b0;
  logic             hold_valid    = 1'b0;
  logic [WIDTH-1:0] hold_data;

  initial forever begin
    logic ready_next;

    @(posedge clk);
    #(STATE_SAMPLE);
    ready_sampled = in_ready;
    rst_sampled   = rst;

    // offer, held until taken
    if (rst) begin
      offer_valid  = ($urandom % 2) == 0;
      offer.serial = junk_serial;
      offer.data   = make_data(junk_serial);
      junk_serial++;
      if (offer_valid) junk_offered++;
    end else if (reset_edge || !offer_valid || offer_taken) begin
      offer_valid = reset_edge || ($urandom % 100) < in_percent;
      if (offer_valid) begin
        offer.serial = next_serial;
        offer.data   = make_data(next_serial);
        next_serial++;
      end
    end
    ready_next = ($urandom % 100) < out_percent;

    in_valid  = !offer_valid;
    in_data   = ~offer.data;
    out_ready = !ready_next;
    #(PROBE - STATE_SAMPLE);
    probe_ready = in_ready;
    probes++;

    in_valid  = offer_valid;
    in_data   = offer.data;
    out_ready = ready_next;
  end

  // ==========================================================================
  // Checks at each edge
  // ==========================================================================
  // Values read here are those of the cycle that the edge ends.
  always @(posedge clk) begin
    offer_taken = in_valid && in_ready;

    if (rst) begin
      if (check_reset_ready && in_ready)
        fail("in_ready high while rst is asserted");
      if (reset_edge && out_valid)
        fail("out_valid high after a reset edge");
      if (!reset_edge) begin
        resets++;
        discarded += held.size();
        flushed    = held;
        held.delete();
      end
      started    = 1'b1;
      reset_edge = 1'b1;
      hold_valid = 1'b0;
    end else if (started) begin
      if (reset_edge && out_valid)
        fail("out_valid high in the first cycle after reset");

      // registered ready
      if (rst_sampled == rst) begin
        if (in_ready !== ready_sampled)
          fail($sformatf("in_ready changed from %b to %b within the cycle", ready_sampled, in_ready));
        if (probe_ready !== ready_sampled)
          fail($sformatf("in_ready was %b with in_valid and out_ready inverted, %b after the edge",
                         probe_ready, ready_sampled));
      end

      // against the items held before the edge
      if (in_ready !== (held.size() < CAPACITY))
        fail($sformatf("in_ready %b with %0d items held", in_ready, held.size()));
      if (out_valid !== (held.size() != 0))
        fail($sformatf("out_valid %b with %0d items held", out_valid, held.size()));

      // held until taken
      if (hold_valid) begin
        if (!out_valid)
          fail("out_valid dropped before its item was taken");
        else if (out_data !== hold_data)
          fail($sformatf("out_data changed from %h to %h before it was taken", hold_data, out_data));
      end

      if (expect_full_rate) begin
        full_rate_cycles++;
        if (!(in_valid && in_ready && out_valid && out_ready))
          fail($sformatf("full rate broken: in_valid %b in_ready %b out_valid %b out_ready %b",
                         in_valid, in_ready, out_valid, out_ready));
      end

      // output before input, so an empty slice cannot pass an item through
      if (out_valid && out_ready) take_output(out_data);
      if (in_valid && in_ready) begin
        held.push_back(offer);
        accepted++;
        if (reset_edge) first_accesses++;
      end

      if (out_valid && !out_ready) stall_cycles++;
      if (held.size() == CAPACITY) spare_cycles++;
      hold_valid = out_valid && !out_ready;
      hold_data  = out_data;
      reset_edge = 1'b0;
    end
  end

  // ==========================================================================
  // End of test
  // ==========================================================================
  task automatic finish_checks();
    if (held.size() != 0)
      fail($sformatf("%0d items never came out, first item %0d", held.size(), held[0].serial), 1);
    if (first_accesses != resets)
      fail($sformatf("%0d of %0d resets were followed by an accepted item in their first cycle",
                     first_accesses, resets), 1);
    $display("NOTE: WIDTH %0d: %0d items accepted, %0d delivered, %0d discarded by %0d resets, %0d offered in reset",
             WIDTH, accepted, delivered, discarded, resets, junk_offered);
    $display("NOTE: WIDTH %0d: %0d stalled cycles, %0d with the spare full, %0d at full rate, %0d ready probes",
             WIDTH, stall_cycles, spare_cycles, full_rate_cycles, probes);
  endtask

endmodule


module skid_buffer_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam realtime HALF_PERIOD   = 5333.333;
  localparam realtime RESET_RELEASE = 200.0;
  localparam int      WIDE          = $bits(seg_msg_t);

  // ==========================================================================
  // Clock, reset and knobs
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(HALF_PERIOD) clk = ~clk;

  int in_percent        = 0;
  int out_percent       = 0;
  bit expect_full_rate  = 0;
  bit check_reset_ready = 0;

  // ==========================================================================
  // Benches
  // ==========================================================================
  skid_buffer_bench #(
    .WIDTH (WIDE)
  ) wide (
    .clk               (clk),
    .rst               (rst),
    .in_percent        (in_percent),
    .out_percent       (out_percent),
    .expect_full_rate  (expect_full_rate),
    .check_reset_ready (check_reset_ready)
  );

  skid_buffer_bench narrow (
    .clk               (clk),
    .rst               (rst),
    .in_percent        (in_percent),
    .out_percent       (out_percent),
    .expect_full_rate  (expect_full_rate),
    .check_reset_ready (check_reset_ready)
  );

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic traffic(input int in_pct, input int out_pct, input int count);
    in_percent  = in_pct;
    out_percent = out_pct;
    cycles(count);
  endtask

  // The reset is asserted at any time in the cycle and released just after
  // an edge, as the reset synchronizer does.
  task automatic reset_in_traffic(input int length);
    #($urandom_range(2 * int'(HALF_PERIOD) - 1, 1));
    rst = 1'b1;
    cycles(length);
    #(RESET_RELEASE) rst = 1'b0;
  endtask

  task automatic full_rate(input int count);
    traffic(100, 100, 4);
    @(negedge clk) expect_full_rate = 1;
    cycles(count);
    @(negedge clk) expect_full_rate = 0;
  endtask

  task automatic stall_burst();
    int percent;
    percent = out_percent;
    out_percent = 0;
    if ($urandom % 4 == 0) cycles($urandom_range(2000, 200));
    else cycles($urandom_range(20, 1));
    out_percent = percent;
  endtask

  initial begin
    int seed;
    int reset_ready;
    int total_errors;
    if (!$value$plusargs("seed=%d", seed)) seed = 11;
    if (!$value$plusargs("reset_ready=%d", reset_ready)) reset_ready = 0;
    check_reset_ready = reset_ready != 0;
    $display("NOTE: seed %0d, widths %0d and 8, ready checked in reset %0d", seed, WIDE, check_reset_ready);
    void'($urandom(seed));

    // reset from power-up
    cycles(6);
    #(RESET_RELEASE) rst = 1'b0;
    traffic(100, 0, 3);

    // back to back
    full_rate(3000);
    traffic(50, 100, 2000);

    // random stalls
    for (int step = 0; step < 150; step++) begin
      traffic($urandom_range(100, 5), $urandom_range(100, 5), $urandom_range(600, 50));
      if ($urandom % 2 == 0) stall_burst();
    end

    // long stall, then full rate out of it
    traffic(100, 0, 1500);
    full_rate(500);
    traffic(100, 0, 1);
    full_rate(200);

    // resets in mid-traffic
    for (int step = 0; step < 40; step++) begin
      case (step % 4)
        0: traffic($urandom_range(100, 20), $urandom_range(100, 20), $urandom_range(200, 5));
        1: traffic(100, 0, $urandom_range(40, 3));
        2: traffic(100, 100, $urandom_range(40, 3));
        default: traffic(100, $urandom_range(60, 10), $urandom_range(40, 1));
      endcase
      reset_in_traffic(step % 5 == 0 ? $urandom_range(12, 2) : 1);
      traffic($urandom_range(100, 30), $urandom_range(100, 30), $urandom_range(30, 1));
      if (step % 3 == 0) stall_burst();
    end
    full_rate(500);

    // drain from full
    traffic(100, 0, 20);
    traffic(0, 100, 10);
    wide.finish_checks();
    narrow.finish_checks();

    total_errors = wide.errors + narrow.errors;
    if (wide.delivered < 20000 || narrow.delivered < 20000) begin
      $display("FAIL: only %0d and %0d items delivered", wide.delivered, narrow.delivered);
      total_errors++;
    end
    if (wide.spare_cycles < 1000 || narrow.spare_cycles < 1000) begin
      $display("FAIL: spare full for only %0d and %0d cycles", wide.spare_cycles, narrow.spare_cycles);
      total_errors++;
    end
    if (total_errors != 0) begin
      $display("FAIL: %0d errors", total_errors);
      $fatal(1, "skid_buffer_tb failed");
    end
    $display("NOTE: %0d items passed through the slices in order, none lost or repeated",
             wide.delivered + narrow.delivered);
    $display("PASS");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: watchdog expired");
    $fatal(1, "skid_buffer_tb hung");
  end

endmodule
