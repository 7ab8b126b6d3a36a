// ============================================================================
// publisher_tb.sv : record stores, reader, packetizer and publish MAC
// ============================================================================

module publisher_tb #(
  parameter int SLOTS = 26
);
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;

  localparam int ENGINES     = 4;
  localparam int INSTRUMENTS = 2 * SLOTS;
  localparam int SIDES       = ENGINES * SLOTS;

  // Commits of one engine are at least this many book cycles apart, one
  // more than the four cycles a commit takes to write.
  localparam int COMMIT_SPACING = 5;

  // Publish registers
  localparam logic [11:0] SRC_MAC_LO   = 12'h000;
  localparam logic [11:0] SRC_MAC_HI   = 12'h001;
  localparam logic [11:0] DST_MAC_LO   = 12'h002;
  localparam logic [11:0] DST_MAC_HI   = 12'h003;
  localparam logic [11:0] SRC_IP       = 12'h004;
  localparam logic [11:0] DST_IP       = 12'h005;
  localparam logic [11:0] PORTS        = 12'h006;
  localparam logic [11:0] FRAMES_SENT  = 12'h010;
  localparam logic [11:0] RECORDS_SENT = 12'h011;

  localparam logic [31:0] PORTS_RESET = {16'd21000, 16'd21000};

  // Frame layout
  localparam int PREAMBLE     = 8;
  localparam int IP_START     = 14;
  localparam int UDP_START    = 34;
  localparam int PUB_START    = 42;
  localparam int RECORD_START = 58;
  localparam int RECORD_BYTES = 200;

  localparam real IFG_PS = 96000.0;

  // A record older than this is taken as wrong rather than searched for.
  localparam longint HISTORY_CYCLES = 40000;

  // Loops run to these variables rather than to the parameters to keep
  // them rolled in the simulator. Unrolled, the model takes five times as
  // long to build.
  int engine_total     = ENGINES;
  int slot_total       = SLOTS;
  int level_total      = LEVELS;
  int instrument_total = INSTRUMENTS;
  int side_total       = SIDES;

  // ==========================================================================
  // Errors and cases
  // ==========================================================================
  int    errors      = 0;
  int    case_errors = 0;
  string case_name   = "power_up";
  string case_list [$];
  int    case_result [$];

  task automatic fail(input string text);
    errors++;
    case_errors++;
    if (errors <= 60 || case_errors <= 4) $display("ERROR: %0.1f ns [%s] %s", $realtime / 1000.0, case_name, text);
  endtask

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case;
    case_list.push_back(case_name);
    case_result.push_back(case_errors);
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic book_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic tx_clk90 = 1'b0;
  logic rst_book = 1'b1;
  logic rst_tx   = 1'b1;

  always #5333.333 book_clk = ~book_clk;

  // tx_clk runs 50 ppm slow against book_clk so that their phases drift.
  initial begin
    #1100;
    forever begin
      tx_clk = 1'b1;
      #2000.1 tx_clk90 = 1'b1;
      #2000.1 tx_clk = 1'b0;
      #2000.1 tx_clk90 = 1'b0;
      #2000.1;
    end
  end

  longint book_cycle = 0;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [3:0]                  commit_valid  = '0;
  logic [3:0][SLOT_W-1:0]      commit_slot   = '0;
  side_record_t [3:0]          commit_record = '0;
  logic [3:0][SEQ_W-1:0]       applied_seq   = '0;
  logic [3:0][SLOTS-1:0]       stale         = '1;
  logic [3:0][SLOTS-1:0]       dirty_set     = '0;
  logic [3:0]                  clear_all     = '0;
  logic [1:0]                  table_read;
  logic [SLOT_W-1:0]           table_slot;
  logic [1:0]                  table_field;
  logic [1:0]                  table_grant;
  logic [1:0][31:0]            table_data;
  logic                        reg_stb   = 1'b0;
  logic                        reg_we    = 1'b0;
  logic [REG_AW-1:0]           reg_addr  = '0;
  logic [31:0]                 reg_wdata = '0;
  logic [31:0]                 reg_rdata;
  logic                        pub_txc;
  logic                        pub_tx_ctl;
  logic [3:0]                  pub_txd;
  logic [6:0]                  dirty_pending;

  publisher #(
    .SLOTS (SLOTS)
  ) dut (
    .book_clk         (book_clk),
    .rst_book         (rst_book),
    .tx_clk           (tx_clk),
    .tx_clk90         (tx_clk90),
    .rst_tx           (rst_tx),
    .rst_tx_pins      (rst_tx),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_record    (commit_record),
    .applied_seq      (applied_seq),
    .stale            (stale),
    .dirty_set        (dirty_set),
    .clear_all        (clear_all),
    .table_read       (table_read),
    .table_slot       (table_slot),
    .table_field      (table_field),
    .table_grant      (table_grant),
    .table_data       (table_data),
    .reg_stb          (reg_stb),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pub_txc          (pub_txc),
    .pub_tx_ctl       (pub_tx_ctl),
    .pub_txd          (pub_txd),
    .dirty_pending    (dirty_pending)
  );

  publisher_rgmii_sink sink (
    .txc    (pub_txc),
    .tx_ctl (pub_tx_ctl),
    .txd    (pub_txd),
    .rst    (rst_tx)
  );

  // ==========================================================================
  // Book model
  // ==========================================================================
  // Every change of a side's record or stale flag is a version, and every
  // change of an engine's applied sequence number a sequence point, both
  // stamped with the book cycle in which the inputs show them. A published
  // side is correct when its content and stale flag held at some cycle in
  // which its engine showed the published sequence point.
  typedef struct {
    longint       cycle;
    side_record_t record;
    bit           stale;
    bit           published;
    int           table_floor;
  } version_t;

  typedef struct {
    longint      cycle;
    logic [63:0] seq;
  } seq_point_t;

  typedef struct {
    real         at;
    longint      cycle;
    logic [31:0] code;
    logic [63:0] limit_down;
    logic [15:0] tick_size;
  } table_entry_t;

  // Histories are associative arrays keyed by owner and index. A push_back
  // made inside a function on an array of queues is lost in Verilator
  // 5.046.
  version_t         versions      [longint];
  seq_point_t       seq_history   [longint];
  table_entry_t     table_history [longint];
  int               version_count [SIDES];
  int               seq_count     [ENGINES];
  int               table_count   [INSTRUMENTS];
  side_record_t     model_record  [SIDES];
  bit               model_stale   [SIDES];
  logic [63:0]      model_seq     [ENGINES];
  logic [63:0]      next_seq      [ENGINES];
  longint           last_op       [ENGINES];
  int               side_floor    [SIDES];

  function automatic int side_index(input int engine, input int slot);
    return engine * SLOTS + slot;
  endfunction

  function automatic longint key(input int owner, input int index);
    return longint'(owner) * 64'd1_048_576 + longint'(index);
  endfunction

  function automatic void add_version(input int engine, input int slot, input side_record_t record,
                                      input bit stale_flag);
    version_t v;
    int       side = side_index(engine, slot);
    v.cycle      = book_cycle;
    v.record     = record;
    v.stale      = stale_flag;
    v.published  = 0;
    v.table_floor = side_floor[side];
    versions[key(side, version_count[side])] = v;
    version_count[side]++;
    model_record[side] = record;
    model_stale[side]  = stale_flag;
  endfunction

  function automatic void add_seq_point(input int engine, input logic [63:0] seq);
    seq_point_t p;
    p.cycle = book_cycle;
    p.seq   = seq;
    seq_history[key(engine, seq_count[engine])] = p;
    seq_count[engine]++;
    model_seq[engine] = seq;
  endfunction

  // A new entry is in force from the call. commit_table has its port words
  // rewritten afterwards, and load_table writes them at once.
  function automatic void set_table(input int instrument, input logic [31:0] code, input logic [63:0] limit_down,
                                    input logic [15:0] tick_size);
    table_entry_t entry;
    entry.at         = $realtime;
    entry.cycle      = book_cycle;
    entry.code       = code;
    entry.limit_down = limit_down;
    entry.tick_size  = tick_size;
    table_history[key(instrument, table_count[instrument])] = entry;
    table_count[instrument]++;
    for (int side = 0; side < 2; side++)
      side_floor[side_index((instrument / SLOTS) * 2 + side, instrument % SLOTS)] = table_count[instrument] - 1;
  endfunction

  function automatic logic [31:0] entry_word(input table_entry_t entry, input int field);
    case (field)
      0:       return entry.code;
      1:       return entry.limit_down[31:0];
      2:       return entry.limit_down[63:32];
      default: return 32'(entry.tick_size);
    endcase
  endfunction

  function automatic side_record_t random_record(input bit junk_beyond_count);
    side_record_t record = '0;
    record.count = 4'($urandom % (LEVELS + 1));
    for (int l = 0; l < level_total; l++)
      if (l < record.count || junk_beyond_count) begin
        record.level[l].tick = 12'($urandom);
        record.level[l].qty  = $urandom | 32'h1;
      end
    return record;
  endfunction

  function automatic bit same_record(input side_record_t a, input side_record_t b);
    if (a.count != b.count) return 0;
    for (int l = 0; l < level_total; l++)
      if (l < a.count && a.level[l] != b.level[l]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Engine drivers
  // ==========================================================================
  // The scenario stages one operation per engine after a rising edge, and
  // the driver shows it for one cycle from the next falling edge, away from
  // the rising edge on which the publisher takes its inputs.
  bit               stage_commit   [ENGINES];
  int               stage_slot     [ENGINES];
  side_record_t     stage_record   [ENGINES];
  bit               stage_seq_on   [ENGINES];
  logic [63:0]      stage_seq      [ENGINES];
  bit               stage_stale_on [ENGINES];
  logic [SLOTS-1:0] stage_stale    [ENGINES];
  logic [SLOTS-1:0] stage_dirty    [ENGINES];
  bit               stage_clear    [ENGINES];

  always @(negedge book_clk) begin : book_driver
    logic [SLOTS-1:0] stale_now;
    int               side;
    book_cycle++;
    for (int e = 0; e < engine_total; e++) begin
      if (rst_book) begin
        commit_valid[e] = 1'b0;
        dirty_set[e]    = '0;
        clear_all[e]    = 1'b0;
      end else begin
        stale_now = stage_stale_on[e] ? stage_stale[e] : stale[e];
        commit_valid[e]  = stage_commit[e];
        commit_slot[e]   = SLOT_W'(stage_slot[e]);
        commit_record[e] = stage_record[e];
        dirty_set[e]     = stage_dirty[e];
        clear_all[e]     = stage_clear[e];
        stale[e]         = stale_now;
        if (stage_seq_on[e]) begin
          applied_seq[e] = stage_seq[e];
          add_seq_point(e, stage_seq[e]);
        end
        for (int s = 0; s < slot_total; s++) begin
          side = side_index(e, s);
          if (stage_clear[e])
            add_version(e, s, '0, stale_now[s]);
          else if (stage_commit[e] && stage_slot[e] == s)
            add_version(e, s, stage_record[e], stale_now[s]);
          else if (stale_now[s] != model_stale[side])
            add_version(e, s, model_record[side], stale_now[s]);
        end
      end
      stage_commit[e]   = 0;
      stage_seq_on[e]   = 0;
      stage_stale_on[e] = 0;
      stage_dirty[e]    = '0;
      stage_clear[e]    = 0;
    end
  end

  task automatic book_cycles(input int count);
    repeat (count) @(posedge book_clk);
  endtask

  function automatic bit engine_free(input int engine);
    return book_cycle - last_op[engine] >= COMMIT_SPACING;
  endfunction

  function automatic void advance_seq(input int engine);
    next_seq[engine] += 64'(1 + $urandom % 3);
    stage_seq_on[engine] = 1;
    stage_seq[engine]    = next_seq[engine];
  endfunction

  // stale_mode: -1 keeps the flag, 0 clears it (refresh end), 1 sets it
  function automatic void stage_commit_op(input int engine, input int slot, input side_record_t record,
                                          input int stale_mode, input bit with_seq);
    stage_commit[engine]       = 1;
    stage_slot[engine]         = slot;
    stage_record[engine]       = record;
    stage_dirty[engine][slot]  = 1'b1;
    if (with_seq) advance_seq(engine);
    if (stale_mode >= 0) begin
      stage_stale_on[engine]     = 1;
      stage_stale[engine]        = stale[engine];
      stage_stale[engine][slot]  = stale_mode[0];
    end
    last_op[engine] = book_cycle + 1;
  endfunction

  function automatic void stage_gap(input int segment);
    for (int side = 0; side < 2; side++) begin
      int e = segment * 2 + side;
      advance_seq(e);
      stage_stale_on[e] = 1;
      stage_stale[e]    = '1;
      stage_dirty[e]    = '1;
      last_op[e]        = book_cycle + 1;
    end
  endfunction

  // Random commits, commands with no record change and gaps
  task automatic traffic(input int cycles, input int percent, input bit gaps);
    repeat (cycles) begin
      @(posedge book_clk);
      if (gaps && $urandom % 2000 == 0) begin
        int segment = $urandom % 2;
        if (engine_free(segment * 2) && engine_free(segment * 2 + 1)) stage_gap(segment);
      end
      for (int e = 0; e < engine_total; e++) begin
        int pick = $urandom % 100;
        int slot = ($urandom % 2) ? ($urandom % 4) : ($urandom % SLOTS);
        if (!engine_free(e) || $urandom % 100 >= percent) continue;
        if (pick < 15) begin
          advance_seq(e);
          last_op[e] = book_cycle + 1;
        end else if (pick < 25)
          stage_commit_op(e, slot, random_record(0), $urandom % 2, 1);
        else
          stage_commit_op(e, slot, random_record(0), -1, 1);
      end
    end
  endtask

  // ==========================================================================
  // Decoder table read ports
  // ==========================================================================
  // Each segment's port grants a request unless a random refusal stands in
  // for a host read or queue pop. A commit swaps the entry at once and then
  // rewrites the TABLE words one field a cycle, fields 0 to 6, with random
  // stalls for host writes. Word 0 is refused while that rewrite runs, and a
  // granted word 0 holds the rewrite until word 3 is granted or the request
  // drops.
  localparam int REFUSE_PERCENT = 25;
  localparam int STALL_PERCENT  = 30;

  logic [31:0]  port_word [2][SLOTS][4];
  logic [1:0]   port_lock      = '0;
  logic [1:0]   port_allow     = '1;
  logic [1:0]   rewrite_go     = '1;
  bit           rewriting      [2];
  int           rewrite_slot   [2];
  int           rewrite_field  [2];
  table_entry_t rewrite_entry  [2];
  logic [1:0][31:0] port_data  = '0;
  int           refuse_percent = REFUSE_PERCENT;

  for (genvar g = 0; g < 2; g++) begin : g_port
    assign table_grant[g] = table_read[g] && port_allow[g] && (port_lock[g] || !rewriting[g]);
  end
  assign table_data = port_data;

  // Requester checks. A request holds its slot and field until granted,
  // and words are granted in order 0 to 3 of one slot. A request dropped
  // before word 3 must start again at word 0.
  logic [1:0]        request_before = '0;
  logic [1:0]        granted_before = '0;
  logic [SLOT_W-1:0] slot_before    = '0;
  logic [1:0]        field_before   = '0;
  bit                in_read        [2];
  int                read_slot_of   [2];
  int                expect_field   [2];
  longint            port_reads     = 0;
  longint            port_refusals  = 0;
  longint            port_waits     = 0;
  longint            port_drops     = 0;
  longint            port_holds     = 0;

  always @(posedge book_clk) begin
    if (rst_book) begin
      port_lock      <= '0;
      request_before <= '0;
      granted_before <= '0;
      in_read[0] = 0;
      in_read[1] = 0;
    end else begin
      if (table_read === 2'b11) fail("table reads of both segments at once");
      for (int g = 0; g < 2; g++) begin
        if (request_before[g] && !granted_before[g] &&
            (table_read[g] !== 1'b1 || table_slot !== slot_before || table_field !== field_before))
          fail($sformatf("segment %0d: table request of slot %0d word %0d changed before its grant", g,
                         slot_before, field_before));
        if (in_read[g] && table_read[g] !== 1'b1) begin
          port_drops++;
          in_read[g] = 0;
        end
        if (table_read[g] && !table_grant[g]) begin
          port_refusals++;
          if (rewriting[g] && !port_lock[g] && table_field == 2'd0) port_waits++;
        end
        if (table_read[g] && table_grant[g]) begin
          if (!in_read[g] && table_field != 2'd0)
            fail($sformatf("segment %0d: table read of slot %0d begins at word %0d", g, table_slot, table_field));
          if (in_read[g] && (table_field != 2'(expect_field[g]) || table_slot != SLOT_W'(read_slot_of[g])))
            fail($sformatf("segment %0d: word %0d of slot %0d granted after word %0d of slot %0d", g, table_field,
                           table_slot, expect_field[g] - 1, read_slot_of[g]));
          port_data[g]    <= port_word[g][table_slot][table_field];
          port_lock[g]    <= table_field != 2'd3;
          in_read[g]       = table_field != 2'd3;
          read_slot_of[g]  = table_slot;
          expect_field[g]  = table_field + 1;
          if (table_field == 2'd3) port_reads++;
        end else if (!table_read[g])
          port_lock[g] <= 1'b0;
      end
      request_before <= table_read;
      granted_before <= table_grant;
      slot_before    <= table_slot;
      field_before   <= table_field;
    end

    // rewrite after a swap, behind any lock
    for (int g = 0; g < 2; g++) begin
      if (rewriting[g] && port_lock[g]) port_holds++;
      if (rewriting[g] && !port_lock[g] && rewrite_go[g]) begin
        if (rewrite_field[g] < 4)
          port_word[g][rewrite_slot[g]][rewrite_field[g]] <= entry_word(rewrite_entry[g], rewrite_field[g]);
        if (rewrite_field[g] == 6) rewriting[g] <= 0;
        rewrite_field[g] <= rewrite_field[g] + 1;
      end
    end
  end

  always @(negedge book_clk)
    for (int g = 0; g < 2; g++) begin
      port_allow[g] = ($urandom % 100) >= refuse_percent;
      rewrite_go[g] = ($urandom % 100) >= STALL_PERCENT;
    end

  // Swaps a new entry into the live table after the rewrite of the last
  // commit of the segment, as the decoder takes commits one at a time.
  task automatic commit_table(input int instrument, input logic [31:0] code, input logic [63:0] limit_down,
                              input logic [15:0] tick_size);
    int segment = instrument / SLOTS;
    @(negedge book_clk);
    while (rewriting[segment]) @(negedge book_clk);
    #1;
    set_table(instrument, code, limit_down, tick_size);
    rewrite_entry[segment] = table_history[key(instrument, table_count[instrument] - 1)];
    rewrite_slot[segment]  = instrument % SLOTS;
    rewrite_field[segment] = 0;
    rewriting[segment]     = 1;
  endtask

  function automatic void load_table(input int instrument, input logic [31:0] code, input logic [63:0] limit_down,
                                     input logic [15:0] tick_size);
    set_table(instrument, code, limit_down, tick_size);
    for (int f = 0; f < 4; f++)
      port_word[instrument / SLOTS][instrument % SLOTS][f] =
        entry_word(table_history[key(instrument, table_count[instrument] - 1)], f);
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  typedef struct {
    real         at;
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [31:0] ports;
  } config_t;

  config_t config_now;
  config_t config_history [$];

  function automatic config_t reset_config;
    config_t c;
    c.at      = $realtime;
    c.src_mac = '0;
    c.dst_mac = '0;
    c.src_ip  = '0;
    c.dst_ip  = '0;
    c.ports   = PORTS_RESET;
    return c;
  endfunction

  function automatic void note_config;
    config_now.at = $realtime;
    config_history.push_back(config_now);
  endfunction

  task automatic tx_cycles(input int count);
    repeat (count) @(posedge tx_clk);
  endtask

  function automatic bit model_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      SRC_MAC_LO: config_now.src_mac[31:0]  = data;
      SRC_MAC_HI: config_now.src_mac[47:32] = data[15:0];
      DST_MAC_LO: config_now.dst_mac[31:0]  = data;
      DST_MAC_HI: config_now.dst_mac[47:32] = data[15:0];
      SRC_IP:     config_now.src_ip = data;
      DST_IP:     config_now.dst_ip = data;
      PORTS:      config_now.ports  = data;
      default:    return 0;
    endcase
    return 1;
  endfunction

  // The port is driven and sampled on falling edges, away from the rising
  // edge on which the publisher takes its inputs.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge tx_clk);
    reg_stb   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge tx_clk);
    reg_stb   = 1'b0;
    reg_we    = 1'b0;
    if (model_write(addr, data)) note_config();
  endtask

  // Read data is taken two cycles after the strobe, as the crossing does.
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge tx_clk);
    reg_stb  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = addr;
    @(negedge tx_clk);
    reg_stb  = 1'b0;
    @(negedge tx_clk);
    data     = reg_rdata;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, data, value));
  endtask

  task automatic write_config(input logic [47:0] src_mac, input logic [47:0] dst_mac,
                              input logic [31:0] src_ip, input logic [31:0] dst_ip, input logic [31:0] ports);
    reg_write(SRC_MAC_LO, src_mac[31:0]);
    reg_write(SRC_MAC_HI, 32'(src_mac[47:32]));
    reg_write(DST_MAC_LO, dst_mac[31:0]);
    reg_write(DST_MAC_HI, 32'(dst_mac[47:32]));
    reg_write(SRC_IP, src_ip);
    reg_write(DST_IP, dst_ip);
    reg_write(PORTS, ports);
  endtask

  task automatic expect_config(input string what);
    expect_reg(SRC_MAC_LO, config_now.src_mac[31:0], what);
    expect_reg(SRC_MAC_HI, 32'(config_now.src_mac[47:32]), what);
    expect_reg(DST_MAC_LO, config_now.dst_mac[31:0], what);
    expect_reg(DST_MAC_HI, 32'(config_now.dst_mac[47:32]), what);
    expect_reg(SRC_IP, config_now.src_ip, what);
    expect_reg(DST_IP, config_now.dst_ip, what);
    expect_reg(PORTS, config_now.ports, what);
  endtask

  // ==========================================================================
  // Resets in the testbench's own timeline
  // ==========================================================================
  real tx_reset_on  [$];
  real tx_reset_off [$];
  real book_reset_on  [$];
  real book_reset_off [$];
  real tx_release = 0.0;

  logic [63:0] next_pub_seq   = 0;
  int          frames_counted = 0;
  int          records_counted = 0;

  function automatic bit overlaps_tx_reset(input real from, input real to);
    foreach (tx_reset_on[i])
      if (from <= (i < tx_reset_off.size() ? tx_reset_off[i] + 16000.0 : 1.0e30) && to >= tx_reset_on[i])
        return 1;
    return 0;
  endfunction

  function automatic bit inside_book_reset(input real at);
    // The tx side may start a frame a few cycles after the assertion,
    // before it has seen the reset through its synchronizer.
    foreach (book_reset_on[i])
      if (at > book_reset_on[i] + 48000.0 && (i >= book_reset_off.size() || at < book_reset_off[i]))
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Frame checks
  // ==========================================================================
  logic [7:0] frame [$];
  int         frames_good = 0;
  int         frames_cut  = 0;
  real        previous_end = -1.0e12;

  int         records_of       [INSTRUMENTS];
  real        last_record_at   [INSTRUMENTS];
  side_record_t shown_record   [SIDES];
  bit         shown_stale      [SIDES];
  bit         shown_valid      [SIDES];
  int         shown_entry      [INSTRUMENTS];

  // Conflation watch: records of one instrument that show a version at or
  // after the marked ones
  int         watch_instrument = -1;
  int         watch_first [2];
  int         watch_records = 0;

  function automatic logic [31:0] be32(input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
  endfunction

  function automatic logic [63:0] be64(input int at);
    return {be32(at), be32(at + 4)};
  endfunction

  function automatic logic [15:0] be16(input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic logic [31:0] crc32(input int first, input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= 32'(frame[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // The version index a published side matches, or -1
  function automatic int match_side(input int engine, input int slot, input logic [63:0] point,
                                    input side_record_t shown, input bit shown_stale_flag);
    int     side  = side_index(engine, slot);
    longint floor = book_cycle - HISTORY_CYCLES;
    longint never = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int j = seq_count[engine] - 1; j >= 0; j--) begin
      longint a0 = seq_history[key(engine, j)].cycle;
      longint a1 = j + 1 < seq_count[engine] ? seq_history[key(engine, j + 1)].cycle : never;
      if (a1 < floor) break;
      if (seq_history[key(engine, j)].seq != point || a0 == a1) continue;
      for (int k = version_count[side] - 1; k >= 0; k--) begin
        longint c0 = versions[key(side, k)].cycle;
        longint c1 = k + 1 < version_count[side] ? versions[key(side, k + 1)].cycle : never;
        if (c1 <= a0) break;
        if (c0 == c1 || c0 >= a1) continue;
        if (versions[key(side, k)].stale == shown_stale_flag && same_record(versions[key(side, k)].record, shown)) begin
          versions[key(side, k)].published = 1;
          return k;
        end
      end
    end
    return -1;
  endfunction

  // The entry whose code, limit-down and tick size a record shows, in force
  // at some time from the start of the window to the frame start, or -1
  function automatic int table_index(input int instrument, input real from, input real to,
                                     input logic [31:0] code, input logic [63:0] limit_down,
                                     input logic [31:0] tick_size);
    for (int i = table_count[instrument] - 1; i >= 0; i--) begin
      table_entry_t entry = table_history[key(instrument, i)];
      real          t1 = i + 1 < table_count[instrument] ? table_history[key(instrument, i + 1)].at : 1.0e30;
      if (entry.at <= to && t1 >= from && entry.code == code && entry.limit_down == limit_down &&
          32'(entry.tick_size) == tick_size)
        return i;
    end
    return -1;
  endfunction

  function automatic string table_sources(input int instrument, input logic [31:0] code,
                                          input logic [63:0] limit_down, input logic [31:0] tick_size);
    string text = "";
    for (int f = 0; f < 4; f++) begin
      logic [31:0] word = f == 0 ? code : f == 1 ? limit_down[31:0] : f == 2 ? limit_down[63:32] : tick_size;
      text = {text, $sformatf(" word %0d from entry", f)};
      for (int i = 0; i < table_count[instrument]; i++)
        if (entry_word(table_history[key(instrument, i)], f) == word) text = {text, $sformatf(" %0d", i)};
    end
    return text;
  endfunction

  function automatic string describe_side(input int engine, input int slot);
    int side = side_index(engine, slot);
    return $sformatf("model now seq %0d count %0d stale %0d, %0d versions",
                     model_seq[engine], model_record[side].count, model_stale[side], version_count[side]);
  endfunction

  task automatic check_record(input int base, input real start);
    logic [31:0] code       = be32(base);
    logic [7:0]  flags      = frame[base + 4];
    logic [7:0]  id         = frame[base + 7];
    logic [63:0] limit_down = be64(base + 24);
    logic [31:0] tick_size  = be32(base + 32);
    int          segment    = id[7:5];
    int          slot       = id[4:0];
    int          instrument;
    int          matched [2];
    int          entry;
    int          floor;

    if (segment > 1 || slot >= SLOTS) begin
      fail($sformatf("record for segment %0d slot %0d", segment, slot));
      return;
    end
    instrument = segment * SLOTS + slot;
    if (flags[7:2] != 0) fail($sformatf("instrument %0d: stale byte %02x", instrument, flags));
    if (be32(base + 36) != 0) fail($sformatf("instrument %0d: bytes 36 to 39 are %08x", instrument, be32(base + 36)));

    for (int side = 0; side < 2; side++) begin
      int           engine = segment * 2 + side;
      int           count  = frame[base + 5 + side];
      logic [63:0]  point  = be64(base + 8 + 8 * side);
      int           levels = base + 40 + 80 * side;
      side_record_t shown  = '0;
      bit           junk   = 0;
      if (count > LEVELS) begin
        fail($sformatf("instrument %0d side %0d: count %0d", instrument, side, count));
        count = LEVELS;
      end
      shown.count = 4'(count);
      for (int l = 0; l < level_total; l++) begin
        logic [31:0] tick = be32(levels + 8 * l);
        logic [31:0] qty  = be32(levels + 8 * l + 4);
        if (l >= count && (tick != 0 || qty != 0)) junk = 1;
        if (tick > 32'd4095) fail($sformatf("instrument %0d side %0d level %0d: tick %08x", instrument, side, l, tick));
        shown.level[l].tick = tick[11:0];
        shown.level[l].qty  = qty;
      end
      if (junk) fail($sformatf("instrument %0d side %0d: levels beyond count %0d are not zero", instrument, side, count));
      matched[side] = match_side(engine, slot, point, shown, flags[side]);
      if (matched[side] < 0)
        fail($sformatf("instrument %0d side %0d: count %0d stale %0d at sequence point %0d never held (%s)",
                       instrument, side, count, flags[side], point, describe_side(engine, slot)));
      shown_record[side_index(engine, slot)] = shown;
      shown_stale[side_index(engine, slot)]  = flags[side];
      shown_valid[side_index(engine, slot)]  = 1;
    end

    // One entry for all four words, and none older than the entry that a
    // shown side version was committed under. An empty side is skipped,
    // because empty versions repeat.
    entry = table_index(instrument, start - 400.0e6, start, code, limit_down, tick_size);
    floor = -1;
    for (int side = 0; side < 2; side++)
      if (matched[side] >= 0) begin
        version_t v = versions[key(side_index(segment * 2 + side, slot), matched[side])];
        if (v.record.count != 0 && v.table_floor > floor) floor = v.table_floor;
      end
    if (entry < 0)
      fail($sformatf("instrument %0d: code %08x limit-down %0d tick size %0d is no one entry of its table:%s",
                     instrument, code, $signed(limit_down), tick_size,
                     table_sources(instrument, code, limit_down, tick_size)));
    else if (entry < floor)
      fail($sformatf("instrument %0d: table entry %0d shown with a side committed under entry %0d", instrument,
                     entry, floor));
    shown_entry[instrument] = entry;

    records_of[instrument]++;
    last_record_at[instrument] = start;
    if (instrument == watch_instrument &&
        (matched[0] >= watch_first[0] || matched[1] >= watch_first[1]))
      watch_records++;
  endtask

  task automatic check_frame;
    int  length  = sink.lengths.pop_front();
    real start   = sink.starts.pop_front();
    real finish  = sink.ends.pop_front();
    bit  errored = sink.errored.pop_front();
    int  n;
    int  count;
    logic [31:0] sum;
    bit  config_ok;

    frame.delete();
    repeat (length) frame.push_back(sink.bytes.pop_front());

    if (overlaps_tx_reset(start, finish)) begin
      frames_cut++;
      previous_end = finish;
      return;
    end
    if (inside_book_reset(start)) fail("a frame started during a book_clk reset");
    if (start - previous_end < IFG_PS - 5000.0)
      fail($sformatf("inter-frame gap of %0.1f ns", (start - previous_end) / 1000.0));
    if (tx_release > previous_end && start - tx_release < IFG_PS)
      fail($sformatf("first frame %0.1f ns after the tx_clk reset", (start - tx_release) / 1000.0));
    previous_end = finish;
    if (errored) fail("TX_ER inside a frame");

    n = length - PREAMBLE;
    if (n < RECORD_START + RECORD_BYTES + 4) begin
      fail($sformatf("frame of %0d bytes", length));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) fail($sformatf("preamble byte %0d is %02x", i, frame[i]));
    if (frame[7] != 8'hD5) fail($sformatf("SFD is %02x", frame[7]));
    frame = frame[PREAMBLE:$];

    // frame check sequence
    if ({frame[n - 1], frame[n - 2], frame[n - 3], frame[n - 4]} != crc32(0, n - 4))
      fail($sformatf("frame check sequence %02x%02x%02x%02x, expected %08x",
                     frame[n - 4], frame[n - 3], frame[n - 2], frame[n - 1], crc32(0, n - 4)));

    // Ethernet, IPv4 and UDP headers
    if (be16(12) != 16'h0800) fail($sformatf("EtherType %04x", be16(12)));
    if (frame[IP_START] != 8'h45) fail($sformatf("IPv4 version and length %02x", frame[IP_START]));
    if (be16(IP_START + 2) != 16'(n - 4 - IP_START))
      fail($sformatf("IPv4 total length %0d in a frame of %0d", be16(IP_START + 2), n));
    if (be16(IP_START + 6) != 16'h4000) fail($sformatf("IPv4 flags and offset %04x", be16(IP_START + 6)));
    if (frame[IP_START + 8] != 8'd1) fail($sformatf("TTL %0d", frame[IP_START + 8]));
    if (frame[IP_START + 9] != 8'd17) fail($sformatf("IPv4 protocol %0d", frame[IP_START + 9]));
    sum = 0;
    for (int i = IP_START; i < UDP_START; i += 2) sum += 32'(be16(i));
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum != 32'hFFFF) fail($sformatf("IPv4 header checksum %04x is wrong", be16(IP_START + 10)));
    if (be16(UDP_START + 4) != 16'(n - 4 - UDP_START))
      fail($sformatf("UDP length %0d in a frame of %0d", be16(UDP_START + 4), n));
    if (be16(UDP_START + 6) != 16'h0) fail($sformatf("UDP checksum %04x", be16(UDP_START + 6)));

    config_ok = 0;
    for (int i = config_history.size() - 1; i >= 0 && !config_ok; i--) begin
      real t1 = i + 1 < config_history.size() ? config_history[i + 1].at : 1.0e30;
      if (config_history[i].at <= start && t1 >= start - 15.0e6 &&
          {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} == config_history[i].dst_mac &&
          {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} == config_history[i].src_mac &&
          be32(IP_START + 12) == config_history[i].src_ip && be32(IP_START + 16) == config_history[i].dst_ip &&
          {be16(UDP_START), be16(UDP_START + 2)} == config_history[i].ports)
        config_ok = 1;
    end
    if (!config_ok)
      fail($sformatf("addresses and ports %012x %012x %08x %08x %04x%04x match no register setting",
                     {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]},
                     {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]},
                     be32(IP_START + 12), be32(IP_START + 16), be16(UDP_START), be16(UDP_START + 2)));

    // publish header
    count = frame[PUB_START + 1];
    if (frame[PUB_START] != 8'd1) fail($sformatf("publish version %0d", frame[PUB_START]));
    if (count < 1 || count > 7) fail($sformatf("record count %0d", count));
    if ({frame[PUB_START + 2], frame[PUB_START + 3], be32(PUB_START + 4)} != 0)
      fail("publish header bytes 2 to 7 are not zero");
    if (be64(PUB_START + 8) != next_pub_seq)
      fail($sformatf("publish sequence %0d, expected %0d", be64(PUB_START + 8), next_pub_seq));
    next_pub_seq = be64(PUB_START + 8) + 1;
    if (n != RECORD_START + RECORD_BYTES * count + 4) begin
      fail($sformatf("frame of %0d bytes carries %0d records", n, count));
      return;
    end

    for (int r = 0; r < count; r++) check_record(RECORD_START + RECORD_BYTES * r, start);
    frames_good++;
    frames_counted++;
    records_counted += count;
  endtask

  initial begin : frame_checker
    forever begin
      @(posedge tx_clk);
      while (sink.lengths.size() > 0) check_frame();
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================
  logic rst_tx_before = 1'b1;

  // Sampled on the tx_clk90 edges, where the data lines are steady
  always @(tx_clk90) begin
    if (rst_tx && rst_tx_before && (pub_tx_ctl !== 1'b0 || pub_txd !== 4'h0))
      fail($sformatf("TX_CTL %b TXD %h %0.1f ns into a tx_clk reset", pub_tx_ctl, pub_txd,
                     ($realtime - tx_reset_on[tx_reset_on.size() - 1]) / 1000.0));
    rst_tx_before = rst_tx;
  end

  always @(posedge book_clk)
    if (!rst_book && dirty_pending > 7'(INSTRUMENTS))
      fail($sformatf("dirty_pending %0d", dirty_pending));

  // A record word may go only into a slot that tx_clk has released, which
  // the two pointers show exactly here. The last free slot must also be
  // written at least once, or the check has not been exercised.
  int fifo_high = 0;

  always @(posedge book_clk) begin
    int held;
    held = int'(5'(dut.u_fifo.write_ptr - dut.u_fifo.read_ptr));
    if (!rst_book && dut.u_fifo.write_enable) begin
      if (held + 1 > fifo_high) fifo_high = held + 1;
      if (held >= 16)
        fail($sformatf("record word written to FIFO slot %0d while tx_clk holds %0d records",
                       dut.u_fifo.write_ptr[3:0], held));
    end
  end

  // ==========================================================================
  // Quiet points and convergence
  // ==========================================================================
  task automatic wait_quiet(input string what);
    real begin_at = $realtime;
    forever begin
      @(posedge tx_clk);
      if (pub_tx_ctl === 1'b0 && dirty_pending == 0 && sink.lengths.size() == 0 &&
          $realtime - sink.last_active > 25.0e6 && $realtime - begin_at > 25.0e6)
        break;
      if ($realtime - begin_at > 1.5e9) begin
        fail($sformatf("%s: the port never went quiet (dirty_pending %0d)", what, dirty_pending));
        break;
      end
    end
  endtask

  // At a quiet point the last record of every instrument shows both sides'
  // latest versions.
  task automatic check_converged(input string what);
    int wrong = 0;
    for (int e = 0; e < engine_total; e++)
      for (int s = 0; s < slot_total; s++) begin
        int side = side_index(e, s);
        if (!shown_valid[side] || shown_stale[side] != model_stale[side] ||
            !same_record(shown_record[side], model_record[side])) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: engine %0d slot %0d last shown count %0d stale %0d, latest count %0d stale %0d",
                           what, e, s, shown_record[side].count, shown_stale[side],
                           model_record[side].count, model_stale[side]));
        end
      end
    if (wrong > 4) fail($sformatf("%s: %0d sides in all not converged", what, wrong));
    for (int i = 0; i < instrument_total; i++)
      if (records_of[i] != 0 && shown_entry[i] != table_count[i] - 1)
        fail($sformatf("%s: instrument %0d last shown with table entry %0d of %0d", what, i, shown_entry[i],
                       table_count[i]));
  endtask

  task automatic check_all_published_since(input real since, input string what);
    int missing = 0;
    for (int i = 0; i < instrument_total; i++)
      if (records_of[i] == 0 || last_record_at[i] < since) missing++;
    if (missing != 0) fail($sformatf("%s: %0d instruments not published since %0.1f ns", what, missing, since / 1000.0));
  endtask

  task automatic check_counters(input string what);
    expect_reg(FRAMES_SENT, 32'(frames_counted), {what, ", FRAMES_SENT"});
    expect_reg(RECORDS_SENT, 32'(records_counted), {what, ", RECORDS_SENT"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Asserted and released 2 ns after a rising edge. The engines drive every
  // side stale and their applied number to zero while in reset, and their
  // ladders are empty.
  task automatic book_reset(input int cycles);
    @(posedge book_clk);
    #2000;
    rst_book = 1'b1;
    book_reset_on.push_back($realtime);
    stale = '1;
    applied_seq = '0;
    for (int e = 0; e < engine_total; e++) begin
      add_seq_point(e, 64'h0);
      for (int s = 0; s < slot_total; s++) add_version(e, s, '0, 1'b1);
      next_seq[e] = 64'd100_000 * (book_reset_on.size() + 1) + e * 1000;
    end
    repeat (cycles) @(posedge book_clk);
    #2000;
    rst_book = 1'b0;
    book_reset_off.push_back($realtime);
  endtask

  // Every ladder cleared by an sram_clk reset
  task automatic stage_clear_all;
    @(posedge book_clk);
    for (int e = 0; e < engine_total; e++) begin
      stage_clear[e]    = 1;
      stage_stale_on[e] = 1;
      stage_stale[e]    = '1;
      last_op[e]        = book_cycle + 1;
    end
  endtask

  // ==========================================================================
  // Reader sample cycle
  // ==========================================================================
  // Looked at 1 ps after a rising edge, an S_ISSUE cycle with no commit of
  // the held slot in the three cycles before is the reader's sample cycle.
  // An op staged then is shown from the falling edge, so it lands in that
  // same cycle.
  //
  // The reader's state_t values are typed in, because Verilator 5.046 fails
  // on enum constants reached through the hierarchy. A sample outside
  // READER_ISSUE fails the run, so a changed order cannot pass unseen.
  localparam logic [3:0] READER_IDLE  = 4'd0;
  localparam logic [3:0] READER_ISSUE = 4'd2;
  localparam logic [3:0] READER_READ  = 4'd3;

  longint     reader_drops        = 0;
  logic [3:0] reader_state_before = '0;

  always @(negedge book_clk) begin
    if (dut.u_reader.sample && dut.u_reader.state != READER_ISSUE)
      fail($sformatf("reader samples in state %0d, not READER_ISSUE", dut.u_reader.state));
    if (reader_state_before == READER_READ && dut.u_reader.state == READER_ISSUE)
      reader_drops++;
    reader_state_before = dut.u_reader.state;
  end

  function automatic bit in_sample_cycle(input int engine, input int slot);
    return dut.u_reader.state == READER_ISSUE && int'(dut.u_reader.engine) == engine &&
           int'(dut.u_reader.slot) == slot && !dut.u_reader.engine_conflict[engine];
  endfunction

  task automatic wait_reader_idle(input string what);
    int idle = 0;
    for (int cycle = 0; idle < 8; cycle++) begin
      @(posedge book_clk);
      idle = (dirty_pending == 0 && dut.u_reader.state == READER_IDLE) ? idle + 1 : 0;
      if (cycle == 200_000) begin
        fail($sformatf("%s: the reader never went idle (dirty_pending %0d)", what, dirty_pending));
        return;
      end
    end
  endtask

  // The other side's engine makes the instrument dirty, and the op of the
  // target side is staged in its sample cycle. landed is set only when the
  // port shows the op while the reader is still in that sample cycle and
  // the next edge takes the reader into S_READ.
  task automatic land_in_sample_cycle(input int engine, input int slot, input bit clear,
                                      output bit landed, output bit was_fresh);
    int           other = engine ^ 1;
    int           side  = side_index(engine, slot);
    int           waited = 0;
    side_record_t record;
    landed    = 0;
    was_fresh = 0;

    @(posedge book_clk);
    while (!engine_free(other) || !engine_free(engine)) @(posedge book_clk);
    stage_commit_op(other, slot, random_record(0), -1, 1);

    do begin
      @(posedge book_clk);
      #1;
      waited++;
    end while (!in_sample_cycle(engine, slot) && waited < 20_000);
    if (waited >= 20_000) begin
      fail($sformatf("engine %0d slot %0d: the reader never sampled the side", engine, slot));
      return;
    end
    if (!engine_free(engine)) return;

    was_fresh = !model_stale[side] && model_record[side].count != 0;
    if (clear) begin
      stage_clear[engine]    = 1;
      stage_stale_on[engine] = 1;
      stage_stale[engine]    = '1;
      last_op[engine]        = book_cycle + 1;
    end else begin
      do record = random_record(0);
      while (record.count == 0 || same_record(record, model_record[side]));
      stage_commit_op(engine, slot, record, -1, 1);
    end

    @(negedge book_clk);
    #1;
    landed = in_sample_cycle(engine, slot) &&
             (clear ? clear_all[engine] === 1'b1
                    : commit_valid[engine] === 1'b1 && commit_slot[engine] == SLOT_W'(slot));
    @(posedge book_clk);
    #1;
    if (dut.u_reader.state != READER_READ) landed = 0;
  endtask

  // The frame carrying the record is checked as it leaves the port.
  task automatic check_latest_published(input int engine, input int slot);
    int  side  = side_index(engine, slot);
    real limit = $realtime + 100.0e6;
    while (!versions[key(side, version_count[side] - 1)].published && $realtime < limit) @(posedge tx_clk);
    if (!versions[key(side, version_count[side] - 1)].published)
      fail($sformatf("engine %0d slot %0d: its latest version was not published", engine, slot));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic case_power_up;
    begin_case("power_up_publishes_every_side");
    wait_quiet(case_name);
    check_all_published_since(0.0, case_name);
    check_converged(case_name);
    if (frames_good == 0 || next_pub_seq != 64'(frames_good))
      fail($sformatf("%0d frames with the last publish sequence %0d", frames_good, next_pub_seq - 1));
    end_case();
  endtask

  task automatic case_registers;
    logic [11:0] empty_addresses [5] = '{12'h007, 12'h00F, 12'h012, 12'h100, 12'hFFF};
    begin_case("register_port");
    expect_config("reset values");
    check_counters("after power-up");
    foreach (empty_addresses[i]) begin
      reg_write(empty_addresses[i], 32'hFFFF_FFFF);
      expect_reg(empty_addresses[i], 32'h0, "address with no register");
    end
    write_config(48'h02_00_5E_10_20_30, 48'h01_00_5E_7F_00_01, 32'hC0A8_0A05, 32'hEF00_0001,
                 {16'd30001, 16'd30002});
    expect_config("after writing");
    reg_write(FRAMES_SENT, 32'h1234);
    reg_write(RECORDS_SENT, 32'h0);
    frames_counted  = 0;
    records_counted = 0;
    check_counters("after clearing");
    end_case();
  endtask

  task automatic case_random_traffic;
    int instrument = SLOTS + 3;
    begin_case("random_traffic");
    traffic(12000, 25, 1);

    // a table commit of a live slot, then its clear in sequence
    commit_table(instrument, 32'h7A00_0000 | instrument, -64'sd5_000_000, 16'd25);
    book_cycles(3);
    while (!engine_free(2) || !engine_free(3)) @(posedge book_clk);
    for (int side = 0; side < 2; side++) stage_commit_op(2 + side, 3, '0, 1, 0);

    traffic(12000, 40, 1);
    fork
      traffic(6000, 25, 0);
      write_config(48'h02_00_5E_10_20_31, 48'h01_00_5E_7F_00_02, 32'hC0A8_0A06, 32'hEF00_0002,
                   {16'd30011, 16'd30012});
    join
    wait_quiet(case_name);
    check_converged(case_name);
    check_counters("after traffic");

    // Clear each counter alone
    reg_write(FRAMES_SENT, 32'h0);
    frames_counted = 0;
    check_counters("after clearing FRAMES_SENT");
    reg_write(RECORDS_SENT, 32'h0);
    records_counted = 0;
    check_counters("after clearing RECORDS_SENT");
    end_case();
  endtask

  // Engine records may carry anything past their count.
  task automatic case_levels_beyond_count;
    begin_case("levels_beyond_count_published_zero");
    for (int i = 0; i < 8; i++) begin
      @(posedge book_clk);
      while (!engine_free(i % 4)) @(posedge book_clk);
      stage_commit_op(i % 4, 10 + i, random_record(1), -1, 1);
    end
    wait_quiet(case_name);
    check_converged(case_name);
    for (int i = 0; i < 8; i++) begin
      side_record_t clean = random_record(0);
      @(posedge book_clk);
      while (!engine_free(i % 4)) @(posedge book_clk);
      stage_commit_op(i % 4, 10 + i, clean, -1, 1);
    end
    wait_quiet(case_name);
    end_case();
  endtask

  // With every instrument waiting, a burst of commits to one instrument
  // gives at most one record taken during the burst and one after it.
  task automatic case_conflation;
    int slot   = 13;
    int bid    = 2;
    int ask    = 3;
    int burst  = 40;
    begin_case("conflation");
    @(posedge book_clk);
    while (!engine_free(0) || !engine_free(1) || !engine_free(2) || !engine_free(3)) @(posedge book_clk);
    stage_gap(0);
    stage_gap(1);
    book_cycles(280);

    watch_first[0]   = version_count[side_index(bid, slot)];
    watch_first[1]   = version_count[side_index(ask, slot)];
    watch_records    = 0;
    watch_instrument = SLOTS + slot;
    for (int i = 0; i < burst; i++) begin
      int e = (i % 2) ? ask : bid;
      @(posedge book_clk);
      while (!engine_free(e)) @(posedge book_clk);
      stage_commit_op(e, slot, random_record(0), i == burst - 2 || i == burst - 1 ? 0 : -1, 1);
      book_cycles(1);
    end
    wait_quiet(case_name);
    $display("NOTE: %0d commits to one instrument gave %0d records", burst, watch_records);
    if (watch_records > 3 || watch_records == 0)
      fail($sformatf("%0d commits gave %0d records of the instrument", burst, watch_records));
    watch_instrument = -1;
    check_converged(case_name);
    end_case();
  endtask

  // A second commit of one instrument lands at every offset after the
  // first, so that it meets the reader taking that slot.
  task automatic case_commit_race;
    int trial = 0;
    begin_case("commit_racing_reader");
    for (int gap = 1; gap <= 40; gap++)
      for (int other_side = 0; other_side < 2; other_side++) begin
        int instrument = trial % INSTRUMENTS;
        int segment    = instrument / SLOTS;
        int slot       = instrument % SLOTS;
        int first_e    = segment * 2;
        int second_e   = other_side ? first_e + 1 : first_e;
        if (!other_side && gap < COMMIT_SPACING) continue;
        trial++;
        @(posedge book_clk);
        while (!engine_free(first_e) || !engine_free(second_e)) @(posedge book_clk);
        stage_commit_op(first_e, slot, random_record(0), -1, 1);
        book_cycles(gap);
        stage_commit_op(second_e, slot, random_record(0), -1, 1);
        book_cycles(650);
      end
    wait_quiet(case_name);
    for (int side = 0; side < side_total; side++)
      if (!versions[key(side, version_count[side] - 1)].published)
        fail($sformatf("engine %0d slot %0d: its latest version was never published", side / SLOTS, side % SLOTS));
    check_converged(case_name);
    $display("NOTE: %0d commit pairs against the reader", trial);
    end_case();
  endtask

  // Table commits of four instruments whose records the reader takes over
  // and over. Every commit changes all four words, so a record that mixes
  // two entries shows. Each commit is followed by the clear of both sides,
  // as the decoder's OP_CLEAR does, and the later half runs with most grants
  // refused.
  task automatic case_table_commits;
    int  instruments [4] = '{2, 9, SLOTS + 4, SLOTS + 17};
    bit     traffic_done = 0;
    longint reads_before = port_reads;
    longint waits_before = port_waits;
    longint holds_before = port_holds;
    begin_case("table_commits_against_reader");
    fork
      begin
        for (int round = 0; !traffic_done; round++) begin
          int instrument = instruments[round % 4];
          int segment    = instrument / SLOTS;
          commit_table(instrument, 32'h5100_0000 + 32'(round << 8) + 32'(instrument),
                       64'(round) * 64'h0000_0101_0000_0003 - 64'sd77_000_000, 16'(3 + round * 7));
          book_cycles(3);
          while (!engine_free(segment * 2) || !engine_free(segment * 2 + 1)) @(posedge book_clk);
          for (int side = 0; side < 2; side++) stage_commit_op(segment * 2 + side, instrument % SLOTS, '0, 1, 0);
          book_cycles($urandom_range(90, 0));
        end
      end
      begin
        for (int round = 0; round < 2400; round++) begin
          int instrument = instruments[$urandom % 4];
          int e = (instrument / SLOTS) * 2 + $urandom % 2;
          side_record_t record = random_record(0);
          if (round == 1200) refuse_percent = 80;
          if (record.count == 0) begin
            record.count = 1;
            record.level[0].tick = 12'($urandom);
            record.level[0].qty  = $urandom | 32'h1;
          end
          @(posedge book_clk);
          while (!engine_free(e)) @(posedge book_clk);
          stage_commit_op(e, instrument % SLOTS, record, -1, 1);
          book_cycles($urandom_range(12, 0));
        end
        traffic_done = 1;
      end
    join
    refuse_percent = REFUSE_PERCENT;
    foreach (instruments[i]) begin
      int e = (instruments[i] / SLOTS) * 2;
      @(posedge book_clk);
      while (!engine_free(e)) @(posedge book_clk);
      stage_commit_op(e, instruments[i] % SLOTS, random_record(0), -1, 1);
    end
    wait_quiet(case_name);
    check_converged(case_name);
    $display("NOTE: %0d table reads during %0d table commits, word 0 refused %0d cycles, rewrites held %0d cycles",
             port_reads - reads_before,
             table_count[instruments[0]] + table_count[instruments[1]] + table_count[instruments[2]] +
             table_count[instruments[3]] - 4, port_waits - waits_before, port_holds - holds_before);
    if (port_waits == waits_before || port_holds == holds_before)
      fail("no table read met a rewrite");
    end_case();
  endtask

  // An sram_clk reset clears every ladder, and commits follow at once.
  task automatic case_clear_all;
    real cleared;
    int  offsets [4] = '{2, 10, 50, 100};
    begin_case("clear_all_publishes_empty_stale");
    traffic(3000, 30, 0);
    while (!engine_free(0) || !engine_free(1) || !engine_free(2) || !engine_free(3)) @(posedge book_clk);
    stage_clear_all();
    cleared = $realtime;
    foreach (offsets[i]) begin
      book_cycles(offsets[i] - (i == 0 ? 0 : offsets[i - 1]));
      while (!engine_free(i)) @(posedge book_clk);
      stage_commit_op(i, 5 + i, random_record(0), 0, 1);
    end
    wait_quiet(case_name);
    check_all_published_since(cleared, case_name);
    check_converged(case_name);
    end_case();
  endtask

  task automatic case_book_reset(input bit with_clear_all);
    real released;
    begin_case(with_clear_all ? "book_reset_then_clear_all" : "book_reset_alone");
    traffic(3000, 40, 0);

    // every instrument waiting, so that the FIFO holds records at the reset
    while (!engine_free(0) || !engine_free(1) || !engine_free(2) || !engine_free(3)) @(posedge book_clk);
    stage_gap(0);
    stage_gap(1);
    book_cycles(300);
    book_reset(40);
    released = $realtime;
    if (with_clear_all) begin
      book_cycles(3);
      stage_clear_all();
    end
    book_cycles(30);
    for (int i = 0; i < 6; i++) begin
      @(posedge book_clk);
      while (!engine_free(i % 4)) @(posedge book_clk);
      stage_commit_op(i % 4, i, random_record(0), i % 2, 1);
    end
    wait_quiet(case_name);
    check_all_published_since(released, case_name);
    check_converged(case_name);
    end_case();
  endtask

  // A tx_clk reset in mid-frame, then no commits at all: every instrument
  // must still be published again.
  task automatic case_tx_reset_quiet;
    logic [31:0] data;
    real         released;
    begin_case("tx_reset_mid_frame_then_quiet");
    for (int i = 0; i < instrument_total; i++) begin
      int e = (i / SLOTS) * 2 + (i % 2);
      @(posedge book_clk);
      while (!engine_free(e)) @(posedge book_clk);
      stage_commit_op(e, i % SLOTS, random_record(0), $urandom % 2, 1);
    end

    // into the second frame, 40 bytes in
    @(posedge pub_tx_ctl);
    @(negedge pub_tx_ctl);
    @(posedge pub_tx_ctl);
    tx_cycles(40);
    #1700;
    rst_tx = 1'b1;
    tx_reset_on.push_back($realtime);
    config_now = reset_config();
    note_config();
    tx_cycles(20);

    // a write in the last reset cycle is ignored, one in the first cycle
    // after the release lands
    @(negedge tx_clk);
    reg_stb   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = SRC_IP;
    reg_wdata = 32'h0A0A_0A0A;
    @(posedge tx_clk);
    #2000;
    rst_tx    = 1'b0;
    @(negedge tx_clk);
    reg_addr  = DST_IP;
    reg_wdata = 32'hE000_00FB;
    @(negedge tx_clk);
    reg_stb   = 1'b0;
    reg_we    = 1'b0;
    tx_reset_off.push_back($realtime - 10000.0);
    tx_release   = $realtime - 10000.0;
    released     = tx_release;
    next_pub_seq = 0;
    frames_counted  = 0;
    records_counted = 0;
    config_now.dst_ip = 32'hE000_00FB;
    note_config();

    wait_quiet(case_name);
    if (frames_cut == 0) fail("no frame was cut by the reset");
    check_all_published_since(released, case_name);
    check_converged(case_name);
    expect_config("after the tx_clk reset");
    check_counters("after the tx_clk reset");
    end_case();
  endtask

  // A commit of the held slot lands exactly in the reader's sample cycle.
  // Each commit advances the sequence number and changes the record, so a
  // kept sample would show the old record at the new sequence point.
  task automatic case_commit_in_sample_cycle;
    int     slots [4]    = '{0, 6, 13, SLOTS - 1};
    int     trials       = 0;
    int     landings     = 0;
    longint drops_before = reader_drops;
    begin_case("commit_in_sample_cycle");
    wait_reader_idle(case_name);

    for (int round = 0; round < 4; round++)
      for (int e = 0; e < engine_total; e++)
        foreach (slots[i]) begin
          bit landed;
          bit was_fresh;
          trials++;
          land_in_sample_cycle(e, slots[i], 0, landed, was_fresh);
          if (landed) landings++;
          wait_reader_idle(case_name);
          check_latest_published(e, slots[i]);
        end

    wait_quiet(case_name);
    check_converged(case_name);
    $display("NOTE: %0d of %0d commits landed in a sample cycle, %0d reads dropped", landings, trials,
             reader_drops - drops_before);
    if (landings == 0) fail("no commit landed in a sample cycle");
    if (reader_drops == drops_before) fail("the reader never went from S_READ back to S_ISSUE");
    end_case();
  endtask

  // clear_all lands exactly in the sample cycle of a side that is fresh and
  // not empty. The engine raises stale in the same cycle, so a kept sample
  // shows the old levels as stale, which no version held.
  task automatic case_clear_in_sample_cycle;
    int     slots [3]    = '{2, 11, SLOTS - 2};
    int     trials       = 0;
    int     landings     = 0;
    int     fresh        = 0;
    longint drops_before = reader_drops;
    begin_case("clear_in_sample_cycle");
    wait_reader_idle(case_name);

    for (int round = 0; round < 2; round++)
      for (int e = 0; e < engine_total; e++)
        foreach (slots[i]) begin
          side_record_t record;
          bit           landed;
          bit           was_fresh;
          trials++;

          // fresh side with levels, published before the clear
          do record = random_record(0);
          while (record.count == 0);
          @(posedge book_clk);
          while (!engine_free(e)) @(posedge book_clk);
          stage_commit_op(e, slots[i], record, 0, 1);
          wait_reader_idle(case_name);

          land_in_sample_cycle(e, slots[i], 1, landed, was_fresh);
          if (landed) landings++;
          if (landed && was_fresh) fresh++;
          wait_reader_idle(case_name);
          check_latest_published(e, slots[i]);
        end

    wait_quiet(case_name);
    check_converged(case_name);
    $display("NOTE: %0d of %0d clears landed in a sample cycle, %0d of them on a fresh side, %0d reads dropped",
             landings, trials, fresh, reader_drops - drops_before);
    if (fresh == 0) fail("no clear landed in the sample cycle of a fresh side");
    end_case();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    int failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 5;
    $display("NOTE: seed %0d", seed);
    void'($urandom(seed));

    for (int i = 0; i < instrument_total; i++)
      load_table(i, 32'h4600_0000 + 32'(i * 7919), 64'(i * 1_000_003) - 64'd20_000_000, 16'(1 + i * 997));
    for (int e = 0; e < engine_total; e++) begin
      stage_commit[e] = 0;
      stage_seq_on[e] = 0;
      stage_stale_on[e] = 0;
      stage_dirty[e] = '0;
      stage_clear[e] = 0;
      next_seq[e] = 64'd1000 * (e + 1);
      last_op[e] = 0;
      add_seq_point(e, 64'h0);
      for (int s = 0; s < slot_total; s++) add_version(e, s, '0, 1'b1);
    end
    config_now = reset_config();
    note_config();
    tx_reset_on.push_back(0.0);
    book_reset_on.push_back(-1.0e9);

    repeat (20) @(posedge book_clk);
    #2000;
    rst_book = 1'b0;
    book_reset_off.push_back($realtime);
    @(negedge tx_clk);
    rst_tx = 1'b0;
    tx_reset_off.push_back($realtime);
    tx_release = $realtime;

    case_power_up();
    case_registers();
    case_random_traffic();
    case_levels_beyond_count();
    case_conflation();
    case_commit_race();
    case_table_commits();
    case_clear_all();
    case_book_reset(0);
    case_book_reset(1);
    case_tx_reset_quiet();
    case_commit_in_sample_cycle();
    case_clear_in_sample_cycle();

    if (fifo_high < 16) fail($sformatf("the record FIFO filled only %0d of 16 slots", fifo_high));
    errors += sink.errors;
    foreach (case_list[i]) begin
      $display("NOTE: case %-36s %s", case_list[i],
               case_result[i] == 0 ? "passed" : $sformatf("%0d errors", case_result[i]));
      if (case_result[i] != 0) failed++;
    end
    if (sink.errors != 0) $display("NOTE: %0d RGMII timing errors", sink.errors);
    $display("NOTE: %0d frames checked, %0d cut by a tx_clk reset", frames_good, frames_cut);
    $display("NOTE: record FIFO filled to %0d of 16 slots", fifo_high);
    $display("NOTE: %0d table reads, %0d refused cycles, %0d of them word 0 during a rewrite, %0d requests dropped",
             port_reads, port_refusals, port_waits, port_drops);
    if (errors != 0) begin
      $display("FAIL: %0d errors in %0d cases", errors, failed);
      $fatal(1, "publisher_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog expired in case %s", case_name);
    $fatal(1, "publisher_tb hung");
  end

endmodule
