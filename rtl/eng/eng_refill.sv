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
  input  logic                          busy_any,
  input  logic [SLOT_W-1:0]             busy_ladder,
  input  logic                          row_busy,

  output logic [SLOT_W-1:0]             sum_addr,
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
    R_SRAM_WAIT,
    R_INSTALL
  } state_t;

  // Bids search towards lower ticks, asks towards higher ones
  localparam bit DOWN = SIDE == 0;

  state_t             state;
  logic [TICK_W-1:0]  last_tick;
  logic [3:0]         last_count;
  logic [63:0]        summary;
  logic [63:0]        groups;
  logic [63:0]        own_mask;
  logic               own_valid;
  logic [5:0]         next_group;
  logic               next_valid;
  logic               own_pending;
  logic               next_pending;
  logic [2:0]         own_due;
  logic [2:0]         next_due;
  logic [2:0]         window_due;
  logic [QTY_W-1:0]   window_qty;
  logic               window_hit;
  logic               window_ready;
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
  logic               free;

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
  function automatic logic [63:0] beyond(input logic [5:0] position);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = DOWN ? (6'(i) < position) : (6'(i) > position);
    return mask;
  endfunction

  // ==========================================================================
  // Nearest set bits
  // ==========================================================================
  // One search takes the summary word, the other the last entry's own group
  // as soon as it is read, then the next occupied group. Each result comes
  // two cycles after its input.
  logic        groups_found;
  logic [5:0]  groups_index;
  logic        feed_groups;
  logic [63:0] word_in;
  logic        word_found;
  logic [5:0]  word_index;
  logic [1:0]  own_searched;
  logic [1:0]  next_searched;

  assign word_in = own_due[2] ? bm_word & own_mask : next_due[2] ? bm_word : '0;

  eng_lowest #(
    .FROM_TOP (DOWN)
  ) u_groups (
    .clk   (clk),
    .bits  (feed_groups ? groups : '0),
    .found (groups_found),
    .index (groups_index)
  );

  eng_lowest #(
    .FROM_TOP (DOWN)
  ) u_word (
    .clk   (clk),
    .bits  (word_in),
    .found (word_found),
    .index (word_index)
  );

  always_ff @(posedge clk) begin
    feed_groups   <= state == R_MASK;
    groups_due    <= {groups_due[0], feed_groups};
    own_searched  <= {own_searched[0], own_due[2]};
    next_searched <= {next_searched[0], next_due[2]};
  end

  // ==========================================================================
  // Requests and status
  // ==========================================================================
  assign sum_addr     = ladder;
  assign bm_req       = own_pending || next_pending;
  assign bm_group     = own_pending ? last_tick[11:6] : next_group;
  // The window slot and the SRAM are read together, and the slot's quantity
  // is taken when its tag holds the target. The SRAM response is then left
  // to die on its generation.
  logic win_asked;
  logic m_asked;

  assign win_req      = state == R_WINDOW && !win_asked;
  assign win_slot     = target[8:0];
  assign m_req        = state == R_WINDOW && !m_asked;
  assign m_addr       = {ladder, target};
  assign m_generation = generation + 1'b1;

  assign active     = state != R_IDLE;
  assign has_target = state >= R_WINDOW && found;


  // The cache count of the ladder is sampled every cycle, and a result is
  // installed only after two free cycles, so the sample is current.
  logic       free_last;
  logic [3:0] count_sample;

  always_ff @(posedge clk) begin
    free_last    <= free;
    count_sample <= shape_count;
  end

  // Everything but the current cycle's busy test is registered
  logic install_ready;

  always_ff @(posedge clk)
    install_ready <= state == R_INSTALL && free && found && target_live && shape_count >= 4'(LEVELS)
                  && !install && !flush && !abort && !target_gone;

  assign free          = !(busy_any && busy_ladder == ladder) && !row_busy;
  assign install       = install_ready && free && !flush;
  assign install_count = count_sample;
  assign install_level = {target, quantity};
  assign give_up       = state == R_INSTALL && free && !found && !flush;
  assign odd_count     = state == R_INSTALL && free && free_last && found && target_live
                      && count_sample < 4'(LEVELS) && !flush;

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

    if (window_due[2]) begin
      window_qty   <= win_qty;
      window_hit   <= win_tag == target[11:9];
      window_ready <= 1'b1;
    end

    if (state == R_LOAD)
      own_pending <= shape_count != '0;
    if (state == R_SEARCH && groups_due[1])
      next_pending <= groups_found;

    if (rst || flush || state == R_IDLE || abort) begin
      own_pending  <= 1'b0;
      next_pending <= 1'b0;
      own_due      <= '0;
      next_due     <= '0;
      window_due   <= '0;
      window_ready <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    parity_event <= 1'b0;

    if (target_gone)
      target_live <= 1'b0;

    case (state)
      R_IDLE: begin
        found     <= 1'b0;
        win_asked <= 1'b0;
        m_asked   <= 1'b0;
        if (pool_any) begin
          ladder <= pick;
          state  <= R_LOAD;
        end
      end

      R_LOAD: begin
        last_tick  <= shape_tail;
        last_count <= shape_count;
        summary    <= sum_valid[ladder] ? sum_row : '0;
        own_mask   <= beyond(shape_tail[5:0]);
        state      <= R_MASK;
      end

      // An empty cache searches the whole ladder from its best end
      R_MASK: begin
        logic own;
        own = last_count != '0 && summary[last_tick[11:6]];
        groups    <= last_count == '0 ? summary : summary & beyond(last_tick[11:6]);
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
          next_group <= groups_index;
          next_valid <= groups_found;
          sum_done   <= 1'b1;
        end
        if (own_searched[1] && own_valid) begin
          own_done  <= 1'b1;
          own_hit   <= word_found;
          own_index <= word_index;
        end
        if (next_searched[1]) begin
          next_done  <= 1'b1;
          next_hit   <= word_found;
          next_index <= word_index;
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

      R_WINDOW: begin
        if (win_grant)
          win_asked <= 1'b1;
        if (m_grant) begin
          m_asked    <= 1'b1;
          generation <= generation + 1'b1;
        end
        if ((win_asked || win_grant) && (m_asked || m_grant))
          state <= R_WINDOW_WAIT;
      end

      R_WINDOW_WAIT:
        if (window_ready) begin
          quantity <= window_qty;
          if (window_hit)
            state <= R_INSTALL;
          else
            state <= R_SRAM_WAIT;
        end

      R_SRAM_WAIT:
        if (rsp_valid && rsp_generation == generation) begin
          quantity     <= rsp_data;
          parity_event <= rsp_parity_error;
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
