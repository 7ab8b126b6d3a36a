// ============================================================================
// eng_refill.sv : cache refill search and fetch
// ============================================================================

module eng_refill
  import lob_pkg::*;
#(
  parameter int SIDE  = 0,
  parameter int SLOTS = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,

  input  logic [SLOTS-1:0]              need,
  input  logic [SLOTS-1:0]              urgent,
  input  logic [SLOTS-1:0]              sum_valid,
  input  logic [3:0]                    shape_count,
  input  logic [TICK_W-1:0]             shape_tail,
  input  logic [SLOTS-1:0]              busy,
  input  logic                          free,

  output logic [SLOT_W-1:0]             sum_addr,
  output logic                          sum_req,
  input  logic                          sum_grant,
  input  logic [63:0]                   sum_row,

  output logic                          bm_req,
  output logic [5:0]                    bm_group,
  input  logic                          bm_grant,
  input  logic [63:0]                   bm_word,

  output logic                          win_req,
  output logic [8:0]                    win_slot,
  input  logic                          win_grant,
  input  logic [2:0]                    win_tag,
  input  logic [QTY_W-1:0]              win_qty,

  output logic                          m_req,
  output logic [16:0]                   m_addr,
  output logic [TAG_W-2:0]              m_generation,
  input  logic                          m_grant,
  input  logic                          rsp_valid,
  input  logic [TAG_W-2:0]              rsp_generation,
  input  logic [QTY_W-1:0]              rsp_data,
  input  logic                          rsp_parity_error,

  input  logic                          abort,
  input  logic                          target_gone,

  output logic                          active,
  output logic [SLOT_W-1:0]             ladder,
  output logic [SLOTS-1:0]              ladder_select,
  output logic                          has_target,
  output logic [TICK_W-1:0]             target,

  output logic                          install,
  output level_t                        install_level,
  output logic [3:0]                    install_count,
  output logic                          give_up,
  output logic                          odd_count,
  output logic                          parity_event
);

  typedef enum logic [3:0] {
    R_IDLE,
    R_LOAD,
    R_MASK,
    R_SEARCH,
    R_WINDOW,
    R_WINDOW_WAIT,
    R_SRAM,
    R_SRAM_WAIT,
    R_INSTALL
  } state_t;

  // Bids search towards lower ticks, asks towards higher ones
  localparam bit DOWN = SIDE == 0;

  // The state is one-hot to keep its decode off the transition enables.
  // has_target lists its states, because a magnitude compare on the state
  // would stop the recoding.
  (* fsm_encoding = "one-hot" *)
  state_t             state;
  logic [TICK_W-1:0]  last_tick;
  logic [3:0]         last_count;
  logic [63:0]        summary;
  logic               summary_live;
  logic [63:0]        mask;
  logic               own_valid;
  logic [5:0]         next_group;
  logic               next_valid;
  logic               own_pending;
  logic               next_pending;
  logic [2:0]         own_due;
  logic [2:0]         next_due;
  logic [2:0]         window_due;
  logic               window_hit;
  logic               own_done;
  logic               own_hit;
  logic [5:0]         own_index;
  logic               sum_done;
  logic               next_done;
  logic               next_hit;
  logic [5:0]         next_index;
  logic [1:0]         groups_due;
  logic               found;
  logic               target_live;
  logic [QTY_W-1:0]   quantity;
  logic [TAG_W-2:0]   generation;

  // ==========================================================================
  // Ladder choice
  // ==========================================================================
  // A ladder with a command in flight is left alone, and one whose cache is
  // down to its published entries goes first. The pool is registered and
  // searched in groups of four. A ladder whose command was accepted in the
  // cycle of the pool can still be taken, which the command sees in its
  // snapshot and handles like any refill in flight.
  localparam int GROUPS = (SLOTS + 3) / 4;

  logic [GROUPS*4-1:0]    pool;
  logic                   pool_any;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][1:0] group_low;
  logic [SLOT_W-1:0]      pick;

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] preferred;
    candidates = need & ~busy;
    preferred  = candidates & urgent;
    pool       <= (GROUPS*4)'(|preferred ? preferred : candidates);
    if (rst || flush || state != R_IDLE)
      pool <= '0;
  end

  always_comb begin
    logic found_group;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |pool[4*g +: 4];
      group_low[g] = pool[4*g] ? 2'd0 : pool[4*g + 1] ? 2'd1 : pool[4*g + 2] ? 2'd2 : 2'd3;
    end
    pool_any    = |group_any;
    pick        = '0;
    found_group = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (group_any[g] && !found_group) begin
        pick        = SLOT_W'(4*g) | SLOT_W'(group_low[g]);
        found_group = 1'b1;
      end
  end

  // ==========================================================================
  // Masks beyond the last entry
  // ==========================================================================
  // One mask register serves every search. It holds the groups beyond the
  // last entry's group while the summary is searched, then the bits beyond
  // the last entry until its own group has been searched, then all ones. The
  // mask is built from two eight-bit thermometers, which keeps 64 magnitude
  // compares off carry chains.
  logic [5:0]  beyond_from;
  logic [63:0] beyond;

  assign beyond_from = state == R_MASK ? last_tick[11:6] : last_tick[5:0];

  always_comb begin
    logic [7:0] high_past;
    logic [7:0] high_equal;
    logic [7:0] low_past;
    high_past  = DOWN ? ~(8'hff << beyond_from[5:3]) : 8'hfe << beyond_from[5:3];
    high_equal = 8'h01 << beyond_from[5:3];
    low_past   = DOWN ? ~(8'hff << beyond_from[2:0]) : 8'hfe << beyond_from[2:0];
    for (int i = 0; i < 64; i++)
      beyond[i] = high_past[i / 8] || (high_equal[i / 8] && low_past[i % 8]);
  end

  // ==========================================================================
  // Nearest set bits
  // ==========================================================================
  // One search takes the summary word in the cycle after MASK, then the
  // last entry's own group as soon as it is read, then the next occupied
  // group. The own group is granted no earlier than MASK, so its word comes
  // after the summary's, and the next group's after both. Each result comes
  // two cycles after its input.
  logic        feed_groups;
  logic        search_found;
  logic [5:0]  search_index;
  logic [1:0]  own_searched;
  logic [1:0]  next_searched;

  eng_lowest #(
    .FROM_TOP (DOWN)
  ) u_search (
    .clk   (clk),
    .bits  ((feed_groups ? summary : bm_word) & mask),
    .found (search_found),
    .index (search_index)
  );

  always_ff @(posedge clk) begin
    feed_groups   <= state == R_MASK;
    groups_due    <= {groups_due[0], feed_groups};
    own_searched  <= {own_searched[0], own_due[2]};
    next_searched <= {next_searched[0], next_due[2]};

    if (state == R_MASK)
      mask <= last_count == '0 ? '1 : beyond;
    if (feed_groups)
      mask <= last_count == '0 ? '1 : beyond;
    if (own_due[2])
      mask <= '1;
  end

  // ==========================================================================
  // Requests and status
  // ==========================================================================
  assign sum_addr     = ladder;
  assign bm_req       = own_pending || next_pending;
  assign bm_group     = own_pending ? last_tick[11:6] : next_group;
  // The window slot is read first, and the SRAM only when the slot's tag
  // does not hold the target. The miss is asked for in the cycle the slot's
  // word arrives.
  logic window_miss;

  assign window_hit   = win_tag == target[11:9];
  assign window_miss  = state == R_WINDOW_WAIT && window_due[2] && !window_hit;
  assign win_req      = state == R_WINDOW;
  assign win_slot     = target[8:0];
  assign m_req        = window_miss || state == R_SRAM;
  assign m_addr       = {ladder, target};
  assign m_generation = generation + 1'b1;

  assign active     = state != R_IDLE;
  assign has_target = found && (state == R_WINDOW || state == R_WINDOW_WAIT || state == R_SRAM
                                || state == R_SRAM_WAIT || state == R_INSTALL);


  // The cache count of the ladder is sampled every cycle, and a result is
  // installed only after two free cycles, so the sample is current.
  logic       free_last;
  logic [3:0] count_sample;
  logic       count_short;

  // The one-hot ladder lags the ladder by a cycle, which no result reads,
  // because a result comes several states after the ladder is picked.
  always_ff @(posedge clk)
    ladder_select <= SLOTS'(1) << ladder;

  always_ff @(posedge clk) begin
    free_last    <= free;
    count_sample <= shape_count;
    count_short  <= shape_count < 4'(LEVELS);
  end

  // Everything but the current cycle's busy test is registered
  logic install_ready;

  always_ff @(posedge clk)
    install_ready <= state == R_INSTALL && free && found && target_live && shape_count >= 4'(LEVELS)
                  && !install && !flush && !abort && !target_gone;

  assign install       = install_ready && free && !flush;
  assign install_count = count_sample;
  assign install_level = {target, quantity};
  assign give_up       = state == R_INSTALL && free && !found && !flush;
  assign odd_count     = state == R_INSTALL && free && free_last && found && target_live
                      && count_short && !flush;

  // ==========================================================================
  // Group reads
  // ==========================================================================
  // Word data follow a grant by three cycles, and the own group is always
  // asked for first.
  always_ff @(posedge clk) begin
    // the own group is read before its summary bit is known, and a group
    // whose bit turns out clear is ignored through own_valid
    own_due    <= {own_due[1:0], bm_grant && own_pending};
    next_due   <= {next_due[1:0], bm_grant && !own_pending && next_pending};
    window_due <= {window_due[1:0], win_grant && win_req};

    if (bm_grant && own_pending)
      own_pending <= 1'b0;
    else if (bm_grant && next_pending)
      next_pending <= 1'b0;

    if (state == R_LOAD && sum_grant)
      own_pending <= shape_count != '0;
    if (state == R_SEARCH && groups_due[1])
      next_pending <= search_found;

    if (rst || flush || state == R_IDLE || abort) begin
      own_pending  <= 1'b0;
      next_pending <= 1'b0;
      own_due      <= '0;
      next_due     <= '0;
      window_due   <= '0;
    end
  end

  // ==========================================================================
  // SRAM response
  // ==========================================================================
  // The generation compare is registered, so a response is taken a cycle
  // after it arrives. The compare is made only in SRAM_WAIT, because the
  // generation advances at the grant and a late response of the previous
  // read would otherwise match in the cycle after it.
  logic             rsp_hit;
  logic [QTY_W-1:0] rsp_quantity;
  logic             rsp_parity;

  always_ff @(posedge clk) begin
    rsp_hit      <= rsp_valid && rsp_generation == generation && state == R_SRAM_WAIT;
    rsp_quantity <= rsp_data;
    rsp_parity   <= rsp_parity_error;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The summary request is a flip-flop set exactly while the state is LOAD,
  // because it selects the summary RAM's read address in front of the
  // summary registers.
  always_ff @(posedge clk) begin
    if (state == R_IDLE && pool_any)
      sum_req <= 1'b1;
    if (state == R_LOAD && sum_grant)
      sum_req <= 1'b0;
    if (rst || flush || abort)
      sum_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    parity_event <= 1'b0;

    if (target_gone)
      target_live <= 1'b0;
    if (m_grant)
      generation <= generation + 1'b1;

    summary_live <= sum_valid[ladder];

    case (state)
      R_IDLE: begin
        found <= 1'b0;
        if (pool_any) begin
          ladder <= pick;
          state  <= R_LOAD;
        end
      end

      // waits out the command's READ cycle on the summary port
      R_LOAD:
        if (sum_grant) begin
          last_tick  <= shape_tail;
          last_count <= shape_count;
          summary    <= sum_row;
          state      <= R_MASK;
        end

      // An empty cache searches the whole ladder from its best end. The
      // summary of a ladder that is not live is cleared here, a cycle after
      // it was read, which keeps the ladder's live bit off 64 resets.
      R_MASK: begin
        logic own;
        own = last_count != '0 && summary_live && summary[last_tick[11:6]];
        if (!summary_live)
          summary <= '0;
        own_valid <= own;
        own_done  <= !own;
        own_hit   <= 1'b0;
        sum_done  <= 1'b0;
        next_done <= 1'b0;
        state     <= R_SEARCH;
      end

      // The own group's result decides first. The next group is read once
      // the summary search names it, and counts only when the own group
      // holds nothing beyond the last entry.
      R_SEARCH: begin
        if (groups_due[1]) begin
          next_group <= search_index;
          next_valid <= search_found;
          sum_done   <= 1'b1;
        end
        if (own_searched[1] && own_valid) begin
          own_done  <= 1'b1;
          own_hit   <= search_found;
          own_index <= search_index;
        end
        if (next_searched[1]) begin
          next_done  <= 1'b1;
          next_hit   <= search_found;
          next_index <= search_index;
        end
        if (own_done && own_hit) begin
          target      <= {last_tick[11:6], own_index};
          found       <= 1'b1;
          target_live <= 1'b1;
          state       <= R_WINDOW;
        end else if (own_done && sum_done && !next_valid) begin
          state <= R_INSTALL;
        end else if (own_done && next_done) begin
          if (next_hit) begin
            target      <= {next_group, next_index};
            found       <= 1'b1;
            target_live <= 1'b1;
            state       <= R_WINDOW;
          end else begin
            state <= R_INSTALL;
          end
        end
      end

      R_WINDOW:
        if (win_grant)
          state <= R_WINDOW_WAIT;

      R_WINDOW_WAIT:
        if (window_due[2]) begin
          quantity <= win_qty;
          if (window_hit)
            state <= R_INSTALL;
          else if (m_grant)
            state <= R_SRAM_WAIT;
          else
            state <= R_SRAM;
        end

      R_SRAM:
        if (m_grant)
          state <= R_SRAM_WAIT;

      R_SRAM_WAIT:
        if (rsp_hit) begin
          quantity     <= rsp_quantity;
          parity_event <= rsp_parity;
          state        <= R_INSTALL;
        end

      R_INSTALL:
        if (install || (free && (!found || !target_live)) || odd_count)
          state <= R_IDLE;

      default: state <= R_IDLE;
    endcase

    if (rst || flush || abort) begin
      state       <= R_IDLE;
      found       <= 1'b0;
      target_live <= 1'b0;
    end
    if (rst)
      generation <= '0;
  end

endmodule
