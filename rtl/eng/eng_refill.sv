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
  input  logic [SLOTS-1:0]              deep,
  input  logic                          free,
  input  logic [3:0]                    land_count,
  input  logic                          land_free,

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
  input  logic                          ahead_abort,
  input  logic                          target_gone,
  input  logic [SLOT_W-1:0]             abort_ladder,

  output logic                          active,
  output logic [SLOT_W-1:0]             ladder,
  output logic [SLOTS-1:0]              ladder_select,
  output logic                          has_target,
  output logic [TICK_W-1:0]             target,

  output logic                          landing,
  output logic [SLOT_W-1:0]             land_ladder,
  output logic [SLOTS-1:0]              land_select,
  output logic [TICK_W-1:0]             land_tick,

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
    R_HOLD,
    R_WINDOW,
    R_WINDOW_WAIT,
    R_SRAM,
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
  logic               sum_done;
  logic [1:0]         groups_due;
  logic               found;
  logic               target_live;
  logic [TAG_W-2:0]   generation;
  logic               asked;
  logic               beyond_land;
  logic [TICK_W-1:0]  found_tick;
  logic               slot_hit;
  logic [QTY_W-1:0]   slot_qty;
  logic               count_full;
  logic               rsp_hit;
  logic [QTY_W-1:0]   rsp_quantity;
  logic               rsp_parity;

  // Landing register. A target whose slot read is done waits here for its
  // SRAM response and its install, on its own ladder, while the search takes
  // another ladder or goes on beyond it.
  logic               land_valid;
  logic               land_ready;
  logic               land_live;
  logic [QTY_W-1:0]   land_qty;
  logic [1:0]         land_new;

  assign landing = land_valid;

  // Refill parts on the ladder of the command that ends
  logic search_here;
  logic land_here;
  logic abort_search;
  logic abort_land;
  logic gone_search;
  logic gone_land;
  logic land_now;
  logic go_ahead;
  logic restart_ahead;
  logic give_way;
  logic drop_ahead;

  assign search_here  = ladder == abort_ladder;
  assign land_here    = land_valid && land_ladder == abort_ladder;
  assign abort_search = abort && search_here;
  assign abort_land   = abort && land_here;
  assign gone_search  = target_gone && search_here && !land_here;
  assign gone_land    = target_gone && land_here;

  // ==========================================================================
  // Ladder choice
  // ==========================================================================
  // A ladder with a command in flight is left alone, and one whose cache is
  // down to its published entries goes first, then the other ladders, and
  // last the landing ladder, which is searched beyond its landing target
  // only while two levels or more lie beyond its cache. The pool is
  // registered and searched in groups of four. It is kept while the search
  // is busy, without the search's own ladder, so a target's move into the
  // landing register hands the search straight to the next ladder. A ladder
  // whose command was accepted in the cycle of the pool can still be taken,
  // which the command sees in its snapshot and handles like any refill in
  // flight.
  localparam int GROUPS = (SLOTS + 3) / 4;

  logic [GROUPS*4-1:0]    pool;
  logic                   pool_any;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][1:0] group_low;
  logic [SLOT_W-1:0]      pick;
  logic                   others;
  logic                   urgent_search;

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] land_mask;
    logic [SLOTS-1:0] eligible;
    logic [SLOTS-1:0] preferred;
    logic [SLOTS-1:0] other;
    logic [SLOTS-1:0] chosen;
    candidates = need & ~busy & (state == R_IDLE ? '1 : ~ladder_select);
    land_mask  = land_valid ? land_select : '0;
    eligible   = candidates & (~land_mask | deep);
    preferred  = eligible & urgent;
    other      = eligible & ~land_mask;
    chosen     = |preferred ? preferred : |other ? other : eligible;
    pool       <= (GROUPS*4)'(chosen);
    if (rst || flush)
      pool <= '0;

    // another ladder waits while the search is busy
    others        <= |(candidates & ~ladder_select);
    urgent_search <= |(urgent & ladder_select);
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
  // two cycles after its input, and a result that names the target is used
  // in its own cycle for the next read.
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
  // Results of the search in the cycle they come out
  logic              next_now;
  logic              decide;
  logic [TICK_W-1:0] decide_tick;

  assign next_now    = state == R_SEARCH && groups_due[1] && search_found;
  assign decide      = state == R_SEARCH && search_found && ((own_searched[1] && own_valid) || next_searched[1]);
  assign decide_tick = next_searched[1] ? {next_group, search_index} : {last_tick[11:6], search_index};

  assign sum_addr     = ladder;
  assign bm_req       = own_pending || next_pending || next_now;
  assign bm_group     = own_pending ? last_tick[11:6] : next_pending ? next_group : search_index;
  // The window slot is read first, and the SRAM only when the slot's tag
  // does not hold the target.
  assign window_hit   = win_tag == found_tick[11:9];
  assign win_req      = state == R_WINDOW || decide;
  assign win_slot     = state == R_WINDOW ? found_tick[8:0] : decide_tick[8:0];
  assign m_req        = (state == R_SRAM || (state == R_HOLD && !land_valid && !count_full && !slot_hit))
                     && !asked;
  assign m_addr       = {ladder, found_tick};
  assign m_generation = generation + 1'b1;

  assign active     = state != R_IDLE;
  assign target     = found_tick;
  assign has_target = found && (state == R_WINDOW || state == R_WINDOW_WAIT || state == R_HOLD
                                || state == R_SRAM);


  // The landing ladder's count is sampled every cycle, and a result is
  // installed only after two free cycles, so the sample is current. Its
  // ladder changes when a target moves in, and the count and free flag
  // follow a cycle later, so a landing target ends as an odd count only
  // from its third cycle.
  logic       free_last;
  logic [3:0] count_sample;
  logic       count_short;

  // The one-hot ladder lags the ladder by a cycle, which no result reads,
  // because a result comes several states after the ladder is picked.
  always_ff @(posedge clk)
    ladder_select <= SLOTS'(1) << ladder;

  always_ff @(posedge clk) begin
    free_last    <= land_free;
    count_sample <= land_count;
    count_short  <= land_count < 4'(LEVELS);
    count_full   <= install && land_ladder == ladder ? install_count == 4'(LEVELS + SPARES - 1)
                                                     : shape_count == 4'(LEVELS + SPARES);
  end

  // Everything but the current cycle's busy test is registered
  logic install_ready;

  always_ff @(posedge clk)
    install_ready <= land_valid && (land_ready || rsp_hit) && land_live && land_free
                  && land_count >= 4'(LEVELS) && land_count < 4'(LEVELS + SPARES)
                  && !install && !flush && !abort_land && !gone_land;

  assign install       = install_ready && land_free && !flush;
  assign install_count = count_sample;
  assign install_level = {land_tick, land_qty};
  assign give_up       = state == R_INSTALL && free && !found && !flush;
  assign odd_count     = land_valid && land_ready && land_live && land_free && free_last
                      && count_short && land_new == '0 && !flush;

  // ==========================================================================
  // Group reads
  // ==========================================================================
  // Word data follow a grant by three cycles, and the own group is always
  // asked for first.
  always_ff @(posedge clk) begin
    // the own group is read before its summary bit is known, and a group
    // whose bit turns out clear is ignored through own_valid
    own_due    <= {own_due[1:0], bm_grant && own_pending};
    next_due   <= {next_due[1:0], bm_grant && !own_pending && (next_pending || next_now)};
    window_due <= {window_due[1:0], win_grant && win_req};

    if (bm_grant && own_pending)
      own_pending <= 1'b0;
    else if (bm_grant && next_pending)
      next_pending <= 1'b0;

    if (state == R_LOAD && sum_grant)
      own_pending <= land_valid || shape_count != '0;
    if (state == R_SEARCH && groups_due[1])
      next_pending <= search_found && (own_pending || !bm_grant);

    if (rst || flush || state == R_IDLE || abort_search || restart_ahead) begin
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
  // after it arrives. The compare is made only while a landing target waits
  // for its read, because the generation advances at the grant and a late
  // response of the previous read would otherwise match in the cycle after
  // it. No read is granted while a target waits, so the generation is the
  // waiting read's. An abort in the arrival cycle voids the response,
  // because a target waiting behind it can move in during the next cycle
  // and would take its quantity.
  always_ff @(posedge clk) begin
    rsp_hit      <= rsp_valid && rsp_generation == generation && land_valid && !land_ready && !abort_land;
    rsp_quantity <= rsp_data;
    rsp_parity   <= rsp_parity_error;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // At a target's move into the landing register the search goes on beyond
  // it unless another ladder waits that is not behind an urgent one. While
  // it searches beyond, any change of its ladder outside the cache restarts
  // it, and so does another ladder that needs a refill, as long as the
  // landing ladder is not down to its published entries. It ends as soon as
  // the landing target's install fills the cache.
  assign go_ahead      = |(deep & ladder_select) && (!others || urgent_search);
  assign restart_ahead = beyond_land && state != R_IDLE
                      && ((land_valid && ((ahead_abort && search_here) || give_way))
                          || (state != R_LOAD && count_full));

  always_ff @(posedge clk)
    give_way <= beyond_land && land_valid && state != R_IDLE && state != R_LOAD
             && others && !urgent_search;

  // The summary request is a flip-flop set exactly while the state is LOAD,
  // because it selects the summary RAM's read address in front of the
  // summary registers.
  always_ff @(posedge clk) begin
    if (state == R_IDLE && pool_any)
      sum_req <= 1'b1;
    if (land_now && (go_ahead || pool_any))
      sum_req <= 1'b1;
    if (state == R_LOAD && sum_grant)
      sum_req <= 1'b0;
    if (rst || flush || abort_search || restart_ahead || drop_ahead)
      sum_req <= 1'b0;
  end

  // A target leaves the state machine for the landing register once its
  // slot has been read and its SRAM read granted, or at once when the slot
  // holds it. The search then goes on beyond it, and the target it finds
  // has its slot read while it waits, so it asks for the SRAM as soon as
  // the landing target has installed. A grant counts from the cycle after
  // it, which keeps the request path off the state registers.
  logic land_drop;

  assign land_now   = (state == R_WINDOW_WAIT && window_due[2] && !beyond_land && !land_valid && !count_full
                       && window_hit)
                   || (state == R_HOLD && !land_valid && !count_full && slot_hit)
                   || (state == R_SRAM && asked);
  assign land_drop  = land_valid && land_ready && land_free
                   && (!land_live || (count_sample == 4'(LEVELS + SPARES) && land_new == '0));
  assign drop_ahead = beyond_land && (odd_count || land_drop);

  always_ff @(posedge clk) begin
    parity_event <= 1'b0;

    if (gone_land)
      land_live <= 1'b0;
    if (gone_search)
      target_live <= 1'b0;
    if (m_grant) begin
      generation <= generation + 1'b1;
      asked      <= 1'b1;
    end

    summary_live <= sum_valid[ladder];

    // Landing register
    land_new <= {land_new[0], land_now};
    if (land_now) begin
      land_valid  <= 1'b1;
      land_ready  <= state != R_SRAM;
      land_live   <= target_live && !gone_search;
      land_ladder <= ladder;
      land_select <= ladder_select;
      land_tick   <= found_tick;
      land_qty    <= state == R_WINDOW_WAIT ? win_qty : slot_qty;
    end
    if (rsp_hit) begin
      land_ready   <= 1'b1;
      land_qty     <= rsp_quantity;
      parity_event <= rsp_parity;
    end
    if (install || odd_count || land_drop)
      land_valid <= 1'b0;

    case (state)
      R_IDLE: begin
        found <= 1'b0;
        if (pool_any) begin
          ladder <= pick;
          state  <= R_LOAD;
        end
      end

      // Waits out the command's READ cycle on the summary port. The need
      // flag that picked the ladder can lag an install by two cycles, so a
      // ladder found full here has nothing to search.
      R_LOAD:
        if (sum_grant) begin
          logic behind;
          behind = land_valid && land_ladder == ladder;
          last_tick   <= behind ? land_tick : shape_tail;
          last_count  <= behind ? 4'd1 : shape_count;
          beyond_land <= behind;
          summary     <= sum_row;
          if (!behind && shape_count == 4'(LEVELS + SPARES))
            state <= R_IDLE;
          else
            state <= R_MASK;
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
        sum_done  <= 1'b0;
        state     <= R_SEARCH;
      end

      // The own group's result decides first. The next group is read once
      // the summary search names it, and counts only when the own group
      // holds nothing beyond the last entry. A search beyond a landing
      // target that finds nothing leaves the ladder's flags alone.
      R_SEARCH: begin
        if (groups_due[1]) begin
          next_group <= search_index;
          next_valid <= search_found;
          sum_done   <= 1'b1;
        end
        if (own_searched[1] && own_valid && !search_found)
          own_done <= 1'b1;
        if (decide) begin
          found_tick  <= decide_tick;
          found       <= 1'b1;
          target_live <= 1'b1;
          asked       <= 1'b0;
          if (win_grant)
            state <= R_WINDOW_WAIT;
          else
            state <= R_WINDOW;
        end else if (own_done && ((sum_done && !next_valid) || (next_searched[1] && !search_found))) begin
          if (beyond_land)
            state <= R_IDLE;
          else
            state <= R_INSTALL;
        end
      end

      R_WINDOW:
        if (win_grant) begin
          asked <= 1'b0;
          state <= R_WINDOW_WAIT;
        end

      R_WINDOW_WAIT:
        if (window_due[2]) begin
          slot_hit <= window_hit;
          slot_qty <= win_qty;
          if (beyond_land || land_valid || count_full)
            state <= R_HOLD;
          else if (!window_hit)
            state <= R_SRAM;
        end

      // A target waits here while the landing register is taken, by its own
      // ladder's target or another's. A full cache then takes no refill. The
      // slot's word read meanwhile stays valid, because any change of this
      // level drops the target.
      R_HOLD:
        if (!land_valid) begin
          if (count_full)
            state <= R_IDLE;
          else if (!slot_hit)
            state <= R_SRAM;
        end

      // left through land_now
      R_SRAM: ;

      R_INSTALL:
        if (free)
          state <= R_IDLE;

      default: state <= R_IDLE;
    endcase

    if (land_now) begin
      found <= 1'b0;
      if (go_ahead)
        state <= R_LOAD;
      else if (pool_any) begin
        ladder <= pick;
        state  <= R_LOAD;
      end else
        state <= R_IDLE;
    end

    // A search beyond the landing target restarts as stated above, and so
    // does one whose landing target did not install
    if (restart_ahead || drop_ahead) begin
      state <= R_IDLE;
      found <= 1'b0;
    end

    if (abort_search) begin
      state       <= R_IDLE;
      found       <= 1'b0;
      target_live <= 1'b0;
    end
    // A target that moves in as its ladder's command aborts it is dropped
    if (abort_land || (abort_search && land_now))
      land_valid <= 1'b0;

    if (rst || flush) begin
      state       <= R_IDLE;
      found       <= 1'b0;
      target_live <= 1'b0;
      land_valid  <= 1'b0;
    end
    if (rst)
      generation <= '0;
  end

endmodule
