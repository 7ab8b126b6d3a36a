// ============================================================================
// decoder.sv : instrument map and price to tick
// ============================================================================

module decoder
  import lob_pkg::*;
#(
  parameter int SEGMENT = 0,
  parameter int SLOTS   = 24
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  seg_msg_t                in_msg,

  output logic                    out_valid,
  input  logic [1:0]              out_ready,
  output eng_cmd_t                out_cmd,

  input  logic                    reg_stb,
  input  logic                    reg_we,
  input  logic [REG_AW-1:0]       reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,
  output logic                    reg_full,

  input  logic                    table_read,
  input  logic [SLOT_W-1:0]       table_slot,
  input  logic [1:0]              table_field,
  output logic                    table_grant,
  output logic [31:0]             table_data
);

  // ==========================================================================
  // Live table
  // ==========================================================================
  // The message path reads limit-down, band, reciprocal and tick size from
  // distributed RAM by slot. The codes and enables stay in flip-flops because
  // every slot is matched at once.
  localparam int BAND_W       = 28;
  localparam int RECIPROCAL_W = 29;
  localparam int PARAM_W      = PRICE_W + BAND_W + RECIPROCAL_W + 16;

  typedef struct packed {
    logic [PRICE_W-1:0]      limit_down;
    logic [BAND_W-1:0]       band;
    logic [RECIPROCAL_W-1:0] reciprocal;
    logic [15:0]             tick_size;
  } param_t;

  logic [SLOTS-1:0][31:0]      live_code;
  logic [SLOTS-1:0]            live_enable;
  logic [PARAM_W-1:0]          live_params [SLOTS];

  initial begin
    live_code   = '0;
    live_enable = '0;
    for (int i = 0; i < SLOTS; i++)
      live_params[i] = '0;
  end

  // ==========================================================================
  // Carried fields
  // ==========================================================================
  typedef struct packed {
    logic               gap;
    logic [SEQ_W-1:0]   seq;
    logic [2:0]         mtype;
    logic               side;
    logic [1:0]         flags;
    logic [QTY_W-1:0]   qty;
    logic [STAMP_W-1:0] stamp;
  } item_t;

  item_t in_item;

  always_comb begin
    in_item.gap   = in_msg.gap;
    in_item.seq   = in_msg.seq;
    in_item.mtype = in_msg.mtype;
    in_item.side  = in_msg.side;
    in_item.flags = in_msg.flags;
    in_item.qty   = in_msg.qty;
    in_item.stamp = in_msg.stamp;
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================
  logic hold;
  logic advance;
  logic accept;
  logic swap;

  assign advance  = !out_valid || (out_ready == 2'b11);
  assign in_ready = !rst && !hold && advance;
  assign accept   = in_valid && in_ready;

  // ==========================================================================
  // Shadow set, commit view
  // ==========================================================================
  logic [31:0]             commit_code;
  logic [63:0]             commit_limit_down;
  logic [15:0]             commit_tick_size;
  logic [12:0]             commit_length;
  logic [RECIPROCAL_W-1:0] commit_reciprocal;
  logic                    commit_enable;
  logic [SLOT_W-1:0]       commit_slot;

  initial begin
    commit_code       = '0;
    commit_limit_down = '0;
    commit_tick_size  = '0;
    commit_length     = '0;
    commit_reciprocal = '0;
    commit_enable     = 1'b0;
  end

  // Last tick of the ladder, formed from commit_length one cycle after it.
  // A length outside 1..4,096 is taken as 4,096 to keep every tick inside it.
  logic [11:0] last_tick;
  logic        length_fresh;

  initial begin
    last_tick    = 12'd4095;
    length_fresh = 1'b0;
  end

  always_ff @(posedge clk)
    last_tick <= (commit_length == 13'd0 || commit_length > 13'd4096)
               ? 12'd4095 : 12'(commit_length - 13'd1);

  // ==========================================================================
  // Stage 0: code match
  // ==========================================================================
  // Keep the two-bit compares so that each slot costs about 21 LUTs. Left
  // alone, the mapper spends nearly twice that on the 32-bit equality.
  (* keep *) logic [SLOTS-1:0][15:0] pair_equal;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    for (genvar b = 0; b < 16; b++) begin : g_pair
      assign pair_equal[i][b] = live_code[i][2*b +: 2] == in_msg.instrument[2*b +: 2];
    end
  end

  logic               s0_valid;
  item_t              s0_msg;
  logic [PRICE_W-1:0] s0_price;
  logic [SLOTS-1:0]   s0_match;

  always_ff @(posedge clk) begin
    if (advance) begin
      s0_valid <= accept;
      s0_msg   <= in_item;
      s0_price <= in_msg.price;
      for (int i = 0; i < SLOTS; i++)
        s0_match[i] <= live_enable[i] && (&pair_equal[i]);
    end
    if (rst)
      s0_valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 1: slot
  // ==========================================================================
  // Lowest matching slot, resolved in groups of four to keep the path short
  localparam int GROUPS = (SLOTS + 3) / 4;

  logic [GROUPS*4-1:0]     match_padded;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0][1:0]  group_low;
  logic                    lower_any;
  logic [SLOT_W-1:0]       lookup_slot;

  always_comb begin
    match_padded = (GROUPS*4)'(s0_match);
    lookup_slot  = '0;
    lower_any    = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |match_padded[4*g +: 4];
      group_low[g] = match_padded[4*g]     ? 2'd0
                   : match_padded[4*g + 1] ? 2'd1
                   : match_padded[4*g + 2] ? 2'd2 : 2'd3;
      group_first[g] = group_any[g] && !lower_any;
      lower_any      = lower_any || group_any[g];
      if (group_first[g])
        lookup_slot = lookup_slot | SLOT_W'(4*g + int'(group_low[g]));
    end
  end

  logic               s1_valid;
  item_t              s1_msg;
  logic [PRICE_W-1:0] s1_price;
  logic               s1_known;
  logic [SLOT_W-1:0]  s1_slot;

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_valid <= s0_valid;
      s1_msg   <= s0_msg;
      s1_price <= s0_price;
      s1_known <= |s0_match;
      s1_slot  <= lookup_slot;
    end
    if (rst)
      s1_valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 2: parameters and offset above limit-down
  // ==========================================================================
  param_t             s1_param;

  assign s1_param = live_params[s1_slot];

  logic                    s2_valid;
  item_t                   s2_msg;
  logic                    s2_known;
  logic [SLOT_W-1:0]       s2_slot;
  logic [PRICE_W:0]        s2_diff;
  logic [BAND_W-1:0]       s2_band;
  logic [RECIPROCAL_W-1:0] s2_reciprocal;
  logic [15:0]             s2_tick_size;

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_valid      <= s1_valid;
      s2_msg        <= s1_msg;
      s2_known      <= s1_known;
      s2_slot       <= s1_slot;
      s2_diff       <= {s1_price[PRICE_W-1], s1_price}
                     - {s1_param.limit_down[PRICE_W-1], s1_param.limit_down};
      s2_band       <= s1_param.band;
      s2_reciprocal <= s1_param.reciprocal;
      s2_tick_size  <= s1_param.tick_size;
    end
    if (rst)
      s2_valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 3: band check and partial products
  // ==========================================================================
  // diff x reciprocal is split at bit 18 of each operand. The tick is bits
  // 40:28 of the product, so the high x high partial product, placed at bit
  // 36, adds only its five low bits, and those depend only on the five low
  // bits of each operand. They are summed in LUTs, which leaves the fourth
  // multiplier to the multiply-back. An off-band diff may exceed 28 bits, but
  // its tick is discarded.
  function automatic logic [4:0] low_product(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < 5; i++)
      sum = sum + ({5{b[i]}} & (a << i));
    return sum;
  endfunction

  logic               s3_valid;
  item_t              s3_msg;
  logic               s3_known;
  logic [SLOT_W-1:0]  s3_slot;
  logic               s3_off_band;
  logic [BAND_W-1:0]  s3_diff;
  logic [15:0]        s3_tick_size;
  logic [35:0]        s3_partial_low_low;
  logic [28:0]        s3_partial_low_high;
  logic [27:0]        s3_partial_high_low;
  logic [4:0]         s3_partial_high_high;

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_valid             <= s2_valid;
      s3_msg               <= s2_msg;
      s3_known             <= s2_known;
      s3_slot              <= s2_slot;
      s3_off_band          <= s2_diff[PRICE_W] || (s2_diff[PRICE_W-1:BAND_W] != '0)
                           || (s2_diff[BAND_W-1:0] > s2_band);
      s3_diff              <= s2_diff[BAND_W-1:0];
      s3_tick_size         <= s2_tick_size;
      s3_partial_low_low   <= s2_diff[17:0]  * s2_reciprocal[17:0];
      s3_partial_low_high  <= s2_diff[17:0]  * s2_reciprocal[28:18];
      s3_partial_high_low  <= s2_diff[27:18] * s2_reciprocal[17:0];
      s3_partial_high_high <= low_product(s2_diff[22:18], s2_reciprocal[22:18]);
    end
    if (rst)
      s3_valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 4: tick
  // ==========================================================================
  logic [29:0] product_mid;
  logic [40:0] product;

  assign product_mid = 30'(s3_partial_low_high) + 30'(s3_partial_high_low);
  assign product     = 41'(s3_partial_low_low) + {product_mid[22:0], 18'd0}
                     + {s3_partial_high_high, 36'd0};

  logic              s4_valid;
  item_t             s4_msg;
  logic              s4_known;
  logic [SLOT_W-1:0] s4_slot;
  logic              s4_off_band;
  logic [BAND_W-1:0] s4_diff;
  logic [15:0]       s4_tick_size;
  logic [12:0]       s4_tick;

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_valid     <= s3_valid;
      s4_msg       <= s3_msg;
      s4_known     <= s3_known;
      s4_slot      <= s3_slot;
      s4_off_band  <= s3_off_band;
      s4_diff      <= s3_diff;
      s4_tick_size <= s3_tick_size;
      s4_tick      <= product[40:28];
    end
    if (rst)
      s4_valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 5: multiply back
  // ==========================================================================
  // The quotient is exact for every on-tick price in the band, and any other
  // diff fails the compare below, so a wrong reciprocal from the host shows as
  // OFF_TICK and never as a wrong tick. The same multiplier forms the band
  // limit (length - 1) x tick size of the commit view in every cycle that
  // stage 4 is empty.
  logic [12:0] multiplicand;
  logic [15:0] multiplier;
  logic [28:0] back;

  always_comb begin
    multiplicand = {1'b0, last_tick};
    multiplier   = commit_tick_size;
    if (s4_valid) begin
      multiplicand = s4_tick;
      multiplier   = s4_tick_size;
    end
  end

  assign back = multiplicand * multiplier;

  logic              s5_valid;
  logic              s5_clear;
  item_t             s5_msg;
  logic              s5_known;
  logic [SLOT_W-1:0] s5_slot;
  logic              s5_off_band;
  logic [BAND_W-1:0] s5_diff;
  logic [12:0]       s5_tick;
  logic [28:0]       s5_back;

  // A clear enters stage 5 with the message fields zeroed, so the command
  // needs no separate mux for it.
  always_ff @(posedge clk) begin
    if (swap) begin
      s5_valid <= 1'b1;
      s5_clear <= 1'b1;
      s5_msg   <= '0;
      s5_slot  <= commit_slot;
    end else if (advance) begin
      s5_valid    <= s4_valid;
      s5_clear    <= 1'b0;
      s5_msg      <= s4_msg;
      s5_known    <= s4_known;
      s5_slot     <= s4_slot;
      s5_off_band <= s4_off_band;
      s5_diff     <= s4_diff;
      s5_tick     <= s4_tick;
      s5_back     <= back;
    end
    if (rst)
      s5_valid <= 1'b0;
  end

  // ==========================================================================
  // Command
  // ==========================================================================
  logic     book_msg;
  logic     on_tick;
  logic     count_unknown;
  logic     count_off_band;
  logic     count_off_tick;
  logic     count_invalid;
  eng_cmd_t next_cmd;

  assign book_msg = !s5_msg.gap && (s5_msg.mtype == MT_ADD || s5_msg.mtype == MT_REDUCE
                                    || s5_msg.mtype == MT_REFRESH);
  assign on_tick  = s5_back == {1'b0, s5_diff};

  assign count_invalid  = !s5_msg.gap && !book_msg && s5_msg.mtype != MT_HEARTBEAT;
  assign count_unknown  = book_msg && !s5_known;
  assign count_off_band = book_msg && s5_known && s5_off_band;
  assign count_off_tick = book_msg && s5_known && !s5_off_band && !on_tick;

  // The tick and quantity are passed with every command, because zeroing
  // them behind the on-tick compare put that compare on the synchronous
  // reset of 45 command flip-flops. The engines read them only for a level
  // operation.
  always_comb begin
    next_cmd           = '0;
    next_cmd.op        = OP_NONE;
    next_cmd.seq_valid = 1'b1;
    next_cmd.seq       = s5_msg.seq;
    next_cmd.stamp     = s5_msg.stamp;
    next_cmd.tick      = s5_tick[TICK_W-1:0];
    next_cmd.qty       = s5_msg.qty;

    if (s5_clear) begin
      next_cmd.op         = OP_CLEAR;
      next_cmd.seq_valid  = 1'b0;
      next_cmd.slot_valid = 1'b1;
      next_cmd.slot       = s5_slot;
    end else if (s5_msg.gap)
      next_cmd.op = OP_GAP;
    else if (book_msg && s5_known) begin
      next_cmd.slot_valid    = 1'b1;
      next_cmd.slot          = s5_slot;
      next_cmd.side          = s5_msg.side;
      next_cmd.refresh_begin = s5_msg.flags[FLAG_BEGIN];
      next_cmd.refresh_end   = s5_msg.flags[FLAG_END];
      if (!s5_off_band && on_tick) begin
        case (s5_msg.mtype)
          MT_ADD:    next_cmd.op = OP_ADD;
          MT_REDUCE: next_cmd.op = OP_REDUCE;
          default:   next_cmd.op = OP_SET;
        endcase
      end
    end
  end

  // ==========================================================================
  // Stage 6: command register
  // ==========================================================================
  // The command leaves from flip-flops because both engines of the segment
  // decode it at once, and they may be placed far from the decoder.
  logic     s6_valid;
  eng_cmd_t s6_cmd;

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_valid <= s5_valid;
      s6_cmd   <= next_cmd;
    end
    if (rst)
      s6_valid <= 1'b0;
  end

  assign out_valid = s6_valid;
  assign out_cmd   = s6_cmd;

  // ==========================================================================
  // Register decode
  // ==========================================================================
  logic shadow_addr;
  logic table_addr;
  logic counter_addr;
  logic shadow_write;
  logic host_read;
  logic store_read;

  assign shadow_addr  = reg_addr[11:3] == 9'h000;
  assign table_addr   = reg_addr[11:8] == 4'h1 && reg_addr[7:3] < SLOT_W'(SLOTS);
  assign counter_addr = reg_addr[11:2] == 10'h088;
  assign shadow_write = reg_stb && reg_we && shadow_addr;
  assign host_read    = reg_stb && !reg_we && reg_addr[11:9] == 3'd0;
  assign store_read   = host_read && (shadow_addr || table_addr);

  // ==========================================================================
  // Table store
  // ==========================================================================
  // One block RAM holds the TABLE words at {slot, field}, the host's view of
  // the shadow set at {31, field}, and from 256 up a queue of writes to
  // 0x000..0x007. A write is applied to the commit view at once when nothing
  // waits. While a COMMIT waits for the pipeline to drain, later writes are
  // queued and applied in order, so they never reach that commit.
  localparam logic [SLOT_W-1:0] MIRROR_SLOT = '1;

  // Reads never depend on a write to the same word in the same cycle
  (* no_rw_check *)
  logic [35:0] store [512];
  logic        store_we;
  logic [8:0]  store_waddr;
  logic [35:0] store_wdata;
  logic [8:0]  store_raddr;
  logic [35:0] store_rdata;

  initial
    for (int i = 0; i < 512; i++)
      store[i] = '0;

  always_ff @(posedge clk) begin
    if (store_we)
      store[store_waddr] <= store_wdata;
    store_rdata <= store[store_raddr];
  end

  // ==========================================================================
  // Store ports
  // ==========================================================================
  // The commit state has no reset. A book_clk reset flushes the pipeline but
  // leaves queued writes and a waiting COMMIT to be carried out afterwards,
  // so the table always matches the writes that the host made. The states
  // are one-hot so that the port arbitration reads idle and read-back from
  // one flip-flop each.
  typedef enum logic [4:0] {
    C_IDLE     = 5'b00001,
    C_POP      = 5'b00010,
    C_APPLY    = 5'b00100,
    C_DRAIN    = 5'b01000,
    C_READBACK = 5'b10000
  } commit_state_t;

  commit_state_t commit_state;
  logic          commit_idle;
  logic          commit_readback;

  assign commit_idle     = commit_state[0];
  assign commit_readback = commit_state[4];

  logic [7:0]  queue_wr;
  logic [7:0]  queue_rd;
  logic [8:0]  queue_count;
  logic        queue_empty;
  logic        mirror_pending;
  logic [2:0]  mirror_field;
  logic [31:0] mirror_data;

  initial begin
    commit_state   = C_IDLE;
    queue_wr       = '0;
    queue_rd       = '0;
    queue_count    = '0;
    queue_empty    = 1'b1;
    mirror_pending = 1'b0;
  end

  logic        queue_full;
  logic        write_direct;
  logic        queue_push;
  logic        write_full;
  logic        pop_ready;
  logic        queue_pop;
  logic        table_open;
  logic        table_ready;
  logic        mirror_write;
  logic        readback_write;
  logic        table_lock;

  logic [2:0]        readback_field;
  logic [31:0]       readback_word;

  // Mirror and read-back writes wait out any strobe, so the strobe alone
  // picks the write address.
  assign queue_full     = queue_count[8];
  assign write_direct   = shadow_write && commit_idle && queue_empty;
  assign queue_push     = shadow_write && !write_direct && !queue_full;
  assign write_full     = shadow_write && !write_direct && queue_full;
  assign pop_ready      = commit_idle && !queue_empty;
  assign table_open     = !pop_ready && (table_lock || !commit_readback);
  assign table_ready    = table_read && table_open;
  assign queue_pop      = pop_ready && !host_read;
  assign mirror_write   = mirror_pending && !reg_stb;
  assign readback_write = commit_readback && !mirror_pending && !reg_stb && !table_lock;

  always_comb begin
    store_we    = queue_push || mirror_write || readback_write;
    store_waddr = {1'b0, commit_slot, readback_field};
    store_wdata = {4'd0, readback_word};
    if (reg_stb) begin
      store_waddr = {1'b1, queue_wr};
      store_wdata = {1'b0, reg_addr[2:0], reg_wdata};
    end else if (mirror_pending) begin
      store_waddr = {1'b0, MIRROR_SLOT, mirror_field};
      store_wdata = {4'd0, mirror_data};
    end
  end

  // Every host read below 0x200 takes the read port in its strobe cycle, so
  // the full address decode stays off the path to the RAM address. The
  // shadow words lie below 0x100 and the TABLE words above, so bit 8 alone
  // picks the slot, and other reads fetch a word that is never used.
  always_comb begin
    store_raddr = {1'b1, queue_rd};
    if (table_ready)
      store_raddr = {1'b0, table_slot, 1'b0, table_field};
    if (host_read)
      store_raddr = {1'b0, reg_addr[8] ? reg_addr[7:3] : MIRROR_SLOT, reg_addr[2:0]};
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_wr <= queue_wr + 8'd1;
    if (queue_pop)
      queue_rd <= queue_rd + 8'd1;

    // Empty is kept as a flop to keep the pointer compare off the write path
    if (queue_push && !queue_pop) begin
      queue_count <= queue_count + 9'd1;
      queue_empty <= 1'b0;
    end else if (queue_pop && !queue_push) begin
      queue_count <= queue_count - 9'd1;
      queue_empty <= queue_count == 9'd1;
    end

    if ((write_direct || queue_push) && reg_addr[2:0] != 3'd7) begin
      mirror_pending <= 1'b1;
      mirror_field   <= reg_addr[2:0];
      mirror_data    <= reg_wdata;
    end else if (mirror_write)
      mirror_pending <= 1'b0;
  end

  // ==========================================================================
  // Publisher read port
  // ==========================================================================
  // The publisher reads code, limit-down and tick size as TABLE words 0 to 3
  // of one slot, each granted read giving its word in the next cycle. Host
  // reads and queue pops go first. The TABLE words of a swapped slot are
  // rewritten after the swap, so a first word is refused while that is in
  // progress, and from a granted first word until the last the rewrite
  // waits. The four words therefore always come from one table entry.
  initial
    table_lock = 1'b0;

  assign table_grant = table_ready && !host_read;
  assign table_data  = store_rdata[31:0];

  always_ff @(posedge clk) begin
    if (rst || !table_read)
      table_lock <= 1'b0;
    else if (table_grant)
      table_lock <= table_field != 2'd3;
  end

  // ==========================================================================
  // Table read-back word
  // ==========================================================================
  always_comb
    case (readback_field)
      3'd0:    readback_word = commit_code;
      3'd1:    readback_word = commit_limit_down[31:0];
      3'd2:    readback_word = commit_limit_down[63:32];
      3'd3:    readback_word = 32'(commit_tick_size);
      3'd4:    readback_word = 32'(commit_length);
      3'd5:    readback_word = 32'(commit_reciprocal);
      default: readback_word = 32'(commit_enable);
    endcase

  // ==========================================================================
  // Commit sequence
  // ==========================================================================
  // The band is ready once the stage 5 multiplier has seen the current length
  // and tick size. Input is held from a COMMIT until its swap, and while
  // queued writes wait, so every item accepted after the strobe follows the
  // clear.
  logic [BAND_W-1:0] band;
  logic              band_ready;
  logic              hold_commit;
  logic              apply;
  logic [2:0]        apply_field;
  logic [31:0]       apply_data;
  logic              slot_in_range;
  logic [2:0]        popped_field;
  logic [31:0]       popped_data;
  logic              pipe_empty;

  initial begin
    hold_commit = 1'b0;
    band_ready  = 1'b0;
  end

  assign hold = hold_commit || !queue_empty || commit_state == C_POP
             || commit_state == C_APPLY;

  assign apply         = write_direct || commit_state == C_APPLY;
  assign apply_field   = write_direct ? reg_addr[2:0] : popped_field;
  assign apply_data    = write_direct ? reg_wdata : popped_data;
  assign slot_in_range = write_direct
                       ? reg_wdata[31:SLOT_W] == '0 && reg_wdata[SLOT_W-1:0] < SLOT_W'(SLOTS)
                       : popped_data[31:SLOT_W] == '0 && popped_data[SLOT_W-1:0] < SLOT_W'(SLOTS);

  assign pipe_empty = !s0_valid && !s1_valid && !s2_valid && !s3_valid && !s4_valid
                   && !s5_valid && !s6_valid;
  assign swap       = !rst && commit_state == C_DRAIN && band_ready && pipe_empty;

  // A length write reaches last_tick a cycle later, so the band of that
  // cycle is not taken as ready.
  always_ff @(posedge clk) begin
    length_fresh <= apply && apply_field == 3'd4;
    if (!s4_valid) begin
      band       <= back[BAND_W-1:0];
      band_ready <= !length_fresh;
    end

    if (apply)
      case (apply_field)
        3'd0: commit_code              <= apply_data;
        3'd1: commit_limit_down[31:0]  <= apply_data;
        3'd2: commit_limit_down[63:32] <= apply_data;
        3'd3: begin
          commit_tick_size <= apply_data[15:0];
          band_ready       <= 1'b0;
        end
        3'd4: begin
          commit_length <= apply_data[12:0];
          band_ready    <= 1'b0;
        end
        3'd5: commit_reciprocal        <= apply_data[RECIPROCAL_W-1:0];
        3'd6: commit_enable            <= apply_data[0];
        default: ;
      endcase

    case (commit_state)
      C_IDLE:
        if (queue_pop)
          commit_state <= C_POP;

      C_POP: begin
        popped_field <= store_rdata[34:32];
        popped_data  <= store_rdata[31:0];
        commit_state <= C_APPLY;
      end

      C_DRAIN:
        if (swap) begin
          hold_commit    <= 1'b0;
          readback_field <= 3'd0;
          commit_state   <= C_READBACK;
        end

      C_READBACK:
        if (readback_write) begin
          readback_field <= readback_field + 3'd1;
          if (readback_field == 3'd6)
            commit_state <= C_IDLE;
        end

      default:
        commit_state <= C_IDLE;
    endcase

    // COMMIT of a slot in range
    if (apply && apply_field == 3'd7 && slot_in_range) begin
      commit_slot  <= apply_data[SLOT_W-1:0];
      hold_commit  <= 1'b1;
      commit_state <= C_DRAIN;
    end
  end

  // ==========================================================================
  // Table swap
  // ==========================================================================
  always_ff @(posedge clk)
    if (swap) begin
      live_code[commit_slot]   <= commit_code;
      live_enable[commit_slot] <= commit_enable;
      live_params[commit_slot] <= {commit_limit_down, band, commit_reciprocal,
                                   commit_tick_size};
    end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] unknown_instruments;
  logic [31:0] off_band_prices;
  logic [31:0] off_tick_prices;
  logic [31:0] invalid_types;
  logic        counted;
  logic [3:0]  counter_clear;

  assign counted = advance && s5_valid && !s5_clear;

  // A reset or a write clears a counter. Kept as one condition each, so that
  // it maps onto the flip-flops' own reset. The write's decode is registered
  // first, because reg_addr arrives late from the bus crossing. Its clear
  // lands one cycle after the strobe, long before the next access.
  logic [3:0] counter_write;

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      counter_write[i] <= reg_stb && reg_we && counter_addr && reg_addr[1:0] == 2'(i);

  for (genvar i = 0; i < 4; i++) begin : g_counter_clear
    assign counter_clear[i] = rst || counter_write[i];
  end

  always_ff @(posedge clk) begin
    if (counter_clear[0])
      unknown_instruments <= '0;
    else if (counted && count_unknown)
      unknown_instruments <= unknown_instruments + 32'd1;

    if (counter_clear[1])
      off_band_prices <= '0;
    else if (counted && count_off_band)
      off_band_prices <= off_band_prices + 32'd1;

    if (counter_clear[2])
      off_tick_prices <= '0;
    else if (counted && count_off_tick)
      off_tick_prices <= off_tick_prices + 32'd1;

    if (counter_clear[3])
      invalid_types <= '0;
    else if (counted && count_invalid)
      invalid_types <= invalid_types + 32'd1;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  logic [31:0] read_data;
  logic        store_read_done;

  // A write that found the queue full is refused with the read data's timing
  always_ff @(posedge clk) begin
    read_data       <= '0;
    store_read_done <= store_read;
    reg_full        <= write_full;
    if (reg_stb && !reg_we && counter_addr)
      case (reg_addr[1:0])
        2'd0:    read_data <= unknown_instruments;
        2'd1:    read_data <= off_band_prices;
        2'd2:    read_data <= off_tick_prices;
        default: read_data <= invalid_types;
      endcase
    if (rst) begin
      store_read_done <= 1'b0;
      reg_full        <= 1'b0;
    end
  end

  // Shadow and TABLE words come straight from the block RAM output port,
  // which changes only on the clock edge that follows the strobe.
  assign reg_rdata = store_read_done ? store_rdata[31:0] : read_data;

endmodule
