// ============================================================================
// ab_arbiter.sv : A/B line arbitration, gaps and resequence
// ============================================================================

module ab_arbiter
  import lob_pkg::*;
#(
  parameter int SEGMENT = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        line_valid,
  input  line_entry_t [1:0] line_entry,
  input  stamp_t [1:0]      line_stamp,
  output logic [1:0]        line_ready,
  input  logic [1:0]        line_full,
  input  logic [1:0]        line_up,

  output logic              out_valid,
  input  logic              out_ready,
  output seg_msg_t          out_msg,

  input  logic              reg_stb,
  input  logic              reg_we,
  input  logic [REG_AW-1:0] reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata
);

  localparam logic [31:0] TIMEOUT_RESET = 32'd10_000;

  localparam logic [REG_AW-1:0] A_LINE_TIMEOUT = 12'h200;
  localparam logic [REG_AW-1:0] A_LINE_STATUS  = 12'h201;
  localparam logic [REG_AW-1:0] A_EXPECTED_LO  = 12'h202;
  localparam logic [REG_AW-1:0] A_EXPECTED_HI  = 12'h203;
  localparam logic [REG_AW-1:0] A_GAPS         = 12'h210;
  localparam logic [REG_AW-1:0] A_RESEQUENCES  = 12'h211;
  localparam logic [REG_AW-1:0] A_SKEW_GAPS    = 12'h212;
  localparam logic [REG_AW-1:0] A_DUPLICATES   = 12'h213;
  localparam logic [REG_AW-1:0] A_FORWARDED    = 12'h214;

  function automatic logic [1:0] other(input logic [1:0] value);
    return {value[0], value[1]};
  endfunction

  function automatic logic [1:0] first_of(input logic [1:0] value);
    return value[0] ? 2'b01 : 2'b10;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  logic                  synced;
  logic [SEQ_W-1:0]      expected;
  logic                  load_pending;
  logic                  load_line;
  logic                  marker_next;
  logic                  load_cycle;
  logic [1:0]            loading;
  logic [31:0]           line_timeout;

  logic [1:0][SEQ_W-1:0] next_seq;
  logic [1:0][5:0]       remaining;
  logic [1:0]            end_cleared;
  logic [1:0][SEQ_W-1:0] next_seq_next;
  logic [1:0]            held;
  logic [1:0]            discarding;
  logic [1:0][31:0]      silence;
  logic [1:0]            timed_out;

  logic                  hold_running;
  logic [31:0]           hold_timer;
  logic                  backstop_armed;
  logic [31:0]           backstop_timer;

  logic [31:0]           gaps;
  logic [31:0]           resequences;
  logic [31:0]           skew_gaps;
  logic [31:0]           duplicates;
  logic [31:0]           forwarded;

  line_header_t  [1:0]   header;
  line_message_t [1:0]   message;

  assign header  = line_entry;
  assign message = line_entry;

  // ==========================================================================
  // Head compare
  // ==========================================================================
  // Each head is classified one cycle ahead of its decision. The class of a
  // line stays fresh while its head, its own state and E are unchanged, so
  // two decisions that touch one line are a cycle apart. With the FIFO's
  // two-cycle fetch after a take, a backlog drains one entry every three
  // cycles on each line.
  //
  // The last end of a line is not stored. Once a datagram's messages are all
  // taken, next_seq equals its first number plus its count. A header that
  // meets a datagram cut by a flush first steps next_seq over the missing
  // messages, one a cycle and unclassified meanwhile, and a hold timeout
  // marks the last end as zero instead.
  logic [1:0] fresh;
  logic [1:0] head_header;
  logic [1:0] head_sync;
  logic [1:0] head_restart;
  logic [1:0] head_local;
  logic [1:0] head_step;
  logic [1:0] head_drop;
  logic [1:0] head_counted;
  logic [1:0] head_behind;
  logic [1:0] head_equal;
  logic [1:0] head_beyond;
  logic [1:0] head_quiet;
  logic       b_lower;
  logic [1:0] below_end;

  logic [1:0] pop;
  logic [1:0] catch_up;
  logic       expected_changed;
  logic       hold_expired;

  for (genvar l = 0; l < 2; l++) begin : g_catch_up
    assign catch_up[l] = line_valid[l] && header[l].header && remaining[l] != 6'd0
                         && !load_pending && !marker_next;
  end

  // Line A's header compare also tells, while both heads are messages,
  // whether line B's head is the lower one.
  seq_select_below u_below_a (
    .select_first (header[0].seq),
    .select       (header[0].header),
    .value        (next_seq[1]),
    .limit        (next_seq[0]),
    .below        (below_end[0])
  );

  assign below_end[1] = header[1].seq < next_seq[1];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic is_header;
      logic step;
      logic below;
      logic equal;
      logic open;
      logic live;

      is_header = header[l].header;
      step      = !end_cleared[l] && below_end[l];
      below     = next_seq[l] < expected;
      equal     = next_seq[l] == expected;
      open      = remaining[l] != 6'd0;
      live      = !is_header && open && !discarding[l] && !held[l];

      head_header[l]  <= is_header;
      head_sync[l]    <= is_header && !synced;
      head_restart[l] <= is_header && synced && step && !held[l];
      head_local[l]   <= is_header && synced && !(step && !held[l]);
      head_step[l]    <= step;
      head_drop[l]    <= !is_header && (!open || discarding[l] || held[l] || below);
      head_counted[l] <= !is_header && open;
      head_behind[l]  <= live && below;
      head_equal[l]   <= live && equal;
      head_beyond[l]  <= live && !below && !equal;
      head_quiet[l]   <= !is_header && (!live || below);
    end
    b_lower <= below_end[0];
    fresh   <= line_valid & ~pop & ~catch_up & {2{!expected_changed && !hold_expired}};
    if (rst)
      fresh <= '0;
  end

  // ==========================================================================
  // Head classes
  // ==========================================================================
  logic [1:0] ready;
  logic [1:0] sync_candidate;
  logic [1:0] restart_candidate;
  logic [1:0] header_local;
  logic [1:0] droppable;
  logic [1:0] behind;
  logic [1:0] at_expected;
  logic [1:0] beyond;
  logic [1:0] down;
  logic [1:0] cannot_supply;
  logic [1:0] quiet;
  logic [1:0] backstop_candidate;
  logic [1:0] gap_down;
  logic [1:0] gap_full;
  logic       both_beyond;
  logic       backstop_expired;

  assign ready             = fresh & line_valid;
  assign sync_candidate    = ready & head_sync;
  assign restart_candidate = ready & head_restart;
  assign header_local      = ready & head_local;
  assign droppable         = ready & head_drop;
  assign behind            = ready & head_behind;
  assign at_expected       = ready & head_equal;
  assign beyond            = ready & head_beyond;

  assign down          = ~line_up | (timed_out & ~line_valid);
  assign cannot_supply = held | ~line_valid | (ready & ~head_equal);
  assign quiet         = down | held | ~line_valid | (ready & head_quiet);

  assign backstop_candidate = behind & line_up & other(quiet) & {2{backstop_expired}};

  // gap rules, both beyond E, other line down, waiting FIFO full
  assign both_beyond = &beyond;
  assign gap_down    = beyond & other(down) & other(cannot_supply);
  assign gap_full    = beyond & line_full & other(cannot_supply);

  // ==========================================================================
  // Decision
  // ==========================================================================
  // One event that moves E per cycle, in the order sync, restart, forward,
  // backstop, gap. Line A wins every tie. Only a forward leaves the other
  // line free to drop a copy or take a header in the same cycle.
  logic       out_free;
  logic       marker_waiting;
  logic [1:0] take_sync;
  logic [1:0] take_restart;
  logic [1:0] take_forward;
  logic [1:0] take_backstop;
  logic       take_gap;
  logic       gap_skew;
  logic       resume_line;
  logic [1:0] local_ok;
  logic [1:0] take_header;
  logic [1:0] take_drop;
  logic [1:0] count_duplicate;
  logic       forward_line;
  logic       event_line;
  logic       emit;
  logic       load_marker;

  assign out_free       = !out_valid || out_ready;
  assign marker_waiting = out_valid && out_msg.gap && !out_ready;

  always_comb begin
    take_sync     = '0;
    take_restart  = '0;
    take_forward  = '0;
    take_backstop = '0;
    take_gap      = 1'b0;
    local_ok      = 2'b11;

    if (rst || marker_waiting || hold_expired)
      local_ok = '0;
    else if (|sync_candidate) begin
      take_sync = first_of(sync_candidate);
      local_ok  = '0;
    end else if (|restart_candidate) begin
      if (out_free) begin
        take_restart = first_of(restart_candidate);
        local_ok     = '0;
      end else
        local_ok = ~first_of(restart_candidate);
    end else if (|at_expected) begin
      if (out_free)
        take_forward = first_of(at_expected);
      local_ok = ~first_of(at_expected);
    end else if (|backstop_candidate) begin
      if (out_free) begin
        take_backstop = first_of(backstop_candidate);
        local_ok      = '0;
      end else
        local_ok = ~first_of(backstop_candidate);
    end else if ((both_beyond || |gap_down || |gap_full)
                 && !(|(header_local | droppable))) begin
      take_gap = out_free;
      local_ok = '0;
    end
  end

  assign gap_skew    = !both_beyond && !(|gap_down);
  assign resume_line = both_beyond ? b_lower : !beyond[0];

  // A copy equal to E on line B is a duplicate once line A forwards it.
  assign take_header     = local_ok & header_local;
  assign take_drop       = local_ok & (droppable | (at_expected & other(take_forward)));
  assign count_duplicate = take_drop & head_counted;

  assign pop        = take_sync | take_restart | take_forward | take_header | take_drop;
  assign line_ready = pop;

  assign forward_line     = !at_expected[0];
  assign event_line       = take_gap ? resume_line
                          : (take_sync[1] || take_restart[1] || take_backstop[1]);
  assign expected_changed = |(take_sync | take_restart | take_forward | take_backstop)
                          || take_gap || load_pending || marker_next;
  assign emit             = |take_forward || marker_next;

  // ==========================================================================
  // Expected number
  // ==========================================================================
  // Every event other than a forward loads E from next_seq one cycle later.
  // An event with a marker loads E - 1 first, and the marker goes out with
  // that value in the next cycle, while E takes its own value. No decision
  // falls in between, because no class is fresh while E moves, so the marker
  // still goes ahead of every later item.
  //
  // Each line has one adder. It adds one for a take, a catch-up and a
  // forward, which needs E + 1 and finds it there because the forwarded head
  // equals E. While E loads from the line it adds minus one or zero, and no
  // take or catch-up moves that line then.
  assign load_cycle = load_pending || marker_next;

  // The header select shares the adder's carry chain, so it must not depend
  // on the decision. It follows the head itself, which holds while its class
  // is fresh, and a pop of that header then loads its number.
  for (genvar l = 0; l < 2; l++) begin : g_next
    assign loading[l] = load_cycle && load_line == 1'(l);

    seq_select_add u_next (
      .select_first (header[l].seq),
      .select       (header[l].header && !catch_up[l] && !loading[l]),
      .value        (next_seq[l]),
      .add_one      (!loading[l]),
      .less_one     (loading[l] && load_pending && load_marker),
      .result       (next_seq_next[l])
    );
  end

  always_ff @(posedge clk) begin
    load_pending <= |(take_sync | take_restart | take_backstop) || take_gap;
    load_marker  <= |(take_restart | take_backstop) || take_gap;
    marker_next  <= load_pending && load_marker;

    if (|(take_sync | take_restart | take_backstop) || take_gap)
      load_line <= event_line;

    if (|take_forward || load_cycle)
      expected <= next_seq_next[load_cycle ? load_line : forward_line];

    if (|take_sync)
      synced <= 1'b1;

    if (rst) begin
      load_pending <= 1'b0;
      load_marker  <= 1'b0;
      marker_next  <= 1'b0;
      synced       <= 1'b0;
      expected     <= '0;
    end
  end

  // ==========================================================================
  // Line state
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if ((pop[l] && (head_header[l] || head_counted[l])) || catch_up[l])
        next_seq[l] <= next_seq_next[l];

      if (pop[l] && head_header[l]) begin
        remaining[l]   <= header[l].count;
        end_cleared[l] <= 1'b0;
        discarding[l]  <= held[l] && !head_step[l];
        if (head_step[l])
          held[l] <= 1'b0;
      end else if ((pop[l] && head_counted[l]) || catch_up[l])
        remaining[l] <= remaining[l] - 6'd1;

      if (take_restart[1-l] || take_backstop[1-l])
        held[l] <= 1'b1;

      if (hold_expired && held[l]) begin
        held[l]        <= 1'b0;
        end_cleared[l] <= 1'b1;
      end
    end

    if (rst) begin
      next_seq    <= '0;
      remaining   <= '0;
      end_cleared <= '0;
      held        <= '0;
      discarding  <= '0;
    end
  end

  // ==========================================================================
  // Line timeout
  // ==========================================================================
  // Timers count up and stop on equality. A write to LINE_TIMEOUT restarts
  // them, so a lower value cannot be passed unseen.
  logic timeout_write;

  assign timeout_write = reg_stb && reg_we && reg_addr == A_LINE_TIMEOUT;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      if (!line_up[l] || line_valid[l] || timeout_write) begin
        silence[l]   <= '0;
        timed_out[l] <= 1'b0;
      end else if (silence[l] == line_timeout)
        timed_out[l] <= 1'b1;
      else
        silence[l] <= silence[l] + 32'd1;

    if (rst) begin
      silence   <= '0;
      timed_out <= '0;
    end
  end

  // ==========================================================================
  // Restart hold and backstop timers
  // ==========================================================================
  // Both timers stop on equality and act one cycle late, through registered
  // compares and a registered clear and arm, to keep them out of the
  // decision path. A backstop cannot fire in the cycle after E moves,
  // because no class is fresh then, and the late clear lands in that cycle.
  logic hold_reached;
  logic backstop_reached;
  logic backstop_clear;
  logic backstop_arm;

  assign hold_expired     = hold_reached;
  assign backstop_expired = backstop_armed && backstop_reached;

  always_ff @(posedge clk) begin
    if (|(take_restart | take_backstop) || timeout_write)
      hold_timer <= '0;
    else if (hold_running && hold_timer != line_timeout)
      hold_timer <= hold_timer + 32'd1;

    if (|(take_restart | take_backstop))
      hold_running <= 1'b1;
    else if (hold_expired)
      hold_running <= 1'b0;

    hold_reached <= hold_running && !hold_expired && !(|(take_restart | take_backstop))
                 && hold_timer == line_timeout;

    backstop_clear <= expected_changed || |((at_expected | beyond) & line_up);
    backstop_arm   <= |(take_drop & behind);

    if (backstop_clear || timeout_write)
      backstop_timer <= '0;
    else if (backstop_armed && backstop_timer != line_timeout)
      backstop_timer <= backstop_timer + 32'd1;

    if (backstop_clear)
      backstop_armed <= 1'b0;
    else if (backstop_arm)
      backstop_armed <= 1'b1;

    backstop_reached <= backstop_timer == line_timeout;

    if (rst) begin
      hold_running     <= 1'b0;
      hold_timer       <= '0;
      hold_reached     <= 1'b0;
      backstop_clear   <= 1'b0;
      backstop_arm     <= 1'b0;
      backstop_armed   <= 1'b0;
      backstop_timer   <= '0;
      backstop_reached <= 1'b0;
    end
  end

  // ==========================================================================
  // Segment stream
  // ==========================================================================
  // The item is loaded whenever the register is free, so its enable stays
  // off the decision path. Only out_valid waits for the decision.
  seg_msg_t item;

  always_comb begin
    item            = '0;
    item.gap        = marker_next;
    item.seq        = expected;
    if (!marker_next) begin
      item.mtype      = message[forward_line].mtype;
      item.side       = message[forward_line].side;
      item.flags      = message[forward_line].flags;
      item.instrument = message[forward_line].instrument;
      item.price      = message[forward_line].price;
      item.qty        = message[forward_line].qty;
      item.stamp      = line_stamp[forward_line];
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      out_msg <= item;
    out_valid <= emit || (out_valid && !out_ready);

    if (rst) begin
      out_valid <= 1'b0;
      out_msg   <= '0;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Counts land one cycle after their event.
  logic       write;
  logic       tally_gap;
  logic       tally_resequence;
  logic       tally_skew;
  logic [1:0] tally_duplicates;
  logic       tally_forward;

  assign write = reg_stb && reg_we;

  // The timeout is configuration, so it takes its reset value only at
  // power-up and keeps the written one through a book reset
  initial line_timeout = TIMEOUT_RESET;

  always_ff @(posedge clk) begin
    tally_gap        <= |(take_restart | take_backstop) || take_gap;
    tally_resequence <= |(take_restart | take_backstop);
    tally_skew       <= take_gap && gap_skew;
    tally_duplicates <= {1'b0, count_duplicate[0]} + {1'b0, count_duplicate[1]};
    tally_forward    <= |take_forward;

    if (timeout_write && !rst)
      line_timeout <= reg_wdata;

    if (rst || (write && reg_addr == A_GAPS))
      gaps <= '0;
    else if (tally_gap)
      gaps <= gaps + 32'd1;

    if (rst || (write && reg_addr == A_RESEQUENCES))
      resequences <= '0;
    else if (tally_resequence)
      resequences <= resequences + 32'd1;

    if (rst || (write && reg_addr == A_SKEW_GAPS))
      skew_gaps <= '0;
    else if (tally_skew)
      skew_gaps <= skew_gaps + 32'd1;

    if (rst || (write && reg_addr == A_DUPLICATES))
      duplicates <= '0;
    else if (|tally_duplicates)
      duplicates <= duplicates + 32'(tally_duplicates);

    if (rst || (write && reg_addr == A_FORWARDED))
      forwarded <= '0;
    else if (tally_forward)
      forwarded <= forwarded + 32'd1;

    if (rst) begin
      tally_gap        <= 1'b0;
      tally_resequence <= 1'b0;
      tally_skew       <= 1'b0;
      tally_duplicates <= '0;
      tally_forward    <= 1'b0;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    if (reg_stb && !reg_we)
      case (reg_addr)
        A_LINE_TIMEOUT: reg_rdata <= line_timeout;
        A_LINE_STATUS:  reg_rdata <= {30'd0, ~down};
        A_EXPECTED_LO:  reg_rdata <= expected[31:0];
        A_EXPECTED_HI:  reg_rdata <= expected[63:32];
        A_GAPS:         reg_rdata <= gaps;
        A_RESEQUENCES:  reg_rdata <= resequences;
        A_SKEW_GAPS:    reg_rdata <= skew_gaps;
        A_DUPLICATES:   reg_rdata <= duplicates;
        A_FORWARDED:    reg_rdata <= forwarded;
        default: ;
      endcase

    if (rst)
      reg_rdata <= '0;
  end

endmodule

// ============================================================================
// Sequence carry chains
// ============================================================================
// Each chain takes a 2:1 select into the LUTs of its CCU2C cells, which the
// generic adder and comparator mapping leaves in separate LUTs. The carry of
// a half is generated only when its LUT output is low, so the LUT's value
// with C and D low, which is also its generate term, must be right for every
// select.

// result = select ? select_first : value + (less_one ? -1 : add_one)
module seq_select_add #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] select_first,
  input  logic             select,
  input  logic [WIDTH-1:0] value,
  input  logic             add_one,
  input  logic             less_one,
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-1:0] addend;

  assign addend = {{(WIDTH - 1){less_one}}, less_one || add_one};

`ifdef LOB_BEHAVIOURAL
  assign result = select ? select_first : value + addend;
`else
  logic [WIDTH/2:0] carry;

  assign carry[0] = 1'b0;

  // A select, B value, C addend, D select_first
  for (genvar pair = 0; pair < WIDTH / 2; pair++) begin : g_pair
    CCU2C #(
      .INIT0     (16'hBE14),
      .INIT1     (16'hBE14),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[pair]),
      .A0   (select),
      .B0   (value[2 * pair]),
      .C0   (addend[2 * pair]),
      .D0   (select_first[2 * pair]),
      .A1   (select),
      .B1   (value[2 * pair + 1]),
      .C1   (addend[2 * pair + 1]),
      .D1   (select_first[2 * pair + 1]),
      .S0   (result[2 * pair]),
      .S1   (result[2 * pair + 1]),
      .COUT (carry[pair + 1])
    );
  end
`endif

endmodule

// below = (select ? select_first : value) < limit, unsigned
module seq_select_below #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] select_first,
  input  logic             select,
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] limit,
  output logic             below
);

`ifdef LOB_BEHAVIOURAL
  assign below = (select ? select_first : value) < limit;
`else
  logic [WIDTH/2:0] carry;

  // operand minus limit, whose carry out is set when the operand is not below
  assign carry[0] = 1'b1;

  // A select, B limit, C value, D select_first
  for (genvar pair = 0; pair < WIDTH / 2; pair++) begin : g_pair
    CCU2C #(
      .INIT0     (16'hC963),
      .INIT1     (16'hC963),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[pair]),
      .A0   (select),
      .B0   (limit[2 * pair]),
      .C0   (value[2 * pair]),
      .D0   (select_first[2 * pair]),
      .A1   (select),
      .B1   (limit[2 * pair + 1]),
      .C1   (value[2 * pair + 1]),
      .D1   (select_first[2 * pair + 1]),
      .S0   (),
      .S1   (),
      .COUT (carry[pair + 1])
    );
  end

  assign below = !carry[WIDTH/2];
`endif

endmodule

`ifndef LOB_BEHAVIOURAL
// Port list of the ECP5 carry cell for the elaboration that precedes
// synth_ecp5, which reads the cell's own model.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  wire CIN,
  input  wire A0,
  input  wire B0,
  input  wire C0,
  input  wire D0,
  input  wire A1,
  input  wire B1,
  input  wire C1,
  input  wire D1,
  output wire S0,
  output wire S1,
  output wire COUT
);
endmodule
`endif
