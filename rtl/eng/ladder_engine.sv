// ============================================================================
// ladder_engine.sv : ten-level books of one side of a segment
// ============================================================================

module ladder_engine
  import lob_pkg::*;
#(
  parameter int SEGMENT = 0,
  parameter int SIDE    = 0,
  parameter int SLOTS   = 24
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  eng_cmd_t            cmd,

  input  logic                sram_lost,

  output logic                m_valid,
  input  logic                m_ready,
  output logic                m_write,
  output logic [16:0]         m_addr,
  output logic [31:0]         m_wdata,
  output logic [TAG_W-1:0]    m_tag,
  input  logic                m_rsp_valid,
  input  logic [31:0]         m_rsp_data,
  input  logic [TAG_W-1:0]    m_rsp_tag,
  input  logic                m_rsp_parity_error,

  output logic                f_valid,
  input  logic                f_ready,
  output logic [16:0]         f_addr,
  output logic [TAG_W-1:0]    f_tag,
  input  logic                f_rsp_valid,
  input  logic [31:0]         f_rsp_data,
  input  logic [TAG_W-1:0]    f_rsp_tag,
  input  logic                f_rsp_parity_error,

  output logic                commit_valid,
  output logic [SLOT_W-1:0]   commit_slot,
  output side_record_t        commit_record,
  output logic [SEQ_W-1:0]    applied_seq,
  output logic [SLOTS-1:0]    stale,
  output logic [SLOTS-1:0]    dirty_set,
  output logic                clear_all,

  input  logic                reg_stb,
  input  logic                reg_we,
  input  logic [REG_AW-1:0]   reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,

  output logic                trace_cmd,
  output logic [2:0]          trace_op,
  output logic                trace_seq_valid,
  output logic [SEQ_W-1:0]    trace_seq,
  output logic [SLOT_W-1:0]   trace_slot,
  output logic [7:0]          trace_cycles,
  output logic [STAMP_W-1:0]  trace_stamp,
  output logic                trace_commit,
  output logic [SEQ_W-1:0]    trace_commit_seq,
  output logic [STAMP_W-1:0]  trace_commit_stamp
);

  localparam int ENTRIES = LEVELS + SPARES;
  localparam int LADDER_W = $clog2(SLOTS);

  // The best level sits 383 ticks above a bid ladder's base and 128 above an
  // ask ladder's, because levels better than the best are empty.
  localparam logic [12:0] OFFSET    = SIDE == 0 ? 13'd383 : 13'd128;
  localparam logic [12:0] DRIFT     = 13'd64;
  localparam logic [12:0] BASE_MAX  = 13'(TICKS - WIN_TICKS);

  localparam logic [7:0]  REG_BLOCK = SIDE == 0 ? 8'h23 : 8'h24;

  function automatic logic better(input logic [TICK_W-1:0] a, input logic [TICK_W-1:0] b);
    return SIDE == 0 ? a > b : a < b;
  endfunction

  // ==========================================================================
  // Command acceptance
  // ==========================================================================
  // One-hot stages
  localparam int S_IDLE    = 0;
  localparam int S_READ    = 1;
  localparam int S_COMPARE = 2;
  localparam int S_DECIDE  = 3;
  localparam int S_ISSUE   = 4;
  localparam int S_WAIT    = 5;
  localparam int S_CALC    = 6;
  localparam int S_APPLY   = 7;
  localparam int S_HOLD    = 8;
  localparam int S_END     = 9;
  localparam int STAGES    = 10;

  typedef enum logic [1:0] {
    SRC_ZERO,
    SRC_CACHE,
    SRC_WINDOW,
    SRC_SRAM
  } source_t;

  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] stage_next;
  logic              accept;
  logic              lost_pending;
  logic              clear_now;

  assign accept = cmd_valid && cmd_ready;

  // Command fields decoded in the accept cycle
  logic              in_range;
  logic              in_mine;

  assign in_range = cmd.slot < SLOT_W'(SLOTS);
  assign in_mine  = cmd.slot_valid && in_range && cmd.side == SIDE[0];

  eng_cmd_t          cmd_r;
  logic [SLOTS-1:0]  lsel;
  logic [SLOTS-1:0]  busy;
  logic              touch_in;

  assign touch_in = (in_mine && (cmd.op == OP_ADD || cmd.op == OP_REDUCE || cmd.op == OP_SET
                                 || (cmd.op == OP_NONE && (cmd.refresh_begin || cmd.refresh_end))))
                 || (cmd.op == OP_CLEAR && in_range);

  // A ladder is busy from the cycle after its command is accepted to the
  // command's last cycle. The refill and the parity flags leave it alone.
  always_ff @(posedge clk) begin
    if (accept)
      busy <= touch_in ? SLOTS'(1) << cmd.slot : '0;
    else if (stage_next[S_IDLE])
      busy <= '0;
    if (rst)
      busy <= '0;
  end

  logic              level_op;
  logic              flag_begin;
  logic              flag_end;
  logic              is_gap;
  logic              is_clear;
  logic              touches;
  logic              cleared;
  logic              qty_nonzero;
  logic [63:0]       group_onehot;
  logic [63:0]       bit_onehot;
  logic [LADDER_W-1:0] ladder;

  assign ladder = cmd_r.slot[LADDER_W-1:0];

  always_ff @(posedge clk)
    if (accept) begin
      logic flag_op;
      flag_op     = cmd.op == OP_NONE || cmd.op == OP_ADD || cmd.op == OP_REDUCE || cmd.op == OP_SET;
      cmd_r       <= cmd;
      lsel        <= in_range ? SLOTS'(1) << cmd.slot : '0;
      level_op    <= in_mine && (cmd.op == OP_ADD || cmd.op == OP_REDUCE || cmd.op == OP_SET);
      flag_begin  <= in_mine && flag_op && cmd.refresh_begin;
      flag_end    <= in_mine && flag_op && cmd.refresh_end;
      is_gap      <= cmd.op == OP_GAP;
      is_clear    <= cmd.op == OP_CLEAR && in_range;
      touches     <= touch_in;
      cleared     <= (in_mine && flag_op && cmd.refresh_begin) || (cmd.op == OP_CLEAR && in_range);
      qty_nonzero <= cmd.qty != '0;
      group_onehot <= 64'd1 << cmd.tick[11:6];
      bit_onehot   <= 64'd1 << cmd.tick[5:0];
    end

  // The compares read their own copy of the tick, because cmd_r feeds the
  // whole engine and is placed far from the cache row. The copy loads on
  // cmd_ready, so synthesis cannot merge it with cmd_r, and it differs from
  // cmd_r only in IDLE and END, where no compare runs.
  logic [TICK_W-1:0] compare_tick;
  logic              compare_set;

  always_ff @(posedge clk)
    if (cmd_ready) begin
      compare_tick <= cmd.tick;
      compare_set  <= cmd.op == OP_SET;
    end

  // ==========================================================================
  // Ladder state
  // ==========================================================================
  // Cache count, last entry, level count and base are kept in distributed
  // RAM and count only while the ladder's live bit is set, so any number of
  // ladders clears in one cycle. The cache row and summary word follow the
  // same bit.
  logic [SLOTS-1:0]             lad_live;
  logic [SLOTS-1:0]             lad_need;
  logic [SLOTS-1:0]             lad_urgent;
  logic [SLOTS-1:0][1:0]        lad_more;
  logic [SLOTS-1:0]             lad_centered;
  logic [SLOTS-1:0]             lad_stale;
  logic [SLOTS-1:0]             lad_refresh;
  logic [SLOTS-1:0]             lad_parity;

  logic [SLOTS-1:0]             lad_live_d;
  logic [SLOTS-1:0]             lad_need_d;
  logic [SLOTS-1:0]             lad_urgent_d;
  logic [SLOTS-1:0][1:0]        lad_more_d;
  logic [SLOTS-1:0]             lad_centered_d;
  logic [SLOTS-1:0]             lad_stale_d;
  logic [SLOTS-1:0]             lad_refresh_d;
  logic [SLOTS-1:0]             lad_parity_d;

  assign stale = lad_stale;

  // ==========================================================================
  // Window, bitmap, summary and cache stores
  // ==========================================================================
  logic [SLOT_W-1:0]    win_rd_ladder;
  logic [8:0]           win_rd_slot;
  logic [2:0]           win_tag;
  logic [QTY_W-1:0]     win_qty;
  logic                 win_wr_en;
  logic [SLOT_W-1:0]    win_wr_ladder;
  logic [8:0]           win_wr_slot;
  logic [2:0]           win_wr_tag;
  logic [QTY_W-1:0]     win_wr_qty;

  eng_window #(
    .SLOTS (SLOTS)
  ) u_window (
    .clk       (clk),
    .rd_ladder (win_rd_ladder),
    .rd_slot   (win_rd_slot),
    .rd_tag    (win_tag),
    .rd_qty    (win_qty),
    .wr_en     (win_wr_en),
    .wr_ladder (win_wr_ladder),
    .wr_slot   (win_wr_slot),
    .wr_tag    (win_wr_tag),
    .wr_qty    (win_wr_qty)
  );

  logic [SLOT_W-1:0]    bm_rd_ladder;
  logic [5:0]           bm_rd_group;
  logic [63:0]          bm_word;
  logic                 bm_bit;
  logic                 bm_wr_en;
  logic [63:0]          bm_wr_word;

  eng_bitmap #(
    .SLOTS (SLOTS)
  ) u_bitmap (
    .clk        (clk),
    .rd_ladder  (bm_rd_ladder),
    .rd_group   (bm_rd_group),
    .rd_bit     (cmd.tick[5:0]),
    .rd_word    (bm_word),
    .rd_bit_set (bm_bit),
    .wr_en      (bm_wr_en),
    .wr_ladder  (cmd_r.slot),
    .wr_group   (cmd_r.tick[11:6]),
    .wr_word    (bm_wr_word)
  );

  // The summary word has one read port, taken by the command at READ and
  // by the refill and the loader in other cycles. The cache count and last
  // entry have two copies and the count a third, because the refill reads
  // the counts of its search ladder and its landing ladder in every cycle.
  logic                 sum_wr_en;
  logic [63:0]          sum_wr_row;
  logic [LADDER_W-1:0]  sum_rd_addr;
  logic [63:0]          sum_rd_row;
  logic [SLOT_W-1:0]    rf_sum_addr;

  eng_lutram #(
    .WIDTH (64),
    .DEPTH (SLOTS)
  ) u_summary (
    .clk     (clk),
    .wr_en   (sum_wr_en),
    .wr_addr (ladder),
    .wr_data (sum_wr_row),
    .rd_addr (sum_rd_addr),
    .rd_data (sum_rd_row)
  );

  typedef struct packed {
    logic [3:0]        count;
    logic [TICK_W-1:0] tail;
  } shape_t;

  typedef struct packed {
    logic [12:0]       levels;
    logic [TICK_W-1:0] base;
  } place_t;

  logic                 shape_wr_en;
  logic [LADDER_W-1:0]  shape_wr_addr;
  shape_t               shape_wr_data;
  shape_t               shape_a;
  shape_t               shape_b;
  logic                 place_wr_en;
  place_t               place_wr_data;
  place_t               place;

  eng_lutram #(
    .WIDTH ($bits(shape_t)),
    .DEPTH (SLOTS)
  ) u_shape_a (
    .clk     (clk),
    .wr_en   (shape_wr_en),
    .wr_addr (shape_wr_addr),
    .wr_data (shape_wr_data),
    .rd_addr (ladder),
    .rd_data (shape_a)
  );

  eng_lutram #(
    .WIDTH ($bits(shape_t)),
    .DEPTH (SLOTS)
  ) u_shape_b (
    .clk     (clk),
    .wr_en   (shape_wr_en),
    .wr_addr (shape_wr_addr),
    .wr_data (shape_wr_data),
    .rd_addr (rf_sum_addr[LADDER_W-1:0]),
    .rd_data (shape_b)
  );

  logic [3:0]           land_count;
  logic [SLOT_W-1:0]    rf_land_ladder;

  eng_lutram #(
    .WIDTH (4),
    .DEPTH (SLOTS)
  ) u_shape_land (
    .clk     (clk),
    .wr_en   (shape_wr_en),
    .wr_addr (shape_wr_addr),
    .wr_data (shape_wr_data.count),
    .rd_addr (rf_land_ladder[LADDER_W-1:0]),
    .rd_data (land_count)
  );

  eng_lutram #(
    .WIDTH ($bits(place_t)),
    .DEPTH (SLOTS)
  ) u_place (
    .clk     (clk),
    .wr_en   (place_wr_en),
    .wr_addr (ladder),
    .wr_data (place_wr_data),
    .rd_addr (ladder),
    .rd_data (place)
  );

  // Each cache entry has its own RAM, so a refill writes one entry alone.
  // Ladders 0 to 15 and the ones above sit in separate 16-word RAMs, and
  // the working copy takes the half it needs, so no read mux is built.
  localparam int LOW_DEPTH  = SLOTS < 16 ? SLOTS : 16;
  localparam int HIGH_DEPTH = SLOTS > 16 ? SLOTS - 16 : 1;
  localparam int LOW_W      = $clog2(LOW_DEPTH);
  localparam int HIGH_W     = HIGH_DEPTH > 1 ? $clog2(HIGH_DEPTH) : 1;

  logic [ENTRIES-1:0]   row_wr_low;
  logic [ENTRIES-1:0]   row_wr_high;
  logic [LADDER_W-1:0]  row_wr_addr;
  level_t [ENTRIES-1:0] row_wr_data;
  level_t [ENTRIES-1:0] row_low;
  level_t [ENTRIES-1:0] row_high;
  logic                 read_high;

  assign read_high = ladder >= LADDER_W'(16);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    eng_lutram #(
      .WIDTH ($bits(level_t)),
      .DEPTH (LOW_DEPTH)
    ) u_low (
      .clk     (clk),
      .wr_en   (row_wr_low[i]),
      .wr_addr (row_wr_addr[LOW_W-1:0]),
      .wr_data (row_wr_data[i]),
      .rd_addr (ladder[LOW_W-1:0]),
      .rd_data (row_low[i])
    );

    if (SLOTS > 16) begin : g_high
      eng_lutram #(
        .WIDTH ($bits(level_t)),
        .DEPTH (HIGH_DEPTH)
      ) u_high (
        .clk     (clk),
        .wr_en   (row_wr_high[i]),
        .wr_addr (row_wr_addr[HIGH_W-1:0]),
        .wr_data (row_wr_data[i]),
        .rd_addr (ladder[HIGH_W-1:0]),
        .rd_data (row_high[i])
      );
    end else begin : g_no_high
      assign row_high[i] = '0;
    end
  end


  // ==========================================================================
  // Stage READ: ladder state
  // ==========================================================================
  // A refresh begin or a table commit sees its ladder already empty
  logic                 read_live;
  logic                 read_centered;
  logic                 read_stale;
  logic                 read_refresh;
  logic                 row_ok_d;
  logic [3:0]           read_count;

  always_comb begin
    read_live     = |(lad_live & lsel);
    read_centered = |(lad_centered & lsel);
    read_stale    = |(lad_stale & lsel);
    read_refresh  = |(lad_refresh & lsel);
    row_ok_d      = read_live && !cleared;
    read_count    = row_ok_d ? shape_a.count : '0;
  end

  level_t [ENTRIES-1:0] work;
  logic [3:0]           work_count;
  logic [ENTRIES-1:0]   tail_select;
  logic [3:0]           count_next;
  logic [ENTRIES-1:0]   valid_vec;
  logic                 row_ok;
  logic [TICK_W-1:0]    l_tail;
  logic [12:0]          l_levels;
  logic [TICK_W-1:0]    l_base;
  logic [12:0]          l_upper;
  logic [12:0]          l_lower;
  logic                 l_below_top;
  logic                 l_above_zero;
  logic                 l_centered;
  logic                 l_stale;
  logic                 l_refresh;
  logic [63:0]          sum_row;
  logic                 fast_commit;

  always_ff @(posedge clk) begin
    if (stage[S_READ]) begin
      for (int i = 0; i < ENTRIES; i++) begin
        valid_vec[i]   <= 4'(i) < read_count;
        tail_select[i] <= 4'(i + 1) == read_count;
      end
      row_ok      <= row_ok_d;
      work_count  <= read_count;
      l_tail      <= shape_a.tail;
      l_levels    <= row_ok_d ? place.levels : '0;
      l_base      <= place.base;
      l_centered  <= read_centered && !cleared;
      l_stale     <= read_stale;
      l_refresh   <= read_refresh;
      sum_row     <= sum_rd_row;
      fast_commit <= cleared || (flag_end && (read_refresh || flag_begin));
    end

    if (stage[S_APPLY]) begin
      work_count <= count_next;
      for (int i = 0; i < ENTRIES; i++)
        tail_select[i] <= 4'(i + 1) == count_next;
    end

    // The SRAM is gone while this command waits for it, so it goes on
    // against an empty ladder.
    if (clear_now) begin
      work_count  <= '0;
      tail_select <= '0;
      valid_vec   <= '0;
      row_ok      <= 1'b0;
      l_levels    <= '0;
      l_centered  <= 1'b0;
      l_stale     <= 1'b1;
      l_refresh   <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage COMPARE: twelve parallel compares
  // ==========================================================================
  logic [ENTRIES-1:0]   hit_vec;
  logic [ENTRIES-1:0]   better_vec;
  logic                 sum_bit;
  logic                 lookup_miss;
  logic                 in_window;
  logic                 beyond_last;
  logic                 snap_on;
  logic                 snap_fetch;
  logic [TICK_W-1:0]    snap_target;

  logic                 rf_active;
  logic [SLOT_W-1:0]    rf_ladder;
  logic [SLOTS-1:0]     rf_select;
  logic                 rf_has_target;
  logic [TICK_W-1:0]    rf_target;
  logic                 rf_landing;
  logic [SLOTS-1:0]     rf_land_select;
  logic [TICK_W-1:0]    rf_land_tick;

  logic [12:0]          window_offset;

  assign window_offset = {1'b0, cmd_r.tick} - {1'b0, l_base};

  logic [ENTRIES-1:0]   compare_hit;
  logic                 compare_sum_bit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      compare_hit[i] = valid_vec[i] && work[i].tick == compare_tick;
    compare_sum_bit = row_ok && |(sum_row & group_onehot);
  end

  // The landing target comes first, because it lies between the last entry
  // and any target searched beyond it on the same ladder.
  logic snap_land;
  logic snap_search;

  assign snap_land   = rf_landing && rf_land_ladder == cmd_r.slot;
  assign snap_search = rf_active && rf_ladder == cmd_r.slot;

  always_ff @(posedge clk) begin
    if (stage[S_COMPARE]) begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit_vec[i]    <= compare_hit[i];
        better_vec[i] <= valid_vec[i] && better(work[i].tick, compare_tick);
      end

      sum_bit     <= compare_sum_bit;
      lookup_miss <= compare_sum_bit && !(|compare_hit) && !compare_set;
      l_upper     <= {1'b0, l_base} + OFFSET + DRIFT;
      l_lower     <= {1'b0, l_base} + OFFSET - DRIFT;
      l_below_top  <= 13'(l_base) != BASE_MAX;
      l_above_zero <= l_base != '0;
      in_window   <= !window_offset[12] && window_offset[11:9] == '0;
      beyond_last <= work_count == '0 || !better(cmd_r.tick, l_tail);
      snap_on     <= snap_land || snap_search;
      snap_fetch  <= snap_land || (snap_search && rf_has_target);
      snap_target <= snap_land ? rf_land_tick : rf_target;
    end
    if (clear_now) begin
      hit_vec     <= '0;
      better_vec  <= '0;
      sum_bit     <= 1'b0;
      lookup_miss <= 1'b0;
      beyond_last <= 1'b1;
      snap_on     <= 1'b0;
      snap_fetch  <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage DECIDE: source of the old quantity
  // ==========================================================================
  // Cache first, then a slot whose tag holds the tick, then the SRAM. A level
  // refresh and an empty level never read.
  logic                 decide_occupied;
  logic                 decide_hit;
  logic                 decide_slot;
  logic                 decide_sram;

  assign decide_occupied = sum_bit && bm_bit;
  assign decide_hit      = |hit_vec;
  assign decide_slot     = win_tag == cmd_r.tick[11:9];
  assign decide_sram     = lookup_miss && bm_bit && !decide_slot;

  logic                 occupied;
  logic                 hit_any;
  logic                 slot_hit;
  logic [ENTRIES-1:0]   insert_at;
  logic [ENTRIES-1:0]   shift_up;
  logic [ENTRIES-1:0]   shift_down;
  logic                 tail_position;
  logic                 all_cached;
  logic                 target_equal;
  logic                 target_beyond;
  source_t              source;
  logic [QTY_W-1:0]     cache_qty;
  logic [QTY_W-1:0]     window_qty;
  logic [63:0]          base_word;
  logic                 base_valid;
  logic                 others;

  logic [QTY_W-1:0]     decide_cache_qty;

  always_comb begin
    decide_cache_qty = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (hit_vec[i])
        decide_cache_qty = decide_cache_qty | work[i].qty;
  end

  always_ff @(posedge clk) begin
    if (stage[S_DECIDE]) begin
      for (int i = 0; i < ENTRIES; i++) begin
        insert_at[i]  <= (i == 0 || better_vec[i == 0 ? 0 : i - 1]) && !better_vec[i];
        // a hit sits exactly at the insert position, so the entries from
        // it on are the ones that are not better
        shift_up[i]   <= !better_vec[i];
        shift_down[i] <= i != 0 && !better_vec[i == 0 ? 0 : i - 1];
      end
      occupied      <= decide_occupied;
      hit_any       <= decide_hit;
      slot_hit      <= decide_slot;
      tail_position <= better_vec == valid_vec;
      all_cached    <= l_levels == 13'(work_count);
      target_equal  <= snap_target == cmd_r.tick;
      target_beyond <= better(cmd_r.tick, snap_target);
      cache_qty     <= decide_cache_qty;
      window_qty    <= win_qty;
      base_word     <= bm_word;
      base_valid    <= sum_bit;
      others        <= sum_bit && |(bm_word & ~bit_onehot);
      if (!decide_occupied)
        source <= SRC_ZERO;
      else if (decide_hit)
        source <= SRC_CACHE;
      else if (decide_slot)
        source <= SRC_WINDOW;
      else
        source <= SRC_SRAM;
    end
    if (clear_now) begin
      insert_at     <= ENTRIES'(1);
      shift_up      <= '0;
      shift_down    <= ~ENTRIES'(1);
      occupied      <= 1'b0;
      hit_any       <= 1'b0;
      tail_position <= 1'b1;
      all_cached    <= 1'b1;
      base_valid    <= 1'b0;
      others        <= 1'b0;
      source        <= SRC_ZERO;
    end
  end

  // ==========================================================================
  // Message port and responses
  // ==========================================================================
  // One request register serves the command's read and write and the refill
  // reads. The command has it from READ until its read is issued, so its
  // own read never waits behind a refill, and a refill read can go out in
  // CALC and APPLY. The command's write is parked in its own register at
  // APPLY and goes out ahead of any later request, so APPLY never waits for
  // the port. A command without a read waits in CALC while an earlier write
  // is still parked.
  //
  // The command's read is presented from DECIDE, because the window tag and
  // the bitmap bit arrive only in that cycle. Its address is loaded into the
  // request register while the command owns the port and the register is
  // empty (cmd_loaded), so only the valid bit comes late, and the address,
  // tag and write bit reach the controller from flip-flops.
  //
  // The refill's permission and every load decision are taken from
  // registers alone. The controller's ready only empties the register, and
  // a new request is loaded in the cycle after that.
  logic                 rsp_valid;
  logic [TAG_W-1:0]     rsp_tag;
  logic [QTY_W-1:0]     rsp_data;
  logic                 rsp_parity_error;
  logic                 cmd_response;
  logic                 read_now;
  logic                 load_post;
  logic                 load_refill;
  logic                 refill_turn;
  logic                 post_valid;
  logic [16:0]          post_addr;
  logic [QTY_W-1:0]     post_data;
  logic                 m_free;
  logic                 m_owned;
  logic                 cmd_loaded;
  logic                 held_valid;
  logic                 held_write;
  logic [16:0]          held_addr;
  logic [TAG_W-1:0]     held_tag;
  logic [16:0]          cmd_addr;
  logic                 level_changed;
  logic                 window_due;

  logic                 rf_m_req;
  logic [16:0]          rf_m_addr;
  logic [TAG_W-2:0]     rf_m_generation;

  logic [QTY_W-1:0]     new_qty;
  logic                 new_occupied;

  always_ff @(posedge clk) begin
    rsp_valid        <= m_rsp_valid && !rst;
    rsp_tag          <= m_rsp_tag;
    rsp_data         <= m_rsp_data;
    rsp_parity_error <= m_rsp_parity_error;
    if (clear_now || sram_lost)
      rsp_valid <= 1'b0;
  end

  assign cmd_response  = rsp_valid && !rsp_tag[TAG_W-1];
  assign cmd_addr      = {cmd_r.slot, cmd_r.tick};
  assign m_free        = !held_valid || m_ready;
  assign m_owned       = stage[S_READ] || stage[S_COMPARE] || stage[S_DECIDE] || stage[S_ISSUE];
  assign load_post     = post_valid && m_free && !clear_now;
  assign read_now      = ((stage[S_DECIDE] && decide_sram) || stage[S_ISSUE]) && !held_valid && !post_valid
                      && !lost_pending && cmd_loaded;
  assign refill_turn   = !held_valid && !post_valid && !m_owned && !clear_now && !lost_pending;
  assign load_refill   = rf_m_req && refill_turn;

  always_ff @(posedge clk) begin
    if (load_post)
      post_valid <= 1'b0;
    if (stage[S_APPLY] && level_changed) begin
      post_valid <= 1'b1;
      post_addr  <= {cmd_r.slot, cmd_r.tick};
      post_data  <= new_qty;
    end
    if (rst || sram_lost || clear_now)
      post_valid <= 1'b0;
  end

  // In a cycle where the refill may take the port, its address is loaded
  // whether or not it asks, so only the valid bit waits for its late request.
  always_ff @(posedge clk) begin
    if (held_valid && m_ready)
      held_valid <= 1'b0;

    // The register already holds the command's read when read_now is set
    cmd_loaded <= 1'b0;
    if (read_now) begin
      held_valid <= !m_ready;
    end else if (load_post) begin
      held_valid <= 1'b1;
      held_write <= 1'b1;
      held_addr  <= post_addr;
      m_wdata    <= post_data;
    end else if (refill_turn) begin
      held_valid <= rf_m_req;
      held_write <= 1'b0;
      held_addr  <= rf_m_addr;
      held_tag   <= {1'b1, rf_m_generation};
    end else if (m_owned && !held_valid) begin
      held_write <= 1'b0;
      held_addr  <= cmd_addr;
      held_tag   <= '0;
      cmd_loaded <= 1'b1;
    end

    // No response comes after sram_lost, so nothing is left waiting
    if (rst || sram_lost || clear_now)
      held_valid <= 1'b0;
  end

  assign m_valid = held_valid || read_now;
  assign m_write = held_valid && held_write;
  assign m_addr  = held_addr;
  assign m_tag   = held_tag;

  // ==========================================================================
  // Stage CALC: new quantity
  // ==========================================================================
  logic                 cmd_parity;
  logic                 qty_changed;
  logic                 event_overflow;
  logic                 event_below;
  logic                 event_empty;

  // The SRAM path computes in the cycle its registered response is seen
  logic calc;
  logic calc_occupied;
  logic calc_less;

  // Occupancy after the command. The three compares run side by side,
  // ahead of the source select.
  always_comb begin
    calc_less = source == SRC_CACHE  ? cmd_r.qty < cache_qty
              : source == SRC_WINDOW ? cmd_r.qty < window_qty
              :                        cmd_r.qty < rsp_data;
    case (cmd_r.op)
      OP_ADD:    calc_occupied = occupied || qty_nonzero;
      OP_REDUCE: calc_occupied = occupied && calc_less;
      default:   calc_occupied = qty_nonzero;
    endcase
  end

  assign calc = stage[S_CALC] || (stage[S_WAIT] && cmd_response && !clear_now);

  always_ff @(posedge clk) begin
    if (stage[S_WAIT] && cmd_response)
      cmd_parity <= rsp_parity_error;
    if (stage[S_READ] || clear_now)
      cmd_parity <= 1'b0;
  end

  always_ff @(posedge clk)
    if (calc) begin
      logic [QTY_W-1:0] old;
      logic [QTY_W:0]   sum;
      logic [QTY_W:0]   difference;
      case (source)
        SRC_CACHE:  old = cache_qty;
        SRC_WINDOW: old = window_qty;
        SRC_SRAM:   old = rsp_data;
        default:    old = '0;
      endcase
      sum            = {1'b0, old} + {1'b0, cmd_r.qty};
      difference     = {1'b0, old} - {1'b0, cmd_r.qty};
      event_overflow <= 1'b0;
      event_below    <= 1'b0;
      event_empty    <= 1'b0;
      // a reduce never occupies an empty level, so the compare is not needed
      level_changed  <= occupied || (cmd_r.op != OP_REDUCE && qty_nonzero);
      window_due     <= (occupied || (cmd_r.op != OP_REDUCE && qty_nonzero)) && (in_window || slot_hit);
      case (cmd_r.op)
        OP_ADD: begin
          new_qty        <= sum[QTY_W] ? '1 : sum[QTY_W-1:0];
          new_occupied   <= occupied || qty_nonzero;
          qty_changed    <= qty_nonzero;
          event_overflow <= sum[QTY_W];
        end
        OP_REDUCE: begin
          qty_changed <= occupied;
          if (!occupied) begin
            new_qty      <= '0;
            new_occupied <= 1'b0;
            event_empty  <= 1'b1;
          end else if (difference[QTY_W]) begin
            new_qty      <= '0;
            new_occupied <= 1'b0;
            event_below  <= 1'b1;
          end else begin
            new_qty      <= difference[QTY_W-1:0];
            new_occupied <= calc_less;
          end
        end
        default: begin
          new_qty      <= cmd_r.qty;
          new_occupied <= qty_nonzero;
          qty_changed  <= 1'b1;
        end
      endcase
    end

  // ==========================================================================
  // Stage APPLY: cache, bitmap, window and SRAM
  // ==========================================================================
  // A new level enters the cache when it is better than the last entry. It
  // goes to the tail only while the cache holds every level of the ladder,
  // or while a refill read for a worse target is outstanding. A target that
  // a message sets is installed at once with the message's quantity.
  logic new_level;
  logic gone_level;
  logic op_update;
  logic op_remove;
  logic op_insert;
  logic takes_target;
  logic tail_allowed;
  logic [12:0] levels_next;
  logic need_next;
  logic urgent_next;
  logic record_next;
  logic abort_next;
  logic gone_next;
  logic ahead_next;

  // Every outcome that does not depend on the new quantity is prepared in
  // the cycles between DECIDE and APPLY, from registers that hold still
  // until the next command. APPLY then only selects with new_occupied.
  logic        prep_insert;
  logic        prep_takes;
  logic        prep_hit_published;
  logic        prep_insert_published;
  logic [3:0]  prep_count_up;
  logic [3:0]  prep_count_down;
  logic        prep_up_short;
  logic        prep_down_short;
  logic        prep_same_short;
  logic [12:0] prep_levels_up;
  logic [12:0] prep_levels_down;
  logic [2:0]  prep_beyond;
  logic [2:0][1:0] prep_more;

  always_ff @(posedge clk) begin
    logic [12:0] gap;
    gap = l_levels - 13'(work_count);
    prep_takes            <= snap_fetch && target_equal && occupied && !hit_any;
    prep_insert           <= (!occupied && (!tail_position || tail_allowed))
                          || (snap_fetch && target_equal && occupied && !hit_any);
    prep_hit_published    <= |hit_vec[LEVELS-1:0];
    prep_insert_published <= |insert_at[LEVELS-1:0];
    prep_count_up         <= work_count == 4'(ENTRIES) ? work_count : work_count + 1'b1;
    prep_count_down       <= work_count - 1'b1;
    prep_up_short         <= work_count < 4'(LEVELS);
    prep_down_short       <= work_count <= 4'(LEVELS + 1);
    prep_same_short       <= work_count <= 4'(LEVELS);
    prep_levels_up        <= l_levels + 1'b1;
    prep_levels_down      <= l_levels - 1'b1;
    // beyond the cache after -1, 0, +1
    prep_beyond           <= {1'b1, gap != '0, gap > 13'd1};
    prep_more[0]          <= gap > 13'd3 ? 2'd3 : gap == '0 ? 2'd0 : 2'(gap - 1'b1);
    prep_more[1]          <= gap > 13'd2 ? 2'd3 : 2'(gap);
    prep_more[2]          <= gap > 13'd1 ? 2'd3 : 2'(gap + 1'b1);
  end

  // The best level after the command is entry 0, entry 1 when entry 0 is
  // removed, or the command's tick when it is inserted in front. Distance
  // and clamped base are prepared for all three.
  function automatic logic [TICK_W-1:0] clamp_base(input logic [TICK_W-1:0] best);
    logic [12:0] raw;
    raw = {1'b0, best} - OFFSET;
    return raw[12] ? '0 : raw > BASE_MAX ? BASE_MAX[TICK_W-1:0] : raw[TICK_W-1:0];
  endfunction

  function automatic logic far_from(input logic [TICK_W-1:0] best, input logic [12:0] upper,
                                    input logic [12:0] lower, input logic below_top,
                                    input logic above_zero);
    return (13'(best) > upper && below_top) || (13'(best) < lower && above_zero);
  endfunction

  logic [2:0]               prep_far;
  logic [2:0][TICK_W-1:0]   prep_base;
  logic                     far_after;
  logic [TICK_W-1:0]        base_after;

  always_ff @(posedge clk) begin
    prep_far[0]  <= far_from(work[0].tick, l_upper, l_lower, l_below_top, l_above_zero);
    prep_far[1]  <= far_from(work[1].tick, l_upper, l_lower, l_below_top, l_above_zero);
    prep_far[2]  <= far_from(cmd_r.tick, l_upper, l_lower, l_below_top, l_above_zero);
    prep_base[0] <= clamp_base(work[0].tick);
    prep_base[1] <= clamp_base(work[1].tick);
    prep_base[2] <= clamp_base(cmd_r.tick);
  end

  logic       applying;
  logic [1:0] beyond_change;
  logic [1:0] best_from;

  assign best_from = op_insert && insert_at[0] ? 2'd2 : op_remove && shift_up[0] ? 2'd1 : 2'd0;

  assign applying     = stage[S_APPLY];
  assign new_level    = !occupied && new_occupied;
  assign gone_level   = occupied && !new_occupied;
  assign op_update    = applying && hit_any && new_occupied;
  assign op_remove    = applying && hit_any && !new_occupied;
  assign takes_target = applying && new_occupied && prep_takes;
  assign tail_allowed = work_count != 4'(ENTRIES) && (all_cached || (snap_fetch && target_beyond));
  assign op_insert    = applying && new_occupied && prep_insert;

  // The per-entry selects of the working copy are registered in the cycle
  // the new quantity is computed, from whether the level stays occupied,
  // and are cleared again at APPLY. An entry that keeps its value is not
  // loaded.
  logic               insert_now;
  logic [ENTRIES-1:0] sel_up;
  logic [ENTRIES-1:0] sel_down;
  logic [ENTRIES-1:0] sel_put;
  logic [ENTRIES-1:0] sel_fresh;

  assign insert_now = (!occupied && (!tail_position || tail_allowed))
                   || (snap_fetch && target_equal && occupied && !hit_any);

  always_ff @(posedge clk) begin
    if (calc)
      for (int i = 0; i < ENTRIES; i++)
        if (calc_occupied) begin
          sel_up[i]    <= 1'b0;
          sel_down[i]  <= insert_now && shift_down[i] && !insert_at[i];
          sel_put[i]   <= insert_now && insert_at[i];
          sel_fresh[i] <= (insert_now && insert_at[i]) || (hit_any && hit_vec[i]);
        end else begin
          sel_up[i]    <= hit_any && shift_up[i];
          sel_down[i]  <= 1'b0;
          sel_put[i]   <= 1'b0;
          sel_fresh[i] <= 1'b0;
        end
    if (stage[S_APPLY] || rst) begin
      sel_up    <= '0;
      sel_down  <= '0;
      sel_put   <= '0;
      sel_fresh <= '0;
    end
  end

  // Working copy. READ loads the cache row, and the cycle after it empties
  // the copy of a ladder that is not live, so a stale row is seen only by
  // the compares, which valid_vec masks. APPLY then shifts, inserts and
  // updates in place. Entries past the count are zero in the row of a live
  // ladder, so the record needs no mask.
  logic load_low;
  logic load_high;
  logic wipe;

  assign load_low  = stage[S_READ] && !read_high;
  assign load_high = stage[S_READ] && read_high;
  assign wipe      = clear_now || ((stage[S_COMPARE] || stage[S_HOLD]) && !row_ok);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_work
    level_t above;
    level_t below;
    logic   take_tick;
    logic   take_qty;

    if (i + 1 < ENTRIES) begin : g_above
      assign above = work[i+1];
    end else begin : g_top
      assign above = '0;
    end
    if (i > 0) begin : g_below
      assign below = work[i-1];
    end else begin : g_bottom
      assign below = '0;
    end

    assign take_tick = stage[S_READ] || wipe || (applying && (sel_up[i] || sel_down[i] || sel_put[i]));
    assign take_qty  = stage[S_READ] || wipe || (applying && (sel_up[i] || sel_down[i] || sel_fresh[i]));

    always_ff @(posedge clk) begin
      if (take_tick)
        work[i].tick <= ({TICK_W{load_low}} & row_low[i].tick) | ({TICK_W{load_high}} & row_high[i].tick)
                      | ({TICK_W{sel_up[i]}} & above.tick) | ({TICK_W{sel_down[i]}} & below.tick)
                      | ({TICK_W{sel_put[i]}} & cmd_r.tick);
      if (take_qty)
        work[i].qty <= ({QTY_W{load_low}} & row_low[i].qty) | ({QTY_W{load_high}} & row_high[i].qty)
                     | ({QTY_W{sel_up[i]}} & above.qty) | ({QTY_W{sel_down[i]}} & below.qty)
                     | ({QTY_W{sel_fresh[i]}} & new_qty);
    end
  end

  always_comb begin
    count_next  = op_remove ? prep_count_down : op_insert ? prep_count_up : work_count;
    levels_next = new_level ? prep_levels_up : gone_level ? prep_levels_down : l_levels;

    // levels beyond the cache: -1, same, +1
    if ((gone_level && !hit_any) || takes_target)
      beyond_change = 2'd0;
    else if (new_level && (!prep_insert || work_count == 4'(ENTRIES)))
      beyond_change = 2'd2;
    else
      beyond_change = 2'd1;

    need_next   = count_next != 4'(ENTRIES) && prep_beyond[beyond_change];
    urgent_next = need_next && (op_remove ? prep_down_short : op_insert ? prep_up_short : prep_same_short);

    record_next = (op_update && qty_changed && prep_hit_published)
               || (op_remove && prep_hit_published)
               || (op_insert && prep_insert_published);

    // Refill reactions. A full cache or a clear cancels, a change at or
    // beyond the last entry restarts a search, and a change of the target
    // ends its read.
    abort_next = snap_on && (cleared || !need_next
                             || (level_changed && !snap_fetch && beyond_last)
                             || (level_changed && snap_fetch && target_equal));
    gone_next  = cleared || (snap_fetch && target_equal && gone_level);
    // a search beyond the landing target keeps only through changes of
    // cached levels
    ahead_next = snap_on && level_changed && !hit_any;
  end

  logic [12:0] levels_after;
  logic [1:0]  more_after;
  logic        need_after;
  logic        urgent_after;
  logic        record_changed;
  logic        react_abort;
  logic        react_gone;
  logic        react_ahead;
  logic        apply_urgent;

  assign apply_urgent = stage[S_APPLY] && urgent_next;

  always_ff @(posedge clk) begin
    if (stage[S_APPLY]) begin
      levels_after   <= levels_next;
      more_after     <= prep_more[beyond_change];
      far_after      <= prep_far[best_from];
      base_after     <= prep_base[best_from];
      need_after     <= need_next;
      urgent_after   <= urgent_next;
      record_changed <= record_next;
      react_abort    <= abort_next;
      react_gone     <= gone_next;
      react_ahead    <= ahead_next;
    end
    if (stage[S_READ]) begin
      record_changed <= 1'b0;
      react_abort    <= 1'b0;
      react_gone     <= 1'b0;
      react_ahead    <= 1'b0;
    end
  end

  // Bitmap group word and its summary bit. The group word of an empty group
  // is stale, so it counts as zero.
  logic        group_occupied;
  logic [63:0] group_word;

  assign bm_wr_en       = stage[S_APPLY] && occupied != new_occupied;
  assign group_word     = base_valid ? base_word : '0;
  assign bm_wr_word     = new_occupied ? group_word | bit_onehot : group_word & ~bit_onehot;
  assign group_occupied = new_occupied || others;

  logic [63:0] summary_after;
  logic [63:0] live_row;

  assign live_row = row_ok ? sum_row : '0;

  always_ff @(posedge clk)
    if (stage[S_APPLY])
      summary_after <= group_occupied ? live_row | group_onehot : live_row & ~group_onehot;

  // Window write-through
  logic cmd_window_write;

  assign cmd_window_write = stage[S_APPLY] && window_due;

  // ==========================================================================
  // Stage END: recenter
  // ==========================================================================
  // The window follows the best level once it has moved more than 64 ticks
  // from its anchor, and the first level after a clear always places it.
  // The base is clamped to the ladder, so a move towards an end of the band
  // where the base already sits is not a recenter.
  logic recenter;

  assign recenter = stage[S_END] && level_op && work_count != '0 && (!l_centered || far_after);

  // Loader job for the newly covered ticks, one cycle later. A ladder whose
  // previous job is still open, or that was empty, loads its whole window.
  logic              job_set;
  logic [SLOT_W-1:0] job_ladder;
  logic [TICK_W-1:0] job_low;
  logic [TICK_W-1:0] job_high;
  logic [SLOTS-1:0]  job_open;
  logic              shift_valid;
  logic              shift_whole;
  logic [TICK_W-1:0] shift_old;
  logic [TICK_W-1:0] shift_new;

  always_ff @(posedge clk) begin
    shift_valid <= recenter && !clear_now;
    shift_whole <= !l_centered || job_open[ladder];
    shift_old   <= l_base;
    shift_new   <= base_after;
    job_ladder  <= cmd_r.slot;
    if (rst)
      shift_valid <= 1'b0;
  end

  always_comb begin
    logic [12:0] low_edge;
    logic [12:0] high_edge;
    low_edge  = {1'b0, shift_new};
    high_edge = {1'b0, shift_new} + 13'd511;
    if (!shift_whole) begin
      if (shift_new > shift_old) begin
        if ({1'b0, shift_old} + 13'd512 > low_edge)
          low_edge = {1'b0, shift_old} + 13'd512;
      end else if ({1'b0, shift_new} + 13'd512 > {1'b0, shift_old}) begin
        high_edge = {1'b0, shift_old} - 13'd1;
      end
    end
    job_set  = shift_valid;
    job_low  = low_edge[TICK_W-1:0];
    job_high = high_edge[TICK_W-1:0];
  end

  // ==========================================================================
  // Stage END: stale, refresh and commit
  // ==========================================================================
  // Refresh begin first, then the level and any parity error, then refresh
  // end, which repairs the side only if the refresh is still in progress.
  logic stale_end;
  logic refresh_end;
  logic do_commit;
  logic [TICK_W-1:0] tail_end;

  always_comb begin
    stale_end   = l_stale;
    refresh_end = l_refresh;
    if (flag_begin) begin
      stale_end   = 1'b1;
      refresh_end = 1'b1;
    end
    if (cmd_parity) begin
      stale_end   = 1'b1;
      refresh_end = 1'b0;
    end
    if (flag_end) begin
      if (refresh_end)
        stale_end = 1'b0;
      refresh_end = 1'b0;
    end
    if (is_clear) begin
      stale_end   = 1'b1;
      refresh_end = 1'b0;
    end

    do_commit = stage[S_END] && touches && (record_changed || cleared || stale_end != l_stale);

    // the last entry's position is kept one-hot beside the count, so the
    // tail is an AND-OR of the working copy
    tail_end = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (tail_select[i])
        tail_end = tail_end | work[i].tick;
  end

  // ==========================================================================
  // Refill and loader
  // ==========================================================================
  logic              row_busy;
  logic              rf_sum_req;
  logic              rf_sum_grant;
  logic              rf_install;
  level_t            rf_level;
  logic              rf_parity;
  logic              rf_bm_req;
  logic [5:0]        rf_bm_group;
  logic              rf_bm_grant;
  logic              rf_win_req;
  logic [8:0]        rf_win_slot;
  logic              rf_win_grant;
  logic              rf_abort;
  logic              rf_gone;
  logic              rf_ahead_abort;
  logic              install_take;
  logic              install_odd;
  logic              give_up;
  logic [3:0]        install_count;

  // The cache row is the command's in END of a level command. END follows
  // APPLY alone in that case, so the flag is registered from APPLY.
  logic              row_busy_d;

  assign row_busy_d = stage[S_APPLY] && level_op && !rst;

  always_ff @(posedge clk)
    row_busy <= row_busy_d;

  // The refill's permission to write is registered from the next busy
  // ladder and the next row owner, so its install, give-up and count
  // results start at flip-flops. The ladder test lags a change of the
  // refill's ladder by a cycle, which the refill never reads, because it
  // installs only several states after it picks a ladder.
  logic              busy_any;
  logic              busy_any_d;
  logic [SLOT_W-1:0] busy_ladder;
  logic [SLOT_W-1:0] busy_ladder_d;
  logic              rf_free;
  logic              land_free;

  always_comb begin
    busy_any_d    = busy_any;
    busy_ladder_d = busy_ladder;
    if (accept) begin
      busy_any_d    = touch_in;
      busy_ladder_d = cmd.slot;
    end else if (stage_next[S_IDLE]) begin
      busy_any_d = 1'b0;
    end
    if (rst)
      busy_any_d = 1'b0;
  end

  always_ff @(posedge clk) begin
    busy_any       <= busy_any_d;
    busy_ladder    <= busy_ladder_d;
    rf_free        <= !row_busy_d && !(busy_any_d && busy_ladder_d == rf_ladder);
    land_free      <= !row_busy_d && !(busy_any_d && busy_ladder_d == rf_land_ladder);
  end

  // The refill applies these to its parts on the command's ladder
  assign rf_abort = stage[S_END] && (react_abort || cleared);
  assign rf_gone  = stage[S_END] && (react_gone || cleared);
  assign rf_ahead_abort = stage[S_END] && react_ahead;

  // two levels or more beyond the cache, so one lies beyond the landing target
  logic [SLOTS-1:0] more_two;

  always_comb
    for (int l = 0; l < SLOTS; l++)
      more_two[l] = lad_more[l] > 2'd1;

  eng_refill #(
    .SIDE  (SIDE),
    .SLOTS (SLOTS)
  ) u_refill (
    .clk              (clk),
    .rst              (rst),
    .flush            (clear_now),
    .need             (lad_need),
    .urgent           (lad_urgent),
    .sum_valid        (lad_live),
    .shape_count      (shape_b.count),
    .shape_tail       (shape_b.tail),
    .busy             (busy),
    .deep             (more_two),
    .free             (rf_free),
    .land_count       (land_count),
    .land_free        (land_free),
    .sum_addr         (rf_sum_addr),
    .sum_req          (rf_sum_req),
    .sum_grant        (rf_sum_grant),
    .sum_row          (sum_rd_row),
    .bm_req           (rf_bm_req),
    .bm_group         (rf_bm_group),
    .bm_grant         (rf_bm_grant),
    .bm_word          (bm_word),
    .win_req          (rf_win_req),
    .win_slot         (rf_win_slot),
    .win_grant        (rf_win_grant),
    .win_tag          (win_tag),
    .win_qty          (win_qty),
    .m_req            (rf_m_req),
    .m_addr           (rf_m_addr),
    .m_generation     (rf_m_generation),
    .m_grant          (load_refill),
    .rsp_valid        (rsp_valid && rsp_tag[TAG_W-1]),
    .rsp_generation   (rsp_tag[TAG_W-2:0]),
    .rsp_data         (rsp_data),
    .rsp_parity_error (rsp_parity_error),
    .abort            (rf_abort),
    .ahead_abort      (rf_ahead_abort),
    .target_gone      (rf_gone),
    .abort_ladder     (cmd_r.slot),
    .active           (rf_active),
    .ladder           (rf_ladder),
    .ladder_select    (rf_select),
    .has_target       (rf_has_target),
    .target           (rf_target),
    .landing          (rf_landing),
    .land_ladder      (rf_land_ladder),
    .land_select      (rf_land_select),
    .land_tick        (rf_land_tick),
    .install          (rf_install),
    .install_level    (rf_level),
    .install_count    (install_count),
    .give_up          (give_up),
    .odd_count        (install_odd),
    .parity_event     (rf_parity)
  );

  // A refill always lands in a spare, because a ladder with a refill
  // outstanding never has fewer than ten entries when a command starts. An
  // install anywhere else would break that rule and is dropped.
  assign install_take  = rf_install && !clear_now;

  logic              ld_sum_req;
  logic [SLOT_W-1:0] ld_sum_addr;
  logic              ld_sum_grant;
  logic              ld_bm_req;
  logic [SLOT_W-1:0] ld_bm_ladder;
  logic [5:0]        ld_bm_group;
  logic              ld_bm_grant;
  logic              ld_win_req;
  logic [SLOT_W-1:0] ld_win_ladder;
  logic [8:0]        ld_win_slot;
  logic [2:0]        ld_win_tag;
  logic [QTY_W-1:0]  ld_win_qty;
  logic              ld_win_grant;
  logic              ld_parity;
  logic [SLOT_W-1:0] ld_parity_ladder;
  logic              fill_hold;

  // A fill is not requested while a message write waits for the port,
  // because the controller orders fills only after the writes it
  // has accepted. The flag is a cycle late, which is safe: a fill taken in
  // the cycle of a message's window write is voided by that write if it is
  // for the same tick.
  always_ff @(posedge clk)
    fill_hold <= (held_valid && held_write) || post_valid || stage[S_APPLY];

  eng_loader #(
    .SLOTS (SLOTS)
  ) u_loader (
    .clk               (clk),
    .rst               (rst),
    .flush             (clear_now),
    .job_set           (job_set),
    .job_ladder        (job_ladder),
    .job_low           (job_low),
    .job_high          (job_high),
    .job_cancel        (stage[S_END] && cleared),
    .cancel_ladder     (cmd_r.slot),
    .job_open          (job_open),
    .sum_req           (ld_sum_req),
    .sum_addr          (ld_sum_addr),
    .sum_grant         (ld_sum_grant),
    .sum_row           (sum_rd_row),
    .sum_valid         (lad_live),
    .bm_req            (ld_bm_req),
    .bm_ladder         (ld_bm_ladder),
    .bm_group          (ld_bm_group),
    .bm_grant          (ld_bm_grant),
    .bm_word           (bm_word),
    .hold              (fill_hold),
    .f_valid           (f_valid),
    .f_ready           (f_ready),
    .f_addr            (f_addr),
    .f_tag             (f_tag),
    .f_rsp_valid       (f_rsp_valid),
    .f_rsp_data        (f_rsp_data),
    .f_rsp_tag         (f_rsp_tag),
    .f_rsp_parity_error (f_rsp_parity_error),
    .parity_event      (ld_parity),
    .parity_ladder     (ld_parity_ladder),
    .void_tick         (stage[S_APPLY] && level_changed),
    .void_tick_ladder  (cmd_r.slot),
    .void_tick_value   (cmd_r.tick),
    .void_ladder       (shift_valid),
    .void_ladder_index (job_ladder),
    .win_req           (ld_win_req),
    .win_ladder        (ld_win_ladder),
    .win_slot          (ld_win_slot),
    .win_tag           (ld_win_tag),
    .win_qty           (ld_win_qty),
    .win_grant         (ld_win_grant)
  );

  // ==========================================================================
  // RAM port sharing
  // ==========================================================================
  // The command reads both RAMs in its accept cycle. Background reads take
  // the other cycles, refills before the loader. No background read meets a
  // command write, a fill write waits out every accept cycle, and a refill
  // read waits out a fill write of its ladder, so no RAM sees a read and a
  // write of one word in a cycle.
  logic              background;

  assign background   = !accept && !clear_now;

  assign rf_bm_grant  = rf_bm_req && background && !bm_wr_en;
  assign ld_bm_grant  = ld_bm_req && background && !bm_wr_en && !rf_bm_req;
  assign bm_rd_ladder = accept ? cmd.slot : rf_bm_req ? rf_ladder : ld_bm_ladder;
  assign bm_rd_group  = accept ? cmd.tick[11:6] : rf_bm_req ? rf_bm_group : ld_bm_group;

  assign rf_win_grant  = rf_win_req && background && !cmd_window_write
                      && !(ld_win_req && ld_win_ladder == rf_ladder);
  assign win_rd_ladder = accept ? cmd.slot : rf_ladder;
  assign win_rd_slot   = accept ? cmd.tick[8:0] : rf_win_slot;

  // Fills wait out the END cycle and the one after, in which the fills in
  // flight of a recentered ladder are voided.
  logic end_last;

  always_ff @(posedge clk)
    end_last <= stage[S_END];

  assign ld_win_grant  = ld_win_req && !clear_now && !cmd_window_write && !stage[S_END] && !end_last
                      && !accept;
  assign win_wr_en     = cmd_window_write || ld_win_grant;
  assign win_wr_ladder = cmd_window_write ? cmd_r.slot : ld_win_ladder;
  assign win_wr_slot   = cmd_window_write ? cmd_r.tick[8:0] : ld_win_slot;
  assign win_wr_tag    = cmd_window_write ? cmd_r.tick[11:9] : ld_win_tag;
  assign win_wr_qty    = cmd_window_write ? new_qty : ld_win_qty;

  assign rf_sum_grant = !stage[S_READ];
  assign ld_sum_grant = ld_sum_req && !stage[S_READ] && !rf_sum_req;
  assign sum_rd_addr  = stage[S_READ] ? ladder
                      : rf_sum_req ? rf_ladder[LADDER_W-1:0] : ld_sum_addr[LADDER_W-1:0];
  assign sum_wr_en    = stage[S_END] && level_op;
  assign sum_wr_row   = summary_after;

  // The refill's install comes late in its cycle, so the entry and half it
  // writes are decoded from registers beforehand. The decoded terms are kept
  // as nets, which leaves the install as the last input of each write
  // enable after synthesis.
  (* keep *) logic [ENTRIES-1:0] spare_low;
  (* keep *) logic [ENTRIES-1:0] spare_high;
  (* keep *) logic               command_low;
  (* keep *) logic               command_high;
  logic                          refill_high;

  assign refill_high  = rf_land_ladder >= SLOT_W'(16);
  assign command_low  = row_busy && !read_high;
  assign command_high = row_busy && read_high;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      spare_low[i]  = i >= LEVELS && install_count == 4'(i) && !clear_now && !refill_high;
      spare_high[i] = i >= LEVELS && install_count == 4'(i) && !clear_now && refill_high;
    end

  always_comb begin
    row_wr_addr = row_busy ? ladder : rf_land_ladder[LADDER_W-1:0];
    for (int i = 0; i < ENTRIES; i++) begin
      row_wr_low[i]  = command_low || (rf_install && spare_low[i]);
      row_wr_high[i] = command_high || (rf_install && spare_high[i]);
      row_wr_data[i] = i >= LEVELS && !row_busy ? rf_level : work[i];
    end
  end

  assign shape_wr_en        = row_busy || install_take;
  assign shape_wr_addr      = row_busy ? ladder : rf_land_ladder[LADDER_W-1:0];
  assign shape_wr_data      = row_busy ? {work_count, tail_end} : {4'(install_count + 1'b1), rf_level.tick};
  assign place_wr_en        = row_busy;
  assign place_wr_data      = {levels_after, recenter ? base_after : l_base};

  // ==========================================================================
  // Ladder state update
  // ==========================================================================
  // Every ladder's next state is decoded from the one-hot selects of the
  // command and of the refill, never from a binary index. The refill's
  // results come late in their cycle, so its select is kept as a net and
  // meets them in the last gate.
  logic [SLOTS-1:0]            parity_apply;
  logic [SLOTS-1:0]            end_select;
  (* keep *) logic [SLOTS-1:0] refill_owner;
  (* keep *) logic [SLOTS-1:0] landing_owner;

  assign parity_apply  = lad_parity & ~busy;
  assign end_select    = stage[S_END] && touches ? lsel : '0;
  assign refill_owner  = clear_now ? '0 : rf_select;
  assign landing_owner = clear_now ? '0 : rf_land_select;

  always_comb begin
    for (int l = 0; l < SLOTS; l++) begin
      logic at_end;
      logic at_refill;
      logic at_landing;
      at_end     = end_select[l];
      at_refill  = refill_owner[l];
      at_landing = landing_owner[l];

      // Command end
      lad_live_d[l]     = lad_live[l];
      lad_need_d[l]     = lad_need[l];
      lad_urgent_d[l]   = lad_urgent[l];
      lad_more_d[l]     = lad_more[l];
      lad_centered_d[l] = lad_centered[l];
      lad_stale_d[l]    = lad_stale[l];
      lad_refresh_d[l]  = lad_refresh[l];
      lad_parity_d[l]   = lad_parity[l];
      if (at_end) begin
        if (level_op) begin
          lad_live_d[l]   = 1'b1;
          lad_need_d[l]   = need_after;
          lad_urgent_d[l] = urgent_after;
          lad_more_d[l]   = more_after;
        end else if (cleared) begin
          lad_live_d[l]   = 1'b0;
          lad_need_d[l]   = 1'b0;
          lad_urgent_d[l] = 1'b0;
        end
        if (cleared) begin
          lad_centered_d[l] = 1'b0;
          lad_parity_d[l]   = 1'b0;
        end
        if (recenter)
          lad_centered_d[l] = 1'b1;
        lad_stale_d[l]   = stale_end;
        lad_refresh_d[l] = refresh_end;
      end

      if (stage[S_END] && is_gap) begin
        lad_stale_d[l]   = 1'b1;
        lad_refresh_d[l] = 1'b0;
      end

      // Refill results. At most two refills land between two commands, one
      // per spare, so a level count beyond the cache saturated at three is
      // enough to know whether another is needed.
      if (at_landing && rf_install) begin
        lad_need_d[l]   = install_count != 4'(ENTRIES - 1) && lad_more[l] > 2'd1;
        lad_urgent_d[l] = 1'b0;
        lad_more_d[l]   = lad_more[l] - 1'b1;
      end
      if ((at_refill && give_up) || (at_landing && install_odd)) begin
        lad_need_d[l]   = 1'b0;
        lad_urgent_d[l] = 1'b0;
      end

      // A parity error on a refill read or a window fill marks its side
      // stale once no command holds the ladder
      if ((at_landing && rf_parity) || (ld_parity && ld_parity_ladder == SLOT_W'(l)))
        lad_parity_d[l] = 1'b1;
      if (parity_apply[l]) begin
        lad_stale_d[l]   = 1'b1;
        lad_refresh_d[l] = 1'b0;
        lad_parity_d[l]  = 1'b0;
      end

      if (clear_now) begin
        lad_live_d[l]     = 1'b0;
        lad_need_d[l]     = 1'b0;
        lad_urgent_d[l]   = 1'b0;
        lad_centered_d[l] = 1'b0;
        lad_stale_d[l]    = 1'b1;
        lad_refresh_d[l]  = 1'b0;
        lad_parity_d[l]   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    lad_live     <= lad_live_d;
    lad_need     <= lad_need_d;
    lad_urgent   <= lad_urgent_d;
    lad_more     <= lad_more_d;
    lad_centered <= lad_centered_d;
    lad_stale    <= lad_stale_d;
    lad_refresh  <= lad_refresh_d;
    lad_parity   <= lad_parity_d;
    if (rst) begin
      lad_live     <= '0;
      lad_need     <= '0;
      lad_urgent   <= '0;
      lad_more     <= '0;
      lad_centered <= '0;
      lad_stale    <= '1;
      lad_refresh  <= '0;
      lad_parity   <= '0;
    end
  end

  // ==========================================================================
  // Command sequence
  // ==========================================================================
  // Side records reach the publisher at least five cycles apart, because it
  // writes each in four cycles and the latency monitor takes one a cycle in
  // turn. Only the short paths ever wait for that.
  logic [2:0] commit_gap;
  logic       lost_pending_d;
  logic       ready_d;

  // clear_now is registered from the next-state values, which gives the
  // same cycle as decoding it from the current ones
  assign lost_pending_d = (lost_pending && !clear_now) || sram_lost;

  always_comb begin
    stage_next = '0;
    if (stage[S_IDLE])    stage_next[accept ? S_READ : S_IDLE] = 1'b1;
    if (stage[S_READ])    stage_next[level_op ? S_COMPARE : S_HOLD] = 1'b1;
    if (stage[S_COMPARE]) stage_next[S_DECIDE] = 1'b1;
    if (stage[S_DECIDE])  stage_next[!decide_sram ? S_CALC : read_now ? S_WAIT : S_ISSUE] = 1'b1;
    if (stage[S_ISSUE])   stage_next[clear_now ? S_CALC : read_now ? S_WAIT : S_ISSUE] = 1'b1;
    if (stage[S_WAIT])    stage_next[clear_now ? S_CALC : cmd_response ? S_APPLY : S_WAIT] = 1'b1;
    if (stage[S_CALC])    stage_next[post_valid ? S_CALC : S_APPLY] = 1'b1;
    if (stage[S_APPLY])   stage_next[S_END] = 1'b1;
    if (stage[S_HOLD])    stage_next[!fast_commit || commit_gap <= 3'd1 ? S_END : S_HOLD] = 1'b1;
    if (stage[S_END])     stage_next[accept ? S_READ : S_IDLE] = 1'b1;
  end

  // Ready is a register, so it never depends on cmd_valid in its own cycle.
  // It stays low while a ladder is down to its published ten with a refill
  // outstanding, so no command can restart that refill and the ten are whole
  // again before the next one starts. Only a command end makes a ladder
  // urgent, which is known from APPLY on, so the urgent flags are read a
  // cycle late.
  assign ready_d = !rst && !lost_pending_d
                && (stage_next[S_IDLE] || stage_next[S_END])
                && !(|lad_urgent)
                && !(stage[S_END] && level_op && urgent_after)
                && !apply_urgent;

  always_ff @(posedge clk) begin
    stage        <= stage_next;
    cmd_ready    <= ready_d;
    lost_pending <= lost_pending_d;
    clear_now    <= lost_pending_d && (stage_next[S_IDLE] || stage_next[S_ISSUE] || stage_next[S_WAIT]);
    if (do_commit)
      commit_gap <= 3'd4;
    else if (commit_gap != '0)
      commit_gap <= commit_gap - 1'b1;
    if (rst) begin
      stage        <= STAGES'(1) << S_IDLE;
      cmd_ready    <= 1'b0;
      lost_pending <= 1'b0;
      clear_now    <= 1'b0;
      commit_gap   <= '0;
    end
  end

  // ==========================================================================
  // Outputs to the publisher
  // ==========================================================================
  logic rst_last;

  assign commit_record.count = work_count > 4'(LEVELS) ? 4'(LEVELS) : work_count;

  assign commit_record.level = work[LEVELS-1:0];

  always_ff @(posedge clk) begin
    rst_last     <= rst;
    commit_valid <= do_commit;
    clear_all    <= clear_now || (rst_last && !rst);
    dirty_set    <= (do_commit ? lsel : '0) | (stage[S_END] && is_gap ? '1 : '0) | parity_apply;
    if (do_commit)
      commit_slot <= cmd_r.slot;
    if (stage[S_END] && cmd_r.seq_valid)
      applied_seq <= cmd_r.seq;
    if (rst) begin
      commit_valid <= 1'b0;
      clear_all    <= 1'b0;
      dirty_set    <= '0;
      applied_seq  <= '0;
      commit_slot  <= '0;
    end
  end

  // ==========================================================================
  // Probes
  // ==========================================================================
  logic [7:0] service;

  always_ff @(posedge clk) begin
    if (accept)
      service <= 8'd1;
    else if (!stage[S_IDLE] && service != 8'hff)
      service <= service + 1'b1;

    trace_cmd    <= stage[S_END];
    trace_commit <= do_commit;
    if (stage[S_END]) begin
      trace_op         <= cmd_r.op;
      trace_seq_valid  <= cmd_r.seq_valid;
      trace_seq        <= cmd_r.seq_valid ? cmd_r.seq : applied_seq;
      trace_slot       <= cmd_r.slot;
      trace_cycles     <= service;
      trace_stamp      <= cmd_r.stamp;
      trace_commit_seq   <= cmd_r.seq_valid ? cmd_r.seq : applied_seq;
      trace_commit_stamp <= cmd_r.stamp;
    end
    if (rst) begin
      trace_cmd    <= 1'b0;
      trace_commit <= 1'b0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // Counters wrap and clear on any write. MAX_SERVICE clears the same way,
  // and is kept in 8 bits because the service count saturates at 255.
  logic [31:0] below_zero_count;
  logic [31:0] reduce_empty_count;
  logic [31:0] overflow_count;
  logic [31:0] recenter_count;
  logic [31:0] refill_count;
  logic [7:0]  max_service;
  logic        reg_hit;
  logic        applied;

  assign reg_hit = reg_stb && reg_addr[11:4] == REG_BLOCK && reg_addr[3:0] <= 4'h6;
  assign applied = stage[S_APPLY];

  always_ff @(posedge clk) begin
    if (applied && event_below)
      below_zero_count <= below_zero_count + 1'b1;
    if (applied && event_empty)
      reduce_empty_count <= reduce_empty_count + 1'b1;
    if (applied && event_overflow)
      overflow_count <= overflow_count + 1'b1;
    if (recenter)
      recenter_count <= recenter_count + 1'b1;
    if (install_take || (applied && takes_target))
      refill_count <= refill_count + 1'b1;
    if (stage[S_END] && service > max_service)
      max_service <= service;

    if (reg_hit && reg_we)
      case (reg_addr[3:0])
        4'h0: below_zero_count   <= '0;
        4'h1: reduce_empty_count <= '0;
        4'h2: overflow_count     <= '0;
        4'h3: recenter_count     <= '0;
        4'h4: refill_count       <= '0;
        4'h5: max_service        <= '0;
        default: ;
      endcase

    reg_rdata <= '0;
    if (reg_hit && !reg_we)
      case (reg_addr[3:0])
        4'h0:    reg_rdata <= below_zero_count;
        4'h1:    reg_rdata <= reduce_empty_count;
        4'h2:    reg_rdata <= overflow_count;
        4'h3:    reg_rdata <= recenter_count;
        4'h4:    reg_rdata <= refill_count;
        4'h5:    reg_rdata <= 32'(max_service);
        default: reg_rdata <= 32'(lad_stale);
      endcase

    if (rst) begin
      below_zero_count   <= '0;
      reduce_empty_count <= '0;
      overflow_count     <= '0;
      recenter_count     <= '0;
      refill_count       <= '0;
      max_service        <= '0;
      reg_rdata          <= '0;
    end
  end

endmodule
