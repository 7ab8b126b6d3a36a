// ============================================================================
// decoder_tb.sv : instrument map, price to tick, commits and table port
// ============================================================================

module decoder_tb #(
  parameter int SLOTS = 26
);
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam int SEGMENT = 1;

  // Decoder stage of the latency budget, in book cycles. A commit is taken
  // at the next boundary, so items accepted later than this after the COMMIT
  // strobe must follow its clear, and an idle decoder must put the clear out
  // within it.
  localparam int LATENCY_BUDGET = 7;

  // Register map
  localparam logic [11:0] SHADOW_CODE        = 12'h000;
  localparam logic [11:0] SHADOW_LD_LO       = 12'h001;
  localparam logic [11:0] SHADOW_LD_HI       = 12'h002;
  localparam logic [11:0] SHADOW_TICK_SIZE   = 12'h003;
  localparam logic [11:0] SHADOW_LENGTH      = 12'h004;
  localparam logic [11:0] SHADOW_RECIPROCAL  = 12'h005;
  localparam logic [11:0] SHADOW_ENABLE      = 12'h006;
  localparam logic [11:0] COMMIT             = 12'h007;
  localparam logic [11:0] TABLE              = 12'h100;
  localparam logic [11:0] UNKNOWN_INSTRUMENT = 12'h220;
  localparam logic [11:0] OFF_BAND           = 12'h221;
  localparam logic [11:0] OFF_TICK           = 12'h222;
  localparam logic [11:0] INVALID_TYPE       = 12'h223;

  // Shadow write queue behind a waiting COMMIT
  localparam int QUEUE_DEPTH = 256;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5333.333 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  seg_msg_t               in_msg = '0;
  logic                   out_valid;
  logic [1:0]             out_ready = 2'b00;
  eng_cmd_t               out_cmd;
  logic                   reg_stb = 1'b0;
  logic                   reg_we = 1'b0;
  logic [REG_AW-1:0]      reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic [31:0]            reg_rdata;
  logic                   reg_full;
  logic                   table_read  = 1'b0;
  logic [SLOT_W-1:0]      table_slot  = '0;
  logic [1:0]             table_field = '0;
  logic                   table_grant;
  logic [31:0]            table_data;

  decoder #(
    .SEGMENT (SEGMENT),
    .SLOTS   (SLOTS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_msg           (in_msg),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_cmd          (out_cmd),
    .reg_stb          (reg_stb),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_full         (reg_full),
    .table_read       (table_read),
    .table_slot       (table_slot),
    .table_field      (table_field),
    .table_grant      (table_grant),
    .table_data       (table_data)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Instrument table model
  // ==========================================================================
  typedef struct packed {
    logic [31:0] code;
    logic [63:0] limit_down;
    logic [15:0] tick_size;
    logic [12:0] length;
    logic [28:0] reciprocal;
    logic        enable;
  } entry_t;

  typedef struct packed {
    logic [31:0] slot;
    longint      strobe_cycle;
    entry_t      entry;
    logic [31:0] passed;
  } commit_t;

  typedef struct packed {
    seg_msg_t msg;
    longint   accept_cycle;
  } item_t;

  entry_t  live [SLOTS];
  entry_t  shadow = '0;
  bit      reciprocal_wrong [SLOTS];
  commit_t pending [$];

  function automatic logic [28:0] reciprocal_of(input int tick_size);
    longint value;
    value = ((64'd1 << 28) + tick_size - 1) / tick_size;
    return value[28:0];
  endfunction

  function automatic entry_t make_entry(input logic [31:0] code, input longint limit_down,
                                        input int tick_size, input int length, input bit enable);
    entry_t e;
    e.code       = code;
    e.limit_down = limit_down;
    e.tick_size  = tick_size[15:0];
    e.length     = length[12:0];
    e.reciprocal = reciprocal_of(tick_size);
    e.enable     = enable;
    return e;
  endfunction

  // ==========================================================================
  // Expected command
  // ==========================================================================
  localparam int C_NONE    = 0;
  localparam int C_UNKNOWN = 1;
  localparam int C_BAND    = 2;
  localparam int C_TICK    = 3;
  localparam int C_INVALID = 4;

  int counted [5];

  function automatic int find_slot(input logic [31:0] code);
    for (int s = 0; s < SLOTS; s++)
      if (live[s].enable && live[s].code == code) return s;
    return -1;
  endfunction

  task automatic check_item(input item_t item, input eng_cmd_t cmd);
    seg_msg_t m;
    int       slot;
    int       counter;
    eng_op_t  op;
    logic signed [65:0] diff;
    logic signed [65:0] top;
    longint   tick;
    bit       off_tick;
    string    what;

    m = item.msg;
    what = $sformatf("item seq %0d (gap %b type %0d side %b code %0d price %0d)", m.seq, m.gap,
                     m.mtype, m.side, m.instrument, $signed(m.price));

    if (cmd.seq_valid !== 1'b1 || cmd.seq !== m.seq) begin
      fail($sformatf("%s: command seq_valid %b seq %0d, op %0d", what, cmd.seq_valid, cmd.seq, cmd.op));
      return;
    end

    if (m.gap) begin
      if (cmd.op !== OP_GAP) fail($sformatf("%s: op %0d for a gap marker", what, cmd.op));
      return;
    end

    if (cmd.stamp !== m.stamp) fail($sformatf("%s: stamp %0d, expected %0d", what, cmd.stamp, m.stamp));

    // type, heartbeat and instrument
    slot = -1;
    counter = C_NONE;
    if (m.mtype == MT_INVALID || m.mtype > MT_HEARTBEAT) counter = C_INVALID;
    else if (m.mtype != MT_HEARTBEAT) begin
      slot = find_slot(m.instrument);
      if (slot < 0) counter = C_UNKNOWN;
    end

    if (slot < 0) begin
      counted[counter]++;
      if (cmd.op !== OP_NONE || cmd.slot_valid !== 1'b0)
        fail($sformatf("%s: op %0d slot_valid %b, expected OP_NONE with no slot", what, cmd.op,
                       cmd.slot_valid));
      return;
    end

    // band and grid
    diff = $signed({{2{m.price[63]}}, m.price}) - $signed({{2{live[slot].limit_down[63]}}, live[slot].limit_down});
    top  = $signed({50'd0, live[slot].tick_size}) * $signed({53'd0, live[slot].length - 13'd1});
    if (diff < 0 || diff > top) counter = C_BAND;
    else begin
      tick = longint'(diff) / live[slot].tick_size;
      off_tick = (longint'(diff) % live[slot].tick_size) != 0;
      if (off_tick) counter = C_TICK;
    end

    // A wrong reciprocal may only turn an on-tick price into an off-tick drop.
    if (counter == C_NONE && reciprocal_wrong[slot] && cmd.op === OP_NONE) counter = C_TICK;

    counted[counter]++;
    if (counter == C_NONE)
      op = m.mtype == MT_ADD ? OP_ADD : m.mtype == MT_REDUCE ? OP_REDUCE : OP_SET;
    else
      op = OP_NONE;

    if (cmd.op !== op) fail($sformatf("%s: op %0d, expected %0d (slot %0d)", what, cmd.op, op, slot));
    if (cmd.slot_valid !== 1'b1 || cmd.slot !== slot[SLOT_W-1:0])
      fail($sformatf("%s: slot_valid %b slot %0d, expected slot %0d", what, cmd.slot_valid, cmd.slot, slot));
    if (cmd.side !== m.side) fail($sformatf("%s: side %b", what, cmd.side));
    if (cmd.refresh_begin !== m.flags[FLAG_BEGIN] || cmd.refresh_end !== m.flags[FLAG_END])
      fail($sformatf("%s: refresh flags %b%b, expected %b", what, cmd.refresh_end, cmd.refresh_begin, m.flags));
    if (op != OP_NONE) begin
      if (cmd.tick !== tick[TICK_W-1:0]) fail($sformatf("%s: tick %0d, expected %0d", what, cmd.tick, tick));
      if (cmd.qty !== m.qty) fail($sformatf("%s: qty %0d, expected %0d", what, cmd.qty, m.qty));
    end
  endtask

  // ==========================================================================
  // Input driver
  // ==========================================================================
  seg_msg_t send [$];
  item_t    accepted [$];
  int       in_percent   = 100;
  longint   items_in     = 0;
  logic     rst_seen     = 1'b1;

  always @(posedge clk) begin
    if (rst && rst_seen && in_ready) fail("in_ready high during reset");
    if (in_valid && in_ready && !rst) begin
      accepted.push_back({in_msg, 64'(cycle)});
      items_in++;
      void'(send.pop_front());
    end
    rst_seen <= rst;

    // an offered item holds until taken
    if (!in_valid || in_ready) begin
      if (send.size() != 0 && ($urandom % 100) < in_percent) begin
        in_valid <= 1'b1;
        in_msg   <= send[0];
      end else begin
        in_valid <= 1'b0;
        in_msg   <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  bit       stall_enable = 0;
  int       stall_left [2] = '{0, 0};
  logic     held = 1'b0;
  eng_cmd_t held_cmd;
  longint   commands = 0;
  longint   clears = 0;
  longint   stalled_cycles = 0;
  longint   item_latency_max = 0;
  bit       measure_latency = 0;
  bit       force_stall = 0;
  longint   last_taken_accept = -1;
  longint   commit_reach_max = 0;
  longint   idle_commit_max = 0;

  task automatic take_command(input eng_cmd_t cmd);
    item_t   item;
    commit_t commit;
    commands++;
    if (cmd.op === OP_CLEAR) begin
      clears++;
      clear_noted = 0;
      if (cmd.seq_valid !== 1'b0) fail($sformatf("OP_CLEAR of slot %0d with seq_valid 1", cmd.slot));
      if (pending.size() == 0) begin
        fail($sformatf("OP_CLEAR of slot %0d with no commit written", cmd.slot));
        return;
      end
      commit = pending.pop_front();
      if (cmd.slot !== commit.slot[SLOT_W-1:0])
        fail($sformatf("OP_CLEAR of slot %0d, expected slot %0d", cmd.slot, commit.slot));
      if (commit.passed != 0)
        fail($sformatf("clear of slot %0d came after %0d items accepted more than %0d cycles after its strobe (strobe cycle %0d, last item accepted at cycle %0d)",
                       commit.slot, commit.passed, LATENCY_BUDGET, commit.strobe_cycle, last_taken_accept));
      if (last_taken_accept - commit.strobe_cycle > commit_reach_max)
        commit_reach_max = last_taken_accept - commit.strobe_cycle;
      live[commit.slot] = commit.entry;
      reciprocal_wrong[commit.slot] = commit.entry.reciprocal != reciprocal_of(commit.entry.tick_size);
      return;
    end
    if (accepted.size() == 0) begin
      fail($sformatf("command op %0d seq %0d with no item accepted", cmd.op, cmd.seq));
      return;
    end
    item = accepted.pop_front();
    last_taken_accept = item.accept_cycle;
    if (pending.size() != 0 && item.accept_cycle > pending[0].strobe_cycle + LATENCY_BUDGET)
      pending[0].passed++;
    check_item(item, cmd);
  endtask

  always @(posedge clk) begin
    if (rst && rst_seen && out_valid) fail("out_valid high during reset");

    if (held && !rst && !rst_seen) begin
      if (!out_valid) fail("out_valid dropped before both engines took the command");
      else if (out_cmd !== held_cmd) fail("out_cmd changed before both engines took it");
    end

    if (out_valid && !rst && out_cmd.op === OP_CLEAR && !clear_noted && pending.size() != 0) begin
      note_version(pending[0].slot, pending[0].entry);
      clear_noted = 1;
    end

    if (out_valid && !rst) begin
      if (measure_latency && accepted.size() != 0 && out_cmd.op !== OP_CLEAR &&
          cycle - accepted[0].accept_cycle > item_latency_max)
        item_latency_max = cycle - accepted[0].accept_cycle;
      if (&out_ready) take_command(out_cmd);
      else stalled_cycles++;
    end

    held     <= out_valid && !(&out_ready) && !rst;
    held_cmd <= out_cmd;

    for (int e = 0; e < 2; e++) begin
      if (force_stall) out_ready[e] <= 1'b0;
      else if (!stall_enable) out_ready[e] <= 1'b1;
      else if (stall_left[e] > 0) begin
        stall_left[e]--;
        out_ready[e] <= 1'b0;
      end else if ($urandom % 100 < 6) begin
        stall_left[e] = $urandom_range(30, 1);
        out_ready[e] <= 1'b0;
      end else
        out_ready[e] <= 1'b1;
    end
  end

  // ==========================================================================
  // Table read port
  // ==========================================================================
  // Every entry a slot has held, in swap order, from the power-up zeros. A
  // version counts from the cycle its OP_CLEAR is first shown.
  entry_t version_entry [longint];
  int     version_total [SLOTS];
  bit     clear_noted = 0;

  function automatic longint version_key(input int slot, input int index);
    return longint'(slot) * 64'd65536 + longint'(index);
  endfunction

  function automatic void note_version(input int slot, input entry_t e);
    version_entry[version_key(slot, version_total[slot])] = e;
    version_total[slot]++;
  endfunction

  function automatic logic [31:0] table_word(input entry_t e, input int field);
    case (field)
      0:       return e.code;
      1:       return e.limit_down[31:0];
      2:       return e.limit_down[63:32];
      default: return {16'd0, e.tick_size};
    endcase
  endfunction

  // Reader settings. A reread grant repeats its word with the request held,
  // which keeps the rewrite waiting for longer than a full-rate reader does.
  bit     reader_enable = 1;
  int     reader_focus  = -1;
  int     reader_pause  = 6;
  int     reader_reread = 10;
  bit     reader_hold   = 0;

  // Reader state
  bit          read_started = 0;
  int          read_slot    = 0;
  int          read_low     = 0;
  longint      read_start   = 0;
  logic [31:0] read_word [4];
  bit          word_due     = 0;
  int          due_field    = 0;
  bit          due_last     = 0;
  int          due_slot     = 0;
  int          pause_left   = 0;
  int          target_slot  = -1;
  longint      target_since = 0;
  bit          target_done  = 0;
  logic [31:0] target_word [4];
  longint      reads_done   = 0;
  longint      reads_across = 0;
  longint      read_refusals = 0;
  longint      read_rereads = 0;
  longint      read_mixes   = 0;

  function automatic string describe_words(input int slot, input logic [31:0] words [4]);
    string text = "";
    for (int f = 0; f < 4; f++) begin
      text = {text, $sformatf(" word %0d %08h (version", f, words[f])};
      for (int k = 0; k < version_total[slot]; k++)
        if (table_word(version_entry[version_key(slot, k)], f) == words[f]) text = {text, $sformatf(" %0d", k)};
      text = {text, ")"};
    end
    return text;
  endfunction

  // The four words must come from one entry, no older than the one in force
  // at the first grant and no newer than the one in force at the last word.
  task automatic finish_read;
    int high = version_total[due_slot] - 1;
    int found = -1;
    bit mixed;
    for (int k = high; k >= read_low && found < 0; k--) begin
      entry_t e = version_entry[version_key(due_slot, k)];
      if (table_word(e, 0) == read_word[0] && table_word(e, 1) == read_word[1] &&
          table_word(e, 2) == read_word[2] && table_word(e, 3) == read_word[3])
        found = k;
    end
    if (found < 0) begin
      mixed = 1;
      for (int k = 0; k <= high; k++) begin
        entry_t e = version_entry[version_key(due_slot, k)];
        if (table_word(e, 0) == read_word[0] && table_word(e, 1) == read_word[1] &&
            table_word(e, 2) == read_word[2] && table_word(e, 3) == read_word[3])
          mixed = 0;
      end
      if (mixed) read_mixes++;
      fail($sformatf("port read of slot %0d from cycle %0d %s versions %0d to %0d:%s", due_slot, read_start,
                     mixed ? "mixes entries, allowed" : "gives an entry outside", read_low, high,
                     describe_words(due_slot, read_word)));
    end
    reads_done++;
    if (high > read_low) reads_across++;
    if (due_slot == target_slot && read_start > target_since) begin
      target_word = read_word;
      target_done = 1;
      target_slot = -1;
    end
  endtask

  function automatic int next_read_slot;
    if (target_slot >= 0) return target_slot;
    if (reader_focus >= 0) return reader_focus;
    return $urandom % SLOTS;
  endfunction

  always @(posedge clk) begin
    // word of the previous cycle's grant
    if (word_due) begin
      read_word[due_field] = table_data;
      word_due = 0;
      if (due_last) finish_read();
    end

    if (table_grant === 1'b1 && !table_read) fail("table_grant without a request");

    if (rst) begin
      table_read   <= 1'b0;
      read_started = 0;
      due_last     = 0;
    end else if (table_read) begin
      if (table_grant === 1'b1) begin
        word_due  = 1;
        due_field = table_field;
        due_last  = 0;
        if (table_field == 2'd0 && !read_started) begin
          read_started = 1;
          read_low     = version_total[read_slot] - 1;
          read_start   = cycle;
        end
        if (table_field == 2'd1 && reader_hold)
          read_rereads++;
        else if (table_field != 2'd3 && ($urandom % 100) < reader_reread)
          read_rereads++;
        else if (table_field != 2'd3)
          table_field <= table_field + 2'd1;
        else begin
          due_last     = 1;
          due_slot     = read_slot;
          read_started = 0;
          pause_left   = $urandom_range(reader_pause, 0);
          if (pause_left == 0 && reader_enable) begin
            read_slot = next_read_slot();
            table_slot  <= SLOT_W'(read_slot);
            table_field <= 2'd0;
          end else
            table_read <= 1'b0;
        end
      end else
        read_refusals++;
    end else if (pause_left > 0)
      pause_left--;
    else if (reader_enable) begin
      read_slot = next_read_slot();
      table_read  <= 1'b1;
      table_slot  <= SLOT_W'(read_slot);
      table_field <= 2'd0;
    end
  end

  // A read through the port that starts after the call, compared with the
  // expected live entry
  task automatic port_read(input int slot, input string what);
    int waited = 0;
    bit enabled = reader_enable;
    reader_enable = 1;
    target_done   = 0;
    target_since  = cycle;
    target_slot   = slot;
    while (!target_done) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("%s: no port read of slot %0d completed", what, slot));
        target_slot = -1;
        reader_enable = enabled;
        return;
      end
    end
    reader_enable = enabled;
    for (int f = 0; f < 4; f++)
      if (target_word[f] !== table_word(live[slot], f))
        fail($sformatf("%s: port word %0d of slot %0d reads %08h, expected %08h", what, f, slot, target_word[f],
                       table_word(live[slot], f)));
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  // Every write is checked for its refusal flag, the bridge's status 4,
  // which comes with the read data's timing. Only the queue case expects one.
  longint last_strobe = 0;
  bit     refusal_expected = 0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk);
    #1;
    reg_stb   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge clk);
    last_strobe = cycle;
    #1;
    reg_stb = 1'b0;
    reg_we  = 1'b0;
    if (reg_full !== refusal_expected)
      fail($sformatf("write of 0x%08h to 0x%03h completed with status %0d, expected %0d", data, address,
                     reg_full === 1'b1 ? 4 : 0, refusal_expected ? 4 : 0));
  endtask

  // COMMIT applied in the cycle after a length write, with no item accepted
  // in that cycle and stage 4 empty
  bit     length_applied = 0;
  longint length_commits = 0;

  always @(posedge clk) begin
    if (dut.apply && dut.apply_field == 3'd7 && dut.slot_in_range && length_applied && !dut.accept
        && !dut.s4_valid)
      length_commits++;
    length_applied <= dut.apply && dut.apply_field == 3'd4;
  end

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk);
    #1;
    reg_stb  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    @(posedge clk);
    #1;
    reg_stb = 1'b0;
    data = reg_rdata;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address,
                                       data, value));
  endtask

  task automatic load_shadow(input entry_t e);
    reg_write(SHADOW_CODE, e.code);
    reg_write(SHADOW_LD_LO, e.limit_down[31:0]);
    reg_write(SHADOW_LD_HI, e.limit_down[63:32]);
    reg_write(SHADOW_TICK_SIZE, {16'd0, e.tick_size});
    reg_write(SHADOW_LENGTH, {19'd0, e.length});
    reg_write(SHADOW_RECIPROCAL, {3'd0, e.reciprocal});
    reg_write(SHADOW_ENABLE, {31'd0, e.enable});
    shadow = e;
  endtask

  task automatic write_commit(input logic [31:0] slot);
    reg_write(COMMIT, slot);
    if (slot < SLOTS) pending.push_back({slot, 64'(last_strobe), shadow, 32'd0});
  endtask

  task automatic wait_commits(input string what);
    int waited = 0;
    while (pending.size() != 0) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("%s: clear of slot %0d never came out", what, pending[0].slot));
        pending.delete();
        return;
      end
    end
  endtask

  task automatic check_table(input int slot, input string what);
    entry_t e;
    e = live[slot];
    expect_reg(TABLE + slot * 8 + 0, e.code, what);
    expect_reg(TABLE + slot * 8 + 1, e.limit_down[31:0], what);
    expect_reg(TABLE + slot * 8 + 2, e.limit_down[63:32], what);
    expect_reg(TABLE + slot * 8 + 3, {16'd0, e.tick_size}, what);
    expect_reg(TABLE + slot * 8 + 4, {19'd0, e.length}, what);
    expect_reg(TABLE + slot * 8 + 5, {3'd0, e.reciprocal}, what);
    expect_reg(TABLE + slot * 8 + 6, {31'd0, e.enable}, what);
    port_read(slot, what);
  endtask

  // Loads one slot while the decoder is idle, so the clear must come out at once.
  // A reread holds the rewrite back, and the host readback below comes two
  // cycles after the clear, so rereads stay off here.
  task automatic load_idle(input int slot, input entry_t e, input string what);
    longint strobe;
    int     reread = reader_reread;
    reader_reread = 0;
    load_shadow(e);
    write_commit(slot);
    strobe = last_strobe;
    wait_commits(what);
    if (stall_enable == 0 && cycle - strobe > idle_commit_max) idle_commit_max = cycle - strobe;
    repeat (2) @(posedge clk);
    check_table(slot, what);
    reader_reread = reread;
  endtask

  task automatic quiesce(input string what);
    int waited = 0;
    while (send.size() != 0 || accepted.size() != 0 || in_valid || pending.size() != 0) begin
      @(posedge clk);
      if (++waited > 100000) begin
        fail($sformatf("%s: %0d items never came out", what, accepted.size() + send.size()));
        send.delete();
        accepted.delete();
        pending.delete();
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_counters(input string what);
    expect_reg(UNKNOWN_INSTRUMENT, counted[C_UNKNOWN], {what, ", UNKNOWN_INSTRUMENT"});
    expect_reg(OFF_BAND, counted[C_BAND], {what, ", OFF_BAND"});
    expect_reg(OFF_TICK, counted[C_TICK], {what, ", OFF_TICK"});
    expect_reg(INVALID_TYPE, counted[C_INVALID], {what, ", INVALID_TYPE"});
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [63:0] next_seq = 64'd1000;

  function automatic seg_msg_t message(input logic [2:0] mtype, input logic [31:0] code,
                                       input logic [63:0] price);
    seg_msg_t m;
    m.gap        = 1'b0;
    m.seq        = next_seq;
    m.mtype      = mtype;
    m.side       = $urandom;
    m.flags      = $urandom;
    m.instrument = code;
    m.price      = price;
    m.qty        = $urandom;
    m.stamp      = $urandom;
    next_seq++;
    return m;
  endfunction

  function automatic seg_msg_t gap_marker();
    seg_msg_t m;
    m = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    m.gap = 1'b1;
    next_seq = next_seq + $urandom_range(50, 1);
    m.seq = next_seq - 1;
    return m;
  endfunction

  function automatic logic [2:0] book_type();
    return 3'($urandom_range(3, 1));
  endfunction

  // Every edge case of the band and grid for one slot.
  task automatic edge_prices(input int slot);
    entry_t e;
    longint L, s, n, top;
    e = live[slot];
    L = e.limit_down;
    s = e.tick_size;
    n = e.length;
    top = L + (n - 1) * s;
    send.push_back(message(book_type(), e.code, L));
    send.push_back(message(book_type(), e.code, top));
    send.push_back(message(book_type(), e.code, L - s));
    send.push_back(message(book_type(), e.code, top + s));
    send.push_back(message(book_type(), e.code, L - 1));
    send.push_back(message(book_type(), e.code, top + 1));
    send.push_back(message(book_type(), e.code, L + 1));
    send.push_back(message(book_type(), e.code, top - 1));
    send.push_back(message(book_type(), e.code, L + s * $urandom_range(n - 1, 0)));
    send.push_back(message(book_type(), e.code, L + s * $urandom_range(n - 1, 0) + $urandom_range(s, 1)));
    send.push_back(message(MT_HEARTBEAT, e.code, L));
    send.push_back(message(3'd0, e.code, L));
  endtask

  function automatic logic [63:0] random_price(input int slot);
    entry_t e;
    longint L, s, n;
    e = live[slot];
    L = e.limit_down;
    s = e.tick_size;
    n = e.length;
    case ($urandom % 8)
      0:       return L - s * $urandom_range(3, 1);
      1:       return L + s * (n + $urandom_range(3, 0));
      2:       return L + s * $urandom_range(n - 1, 0) + $urandom_range(s - 1, 0);
      3:       return {$urandom, $urandom};
      default: return L + s * $urandom_range(n - 1, 0);
    endcase
  endfunction

  function automatic seg_msg_t random_item(input logic [31:0] codes [$]);
    int pick;
    int slot;
    logic [31:0] code;
    pick = $urandom % 100;
    if (pick < 3) return gap_marker();
    if (pick < 8) return message(($urandom % 2) ? 3'($urandom_range(7, 5)) : 3'd0,
                                 codes[$urandom % codes.size()], $urandom);
    if (pick < 12) return message(MT_HEARTBEAT, codes[$urandom % codes.size()], $urandom);
    if (pick < 17) return message(book_type(), $urandom, $urandom);
    code = codes[$urandom % codes.size()];
    slot = find_slot(code);
    if (slot < 0) return message(book_type(), code, {$urandom, $urandom});
    return message(book_type(), code, random_price(slot));
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  localparam longint MAX_PRICE = 64'sh7FFF_FFFF_FFFF_FFFF;
  localparam longint MIN_PRICE = 64'sh8000_0000_0000_0000;

  initial begin
    int          seed;
    logic [31:0] data;
    logic [31:0] codes [$];
    entry_t      e;
    int          slot;

    if (!$value$plusargs("seed=%d", seed)) seed = 11;
    void'($urandom(seed));
    $display("NOTE: seed %0d", seed);
    for (int s = 0; s < SLOTS; s++) begin
      live[s] = '0;
      reciprocal_wrong[s] = 0;
      note_version(s, '0);
    end
    foreach (counted[i]) counted[i] = 0;

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------
    repeat (6) @(posedge clk);
    #1 rst = 1'b0;
    repeat (4) @(posedge clk);
    for (int a = 0; a < 7; a++) expect_reg(12'(a), 32'd0, "shadow after power-up");
    for (int s = 0; s < SLOTS; s += 7) check_table(s, "table after power-up");
    for (int s = 0; s < SLOTS; s++) port_read(s, "port after power-up");
    check_table(SLOTS - 1, "table after power-up");
    check_counters("after power-up");
    expect_reg(12'h200, 32'd0, "arbiter address");
    expect_reg(12'h214, 32'd0, "arbiter address");
    expect_reg(12'h230, 32'd0, "engine address");
    expect_reg(12'hFFF, 32'd0, "unused address");
    expect_reg(TABLE + SLOTS * 8, 32'd0, "table beyond the last slot");

    // ------------------------------------------------------------------------
    // Code 0 matches no disabled entry
    // ------------------------------------------------------------------------
    send.push_back(message(MT_ADD, 32'd0, 64'd0));
    send.push_back(message(MT_REFRESH, 32'd0, 64'd5));
    quiesce("code 0");
    check_counters("code 0");

    // ------------------------------------------------------------------------
    // Table load and readback
    // ------------------------------------------------------------------------
    load_shadow(make_entry(32'hDEAD_BEEF, 64'sh0123_4567_89AB_CDEF, 65535, 4096, 1));
    expect_reg(SHADOW_CODE, 32'hDEAD_BEEF, "shadow readback");
    expect_reg(SHADOW_LD_LO, 32'h89AB_CDEF, "shadow readback");
    expect_reg(SHADOW_LD_HI, 32'h0123_4567, "shadow readback");
    expect_reg(SHADOW_TICK_SIZE, 32'd65535, "shadow readback");
    expect_reg(SHADOW_LENGTH, 32'd4096, "shadow readback");
    expect_reg(SHADOW_RECIPROCAL, 32'd4097, "shadow readback");
    expect_reg(SHADOW_ENABLE, 32'd1, "shadow readback");

    load_idle(0,  make_entry(1000, 1_000_000, 1, 4096, 1), "slot 0");
    load_idle(1,  make_entry(1001, -5000, 7, 300, 1), "slot 1");
    load_idle(2,  make_entry(1002, 12345, 100, 512, 1), "slot 2");
    load_idle(3,  make_entry(1003, -(64'sd1 << 40), 65535, 4096, 1), "slot 3");
    load_idle(4,  make_entry(1004, 777, 65535, 1, 1), "slot 4");
    load_idle(5,  make_entry(1005, -42, 7, 1, 1), "slot 5");
    load_idle(6,  make_entry(1006, MAX_PRICE - 100, 1, 4096, 1), "slot 6");
    load_idle(7,  make_entry(1007, MIN_PRICE, 1, 4096, 1), "slot 7");
    load_idle(8,  make_entry(1008, MAX_PRICE - 4095, 1, 4096, 1), "slot 8");
    load_idle(9,  make_entry(1009, MIN_PRICE + 70, 7, 512, 1), "slot 9");
    load_idle(10, make_entry(1010, 0, 1, 4096, 0), "slot 10 disabled");
    load_idle(11, make_entry(1011, 100, 1, 512, 1), "slot 11");
    load_idle(12, make_entry(1011, 200, 1, 512, 1), "slot 12 duplicate");
    load_idle(13, make_entry(1013, 5000, 3, 100, 0), "slot 13 disabled");
    load_idle(14, make_entry(1013, 300, 3, 100, 1), "slot 14 duplicate of a disabled slot");
    load_idle(15, make_entry(1015, -(64'sd1 << 62), 65535, 1, 1), "slot 15");
    load_idle(16, make_entry(1016, 64'sd1 << 50, 100, 4096, 1), "slot 16");
    e = make_entry(1017, 0, 7, 4096, 1);
    e.reciprocal = e.reciprocal - 1;
    load_idle(17, e, "slot 17 with a reciprocal one low");
    e = make_entry(1018, 1_000, 100, 512, 1);
    e.reciprocal = 29'h1FFF_FFFF;
    load_idle(18, e, "slot 18 with a reciprocal far too high");
    load_idle(SLOTS - 1, make_entry(1023, -1, 2, 4096, 1), "last slot");

    $display("NOTE: an idle commit put its clear out after up to %0d cycles", idle_commit_max);
    if (idle_commit_max > LATENCY_BUDGET)
      fail($sformatf("an idle commit took %0d cycles to its clear, the budget is %0d", idle_commit_max,
                     LATENCY_BUDGET));

    // ------------------------------------------------------------------------
    // Edges of every loaded slot
    // ------------------------------------------------------------------------
    for (int s = 0; s < SLOTS; s++)
      if (live[s].code != 0) edge_prices(s);

    // 65-bit difference
    send.push_back(message(MT_ADD, 1006, MIN_PRICE + 50));
    send.push_back(message(MT_ADD, 1006, MIN_PRICE));
    send.push_back(message(MT_ADD, 1006, MAX_PRICE));
    send.push_back(message(MT_REFRESH, 1007, MAX_PRICE));
    send.push_back(message(MT_REFRESH, 1007, MIN_PRICE));
    send.push_back(message(MT_REFRESH, 1007, MIN_PRICE + 4095));
    send.push_back(message(MT_REDUCE, 1008, MAX_PRICE));
    send.push_back(message(MT_REDUCE, 1008, MIN_PRICE));
    send.push_back(message(MT_REDUCE, 1003, MAX_PRICE));
    send.push_back(message(MT_REDUCE, 1015, -(64'sd1 << 62)));
    send.push_back(message(MT_REDUCE, 1015, MIN_PRICE));
    send.push_back(message(MT_ADD, 1016, (64'sd1 << 50) + 409_500));
    send.push_back(message(MT_ADD, 1016, (64'sd1 << 50) - (64'sd1 << 50)));

    // lookup rules
    send.push_back(message(MT_ADD, 1010, 5));
    send.push_back(message(MT_ADD, 1011, 150));
    send.push_back(message(MT_ADD, 1011, 600));
    send.push_back(message(MT_ADD, 1013, 330));
    send.push_back(message(MT_ADD, 1013, 5003));
    send.push_back(message(MT_ADD, 1099, 5));
    send.push_back(message(MT_HEARTBEAT, 1099, 5));
    send.push_back(message(3'd0, 1099, 5));
    send.push_back(message(3'd5, 1000, 1_000_000));
    send.push_back(message(3'd6, 1000, 1_000_000));
    send.push_back(message(3'd7, 1000, 1_000_000));
    send.push_back(gap_marker());
    send.push_back(gap_marker());
    send.push_back(message(MT_ADD, 1000, 1_000_000));
    quiesce("edge cases");
    check_counters("edge cases");
    expect_reg(12'h020, 32'd0, "address sharing counter bits");
    expect_reg(12'h320, 32'd0, "address sharing counter bits");
    expect_reg(12'h221 | 12'h400, 32'd0, "address sharing counter bits");
    expect_reg(12'h200, 32'd0, "arbiter address");
    expect_reg(12'h230, 32'd0, "engine address");

    // ------------------------------------------------------------------------
    // Decoder latency with the engines ready
    // ------------------------------------------------------------------------
    measure_latency = 1;
    in_percent = 5;
    for (int i = 0; i < 40; i++) send.push_back(message(MT_ADD, 1001, -5000 + 7 * i));
    quiesce("latency");
    measure_latency = 0;
    in_percent = 100;
    $display("NOTE: decoder latency up to %0d cycles from acceptance to a valid command", item_latency_max);
    if (item_latency_max > LATENCY_BUDGET)
      fail($sformatf("decoder took %0d cycles, the budget is %0d", item_latency_max, LATENCY_BUDGET));

    // ------------------------------------------------------------------------
    // Commits between items of a running stream
    // ------------------------------------------------------------------------
    stall_enable = 1;
    for (int round = 0; round < 12; round++) begin
      codes = '{1000, 1001, 1002, 1003, 1004, 1005, 1011, 1013, 1017, 1023};
      for (int i = 0; i < 60; i++) send.push_back(random_item(codes));
      repeat ($urandom_range(40, 5)) @(posedge clk);
      slot = round % 3;
      e = live[slot];
      e.limit_down = e.limit_down + (round % 2 ? 7 * $urandom_range(40, 1) : -100);
      load_shadow(e);
      write_commit(slot);
      while (send.size() != 0) @(posedge clk);
      wait_commits("stream commit");
    end
    quiesce("stream commits");
    check_counters("stream commits");

    // two commits back to back, taken in write order
    load_shadow(make_entry(2001, 0, 1, 300, 1));
    for (int i = 0; i < 80; i++) send.push_back(message(MT_ADD, 2001, i));
    repeat (10) @(posedge clk);
    write_commit(19);
    write_commit(20);
    wait_commits("two commits");
    quiesce("two commits");

    // ignored slot numbers
    load_shadow(make_entry(1000, 0, 1, 10, 1));
    write_commit(SLOTS);
    write_commit(31);
    write_commit(32);
    write_commit(32'h37);
    write_commit(32'hFFFF_FFFF);
    for (int i = 0; i < 20; i++) send.push_back(message(MT_ADD, 1000, 1_000_000 + i));
    quiesce("ignored commits");
    check_table(0, "after ignored commits");
    check_table(SLOTS - 1, "after ignored commits");

    // disable, change code, re-enable
    e = live[2];
    e.enable = 0;
    load_shadow(e);
    write_commit(2);
    for (int i = 0; i < 10; i++) send.push_back(message(MT_ADD, 1002, 12345 + 100 * i));
    wait_commits("disable");
    e.enable = 1;
    e.code = 3002;
    load_shadow(e);
    write_commit(2);
    for (int i = 0; i < 10; i++) send.push_back(message(MT_ADD, 1002, 12345 + 100 * i));
    for (int i = 0; i < 10; i++) send.push_back(message(MT_ADD, 3002, 12345 + 100 * i));
    quiesce("code change");
    check_table(2, "code change");
    check_counters("commits");

    // counters clear on any write
    reg_write(UNKNOWN_INSTRUMENT, 32'h1234);
    reg_write(OFF_BAND, 32'h0);
    reg_write(OFF_TICK, 32'hFFFF_FFFF);
    reg_write(INVALID_TYPE, 32'h1);
    foreach (counted[i]) counted[i] = 0;
    check_counters("after clearing");

    // ------------------------------------------------------------------------
    // Random stream with stalls and table changes
    // ------------------------------------------------------------------------
    in_percent = 70;
    for (int round = 0; round < 25; round++) begin
      codes.delete();
      for (int s = 0; s < SLOTS; s++) if (live[s].code != 0) codes.push_back(live[s].code);
      codes.push_back(32'd77);
      for (int i = 0; i < 800; i++) send.push_back(random_item(codes));
      repeat ($urandom_range(2000, 100)) @(posedge clk);
      slot = $urandom % SLOTS;
      e = live[slot];
      case ($urandom % 6)
        0: e = make_entry(e.code, {$urandom, $urandom}, 1, 4096, 1);
        1: e = make_entry(e.code, $signed($urandom), 7, 300, 1);
        2: e = make_entry(e.code, -$signed(64'($urandom)), 100, 512, 1);
        3: e = make_entry(e.code == 0 ? 4000 + slot : e.code, $urandom, 65535, 1 + $urandom % 4096, 1);
        4: e.enable = !e.enable;
        default: e = make_entry(codes[$urandom % codes.size()], $signed($urandom) >>> 4,
                                1 + $urandom % 65535, 1 + $urandom % 4096, 1);
      endcase
      load_shadow(e);
      write_commit(slot);
      wait_commits("random commit");
      if (round % 5 == 4) begin
        quiesce("random stream");
        check_counters($sformatf("random stream round %0d", round));
        for (int s = 0; s < SLOTS; s += 5) check_table(s, "random stream");
      end
    end
    quiesce("random stream");
    check_counters("random stream");
    for (int s = 0; s < SLOTS; s++) port_read(s, "port after the random stream");

    // ------------------------------------------------------------------------
    // Port reads against commits of one slot
    // ------------------------------------------------------------------------
    // Every commit changes all four words, so a read that mixes two entries
    // shows. The next entry's shadow writes follow the COMMIT at once and hold
    // its rewrite part way, and the reader starts at random points of it. In
    // every third round the reader holds word 1 of a read until the commit's
    // clear is out, so at least 100 reads meet a commit whatever the seed.
    begin
      longint across_before;
      longint reads_before;
      int     held_rounds;
      held_rounds   = 0;
      across_before = reads_across;
      reads_before  = reads_done;
      reader_focus  = 22;
      reader_pause  = 10;
      reader_reread = 25;
      for (int round = 0; round < 300; round++) begin
        e = make_entry(32'h7100_0000 + 32'(round), 64'(round) * 64'h1_0000_0101 - 64'sd7_000_001,
                       1 + round % 700, 1 + $urandom % 4096, 1);
        load_shadow(e);
        // A held read stops the rewrite, and with it every later commit, so
        // the previous commit and the shadow writes are let through first.
        if (round % 3 == 0) begin
          int waited = 0;
          wait_commits("before a held port read");
          repeat (40) @(posedge clk);
          reader_hold = 1;
          while (!(read_started && table_read && table_field == 2'd1) && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
          repeat (2) @(posedge clk);
          if (waited == 2000) fail("no port read of slot 22 reached word 1 for a held read");
          else held_rounds++;
        end
        write_commit(22);
        if (reader_hold) begin
          wait_commits("held port read");
          repeat ($urandom_range(8, 0)) @(posedge clk);
          reader_hold = 0;
        end
        for (int i = 0; i < 3; i++) send.push_back(random_item(codes));
        repeat ($urandom_range(12, 0)) @(posedge clk);
        if (round % 4 == 1) reg_read(TABLE + 22 * 8 + 12'($urandom % 4), data);
        if (round % 10 == 9) wait_commits("port reads against commits");
      end
      wait_commits("port reads against commits");
      quiesce("port reads against commits");
      check_table(22, "port reads against commits");
      $display("NOTE: %0d port reads of one slot, %0d of them across a commit, %0d held across one",
               reads_done - reads_before, reads_across - across_before, held_rounds);
      if (reads_across - across_before < 100)
        fail($sformatf("only %0d port reads met a commit", reads_across - across_before));
      reader_focus  = -1;
      reader_pause  = 6;
      reader_reread = 10;
      check_counters("port reads against commits");
    end

    // ------------------------------------------------------------------------
    // Full queue behind a waiting COMMIT
    // ------------------------------------------------------------------------
    // The engines stall with items in the pipeline, so COMMIT of slot 16
    // waits and every later write is queued. The queue takes filler writes
    // to every shadow field, the entry for slot 17 and its COMMIT. The next
    // shadow write and COMMIT find it full, must complete with status 4 and
    // must leave no trace. In write order slot 17 gets that entry, and any
    // other order leaves a filler value in it.
    begin
      entry_t first;
      entry_t second;
      entry_t spare;
      int     queued;
      quiesce("before the full queue");
      stall_enable = 0;
      force_stall  = 1;
      for (int i = 0; i < 3; i++) send.push_back(random_item(codes));
      for (int waited = 0; send.size() != 0 && waited < 200; waited++) @(posedge clk);
      if (send.size() != 0) fail("the stalled pipeline took fewer than three items");
      repeat (10) @(posedge clk);
      first  = make_entry(6016, -2_000_000, 25, 2000, 1);
      second = make_entry(6017, 3_000_000, 40, 1500, 1);
      spare  = live[18];
      load_shadow(first);
      write_commit(16);
      queued = 0;
      while (queued < QUEUE_DEPTH - 8) begin
        reg_write(12'(queued % 7), 32'h6100_0000 + 32'(queued));
        queued++;
      end
      load_shadow(second);
      write_commit(17);
      queued += 8;
      refusal_expected = 1;
      reg_write(SHADOW_CODE, 32'hDEAD_0001);
      reg_write(COMMIT, 32'd18);
      refusal_expected = 0;
      if (pending.size() != 2) fail($sformatf("%0d commits wait, expected 2", pending.size()));
      expect_reg(SHADOW_CODE, second.code, "shadow code after a refused write");
      force_stall = 0;
      wait_commits("full queue");
      quiesce("full queue");
      check_table(16, "commit ahead of the full queue");
      check_table(17, "commit from the full queue");
      if (live[18] != spare) fail("the model changed slot 18");
      check_table(18, "slot of a refused COMMIT");
      write_commit(19);
      wait_commits("commit after the full queue");
      quiesce("commit after the full queue");
      check_table(19, "shadow set after a refused write");
      $display("NOTE: %0d writes queued behind a waiting COMMIT, two refused", queued);
    end

    // ------------------------------------------------------------------------
    // Reset in mid-traffic with a commit pending
    // ------------------------------------------------------------------------
    in_percent = 100;
    for (int i = 0; i < 300; i++) send.push_back(random_item(codes));
    repeat (50) @(posedge clk);
    stall_enable = 0;
    @(posedge clk);
    force_stall = 1;
    repeat (4) @(posedge clk);
    e = make_entry(5555, 10_000, 5, 1000, 1);
    load_shadow(e);
    write_commit(21);
    repeat (3) @(posedge clk);
    #1234;
    rst = 1'b1;
    // Items in flight are lost. A pending commit is still carried out after
    // the release, as a commit written then.
    accepted.delete();
    foreach (counted[i]) counted[i] = 0;
    repeat (5) @(posedge clk);
    force_stall = 0;
    @(posedge clk);
    // register read and item in the first cycle after the release
    #1;
    rst       = 1'b0;
    foreach (pending[i]) pending[i].strobe_cycle = cycle;
    reg_stb   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = OFF_BAND;
    @(posedge clk);
    #1;
    reg_stb = 1'b0;
    if (reg_rdata !== 32'd0) fail($sformatf("OFF_BAND reads %0d in the first cycle after reset", reg_rdata));
    quiesce("after reset");
    check_table(21, "commit carried over a reset");
    expect_reg(SHADOW_CODE, 32'd5555, "shadow kept over a reset");
    check_counters("after reset");
    for (int i = 0; i < 20; i++) send.push_back(message(MT_ADD, 5555, 10_000 + 5 * i));
    quiesce("after reset");
    check_counters("after reset");

    // ------------------------------------------------------------------------
    // COMMIT in the cycle after a queued length write
    // ------------------------------------------------------------------------
    // Register strobes come at least two cycles apart, so a COMMIT can follow
    // a length write at once only when the length was queued. The second entry
    // is therefore queued behind the COMMIT of the first, length last, and its
    // own COMMIT is strobed in the cycle after the queue applies the length.
    begin
      entry_t first;
      entry_t second;
      longint commits_before;
      int     waited;
      int     first_slot;
      int     second_slot;
      int     first_length  [2];
      int     second_length [2];
      int     first_tick    [2];
      int     second_tick   [2];

      first_slot    = SLOTS - 3;
      second_slot   = SLOTS - 2;
      first_length  = '{300, 2000};
      second_length = '{1000, 40};
      first_tick    = '{7, 250};
      second_tick   = '{13, 3};
      for (int round = 0; round < 2; round++) begin
        first  = make_entry(32'h7400_0000 + 32'(2 * round), -250_000, first_tick[round],
                            first_length[round], 1);
        second = make_entry(32'h7400_0001 + 32'(2 * round), -250_000, second_tick[round],
                            second_length[round], 1);
        quiesce("length then commit");
        load_shadow(first);
        write_commit(first_slot);

        // second entry queued
        reg_write(SHADOW_CODE, second.code);
        reg_write(SHADOW_TICK_SIZE, {16'd0, second.tick_size});
        reg_write(SHADOW_RECIPROCAL, {3'd0, second.reciprocal});
        reg_write(SHADOW_LENGTH, {19'd0, second.length});
        shadow = second;
        if (dut.queue_count != 9'd4)
          fail($sformatf("round %0d: %0d writes queued behind the COMMIT of slot %0d, expected 4", round,
                         dut.queue_count, first_slot));

        // COMMIT strobed in the cycle after the length is applied. The loop
        // stops in the C_APPLY cycle, because reg_write raises its strobe
        // after the next edge.
        commits_before = length_commits;
        waited = 0;
        do begin
          @(posedge clk);
          #1;
          waited++;
        end while (!(dut.commit_state[2] && dut.popped_field == 3'd4 && dut.queue_empty) && waited < 200);
        if (waited == 200)
          fail($sformatf("round %0d: the queued length write was never applied", round));
        write_commit(second_slot);
        wait_commits("length then commit");
        if (length_commits == commits_before)
          fail($sformatf("round %0d: the COMMIT of slot %0d did not follow the length write at once", round,
                         second_slot));

        // band edges of both entries
        edge_prices(first_slot);
        edge_prices(second_slot);
        quiesce("length then commit");
        check_counters($sformatf("length then commit, round %0d", round));
        check_table(second_slot, "length then commit");
      end
      $display("NOTE: %0d COMMITs applied in the cycle after a length write", length_commits);
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    $display("NOTE: %0d items, %0d commands, %0d clears, %0d cycles stalled", items_in, commands, clears,
             stalled_cycles);
    $display("NOTE: items accepted up to %0d cycles after a COMMIT strobe came before its clear",
             commit_reach_max);
    $display("NOTE: %0d port reads, %0d across a commit, %0d refused cycles, %0d rereads, %0d mixed",
             reads_done, reads_across, read_refusals, read_rereads, read_mixes);
    $display("NOTE: counted unknown %0d, off-band %0d, off-tick %0d, invalid %0d since the last clear",
             counted[C_UNKNOWN], counted[C_BAND], counted[C_TICK], counted[C_INVALID]);
    if (items_in < 20000) fail($sformatf("only %0d items were sent", items_in));
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "decoder_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: watchdog expired");
    $fatal(1, "decoder_tb hung");
  end

endmodule
