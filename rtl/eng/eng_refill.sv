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
  output logic                          install_found,
  output level_t                        install_level,
  output logic                          give_up,
  output logic                          parity_event
);

  typedef enum logic [4:0] {
    R_IDLE,
    R_LOAD,
    R_MASK,
    R_SUMMARY,
    R_SUMMARY_WAIT,
    R_GROUP,
    R_OWN_WAIT,
    R_OWN,
    R_OWN_1,
    R_OWN_2,
    R_NEXT_WAIT,
    R_NEXT,
    R_NEXT_1,
    R_NEXT_2,
    R_WINDOW,
    R_WINDOW_WAIT,
    R_SRAM,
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
  logic [63:0]        own_word;
  logic               own_ready;
  logic [63:0]        next_word;
  logic               next_ready;
  logic               found;
  logic               target_live;
  logic [QTY_W-1:0]   quantity;
  logic [TAG_W-2:0]   generation;
  logic               free;

  // ==========================================================================
  // Ladder choice
  // ==========================================================================
  // A ladder with a command in flight is left alone, and one whose cache is
  // down to its published entries goes first.
  logic [SLOTS-1:0]  candidates;
  logic [SLOTS-1:0]  preferred;
  logic [SLOTS-1:0]  pool;
  logic [SLOT_W-1:0] pick;

  always_comb begin
    candidates = need & ~busy;
    preferred  = candidates & urgent;
    pool       = |preferred ? preferred : candidates;
    pick       = '0;
    for (int l = SLOTS - 1; l >= 0; l--)
      if (pool[l])
        pick = SLOT_W'(l);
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
  // Nearest set bit
  // ==========================================================================
  // One search unit serves the summary word, the last entry's own group and
  // the next occupied group in turn. Its result comes two cycles after its
  // input. The input select is registered with the state.
  logic [63:0] search_in;
  logic        search_found;
  logic [5:0]  search_index;
  logic        feed_groups;
  logic        feed_own;
  logic        feed_next;

  assign search_in = ({64{feed_groups}} & groups) | ({64{feed_own}} & own_word)
                   | ({64{feed_next}} & next_word);

  always_ff @(posedge clk) begin
    feed_groups <= state == R_MASK;
    feed_own    <= state == R_OWN_WAIT && own_valid && own_ready;
    feed_next   <= state == R_NEXT_WAIT && next_valid && next_ready;
  end

  eng_lowest #(
    .FROM_TOP (DOWN)
  ) u_search (
    .clk   (clk),
    .bits  (search_in),
    .found (search_found),
    .index (search_index)
  );

  // ==========================================================================
  // Requests and status
  // ==========================================================================
  assign sum_addr     = ladder;
  assign bm_req       = own_pending || next_pending;
  assign bm_group     = own_pending ? last_tick[11:6] : next_group;
  assign win_req      = state == R_WINDOW;
  assign win_slot     = target[8:0];
  assign m_req        = state == R_SRAM;
  assign m_addr       = {ladder, target};
  assign m_generation = generation + 1'b1;

  assign active     = state != R_IDLE;
  assign has_target = state >= R_WINDOW && found;

  logic [SLOTS-1:0] ladder_onehot;

  assign free          = !(|(busy & ladder_onehot)) && !row_busy;
  assign install       = state == R_INSTALL && free && found && target_live && !flush;
  assign install_found = found;
  assign install_level = '{tick: target, qty: quantity};
  assign give_up       = state == R_INSTALL && free && !found && !flush;

  // ==========================================================================
  // Group reads
  // ==========================================================================
  // Word data follow a grant by three cycles, and the own group is always
  // asked for first.
  always_ff @(posedge clk) begin
    own_due    <= {own_due[1:0], bm_grant && own_pending};
    next_due   <= {next_due[1:0], bm_grant && !own_pending && next_pending};
    window_due <= {window_due[1:0], win_grant && win_req};

    if (bm_grant && own_pending)
      own_pending <= 1'b0;
    else if (bm_grant && next_pending)
      next_pending <= 1'b0;

    if (own_due[2]) begin
      own_word  <= bm_word & own_mask;
      own_ready <= 1'b1;
    end
    if (next_due[2]) begin
      next_word  <= bm_word;
      next_ready <= 1'b1;
    end

    if (state == R_MASK)
      own_pending <= last_count != '0 && summary[last_tick[11:6]];
    if (state == R_GROUP)
      next_pending <= search_found;

    if (rst || flush || state == R_IDLE || abort) begin
      own_pending  <= 1'b0;
      next_pending <= 1'b0;
      own_due      <= '0;
      next_due     <= '0;
      window_due   <= '0;
      own_ready    <= 1'b0;
      next_ready   <= 1'b0;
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
        found <= 1'b0;
        if (|candidates) begin
          ladder        <= pick;
          ladder_onehot <= SLOTS'(1) << pick;
          state         <= R_LOAD;
        end
      end

      R_LOAD: begin
        last_tick  <= shape_tail;
        last_count <= shape_count;
        summary    <= sum_valid[ladder] ? sum_row : '0;
        state      <= R_MASK;
      end

      // An empty cache searches the whole ladder from its best end
      R_MASK: begin
        groups    <= last_count == '0 ? summary : summary & beyond(last_tick[11:6]);
        own_valid <= last_count != '0 && summary[last_tick[11:6]];
        own_mask  <= beyond(last_tick[5:0]);
        state     <= R_SUMMARY;
      end

      R_SUMMARY:      state <= R_SUMMARY_WAIT;
      R_SUMMARY_WAIT: state <= R_GROUP;

      R_GROUP: begin
        next_group <= search_index;
        next_valid <= search_found;
        state      <= R_OWN_WAIT;
      end

      R_OWN_WAIT:
        if (!own_valid)
          state <= R_NEXT_WAIT;
        else if (own_ready)
          state <= R_OWN;

      R_OWN:   state <= R_OWN_1;
      R_OWN_1: state <= R_OWN_2;

      R_OWN_2:
        if (search_found) begin
          target      <= {last_tick[11:6], search_index};
          found       <= 1'b1;
          target_live <= 1'b1;
          state       <= R_WINDOW;
        end else begin
          state <= R_NEXT_WAIT;
        end

      R_NEXT_WAIT:
        if (!next_valid)
          state <= R_INSTALL;
        else if (next_ready)
          state <= R_NEXT;

      R_NEXT:   state <= R_NEXT_1;
      R_NEXT_1: state <= R_NEXT_2;

      R_NEXT_2: begin
        if (search_found) begin
          target      <= {next_group, search_index};
          found       <= 1'b1;
          target_live <= 1'b1;
          state       <= R_WINDOW;
        end else begin
          state <= R_INSTALL;
        end
      end

      R_WINDOW:
        if (win_grant)
          state <= R_WINDOW_WAIT;

      R_WINDOW_WAIT:
        if (window_due[2]) begin
          quantity <= win_qty;
          state    <= win_tag == target[11:9] ? R_INSTALL : R_SRAM;
        end

      R_SRAM:
        if (m_grant) begin
          generation <= generation + 1'b1;
          state      <= R_SRAM_WAIT;
        end

      R_SRAM_WAIT:
        if (rsp_valid && rsp_generation == generation) begin
          quantity     <= rsp_data;
          parity_event <= rsp_parity_error;
          state        <= R_INSTALL;
        end

      R_INSTALL:
        if (free)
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
