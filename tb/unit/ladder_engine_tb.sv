// ============================================================================
// ladder_engine_tb.sv : both engines of a segment against a reference book
// ============================================================================

module ladder_engine_tb #(
  parameter int SLOTS = 26
);
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;
  import ladder_engine_ref_pkg::*;

  localparam int SEGMENT       = 0;
  localparam int SERVICE_LIMIT = 18;
  localparam int WORDS         = 1 << 17;
  localparam int DIRTY_WINDOW  = 4;
  localparam int CLEAR_WINDOW  = 64;
  localparam int LAG_CYCLES    = 4;
  localparam int STUCK_CYCLES  = 5000;

  // Register map of the bid engine. The ask engine sits 0x010 higher.
  localparam logic [11:0] REDUCE_BELOW_ZERO = 12'h230;
  localparam logic [11:0] REDUCE_EMPTY      = 12'h231;
  localparam logic [11:0] QTY_OVERFLOW      = 12'h232;
  localparam logic [11:0] RECENTERS         = 12'h233;
  localparam logic [11:0] REFILLS           = 12'h234;
  localparam logic [11:0] MAX_SERVICE       = 12'h235;
  localparam logic [11:0] STALE             = 12'h236;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5333.333 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic                    cmd_valid = 1'b0;
  eng_cmd_t                cmd = '0;
  logic [1:0]              cmd_ready;
  logic [1:0]              sram_lost = '0;
  logic [1:0]              m_valid;
  logic [1:0]              m_ready = '0;
  logic [1:0]              m_write;
  logic [1:0][16:0]        m_addr;
  logic [1:0][31:0]        m_wdata;
  logic [1:0][TAG_W-1:0]   m_tag;
  logic [1:0]              m_rsp_valid = '0;
  logic [1:0][31:0]        m_rsp_data = '0;
  logic [1:0][TAG_W-1:0]   m_rsp_tag = '0;
  logic [1:0]              m_rsp_parity_error = '0;
  logic [1:0]              f_valid;
  logic [1:0]              f_ready = '0;
  logic [1:0][16:0]        f_addr;
  logic [1:0][TAG_W-1:0]   f_tag;
  logic [1:0]              f_rsp_valid = '0;
  logic [1:0][31:0]        f_rsp_data = '0;
  logic [1:0][TAG_W-1:0]   f_rsp_tag = '0;
  logic [1:0]              f_rsp_parity_error = '0;
  int                      f_parity_key [2] = '{-1, -1};
  logic [1:0]              commit_valid;
  logic [1:0][SLOT_W-1:0]  commit_slot;
  side_record_t [1:0]      commit_record;
  logic [1:0][SEQ_W-1:0]   applied_seq;
  logic [1:0][SLOTS-1:0]   stale;
  logic [1:0][SLOTS-1:0]   dirty_set;
  logic [1:0]              clear_all;
  logic                    reg_stb = 1'b0;
  logic                    reg_we = 1'b0;
  logic [REG_AW-1:0]       reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic [1:0][31:0]        reg_rdata;
  logic [1:0]              trace_cmd;
  logic [1:0][2:0]         trace_op;
  logic [1:0]              trace_seq_valid;
  logic [1:0][SEQ_W-1:0]   trace_seq;
  logic [1:0][SLOT_W-1:0]  trace_slot;
  logic [1:0][7:0]         trace_cycles;
  logic [1:0][STAMP_W-1:0] trace_stamp;
  logic [1:0]              trace_commit;
  logic [1:0][SEQ_W-1:0]   trace_commit_seq;
  logic [1:0][STAMP_W-1:0] trace_commit_stamp;

  // Engine e takes a command only while the other is ready, as at the top level.
  for (genvar e = 0; e < 2; e++) begin : g_eng
    ladder_engine #(
      .SEGMENT (SEGMENT),
      .SIDE    (e),
      .SLOTS   (SLOTS)
    ) u_eng (
      .clk                (clk),
      .rst                (rst),
      .cmd_valid          (cmd_valid & cmd_ready[e ^ 1]),
      .cmd_ready          (cmd_ready[e]),
      .cmd                (cmd),
      .sram_lost          (sram_lost[e]),
      .m_valid            (m_valid[e]),
      .m_ready            (m_ready[e]),
      .m_write            (m_write[e]),
      .m_addr             (m_addr[e]),
      .m_wdata            (m_wdata[e]),
      .m_tag              (m_tag[e]),
      .m_rsp_valid        (m_rsp_valid[e]),
      .m_rsp_data         (m_rsp_data[e]),
      .m_rsp_tag          (m_rsp_tag[e]),
      .m_rsp_parity_error (m_rsp_parity_error[e]),
      .f_valid            (f_valid[e]),
      .f_ready            (f_ready[e]),
      .f_addr             (f_addr[e]),
      .f_tag              (f_tag[e]),
      .f_rsp_valid        (f_rsp_valid[e]),
      .f_rsp_data         (f_rsp_data[e]),
      .f_rsp_tag          (f_rsp_tag[e]),
      .f_rsp_parity_error (f_rsp_parity_error[e]),
      .commit_valid       (commit_valid[e]),
      .commit_slot        (commit_slot[e]),
      .commit_record      (commit_record[e]),
      .applied_seq        (applied_seq[e]),
      .stale              (stale[e]),
      .dirty_set          (dirty_set[e]),
      .clear_all          (clear_all[e]),
      .reg_stb            (reg_stb),
      .reg_we             (reg_we),
      .reg_addr           (reg_addr),
      .reg_wdata          (reg_wdata),
      .reg_rdata          (reg_rdata[e]),
      .trace_cmd          (trace_cmd[e]),
      .trace_op           (trace_op[e]),
      .trace_seq_valid    (trace_seq_valid[e]),
      .trace_seq          (trace_seq[e]),
      .trace_slot         (trace_slot[e]),
      .trace_cycles       (trace_cycles[e]),
      .trace_stamp        (trace_stamp[e]),
      .trace_commit       (trace_commit[e]),
      .trace_commit_seq   (trace_commit_seq[e]),
      .trace_commit_stamp (trace_commit_stamp[e])
    );
  end

  // ==========================================================================
  // Errors and case statistics
  // ==========================================================================
  int     errors = 0;
  longint checks = 0;
  string  case_name = "power-up";
  int     case_errors = 0;
  bit     bound_exempt = 1'b0;
  longint case_commands = 0;
  int     case_max_cycles [2];
  longint case_max_latency [2];
  longint case_reads [2];
  longint case_writes [2];
  longint case_fills [2];
  longint case_commits [2];
  longint case_incomplete [2];
  longint case_max_gap = 0;
  int     case_max_hold = 0;
  int     hold_run = 0;
  int     case_by_latency [2][13];
  longint case_start = 0;

  string  result_name [$];
  int     result_errors [$];
  string  result_line [$];

  int     shown_per_case = 12;

  function automatic void fail(input string text);
    errors++;
    case_errors++;
    if (case_errors <= shown_per_case) $display("ERROR: %s: cycle %0d: %s", case_name, cycle, text);
    else if (case_errors == shown_per_case + 1) $display("ERROR: %s: further errors of this case not shown", case_name);
  endfunction

  function automatic string show_record(input side_record_t r);
    string text;
    text = $sformatf("count %0d", r.count);
    for (int i = 0; i < LEVELS && i < r.count; i++)
      text = {text, $sformatf(" %0d:%0d", r.level[i].tick, r.level[i].qty)};
    return text;
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================
  typedef struct {
    eng_cmd_t cmd;
    int       pause;
    int       expect_base;
    bit       parity;
  } item_t;

  typedef struct {
    eng_cmd_t cmd;
    longint   accepted;
    longint   point;
    longint   applied;
  } flight_t;

  typedef struct {
    logic [SLOTS-1:0] stale;
    longint           applied;
  } point_t;

  typedef struct {
    longint       seq;
    bit           own;
    side_record_t record;
  } snap_t;

  typedef struct {
    logic [SLOTS-1:0] mask;
    int               record_slot;
    side_record_t     record;
    longint           start;
    longint           point;
    longint           deadline;
    longint           seq;
  } dirty_t;

  typedef struct {
    int     slot;
    longint cycle;
  } commit_mark_t;

  typedef struct {
    int unsigned value;
    bit          optional;
  } pend_t;

  ladder_book   book [2];
  item_t        send_q [$];
  flight_t      inflight [2][$];
  point_t       points [2][$];
  longint       point_base [2];
  longint       point_count = 0;
  longint       done_point [2];
  longint       done_cycle [2];
  snap_t        history [2][int][$];
  side_record_t last_committed [2][SLOTS];
  dirty_t       dirty_wait [2][$];
  commit_mark_t commit_marks [2][$];
  longint       dirty_last [2][SLOTS];
  pend_t        pend_writes [2][int][$];
  longint       empty_point [2][SLOTS * TICKS];
  bit           untrusted [2][SLOTS];
  logic [STAMP_W-1:0] stamp_of [longint];
  longint       applied_ref = 0;
  logic [63:0]  applied_prev [2];
  bit           applied_prev_valid [2];
  bit           applied_known = 1'b0;
  int           max_since_reset [2];

  function automatic logic [SLOTS-1:0] stale_ref(input int e);
    logic [MAX_SLOTS-1:0] v;
    v = book[e].stale_vector();
    return v[SLOTS-1:0];
  endfunction

  function automatic void new_point(input longint applied);
    point_count++;
    for (int e = 0; e < 2; e++) points[e].push_back('{stale: stale_ref(e), applied: applied});
  endfunction

  function automatic void snapshot(input int e, input int s, input bit own);
    history[e][s].push_back('{seq: applied_ref, own: own, record: book[e].record(s)});
  endfunction

  // ==========================================================================
  // SRAM responder
  // ==========================================================================
  typedef struct {
    longint             due;
    logic [31:0]        data;
    logic [TAG_W-1:0]   tag;
    bit                 parity;
    bit                 held;
  } m_rsp_t;

  typedef struct {
    longint             issue;
    longint             due;
    int                 addr;
    logic [31:0]        data;
    bit                 sampled;
    logic [TAG_W-1:0]   tag;
  } f_rsp_t;

  int unsigned mem [2][WORDS];
  m_rsp_t      m_queue [2][$];
  f_rsp_t      f_queue [2][$];
  longint      m_last_due [2];
  longint      f_last_due [2];
  bit          m_waiting [2];
  longint      m_present [2];
  int          watch_key [2] = '{-1, -1};
  bit          watch_hit [2];
  int          parity_key [2] = '{-1, -1};
  int          hold_key [2] = '{-1, -1};
  longint      fills_by_slot [2][SLOTS];
  int          read_latency_last [2];
  longint      read_cycle_last [2];
  int          read_addr_last [2];

  int lat_min         = 9;
  int lat_max         = 12;
  int long_percent    = 0;
  int long_min        = 40;
  int long_max        = 250;
  int m_ready_percent = 100;
  int f_ready_percent = 90;
  int fill_min        = 12;
  int fill_max        = 40;
  bit sram_down       = 1'b0;
  int read_slack      = 2;
  bit fill_early      = 1'b0;

  // request edge to response sampling edge
  function automatic int read_latency();
    if (long_percent != 0 && $urandom_range(99, 0) < long_percent) return $urandom_range(long_max, long_min);
    return $urandom_range(lat_max, lat_min);
  endfunction

  function automatic void poison_slot(input int e, input int s);
    for (int t = 0; t < TICKS; t++) mem[e][s * TICKS + t] = $urandom;
  endfunction

  function automatic void check_write(input int e, input int s, input int tick, input logic [31:0] data);
    int key;
    key = s * TICKS + tick;
    checks++;
    if (untrusted[e][s]) return;
    if (!pend_writes[e].exists(key)) begin
      fail($sformatf("engine %0d wrote slot %0d tick %0d = %0d with no change of that level pending", e, s,
                     tick, data));
      return;
    end
    while (pend_writes[e][key].size() > 1 && pend_writes[e][key][0].optional &&
           pend_writes[e][key][0].value != data)
      void'(pend_writes[e][key].pop_front());
    if (pend_writes[e][key][0].value != data) begin
      fail($sformatf("engine %0d wrote slot %0d tick %0d = %0d, expected %0d", e, s, tick, data,
                     pend_writes[e][key][0].value));
      pend_writes[e].delete(key);
      return;
    end
    void'(pend_writes[e][key].pop_front());
    if (pend_writes[e][key].size() == 0) pend_writes[e].delete(key);
  endfunction

  function automatic void expect_write(input int e, input int s, input int tick, input int unsigned value,
                                       input bit optional);
    pend_writes[e][s * TICKS + tick].push_back('{value: value, optional: optional});
  endfunction

  // A read is legal for a level that is occupied, or was emptied a few
  // commands before the read was presented.
  function automatic void check_read(input int e, input int s, input int tick, input longint present);
    checks++;
    if (untrusted[e][s]) return;
    if (book[e].qty[s][tick] != 0) return;
    if (empty_point[e][s * TICKS + tick] >= present - read_slack) return;
    fail($sformatf("engine %0d read slot %0d tick %0d, an empty level (emptied at point %0d, read at point %0d)",
                   e, s, tick, empty_point[e][s * TICKS + tick], present));
  endfunction

  task automatic sram_model(input int e);
    int     s;
    int     tick;
    longint due;
    longint issue;

    // message port
    if (m_valid[e] && m_ready[e]) begin
      s    = int'(m_addr[e][16:12]);
      tick = int'(m_addr[e][11:0]);
      if (s >= SLOTS) fail($sformatf("engine %0d message request to slot %0d", e, s));
      else if (m_write[e]) begin
        case_writes[e]++;
        check_write(e, s, tick, m_wdata[e]);
      end else begin
        case_reads[e]++;
        check_read(e, s, tick, m_waiting[e] ? m_present[e] : point_count);
        if (watch_key[e] == int'(m_addr[e])) begin
          watch_hit[e] = 1'b1;
          watch_key[e] = -1;
        end
      end
      if (m_write[e]) mem[e][m_addr[e]] = m_wdata[e];
      else begin
        read_latency_last[e] = read_latency();
        read_cycle_last[e]   = cycle;
        read_addr_last[e]    = int'(m_addr[e]);
        due = cycle + read_latency_last[e] - 1;
        if (due <= m_last_due[e]) due = m_last_due[e] + 1;
        // a held response waits for release_held and leaves the others' order alone
        if (hold_key[e] == int'(m_addr[e])) begin
          m_queue[e].push_back('{due: 64'h7fff_ffff_ffff_ffff, data: mem[e][m_addr[e]], tag: m_tag[e],
                                 parity: 1'b0, held: 1'b1});
          hold_key[e] = -1;
        end else begin
          m_last_due[e] = due;
          m_queue[e].push_back('{due: due, data: mem[e][m_addr[e]], tag: m_tag[e],
                                 parity: parity_key[e] == int'(m_addr[e]), held: 1'b0});
        end
        if (parity_key[e] == int'(m_addr[e])) parity_key[e] = -1;
      end
      m_waiting[e] = 1'b0;
    end else if (m_valid[e] && !m_waiting[e]) begin
      m_waiting[e] = 1'b1;
      m_present[e] = point_count;
    end

    m_rsp_valid[e]        <= 1'b0;
    m_rsp_parity_error[e] <= 1'b0;
    m_rsp_data[e]         <= $urandom;
    m_rsp_tag[e]          <= TAG_W'($urandom);
    if (m_queue[e].size() != 0 && m_queue[e][0].due <= cycle) begin
      m_rsp_valid[e]        <= 1'b1;
      m_rsp_data[e]         <= m_queue[e][0].data;
      m_rsp_tag[e]          <= m_queue[e][0].tag;
      m_rsp_parity_error[e] <= m_queue[e][0].parity;
      void'(m_queue[e].pop_front());
    end

    // fill port
    if (f_valid[e] && f_ready[e]) begin
      if (int'(f_addr[e][16:12]) >= SLOTS) fail($sformatf("engine %0d fill request to slot %0d", e, f_addr[e][16:12]));
      case_fills[e]++;
      fills_by_slot[e][int'(f_addr[e][16:12]) % SLOTS]++;
      due = cycle + $urandom_range(fill_max, fill_min) - 1;
      if (long_percent != 0 && $urandom_range(99, 0) < long_percent) due += $urandom_range(long_max, long_min);
      if (due <= f_last_due[e]) due = f_last_due[e] + 1;
      f_last_due[e] = due;
      issue = fill_early && $urandom_range(1, 0) ? cycle : cycle + $urandom_range(int'(due - cycle), 0);
      f_queue[e].push_back('{issue: issue, due: due, addr: int'(f_addr[e]), data: '0, sampled: 1'b0,
                             tag: f_tag[e]});
    end

    // A fill read returns the latest write accepted before a random issue time.
    foreach (f_queue[e][i])
      if (!f_queue[e][i].sampled && f_queue[e][i].issue <= cycle) begin
        f_queue[e][i].data    = mem[e][f_queue[e][i].addr];
        f_queue[e][i].sampled = 1'b1;
      end

    f_rsp_valid[e]        <= 1'b0;
    f_rsp_data[e]         <= $urandom;
    f_rsp_tag[e]          <= TAG_W'($urandom);
    f_rsp_parity_error[e] <= 1'b0;
    if (f_queue[e].size() != 0 && f_queue[e][0].due <= cycle) begin
      f_rsp_valid[e]        <= 1'b1;
      f_rsp_data[e]         <= f_queue[e][0].data;
      f_rsp_tag[e]          <= f_queue[e][0].tag;
      f_rsp_parity_error[e] <= f_queue[e][0].addr == f_parity_key[e];
      void'(f_queue[e].pop_front());
    end

    m_ready[e] <= !sram_down && $urandom_range(99, 0) < m_ready_percent;
    f_ready[e] <= !sram_down && $urandom_range(99, 0) < f_ready_percent;
  endtask

  // ==========================================================================
  // Reference update at command acceptance
  // ==========================================================================
  function automatic void clear_reference(input int e, input int s, input longint point);
    foreach (book[e].ticks[s][i]) empty_point[e][s * TICKS + book[e].ticks[s][i]] = point;
    book[e].clear(s);
    untrusted[e][s] = 1'b0;
    poison_slot(e, s);
  endfunction

  function automatic void apply_level(input int e, input eng_op_t op, input int s, input int tick,
                                      input int unsigned amount, input longint point);
    int unsigned previous;
    int unsigned after;
    previous = book[e].qty[s][tick];
    void'(book[e].apply(op, s, tick, amount));
    after = book[e].qty[s][tick];
    if (previous != after) expect_write(e, s, tick, after, 1'b0);
    else if (!(op == OP_REDUCE && previous == 0) && !(op == OP_SET && amount == 0 && previous == 0))
      expect_write(e, s, tick, after, 1'b1);
    if (previous != 0 && after == 0) empty_point[e][s * TICKS + tick] = point;
  endfunction

  function automatic logic [SLOTS-1:0] apply_engine(input int e, input item_t item, input longint point,
                                                     output int record_slot);
    eng_cmd_t         c;
    int               s;
    bit               own;
    logic [SLOTS-1:0] mask;
    logic [SLOTS-1:0] stale_before;
    side_record_t     previous;

    c            = item.cmd;
    record_slot  = -1;
    s            = int'(c.slot);
    own          = int'(c.side) == e;
    mask         = '0;
    stale_before = stale_ref(e);

    case (c.op)
      OP_GAP: begin
        for (int k = 0; k < SLOTS; k++) begin
          book[e].stale[k]   = 1'b1;
          book[e].refresh[k] = 1'b0;
        end
        mask = '1;
      end

      OP_CLEAR: if (s < SLOTS) begin
        previous = book[e].record(s);
        clear_reference(e, s, point);
        book[e].stale[s]   = 1'b1;
        book[e].refresh[s] = 1'b0;
        mask[s] = 1'b1;
        if (book[e].record(s) != previous) snapshot(e, s, 1'b0);
      end

      OP_NONE, OP_ADD, OP_REDUCE, OP_SET: if (own && c.slot_valid && s < SLOTS) begin
        previous = book[e].record(s);
        if (c.refresh_begin) begin
          clear_reference(e, s, point);
          book[e].stale[s]   = 1'b1;
          book[e].refresh[s] = 1'b1;
        end
        if (c.op != OP_NONE) apply_level(e, c.op, s, int'(c.tick), c.qty, point);
        if (c.refresh_end) begin
          if (book[e].refresh[s]) book[e].stale[s] = 1'b0;
          book[e].refresh[s] = 1'b0;
        end
        if (item.parity) begin
          untrusted[e][s]    = 1'b1;
          book[e].stale[s]   = 1'b1;
          book[e].refresh[s] = 1'b0;
          foreach (pend_writes[e][key])
            if (key / TICKS == s) pend_writes[e].delete(key);
        end
        void'(book[e].recenter(s));
        if (item.expect_base != -1 && book[e].base[s] != item.expect_base)
          fail($sformatf("case file expects base %0d after seq %0d, the anchor rule gives %0d", item.expect_base,
                         c.seq, book[e].base[s]));
        if (book[e].record(s) != previous) begin
          snapshot(e, s, c.seq_valid);
          record_slot = s;
        end
      end

      default: ;
    endcase

    return mask | (stale_before ^ stale_ref(e));
  endfunction

  function automatic void accept_command(input item_t item);
    logic [SLOTS-1:0] mask [2];
    int               record_slot [2];
    if (item.cmd.seq_valid) begin
      applied_ref = item.cmd.seq;
      applied_known = 1'b1;
      stamp_of[item.cmd.seq] = item.cmd.stamp;
    end
    for (int e = 0; e < 2; e++) mask[e] = apply_engine(e, item, point_count + 1, record_slot[e]);
    new_point(applied_known ? applied_ref : -1);
    for (int e = 0; e < 2; e++) begin
      inflight[e].push_back('{cmd: item.cmd, accepted: cycle, point: point_count, applied: applied_ref});
      dirty_wait[e].push_back('{mask: mask[e], record_slot: record_slot[e],
                                record: record_slot[e] < 0 ? '0 : book[e].record(record_slot[e]),
                                start: cycle, point: point_count, deadline: -1, seq: item.cmd.seq});
    end
    case_commands++;
  endfunction

  // ==========================================================================
  // Command driver
  // ==========================================================================
  bit     pause_loaded = 1'b0;
  int     pause_left = 0;
  bit     present_at_release = 1'b0;
  longint last_accept = -1;
  bit     accept_waiting = 1'b0;

  function automatic eng_cmd_t noise();
    logic [159:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return bits[$bits(eng_cmd_t)-1:0];
  endfunction

  task automatic drive_commands();
    if (cmd_valid && cmd_ready == 2'b11) begin
      if (accept_waiting && last_accept >= 0 && cycle - last_accept > case_max_gap)
        case_max_gap = cycle - last_accept;
      if (hold_run > case_max_hold) case_max_hold = hold_run;
      hold_run = 0;
      accept_command(send_q[0]);
      void'(send_q.pop_front());
      last_accept = cycle;
    end else if (cmd_valid) begin
      // a command waits while both engines are idle
      if (g_eng[0].u_eng.stage[0] && g_eng[1].u_eng.stage[0]) hold_run++;
      return;
    end

    accept_waiting = 1'b0;
    if (send_q.size() != 0 && !pause_loaded) begin
      pause_left   = send_q[0].pause;
      pause_loaded = 1'b1;
    end
    if (send_q.size() != 0 && pause_left == 0) begin
      cmd_valid      <= 1'b1;
      cmd            <= send_q[0].cmd;
      pause_loaded   = 1'b0;
      accept_waiting = send_q[0].pause == 0 && cmd_valid;
    end else begin
      if (pause_left > 0) pause_left--;
      cmd_valid <= 1'b0;
      cmd       <= noise();
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  bit     rst_seen = 1'b0;
  longint last_progress = 0;
  bit     lost_request = 1'b0;
  bit     lost_drop = 1'b0;
  bit     lost_pending [2];
  longint lost_point = 0;
  longint lost_deadline = 0;
  longint release_cycle = 0;
  longint stale_reported [2] = '{-1, -1};
  longint applied_reported [2] = '{-1, -1};

  function automatic void reset_reference();
    for (int e = 0; e < 2; e++) begin
      history[e].delete();
      for (int s = 0; s < SLOTS; s++) begin
        foreach (book[e].ticks[s][i]) empty_point[e][s * TICKS + book[e].ticks[s][i]] = point_count + 1;
        last_committed[e][s] = '0;
        untrusted[e][s] = 1'b0;
        poison_slot(e, s);
      end
      book[e].reset();
      for (int s = 0; s < SLOTS; s++) snapshot(e, s, 1'b0);
      pend_writes[e].delete();
      inflight[e].delete();
      dirty_wait[e].delete();
      commit_marks[e].delete();
      m_queue[e].delete();
      f_queue[e].delete();
      m_waiting[e] = 1'b0;
      m_last_due[e] = 0;
      hold_key[e] = -1;
      f_last_due[e] = 0;
      lost_pending[e] = 1'b0;
      max_since_reset[e] = 0;
      watch_key[e] = -1;
      parity_key[e] = -1;
    end
    applied_known = 1'b0;
    new_point(-1);
    for (int e = 0; e < 2; e++) begin
      done_point[e] = point_count;
      done_cycle[e] = cycle;
      applied_prev_valid[e] = 1'b0;
    end
  endfunction

  function automatic void lose_reference();
    for (int e = 0; e < 2; e++) begin
      m_queue[e].delete();
      f_queue[e].delete();
      m_waiting[e] = 1'b0;
      foreach (pend_writes[e][key])
        foreach (pend_writes[e][key][i]) pend_writes[e][key][i].optional = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        side_record_t previous;
        previous = book[e].record(s);
        clear_reference(e, s, point_count + 1);
        book[e].stale[s] = 1'b1;
        book[e].refresh[s] = 1'b0;
        if (book[e].record(s) != previous) snapshot(e, s, 1'b0);
      end
      lost_pending[e] = 1'b1;
    end
    new_point(applied_known ? applied_ref : -1);
    lost_point = point_count;
    lost_deadline = cycle + CLEAR_WINDOW;
  endfunction

  function automatic int match_commit(input int e, input int s, input longint seq, input side_record_t r,
                                      output bit incomplete);
    int last_before;
    bit own_found;
    int candidates [$];
    last_before = -1;
    own_found   = 1'b0;
    incomplete  = 1'b0;
    foreach (history[e][s][i]) begin
      if (history[e][s][i].seq < seq) last_before = i;
      else if (history[e][s][i].seq == seq) begin
        candidates.push_back(i);
        if (history[e][s][i].own) own_found = 1'b1;
      end
    end
    if (!own_found && last_before >= 0) candidates.push_front(last_before);

    foreach (candidates[k])
      if (history[e][s][candidates[k]].record.count == r.count && same_levels(history[e][s][candidates[k]].record, r))
        return candidates[k];

    // A record published while refills catch up may be a prefix of the best levels.
    foreach (candidates[k])
      if (r.count < history[e][s][candidates[k]].record.count && same_levels(history[e][s][candidates[k]].record, r)) begin
        incomplete = 1'b1;
        return candidates[k];
      end
    return -1;
  endfunction

  function automatic bit same_levels(input side_record_t expected, input side_record_t r);
    for (int i = 0; i < LEVELS; i++)
      if (i < r.count && r.level[i] != expected.level[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic watch_traces(input int e);
    flight_t f;
    int      service;
    if (!trace_cmd[e]) return;
    checks++;
    if (inflight[e].size() == 0) begin
      fail($sformatf("engine %0d trace_cmd with no command in service", e));
      return;
    end
    f = inflight[e].pop_front();
    if (trace_op[e] !== f.cmd.op || trace_seq_valid[e] !== f.cmd.seq_valid)
      fail($sformatf("engine %0d traced op %0d seq_valid %b for op %0d seq_valid %b seq %0d", e, trace_op[e],
                     trace_seq_valid[e], f.cmd.op, f.cmd.seq_valid, f.cmd.seq));
    if (f.cmd.seq_valid && trace_seq[e] !== f.cmd.seq)
      fail($sformatf("engine %0d traced seq %0d for seq %0d", e, trace_seq[e], f.cmd.seq));
    if (!f.cmd.seq_valid && applied_known && trace_seq[e] !== f.applied)
      fail($sformatf("engine %0d traced seq %0d for a command without one, applied is %0d", e, trace_seq[e],
                     f.applied));
    if (f.cmd.op inside {OP_ADD, OP_REDUCE, OP_SET, OP_CLEAR} && trace_slot[e] !== f.cmd.slot)
      fail($sformatf("engine %0d traced slot %0d for seq %0d of slot %0d", e, trace_slot[e], f.cmd.seq, f.cmd.slot));
    if (trace_stamp[e] !== f.cmd.stamp)
      fail($sformatf("engine %0d traced stamp %0d for seq %0d stamped %0d", e, trace_stamp[e], f.cmd.seq,
                     f.cmd.stamp));

    service = int'(trace_cycles[e]);
    if (service > case_max_cycles[e]) case_max_cycles[e] = service;
    if (read_cycle_last[e] >= f.accepted && read_latency_last[e] <= 12 &&
        service > case_by_latency[e][read_latency_last[e]])
      case_by_latency[e][read_latency_last[e]] = service;
    if (service > max_since_reset[e]) max_since_reset[e] = service;
    if (cycle - f.accepted > case_max_latency[e]) case_max_latency[e] = cycle - f.accepted;
    if (!bound_exempt && service > SERVICE_LIMIT)
      fail($sformatf("engine %0d served op %0d seq %0d slot %0d tick %0d in %0d cycles%s, above the specification's limit of %0d", e,
                     f.cmd.op, f.cmd.seq, f.cmd.slot, f.cmd.tick, service,
                     read_cycle_last[e] >= f.accepted ?
                     $sformatf(" with an SRAM read of %0d cycles", read_latency_last[e]) : "", SERVICE_LIMIT));

    done_point[e] = f.point;
    done_cycle[e] = cycle;
    foreach (dirty_wait[e][i])
      if (dirty_wait[e][i].point == f.point) dirty_wait[e][i].deadline = cycle + DIRTY_WINDOW;
  endtask

  task automatic watch_commits(input int e);
    int           s;
    int           index;
    bit           incomplete;
    longint       seq;
    side_record_t r;
    if (trace_commit[e] !== commit_valid[e])
      fail($sformatf("engine %0d trace_commit %b with commit_valid %b", e, trace_commit[e], commit_valid[e]));
    if (!commit_valid[e]) return;
    checks++;
    s = int'(commit_slot[e]);
    r = commit_record[e];
    case_commits[e]++;
    if (s >= SLOTS) begin
      fail($sformatf("engine %0d committed slot %0d", e, s));
      return;
    end
    commit_marks[e].push_back('{slot: s, cycle: cycle});
    last_committed[e][s] = r;
    if (r.count > LEVELS) begin
      fail($sformatf("engine %0d committed slot %0d with count %0d", e, s, r.count));
      return;
    end
    if (untrusted[e][s]) return;

    // Without trace_commit the record is placed at the applied sequence number.
    seq = trace_commit[e] ? trace_commit_seq[e] : applied_seq[e];
    index = match_commit(e, s, seq, r, incomplete);
    if (index < 0) begin
      fail($sformatf("engine %0d slot %0d commit at seq %0d: %s, reference %s", e, s, seq,
                     show_record(r), history[e][s].size() != 0 ?
                     show_record(history[e][s][history[e][s].size() - 1].record) : "none"));
      return;
    end
    if (incomplete) case_incomplete[e]++;
    for (int i = 0; i < index; i++) void'(history[e][s].pop_front());
    if (trace_commit[e] && stamp_of.exists(trace_commit_seq[e]) && history[e][s][0].seq == trace_commit_seq[e] &&
        trace_commit_stamp[e] !== stamp_of[trace_commit_seq[e]])
      fail($sformatf("engine %0d commit of seq %0d carries stamp %0d, the command had %0d", e,
                     trace_commit_seq[e], trace_commit_stamp[e], stamp_of[trace_commit_seq[e]]));
  endtask

  task automatic watch_clear_all(input int e);
    if (lost_pending[e] && !clear_all[e] && cycle > lost_deadline) begin
      fail($sformatf("engine %0d gave no clear_all within %0d cycles of sram_lost", e, CLEAR_WINDOW));
      lost_pending[e] = 1'b0;
      done_point[e]   = lost_point;
      done_cycle[e]   = cycle;
    end
    if (!clear_all[e]) return;
    checks++;
    if (lost_pending[e]) begin
      if (applied_known && applied_seq[e] !== applied_ref)
        fail($sformatf("engine %0d clear_all with applied_seq %0d, expected %0d", e, applied_seq[e], applied_ref));
      lost_pending[e] = 1'b0;
      done_point[e]   = lost_point;
      done_cycle[e]   = cycle;
    end else if (cycle - release_cycle > CLEAR_WINDOW)
      fail($sformatf("engine %0d clear_all with no reset or sram_lost before it", e));
    for (int s = 0; s < SLOTS; s++) last_committed[e][s] = '0;
  endtask

  // Stale vector and applied_seq must match the reference at the last
  // finished point or one accepted since. The point before is allowed for
  // a few cycles after a command finishes.
  task automatic check_points(input int e);
    longint low;
    bit     stale_ok;
    bit     applied_ok;
    low = cycle - done_cycle[e] <= LAG_CYCLES ? done_point[e] - 1 : done_point[e];
    while (point_base[e] < low - 1 && points[e].size() > 1) begin
      void'(points[e].pop_front());
      point_base[e]++;
    end
    stale_ok   = 1'b0;
    applied_ok = 1'b0;
    for (longint p = (low > point_base[e] ? low : point_base[e]); p <= point_count; p++) begin
      if (points[e][p - point_base[e]].stale == stale[e]) stale_ok = 1'b1;
      if (points[e][p - point_base[e]].applied < 0 || points[e][p - point_base[e]].applied == applied_seq[e])
        applied_ok = 1'b1;
    end
    checks++;
    if (!stale_ok && stale_reported[e] != done_point[e]) begin
      stale_reported[e] = done_point[e];
      fail($sformatf("engine %0d stale %06h, reference %06h after seq %0d", e, stale[e],
                     points[e][points[e].size() - 1].stale, applied_ref));
    end
    if (!applied_ok && applied_reported[e] != done_point[e]) begin
      applied_reported[e] = done_point[e];
      fail($sformatf("engine %0d applied_seq %0d, reference %0d", e, applied_seq[e], applied_ref));
    end
    if (applied_prev_valid[e] && applied_seq[e] < applied_prev[e])
      fail($sformatf("engine %0d applied_seq went back from %0d to %0d", e, applied_prev[e], applied_seq[e]));
    if (applied_known) begin
      applied_prev[e]       = applied_seq[e];
      applied_prev_valid[e] = 1'b1;
    end
  endtask

  task automatic check_dirty(input int e);
    dirty_t d;
    for (int s = 0; s < SLOTS; s++) if (dirty_set[e][s]) dirty_last[e][s] = cycle;

    while (dirty_wait[e].size() != 0 && dirty_wait[e][0].deadline >= 0 && cycle >= dirty_wait[e][0].deadline) begin
      d = dirty_wait[e].pop_front();
      checks++;
      for (int s = 0; s < SLOTS; s++)
        if (d.mask[s] && dirty_last[e][s] < d.start) begin
          fail($sformatf("engine %0d did not set dirty for slot %0d after seq %0d", e, s, d.seq));
          break;
        end

      // A change beyond the tail of an incomplete record needs no publish.
      if (d.record_slot >= 0 && dirty_last[e][d.record_slot] < d.start && !untrusted[e][d.record_slot] &&
          !(last_committed[e][d.record_slot].count < d.record.count &&
            same_levels(d.record, last_committed[e][d.record_slot])))
        fail($sformatf("engine %0d did not set dirty for slot %0d after seq %0d changed its levels", e,
                       d.record_slot, d.seq));
    end

    while (commit_marks[e].size() != 0 && cycle >= commit_marks[e][0].cycle + 3) begin
      checks++;
      if (dirty_last[e][commit_marks[e][0].slot] < commit_marks[e][0].cycle - 3)
        fail($sformatf("engine %0d committed slot %0d without a dirty_set pulse", e, commit_marks[e][0].slot));
      void'(commit_marks[e].pop_front());
    end
  endtask

  // ==========================================================================
  // Request port
  // ==========================================================================
  // The request register drives m_addr, m_tag and m_write, and m_write is
  // never high without m_valid. A command's read
  // must carry the address of the command in service with tag 0, and a
  // request left waiting by m_ready must stay on the port unchanged until it
  // is taken, unless sram_lost, a clear or a reset drops it. A refill that
  // loads over a waiting request breaks the second rule.
  typedef struct {
    bit               valid;
    bit               write;
    logic [16:0]      addr;
    logic [31:0]      wdata;
    logic [TAG_W-1:0] tag;
  } request_t;

  logic [1:0] port_clear;
  logic [1:0] port_read_now;
  request_t   port_waiting [2];
  longint     port_read_checks [2];
  longint     port_wait_checks [2];
  longint     port_refill_waits [2];

  for (genvar e = 0; e < 2; e++) begin : g_port_probe
    assign port_clear[e]    = g_eng[e].u_eng.clear_now;
    assign port_read_now[e] = g_eng[e].u_eng.read_now;
  end

  function automatic string show_request(input bit valid, input bit write, input logic [16:0] addr,
                                         input logic [TAG_W-1:0] tag);
    if (!valid) return "nothing";
    if (write) return $sformatf("write of slot %0d tick %0d", addr[16:12], addr[11:0]);
    return $sformatf("read of slot %0d tick %0d tag %04h", addr[16:12], addr[11:0], tag);
  endfunction

  task automatic check_request_port(input int e);
    request_t w;
    w = port_waiting[e];
    if (m_write[e] && !m_valid[e])
      fail($sformatf("engine %0d raised m_write without m_valid", e));

    if (w.valid) begin
      checks++;
      port_wait_checks[e]++;
      if (w.tag[TAG_W-1] && !w.write) port_refill_waits[e]++;
      if (!m_valid[e] || m_write[e] !== w.write || m_addr[e] !== w.addr || m_tag[e] !== w.tag ||
          (w.write && m_wdata[e] !== w.wdata))
        fail($sformatf("engine %0d replaced the waiting %s by %s", e, show_request(1'b1, w.write, w.addr, w.tag),
                       show_request(m_valid[e], m_write[e], m_addr[e], m_tag[e])));
    end

    if (port_read_now[e] || (m_valid[e] && !m_write[e] && m_tag[e] == '0)) begin
      checks++;
      port_read_checks[e]++;
      if (inflight[e].size() == 0)
        fail($sformatf("engine %0d presented a command read with no command in service", e));
      else if (m_write[e] || m_tag[e] != '0 || m_addr[e] !== {inflight[e][0].cmd.slot, inflight[e][0].cmd.tick})
        fail($sformatf("engine %0d presented %s for the command of slot %0d tick %0d", e,
                       show_request(1'b1, m_write[e], m_addr[e], m_tag[e]), inflight[e][0].cmd.slot,
                       inflight[e][0].cmd.tick));
    end

    port_waiting[e] = '{valid: m_valid[e] && !m_ready[e] && !sram_lost[e] && !port_clear[e],
                        write: m_write[e], addr: m_addr[e], wdata: m_wdata[e], tag: m_tag[e]};
  endtask

  function automatic void report_request_port();
    for (int e = 0; e < 2; e++) begin
      $display("NOTE: engine %0d request port: %0d command reads checked, %0d waiting cycles, %0d of them a refill's",
               e, port_read_checks[e], port_wait_checks[e], port_refill_waits[e]);
      if (port_read_checks[e] == 0 || port_wait_checks[e] == 0 || port_refill_waits[e] == 0) begin
        case_name = "request_port";
        fail($sformatf("engine %0d request port checks were not all exercised", e));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (!rst_seen) reset_reference();
      else begin
        if (cmd_ready !== 2'b00) fail($sformatf("cmd_ready %b during reset", cmd_ready));
        if (commit_valid !== 2'b00) fail("commit during reset");
      end
      send_q_hold();
      for (int e = 0; e < 2; e++) port_waiting[e].valid = 1'b0;
      m_ready     <= '0;
      f_ready     <= '0;
      m_rsp_valid <= '0;
      f_rsp_valid <= '0;
      sram_lost   <= '0;
    end else begin
      if (rst_seen) release_cycle = cycle;
      if ((cmd_valid && cmd_ready == 2'b11) || trace_cmd != 0 || clear_all != 0)
        last_progress = cycle;
      for (int e = 0; e < 2; e++) check_dirty(e);
      if (lost_drop) begin
        lost_drop = 1'b0;
        for (int e = 0; e < 2; e++) begin
          m_queue[e].delete();
          f_queue[e].delete();
        end
      end
      for (int e = 0; e < 2; e++) begin
        check_request_port(e);
        sram_model(e);
      end
      drive_commands();
      for (int e = 0; e < 2; e++) begin
        watch_traces(e);
        watch_commits(e);
        watch_clear_all(e);
        check_points(e);
      end
      if (lost_request) begin
        lost_request = 1'b0;
        lose_reference();
        sram_lost <= 2'b11;
      end else
        sram_lost <= 2'b00;
    end
    rst_seen <= rst;
  end

  // During reset the head command is presented only for the cycle the reset ends.
  task automatic send_q_hold();
    pause_loaded   = 1'b0;
    pause_left     = 0;
    accept_waiting = 1'b0;
    if (present_at_release && send_q.size() != 0) begin
      cmd_valid <= 1'b1;
      cmd       <= send_q[0].cmd;
    end else begin
      cmd_valid <= 1'b0;
      cmd       <= noise();
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0][31:0] read_data);
    @(posedge clk);
    #1;
    reg_stb   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge clk);
    #1;
    reg_stb   = 1'b0;
    reg_we    = 1'b0;
    read_data = reg_rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0][31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // Engine e must return value, and the other engine zero.
  task automatic expect_reg(input int e, input logic [11:0] address, input logic [31:0] value, input string what);
    logic [1:0][31:0] data;
    reg_access(1'b0, address, '0, data);
    checks++;
    if (e >= 0 && data[e] !== value)
      fail($sformatf("%s: engine %0d register 0x%03h reads 0x%08h, expected 0x%08h", what, e, address, data[e],
                     value));
    for (int other = 0; other < 2; other++)
      if (other != e && data[other] !== 32'd0)
        fail($sformatf("%s: engine %0d drives 0x%08h on register 0x%03h", what, other, data[other], address));
  endtask

  function automatic logic [11:0] engine_reg(input int e, input logic [11:0] address);
    return address + 12'(e * 16);
  endfunction

  task automatic check_counters(input string what);
    for (int e = 0; e < 2; e++) begin
      expect_reg(e, engine_reg(e, REDUCE_BELOW_ZERO), 32'(book[e].below_zero), {what, ", REDUCE_BELOW_ZERO"});
      expect_reg(e, engine_reg(e, REDUCE_EMPTY), 32'(book[e].reduce_empty), {what, ", REDUCE_EMPTY"});
      expect_reg(e, engine_reg(e, QTY_OVERFLOW), 32'(book[e].overflow), {what, ", QTY_OVERFLOW"});
      expect_reg(e, engine_reg(e, STALE), 32'(stale_ref(e)), {what, ", STALE"});
      expect_reg(e, engine_reg(e, MAX_SERVICE), 32'(max_since_reset[e]), {what, ", MAX_SERVICE"});
    end
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  longint             next_seq = 1000;
  logic [STAMP_W-1:0] last_stamp = '0;

  function automatic eng_cmd_t level_cmd(input eng_op_t op, input int slot, input int side, input int tick,
                                         input int unsigned qty, input bit begin_flag = 1'b0,
                                         input bit end_flag = 1'b0);
    eng_cmd_t c;
    c               = noise();
    c.op            = op;
    c.seq_valid     = 1'b1;
    c.seq           = next_seq;
    c.slot_valid    = 1'b1;
    c.slot          = SLOT_W'(slot);
    c.side          = side[0];
    c.tick          = TICK_W'(tick);
    c.qty           = qty;
    c.refresh_begin = begin_flag;
    c.refresh_end   = end_flag;
    next_seq++;
    last_stamp = c.stamp;
    return c;
  endfunction

  function automatic eng_cmd_t gap_cmd();
    eng_cmd_t c;
    c           = noise();
    next_seq   += $urandom_range(40, 0);
    c.op        = OP_GAP;
    c.seq_valid = 1'b1;
    c.seq       = next_seq;
    next_seq++;
    last_stamp = c.stamp;
    return c;
  endfunction

  // The stamp of a clear repeats the last one, so that a commit after it
  // carries one stamp whichever command it is credited to.
  function automatic eng_cmd_t clear_cmd(input int slot);
    eng_cmd_t c;
    c           = noise();
    c.op        = OP_CLEAR;
    c.seq_valid = 1'b0;
    c.slot      = SLOT_W'(slot);
    c.stamp     = last_stamp;
    return c;
  endfunction

  function automatic eng_cmd_t none_cmd(input bit with_slot, input int slot, input int side,
                                        input bit begin_flag, input bit end_flag);
    eng_cmd_t c;
    c               = noise();
    c.op            = OP_NONE;
    c.seq_valid     = 1'b1;
    c.seq           = next_seq;
    c.slot_valid    = with_slot;
    c.slot          = SLOT_W'(slot);
    c.side          = side[0];
    c.refresh_begin = begin_flag;
    c.refresh_end   = end_flag;
    next_seq++;
    last_stamp = c.stamp;
    return c;
  endfunction

  task automatic send(input eng_cmd_t c, input int pause = 0, input int expect_base = -1, input bit parity = 1'b0);
    send_q.push_back('{cmd: c, pause: pause, expect_base: expect_base, parity: parity});
  endtask

  task automatic add(input int slot, input int side, input int tick, input int unsigned qty, input int pause = 0);
    send(level_cmd(OP_ADD, slot, side, tick, qty), pause);
  endtask

  task automatic reduce(input int slot, input int side, input int tick, input int unsigned qty, input int pause = 0);
    send(level_cmd(OP_REDUCE, slot, side, tick, qty), pause);
  endtask

  task automatic set(input int slot, input int side, input int tick, input int unsigned qty, input int pause = 0);
    send(level_cmd(OP_SET, slot, side, tick, qty), pause);
  endtask

  task automatic fresh(input int slot);
    send(clear_cmd(slot));
  endtask

  task automatic recover(input string what);
    fail($sformatf("%s: engine stuck, reset to go on", what));
    @(posedge clk);
    #1;
    rst = 1'b1;
    send_q.delete();
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (20) @(posedge clk);
    last_progress = cycle;
  endtask

  function automatic bit busy();
    if (send_q.size() != 0 || cmd_valid) return 1'b1;
    for (int e = 0; e < 2; e++)
      if (inflight[e].size() != 0 || m_queue[e].size() != 0 || f_queue[e].size() != 0 || m_valid[e] ||
          f_valid[e] || m_rsp_valid[e] || f_rsp_valid[e] || lost_pending[e])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain(input string what);
    while (send_q.size() != 0 || cmd_valid || inflight[0].size() != 0 || inflight[1].size() != 0) begin
      @(posedge clk);
      #1;
      if (cycle - last_progress > STUCK_CYCLES) begin
        recover($sformatf("%s: %0d commands queued, %0d and %0d in service, no progress for %0d cycles", what,
                          send_q.size(), inflight[0].size(), inflight[1].size(), STUCK_CYCLES));
        return;
      end
    end
  endtask

  // A quiet period must come within STUCK_CYCLES of the last command.
  task automatic settle(input string what, input int quiet = 64);
    int idle = 0;
    while (idle < quiet) begin
      @(posedge clk);
      #1;
      idle = busy() ? 0 : idle + 1;
      if (idle == 0 && cycle - last_progress > STUCK_CYCLES) begin
        recover($sformatf("%s: no quiet period within %0d cycles of the last command", what, STUCK_CYCLES));
        return;
      end
    end
  endtask

  // The held response leaves on the next cycle, followed by those behind it
  task automatic release_held(input int e);
    foreach (m_queue[e][i])
      if (m_queue[e][i].held) begin
        m_queue[e][i].held = 1'b0;
        m_queue[e][i].due  = cycle;
      end
  endtask

  function automatic bit holding(input int e);
    foreach (m_queue[e][i]) if (m_queue[e][i].held) return 1'b1;
    return 1'b0;
  endfunction

  // Waits until the last queued command has been accepted
  task automatic wait_accepted();
    int waited = 0;
    while (send_q.size() != 0) begin
      @(posedge clk);
      #1;
      if (++waited == STUCK_CYCLES) begin
        recover($sformatf("%0d commands not taken in %0d cycles", send_q.size(), STUCK_CYCLES));
        return;
      end
    end
  endtask

  task automatic arm_watch(input int e, input int slot, input int tick);
    watch_key[e] = slot * TICKS + tick;
    watch_hit[e] = 1'b0;
  endtask

  task automatic wait_watch(input int e, input int limit, output bit hit);
    for (int waited = 0; waited < limit && !watch_hit[e]; waited++) begin
      @(posedge clk);
      #1;
    end
    hit = watch_hit[e];
    watch_key[e] = -1;
  endtask

  // Requests in flight are lost when the SRAM domain enters reset, and the
  // pulse follows its release.
  task automatic lose_sram();
    sram_down = 1'b1;
    lost_drop = 1'b1;
    repeat (12) @(posedge clk);
    #1;
    lost_request = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    sram_down = 1'b0;
  endtask

  function automatic int clamp_tick(input int tick);
    if (tick < 0) return 0;
    if (tick >= TICKS) return TICKS - 1;
    return tick;
  endfunction

  function automatic int unsigned random_qty();
    int pick = $urandom_range(99, 0);
    if (pick < 60) return $urandom_range(100, 1);
    if (pick < 80) return $urandom_range(10000, 100);
    if (pick < 88) return 0;
    if (pick < 94) return 32'hFFFF_0000 + $urandom_range(65535, 0);
    return $urandom;
  endfunction

  // A level of the side, mostly near the best.
  function automatic int pick_level(input int e, input int slot);
    int size = book[e].count(slot);
    if (size == 0) return -1;
    if ($urandom_range(99, 0) < 60) return book[e].nth(slot, $urandom_range(size < 16 ? size - 1 : 15, 0));
    return book[e].ticks[slot][$urandom_range(size - 1, 0)];
  endfunction

  function automatic int unsigned reduce_qty(input int e, input int slot, input int tick);
    int unsigned now = book[e].qty[slot][tick];
    int pick = $urandom_range(99, 0);
    if (now == 0 || pick < 10) return random_qty();
    if (pick < 55) return $urandom_range(now > 1 ? now - 1 : 1, 1);
    if (pick < 80) return now;
    return now + $urandom_range(1000, 1);
  endfunction

  function automatic int line_pause();
    int pick = $urandom_range(99, 0);
    if (pick < 70) return 0;
    if (pick < 90) return $urandom_range(12, 1);
    return 24;
  endfunction

  // ==========================================================================
  // Case bracket and final state
  // ==========================================================================
  task automatic real_latency();
    lat_min         = 9;
    lat_max         = 12;
    long_percent    = 0;
    m_ready_percent = 100;
    f_ready_percent = 90;
    fill_min        = 12;
    fill_max        = 40;
    read_slack      = 2;
    fill_early      = 1'b0;
  endtask

  task automatic begin_case(input string name, input bit exempt = 1'b0);
    settle({name, " start"});
    case_name     = name;
    case_errors   = 0;
    bound_exempt  = exempt;
    case_commands = 0;
    case_max_gap  = 0;
    case_max_hold = 0;
    case_start    = cycle;
    for (int e = 0; e < 2; e++) begin
      case_max_cycles[e]  = 0;
      case_max_latency[e] = 0;
      case_reads[e]       = 0;
      case_writes[e]      = 0;
      case_fills[e]       = 0;
      case_commits[e]     = 0;
      case_incomplete[e]  = 0;
      for (int l = 0; l <= 12; l++) case_by_latency[e][l] = 0;
    end
    real_latency();
  endtask

  task automatic check_final(input string what);
    side_record_t expected;
    int           key;
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (untrusted[e][s]) continue;
        checks++;
        expected = book[e].record(s);
        if (last_committed[e][s].count != expected.count || !same_levels(expected, last_committed[e][s]))
          fail($sformatf("%s: engine %0d slot %0d last published %s, reference %s (%0d levels)", what, e, s,
                         show_record(last_committed[e][s]), show_record(expected), book[e].count(s)));
        foreach (book[e].ticks[s][i]) begin
          key = s * TICKS + book[e].ticks[s][i];
          if (mem[e][key] != book[e].qty[s][book[e].ticks[s][i]]) begin
            fail($sformatf("%s: engine %0d SRAM slot %0d tick %0d holds %0d, reference %0d", what, e, s,
                           book[e].ticks[s][i], mem[e][key], book[e].qty[s][book[e].ticks[s][i]]));
            break;
          end
        end
      end
      checks++;
      if (stale[e] !== stale_ref(e))
        fail($sformatf("%s: engine %0d stale %06h, reference %06h", what, e, stale[e], stale_ref(e)));
      if (applied_known && applied_seq[e] !== applied_ref)
        fail($sformatf("%s: engine %0d applied_seq %0d, last seq %0d", what, e, applied_seq[e], applied_ref));
      foreach (pend_writes[e][k])
        foreach (pend_writes[e][k][i])
          if (!pend_writes[e][k][i].optional) begin
            fail($sformatf("%s: engine %0d never wrote slot %0d tick %0d = %0d", what, e, k / TICKS, k % TICKS,
                           pend_writes[e][k][i].value));
            break;
          end
      pend_writes[e].delete();
    end
    check_counters(what);
  endtask

  task automatic end_case();
    string            line;
    logic [1:0][31:0] recenters;
    logic [1:0][31:0] refills;
    settle({case_name, " end"});
    check_final(case_name);
    for (int e = 0; e < 2; e++) begin
      logic [1:0][31:0] data;
      reg_access(1'b0, engine_reg(e, RECENTERS), '0, data);
      recenters[e] = data[e];
      reg_access(1'b0, engine_reg(e, REFILLS), '0, data);
      refills[e] = data[e];
    end
    $display("NOTE: %s: RECENTERS %0d/%0d (anchor rule %0d/%0d), REFILLS %0d/%0d", case_name, recenters[0],
             recenters[1], book[0].recenters, book[1].recenters, refills[0], refills[1]);
    $display("NOTE: %s: service max after an SRAM read of 9, 10, 11, 12 cycles: %0d %0d %0d %0d / %0d %0d %0d %0d",
             case_name, case_by_latency[0][9], case_by_latency[0][10], case_by_latency[0][11],
             case_by_latency[0][12], case_by_latency[1][9], case_by_latency[1][10], case_by_latency[1][11],
             case_by_latency[1][12]);
    line = $sformatf("%-24s %6d commands, service max %2d/%2d, accept to finish %3d/%3d, reads %5d/%5d, fills %4d/%4d, commits %5d/%5d, incomplete %0d/%0d, %0d errors",
                     case_name, case_commands, case_max_cycles[0], case_max_cycles[1], case_max_latency[0],
                     case_max_latency[1], case_reads[0], case_reads[1], case_fills[0], case_fills[1],
                     case_commits[0], case_commits[1], case_incomplete[0], case_incomplete[1], case_errors);
    $display("NOTE: %s", line);
    result_name.push_back(case_name);
    result_errors.push_back(case_errors);
    result_line.push_back(line);
    case_name = "between cases";
    case_errors = 0;
    real_latency();
    bound_exempt = 1'b0;
  endtask

  // ==========================================================================
  // Cases: counters and read rules
  // ==========================================================================
  task automatic case_counters();
    int slot = 18;
    begin_case("counters");
    for (int e = 0; e < 2; e++) begin
      for (int a = 0; a < 4; a++) reg_write(engine_reg(e, REDUCE_BELOW_ZERO + 12'(a)), $urandom);
      book[e].clear_counters();
    end
    check_counters("counters cleared");
    for (int e = 0; e < 2; e++) begin
      expect_reg(e, engine_reg(e, RECENTERS), 0, "RECENTERS cleared");
    end

    for (int e = 0; e < 2; e++) begin
      int dir = e == 0 ? 1 : -1;
      fresh(slot);
      add(slot, e, 2000, 100);
      add(slot, e, 2000, 32'hFFFF_FFF0);
      add(slot, e, 2000, 5);
      add(slot, e, 2000, 0);
      reduce(slot, e, 2000 - dir * 10, 10);
      add(slot, e, 2000 - dir * 10, 50);
      reduce(slot, e, 2000 - dir * 10, 60);
      set(slot, e, 2000 - dir * 10, 0);
      reduce(slot, e, 2000 - dir * 10, 1);
      add(slot, e, 2000 + dir * 100, 7);
      add(slot, e, 2000 + dir * 140, 3);
      add(slot, e, 2000 + dir * 170, 1);
      set(slot, e, 2000 + dir * 170, 0);
      set(slot, e, 2000 + dir * 140, 0);
      set(slot, e, 2000 + dir * 100, 0);
      add(slot, 1 - e, 2000, 4);
      reduce(slot, 1 - e, 2001, 4);
      settle("counter sequence");
    end
    check_counters("counter sequence");
    for (int e = 0; e < 2; e++) begin
      logic [1:0][31:0] data;
      expect_reg(e, engine_reg(e, RECENTERS), 32'(book[e].recenters), "RECENTERS");
      reg_access(1'b0, engine_reg(e, REFILLS), '0, data);
      $display("NOTE: engine %0d REFILLS reads %0d", e, data[e]);
    end

    // address decode
    expect_reg(-1, 12'h237, 0, "unused engine address");
    expect_reg(-1, 12'h23F, 0, "unused engine address");
    expect_reg(-1, 12'h247, 0, "unused engine address");
    expect_reg(-1, 12'h24F, 0, "unused engine address");
    expect_reg(-1, 12'h220, 0, "decoder address");
    expect_reg(-1, 12'h200, 0, "arbiter address");
    expect_reg(-1, 12'h000, 0, "shadow address");
    expect_reg(-1, 12'h636, 0, "engine address alias");
    expect_reg(-1, 12'hA46, 0, "engine address alias");

    // a write clears a counter
    reduce(slot, 0, 3333, 1);
    reduce(slot, 1, 3333, 1);
    settle("counter clear");
    reg_write(REDUCE_EMPTY, 32'h1234_5678);
    book[0].reduce_empty = 0;
    check_counters("after a write");
    end_case();
  endtask

  task automatic reads_for(input eng_cmd_t c, input string what, input int expected_reads);
    longint previous [2];
    int     expected [2];
    settle({what, " setup"});
    previous = '{case_reads[0], case_reads[1]};
    send(c);
    settle(what);
    expected = '{0, 0};
    expected[c.side] = expected_reads;
    for (int e = 0; e < 2; e++) begin
      checks++;
      if (case_reads[e] - previous[e] != expected[e])
        fail($sformatf("%s: engine %0d made %0d SRAM reads, expected %0d (last read slot %0d tick %0d)", what, e,
                       case_reads[e] - previous[e], expected[e], read_addr_last[e] / TICKS,
                       read_addr_last[e] % TICKS));
    end
  endtask

  task automatic case_read_rules();
    int slot = 12;
    begin_case("read_rules");
    for (int e = 0; e < 2; e++) begin
      int dir  = e == 0 ? 1 : -1;
      int best = e == 0 ? 3000 : 1000;
      fresh(slot);
      for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 10 + i);
      add(slot, e, best - dir * 1500, 40);
      add(slot, e, best - dir * 1400, 50);
      settle("read rules setup");

      reads_for(level_cmd(OP_ADD, slot, e, best - dir * 1450, 7), "add to an empty level outside the window", 0);
      reads_for(level_cmd(OP_ADD, slot, e, best - dir * 100, 7), "add to an empty level inside the window", 0);
      reads_for(level_cmd(OP_SET, slot, e, best - dir * 1500, 77), "refresh of a level outside the window", 0);
      reads_for(level_cmd(OP_SET, slot, e, best - dir * 1234, 5), "refresh of an empty level", 0);
      reads_for(level_cmd(OP_SET, slot, e, best - dir * 1400, 0), "zero refresh of a level outside the cache", 0);
      reads_for(level_cmd(OP_ADD, slot, e, best - dir * 5, 3), "add to a published level", 0);
      reads_for(level_cmd(OP_REDUCE, slot, e, best - dir * 5, 1), "reduce of a published level", 0);
      reads_for(level_cmd(OP_REDUCE, slot, e, best - dir * 11, 1), "reduce of a spare level", 0);
      reads_for(level_cmd(OP_ADD, slot, e, best - dir * 100, 2), "add to a level held by the window", 0);
      reads_for(level_cmd(OP_ADD, slot, e, best + dir, 4), "add of a new best level", 0);
      reads_for(level_cmd(OP_REDUCE, slot, e, best - dir * 1450, 1), "reduce of a level outside window and cache", 1);
      reads_for(level_cmd(OP_ADD, slot, e, best - dir * 1450, 1), "add to a level outside window and cache", 1);
      reads_for(level_cmd(OP_REDUCE, slot, e, best - dir * 1234, 5), "reduce of a level outside window emptying it", 1);
      reads_for(level_cmd(OP_REDUCE, slot, e, best - dir * 1234, 5), "reduce of an empty level", 0);

      // refills, from the window and from the SRAM
      fresh(slot);
      for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 10 + i);
      add(slot, e, best - dir * 100, 60);
      add(slot, e, best - dir * 1500, 70);
      reads_for(level_cmd(OP_SET, slot, e, best, 0), "refill of a level held by the window", 0);
      reads_for(level_cmd(OP_SET, slot, e, best - dir, 0), "refill of a level outside the window", 1);
    end

    // a gap sets every stale and dirty flag and commits nothing
    begin
      longint previous [2];
      settle("gap setup");
      previous = '{case_commits[0], case_commits[1]};
      send(gap_cmd());
      settle("gap");
      for (int e = 0; e < 2; e++) begin
        checks++;
        if (case_commits[e] != previous[e])
          fail($sformatf("a gap on a quiet engine %0d gave %0d commits", e, case_commits[e] - previous[e]));
      end
    end
    end_case();
  endtask

  // ==========================================================================
  // Cases: random traffic
  // ==========================================================================
  task automatic case_random(input string name, input int count, input bit extreme);
    int slot_list [6] = '{2, 5, 11, 23, SLOTS - 2, SLOTS - 1};
    int middle [2][6];
    int refresh_left [2][6];
    begin_case(name, extreme);
    if (extreme) begin
      long_percent    = 6;
      m_ready_percent = 75;
      f_ready_percent = 60;
      fill_max        = 120;
      read_slack      = 8;
    end
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < 6; k++) begin
        middle[e][k]       = $urandom_range(3500, 500);
        refresh_left[e][k] = 0;
      end

    for (int i = 0; i < count; i++) begin
      int       k     = $urandom_range(5, 0);
      int       slot  = slot_list[k];
      int       e     = $urandom_range(1, 0);
      int       dir   = e == 0 ? 1 : -1;
      int       pick  = $urandom_range(999, 0);
      int       depth;
      int       tick;
      eng_cmd_t c;

      if ($urandom_range(49, 0) == 0) middle[e][k] = clamp_tick(middle[e][k] + $urandom_range(80, 0) - 40);
      depth = $urandom_range(3, 0) == 0 ? $urandom_range(700, 0) : $urandom_range(40, 0);
      tick  = clamp_tick(middle[e][k] - dir * depth);
      if ($urandom_range(49, 0) == 0) tick = $urandom_range(1, 0) ? 0 : TICKS - 1;

      if (refresh_left[e][k] > 0) begin
        refresh_left[e][k]--;
        c = level_cmd(OP_SET, slot, e, tick, random_qty(), 1'b0, refresh_left[e][k] == 0);
      end else if (pick < 15) begin
        refresh_left[e][k] = $urandom_range(8, 1);
        c = level_cmd(OP_SET, slot, e, tick, random_qty(), 1'b1, 1'b0);
      end else if (pick < 20) c = gap_cmd();
      else if (pick < 25) c = clear_cmd(slot);
      else if (pick < 45) c = none_cmd(1'b0, $urandom_range(31, 0), e, $urandom, $urandom);
      else if (pick < 55) c = none_cmd(1'b1, slot, e, $urandom_range(3, 0) == 0, $urandom_range(3, 0) == 0);
      else if (pick < 500) c = level_cmd(OP_ADD, slot, e, tick, random_qty());
      else if (pick < 800) begin
        if ($urandom_range(9, 0) < 7 && book[e].count(slot) != 0) tick = pick_level(e, slot);
        c = level_cmd(OP_REDUCE, slot, e, tick, reduce_qty(e, slot, tick));
      end else begin
        if ($urandom_range(9, 0) < 7 && book[e].count(slot) != 0) tick = pick_level(e, slot);
        c = level_cmd(OP_SET, slot, e, tick, $urandom_range(3, 0) == 0 ? 0 : random_qty());
      end
      send(c, line_pause());
      if (send_q.size() > 64) drain("random traffic");
    end
    end_case();
  endtask

  // ==========================================================================
  // Cases: price walks
  // ==========================================================================
  task automatic case_price_walk();
    int slot = 3;
    int target [2];
    int heading [2];
    begin_case("price_walk");
    fresh(slot);
    fresh(4);
    target = '{2000, 2100};
    heading = '{1, -1};
    for (int e = 0; e < 2; e++) begin
      int dir = e == 0 ? 1 : -1;
      for (int i = 0; i < 60; i++) add(slot, e, target[e] - dir * i * 7, $urandom_range(500, 1));
    end

    for (int step = 0; step < 1400; step++) begin
      for (int e = 0; e < 2; e++) begin
        int dir = e == 0 ? 1 : -1;
        int top;
        if ($urandom_range(149, 0) == 0) heading[e] = -heading[e];
        target[e] += heading[e] * $urandom_range(6, 0) - $urandom_range(2, 0) * heading[e] / 2;
        if (target[e] > 3700) heading[e] = -1;
        if (target[e] < 400) heading[e] = 1;
        target[e] = clamp_tick(target[e]);
        top = book[e].best(slot);

        // empty the better side of the target level by level
        if (top >= 0 && (e == 0 ? top > target[e] : top < target[e])) set(slot, e, top, 0, line_pause());
        else if (top < 0 || top != target[e]) add(slot, e, target[e], $urandom_range(500, 1), line_pause());

        // depth behind the best, out to beyond the window
        case ($urandom_range(3, 0))
          0: add(slot, e, clamp_tick(target[e] - dir * $urandom_range(40, 1)), $urandom_range(300, 1), line_pause());
          1: add(slot, e, clamp_tick(target[e] - dir * $urandom_range(900, 1)), $urandom_range(300, 1), line_pause());
          2: begin
            int tick = pick_level(e, slot);
            if (tick >= 0) reduce(slot, e, tick, reduce_qty(e, slot, tick), line_pause());
          end
          default: begin
            int tick = pick_level(e, slot);
            if (tick >= 0 && book[e].count(slot) > 30) set(slot, e, tick, 0, line_pause());
          end
        endcase
        if ($urandom_range(3, 0) == 0) add(4, e, clamp_tick(target[e] + $urandom_range(600, 0) - 300), step % 97 + 1);
      end
      if (send_q.size() > 48) drain("price walk");
    end
    end_case();
  endtask

  // ==========================================================================
  // Cases: floods
  // ==========================================================================
  task automatic case_flood_sram(input int e);
    int slot = 7;
    int dir = e == 0 ? 1 : -1;
    int best = e == 0 ? 3000 : 1000;
    int deep [$];
    longint reads_before;
    longint start;
    longint accepted;
    begin_case(e == 0 ? "flood_sram_path_bid" : "flood_sram_path_ask");
    fresh(slot);
    for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 100 + i);
    for (int i = 0; i < 200; i++) begin
      deep.push_back(best - dir * (1000 + 5 * i));
      add(slot, e, best - dir * (1000 + 5 * i), 1_000_000);
    end
    settle("flood setup");

    reads_before = case_reads[e];
    start = cycle;
    accepted = case_commands;
    for (int i = 0; i < 1500; i++) reduce(slot, e, deep[$urandom_range(deep.size() - 1, 0)], $urandom_range(50, 1));
    drain("flood");
    $display("NOTE: %s: 1500 reduces in %0d cycles, %0d reads, longest wait between accepts %0d cycles", case_name,
             cycle - start, case_reads[e] - reads_before, case_max_gap);
    checks++;
    if (case_reads[e] - reads_before > 1500)
      fail($sformatf("1500 SRAM-path reduces made %0d reads, at most one each is allowed", case_reads[e] - reads_before));
    checks++;
    if (case_max_gap > SERVICE_LIMIT)
      fail($sformatf("a waiting command was taken %0d cycles after the one before it", case_max_gap));
    end_case();
  endtask

  task automatic case_flood_window(input int e);
    int slot = 8;
    int dir = e == 0 ? 1 : -1;
    int best = e == 0 ? 3000 : 1000;
    int window_levels [$];
    longint reads_before;
    begin_case(e == 0 ? "flood_window_bid" : "flood_window_ask");
    fresh(slot);
    for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 100 + i);
    for (int i = 0; i < 100; i++) begin
      window_levels.push_back(best - dir * (100 + 2 * i));
      add(slot, e, best - dir * (100 + 2 * i), 1_000_000);
    end
    settle("flood setup");
    reads_before = case_reads[e];
    for (int i = 0; i < 1500; i++) begin
      int tick = window_levels[$urandom_range(window_levels.size() - 1, 0)];
      if ($urandom_range(1, 0)) reduce(slot, e, tick, $urandom_range(50, 1));
      else add(slot, e, tick, $urandom_range(50, 1));
    end
    drain("flood");
    $display("NOTE: %s: 1500 messages inside the window made %0d reads", case_name, case_reads[e] - reads_before);
    checks++;
    if (case_reads[e] - reads_before > 15)
      fail($sformatf("1500 messages inside a stable window made %0d SRAM reads", case_reads[e] - reads_before));
    end_case();
  endtask

  // ==========================================================================
  // Cases: refills
  // ==========================================================================
  task automatic case_sparse_refill();
    int slot = 16;
    begin_case("sparse_refill");
    fresh(slot);
    for (int e = 0; e < 2; e++) begin
      int dir  = e == 0 ? 1 : -1;
      int best = e == 0 ? 3500 : 500;
      for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 20 + i);
      for (int i = 1; i <= 9; i++) add(slot, e, clamp_tick(best - dir * 400 * i), 1000 + i);
    end
    settle("sparse setup");
    for (int round = 0; round < 22; round++) begin
      for (int e = 0; e < 2; e++) begin
        int top = book[e].best(slot);
        int deep;
        if (top >= 0) set(slot, e, top, 0, 24);
        deep = book[e].worst(slot);
        if (deep >= 0 && round % 3 == 0) reduce(slot, e, deep, 1, 24);
      end
      if (round % 4 == 3) settle("sparse round");
    end
    settle("sparse end");
    // refill the ladders and drain them again back to back
    for (int e = 0; e < 2; e++) begin
      int dir  = e == 0 ? 1 : -1;
      int best = e == 0 ? 3500 : 500;
      for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 20 + i);
      for (int i = 1; i <= 9; i++) add(slot, e, clamp_tick(best - dir * 400 * i), 1000 + i);
    end
    settle("sparse refill");
    for (int round = 0; round < 20; round++)
      for (int e = 0; e < 2; e++) begin
        int top = book[e].nth(slot, round % 2);
        if (top >= 0) set(slot, e, top, 0);
      end
    end_case();
  endtask

  task automatic case_two_group_refill();
    int slot = 15;
    begin_case("two_group_refill");
    for (int pass = 0; pass < 2; pass++) begin
      fresh(slot);
      // bid, last entry at bit 40 of group 15 and next levels in groups 10 and 3
      for (int t = 1011; t >= 1000; t--) add(slot, 0, t, t - 990);
      add(slot, 0, 645, 64);
      add(slot, 0, 200, 20);
      // ask, last entry at bit 27 of group 31 and next levels in groups 40 and 54
      for (int t = 2000; t <= 2011; t++) add(slot, 1, t, t - 1990);
      add(slot, 1, 2600, 26);
      add(slot, 1, 3500, 35);
      settle("two-group setup");
      for (int i = 0; i < 13; i++)
        for (int e = 0; e < 2; e++) begin
          int top = book[e].best(slot);
          if (top >= 0) set(slot, e, top, 0, pass == 0 ? 30 : 0);
          if (pass == 0 && i % 4 == 3) settle("two-group step");
        end
      settle("two-group end");
    end
    end_case();
  endtask

  // Twelve levels fill the cache, and the refill target lies far outside the
  // window, so removing the best level sends a refill read to the SRAM.
  // Further levels lie 100 ticks apart beyond the target. With hold the
  // read's response waits for release_held.
  task automatic start_refill_read(input int e, input int slot, input int far_levels, input bit hold,
                                   output bit hit);
    int dir    = e == 0 ? 1 : -1;
    int best   = e == 0 ? 3000 : 1000;
    int target = best - dir * 1600;
    fresh(slot);
    for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 10 + i);
    for (int k = 0; k < far_levels; k++) add(slot, e, target - dir * 100 * k, 44 + 11 * k);
    add(slot, 1 - e, 2000, 9);
    settle("refill setup");
    if (hold) hold_key[e] = slot * TICKS + target;
    arm_watch(e, slot, target);
    set(slot, e, best, 0);
    wait_watch(e, 200, hit);
    checks++;
    hit = hit && (!hold || holding(e));
    hold_key[e] = -1;
    if (!hit) fail($sformatf("engine %0d made no SRAM read of refill target %0d", e, target));
  endtask

  task automatic refill_race(input string kind);
    int slot = 14;
    begin_case({"refill_race_", kind});
    for (int rep = 0; rep < 10; rep++)
      for (int e = 0; e < 2; e++) begin
        int dir    = e == 0 ? 1 : -1;
        int best   = e == 0 ? 3000 : 1000;
        int target = best - dir * 1600;
        bit hit;
        start_refill_read(e, slot, 2, 1'b0, hit);
        if (!hit) continue;
        case (kind)
          "emptied":
            if (rep % 2 == 0) send(level_cmd(OP_SET, slot, e, target, 0), rep / 2);
            else send(level_cmd(OP_REDUCE, slot, e, target, 44), rep / 2);
          "changed": send(level_cmd(rep % 2 ? OP_SET : OP_ADD, slot, e, target, 7), rep / 2);
          "inserted": send(level_cmd(OP_ADD, slot, e, best - dir * 800, 8), rep / 2);
          "refresh_begin": send(level_cmd(OP_SET, slot, e, best - dir * 3, 9, 1'b1, rep % 3 == 0), rep / 2);
          "op_clear": send(clear_cmd(slot), rep / 2);
          "gap": send(gap_cmd(), rep / 2);
          "sram_lost": begin
            repeat (rep / 2) @(posedge clk);
            lose_sram();
          end
          default: ;
        endcase
        settle("refill race");
        for (int i = 0; i < 11; i++) begin
          int top = book[e].best(slot);
          if (top >= 0) set(slot, e, top, 0, 24);
        end
        settle("refill race end");
      end
    end_case();
  endtask

  // A flush from sram_lost is swept across the start of a refill, through
  // the cycles in which it asks for the summary port. Afterwards a recenter
  // on another ladder, with every level cached so that no refill runs, must
  // still get its fills, because a summary request left standing would
  // starve the loader.
  task automatic case_refill_flush_sweep();
    int slot = 21;
    int other = 22;
    begin_case("refill_flush_sweep");
    for (int offset = 0; offset < 26; offset++) begin
      longint fills_before;
      longint waited;
      for (int e = 0; e < 2; e++) begin
        int dir  = e == 0 ? 1 : -1;
        int best = e == 0 ? 3000 : 1000;
        fresh(slot);
        for (int i = 0; i < 12; i++) add(slot, e, best - dir * i, 10 + i);
        add(slot, e, best - dir * 1600, 44);
      end
      settle("flush sweep setup");

      // removals on both sides, then the flush offset cycles after the second is taken
      set(slot, 0, 3000, 0);
      set(slot, 1, 1000, 0);
      wait_accepted();
      sram_down = 1'b1;
      lost_drop = 1'b1;
      repeat (offset) @(posedge clk);
      #1;
      lost_request = 1'b1;
      repeat (4) @(posedge clk);
      #1;
      sram_down = 1'b0;
      settle("flush sweep clear");

      // seven levels, all cached, and a fall of the best by 300 ticks
      for (int e = 0; e < 2; e++) begin
        int dir = e == 0 ? 1 : -1;
        int top = e == 0 ? 1000 : 3000;
        add(other, e, top, 5);
        add(other, e, top - dir * 10, 6);
        add(other, e, top - dir * 20, 7);
        add(other, e, top - dir * 300, 8);
        add(other, e, top - dir * 310, 9);
        add(other, e, top - dir * 600, 10);
        add(other, e, top - dir * 650, 11);
      end
      settle("flush sweep levels");
      fills_before = case_fills[0] + case_fills[1];
      for (int e = 0; e < 2; e++) begin
        int dir = e == 0 ? 1 : -1;
        int top = e == 0 ? 1000 : 3000;
        set(other, e, top, 0);
        set(other, e, top - dir * 10, 0);
        set(other, e, top - dir * 20, 0);
      end
      drain("flush sweep recenter");
      waited = 0;
      while (case_fills[0] + case_fills[1] - fills_before < 4 && waited < 2000) begin
        @(posedge clk);
        #1;
        waited++;
      end
      checks++;
      if (case_fills[0] + case_fills[1] - fills_before < 4)
        fail($sformatf("flush %0d cycles after a removal: %0d fills in 2000 cycles after recenters that uncover four levels",
                       offset, case_fills[0] + case_fills[1] - fills_before));
      settle("flush sweep end");
      fresh(other);
    end
    end_case();
  endtask

  // Refill reads of far levels held on the port by a slow controller
  task automatic case_refill_port_wait();
    int slot = 20;
    begin_case("refill_port_wait", 1'b1);
    m_ready_percent = 40;
    for (int round = 0; round < 4; round++) begin
      fresh(slot);
      for (int e = 0; e < 2; e++)
        for (int i = 0; i < 24; i++)
          add(slot, e, e == 0 ? 3600 - 150 * i : 400 + 150 * i, 50 + i);
      settle("port wait levels");
      for (int i = 0; i < 20; i++)
        for (int e = 0; e < 2; e++)
          set(slot, e, e == 0 ? 3600 - 150 * i : 400 + 150 * i, 0);
    end
    end_case();
  endtask

  // The refill's SRAM response is held and released at a swept offset from
  // a command that ends the read. "stale" empties the target, so the
  // refill restarts on the next level and the old response can land at the
  // new read's grant. "abort" inserts a level beyond the last entry, which
  // fills the cache and cancels the refill, so the abort can meet the
  // response in its arrival cycle or in the cycle the refill takes it.
  task automatic refill_response_sweep(input string kind);
    int slot = 13;
    int span = kind == "stale" ? 48 : 18;
    begin_case({"refill_response_", kind});
    for (int offset = 0; offset < span; offset++)
      for (int e = 0; e < 2; e++) begin
        int dir    = e == 0 ? 1 : -1;
        int best   = e == 0 ? 3000 : 1000;
        int target = best - dir * 1600;
        bit hit;
        start_refill_read(e, slot, 3, 1'b1, hit);
        if (!hit) begin
          release_held(e);
          settle("response sweep miss");
          continue;
        end
        if (kind == "stale") set(slot, e, target, 0);
        else add(slot, e, best - dir * 800, 8);
        wait_accepted();
        repeat (offset) @(posedge clk);
        #1;
        release_held(e);
        settle("response sweep");
        // Two more removals bring the refilled level into the published
        // ten. The ticks are taken before the queue runs, because the
        // reference changes only when a command is taken, and the best stays
        // put, so the window never moves onto the targets.
        set(slot, e, book[e].nth(slot, 0), 0, 24);
        set(slot, e, book[e].nth(slot, 1), 0, 24);
        settle("response sweep end");
      end
    end_case();
  endtask

  // A long prefetch keeps the loader busy while a second ladder's job waits
  // in the queue, and a third ladder then recenters. Only jobs of the third
  // ladder may be skipped as stale, so the waiting job must still fetch its
  // ten levels.
  // A fill of a level that a refresh begin clears fails its parity after
  // the refresh has ended. The side must stay fresh, because the error
  // belongs to the cleared book.
  task automatic case_fill_parity_refresh(input bit with_error);
    int slot = 19;
    int e = 0;
    begin_case(with_error ? "fill_parity_refresh" : "fill_parity_refresh_control");
    fill_min = 150;
    fill_max = 150;
    fresh(slot);
    refresh_side(slot, e, 3000, 12);
    add(slot, e, 2550, 77);
    add(slot, e, 2900, 5);
    settle("fill parity setup");
    f_parity_key[e] = with_error ? slot * TICKS + 2550 : -1;

    // empty the twelve best levels, so the best moves to 2900 and the ladder recenters
    for (int i = 0; i < 12; i++) set(slot, e, 3000 - 3 * i, 0);
    drain("fill parity recenter");
    for (int wait_cycles = 0; wait_cycles < 600; wait_cycles++) begin
      bit queued = 0;
      foreach (f_queue[e][i]) if (f_queue[e][i].addr == slot * TICKS + 2550) queued = 1;
      if (queued) break;
      @(posedge clk);
    end
    refresh_side(slot, e, 2900, 4);
    drain("fill parity refresh");
    settle("fill parity end", 400);
    checks++;
    f_parity_key[e] = -1;
    end_case();
  endtask

  task automatic case_loader_queue();
    int busy_slot = 6;
    int waiting   = 9;
    int third     = 0;
    begin_case("loader_queue");
    fill_min = 30;
    fill_max = 40;
    for (int e = 0; e < 2; e++) begin
      int dir = e == 0 ? 1 : -1;
      longint fills_before;
      fresh(busy_slot);
      fresh(waiting);
      fresh(third);
      add(busy_slot, e, e == 0 ? 1000 : 3000, 5);
      for (int i = 0; i < 200; i++) add(busy_slot, e, (e == 0 ? 499 : 3501) - dir * i, 1 + i);
      add(waiting, e, e == 0 ? 2000 : 2000, 5);
      for (int i = 0; i < 10; i++) add(waiting, e, (e == 0 ? 1609 : 2391) - dir * i, 20 + i);
      add(third, e, e == 0 ? 3000 : 1000, 5);
      add(third, e, e == 0 ? 2600 : 1400, 6);
      settle("loader queue setup");
      fills_before = fills_by_slot[e][waiting];

      // three recenters back to back, the first with 200 levels to fetch
      set(busy_slot, e, e == 0 ? 1000 : 3000, 0);
      set(waiting, e, 2000, 0);
      set(third, e, e == 0 ? 3000 : 1000, 0);
      settle("loader queue");
      checks++;
      if (fills_by_slot[e][waiting] - fills_before < 10)
        fail($sformatf("engine %0d fetched %0d of the ten levels uncovered on slot %0d while another job ran",
                       e, fills_by_slot[e][waiting] - fills_before, waiting));
    end
    end_case();
  endtask


  // ==========================================================================
  // Cases: refills across ladders
  // ==========================================================================
  // Sparse ladders whose levels lie 40 ticks apart, so every refill beyond
  // the first few reads the SRAM.
  task automatic sparse_ladder(input int e, input int slot, input int levels);
    int dir  = e == 0 ? 1 : -1;
    int best = e == 0 ? 3900 : 195;
    fresh(slot);
    for (int i = 0; i < levels; i++) add(slot, e, best - dir * 40 * i, 1000 + i);
  endtask

  // Hold bound behind a backlog for the testbench's longest SRAM read
  function automatic int backlog_hold_limit(input int ladders);
    int landing = 12 + 4;
    if (ladders <= 1) return landing + 21;
    return (landing > 19 ? landing : 19) + (landing > 18 ? landing + 1 : 19) + landing + 1;
  endfunction

  // The best levels of several sparse ladders are removed in turn, one
  // command every pause + 1 or 2 cycles, which a pause of 19 makes as short
  // as a message interval at 78.125 MHz. No command may wait at an idle
  // engine. The ticks are worked out here, because the reference moves
  // only as commands are taken. A pause of 0 queues the removals back to
  // back, as in the drain of a backlog after a hole, where a command may
  // wait for a refill up to the hold bound for its number of ladders.
  task automatic case_ladders_line_rate(input int ladders, input int pause);
    int    first = ladders > SLOTS - 3 ? 0 : 3;
    string kind  = "line_rate";
    if (pause == 0) kind = "backlog";
    begin_case($sformatf("%s_%0d_ladders", kind, ladders));
    for (int e = 0; e < 2; e++) begin
      int     dir  = e == 0 ? 1 : -1;
      int     best = e == 0 ? 3900 : 195;
      longint start;
      for (int l = 0; l < ladders; l++) sparse_ladder(e, first + l, 50);
      settle("line rate setup");
      case_max_hold = 0;
      case_max_gap  = 0;
      start         = cycle;
      for (int round = 0; round < 36; round++)
        for (int l = 0; l < ladders; l++) set(first + l, e, best - dir * 40 * round, 0, pause);
      drain("line rate");
      $display("NOTE: %s: engine %0d longest wait of a command at idle engines %0d cycles, %0d removals in %0d %s",
               case_name, e, case_max_hold, 36 * ladders, cycle - start,
               $sformatf("cycles, longest gap between queued commands %0d cycles", case_max_gap));
      checks++;
      if (pause != 0 && case_max_hold != 0)
        fail($sformatf("engine %0d: a command waited %0d cycles for a refill", e, case_max_hold));
      checks++;
      if (pause == 0 && case_max_hold > backlog_hold_limit(ladders))
        fail($sformatf("engine %0d: a queued command waited %0d cycles behind a backlog of %0d ladders, above the bound of %0d",
                       e, case_max_hold, ladders, backlog_hold_limit(ladders)));
      if (pause != 0 && case_max_gap > SERVICE_LIMIT)
        fail($sformatf("engine %0d: a queued command was taken %0d cycles after the one before it", e,
                       case_max_gap));
      settle("line rate end");
    end
    end_case();
  endtask

  // Removals of the best level of two sparse ladders in a repeated pattern
  // (A for the first ladder, B for the second), so the search beyond the
  // landing target sometimes gives way and sometimes is dropped. A command
  // may wait only as long as the specification's 18 cycles of hold and
  // service leave beside its own service of 6.
  task automatic case_ladder_pattern(input string pattern, input int pause, input int limit);
    int first = 3;
    begin_case($sformatf("pattern_%s_%0d", pattern, pause));
    for (int e = 0; e < 2; e++) begin
      int dir  = e == 0 ? 1 : -1;
      int best = e == 0 ? 3900 : 195;
      int next [2] = '{0, 0};
      sparse_ladder(e, first, 90);
      sparse_ladder(e, first + 1, 90);
      settle("pattern setup");
      case_max_hold = 0;
      for (int i = 0; i < 120; i++) begin
        int l = pattern[i % pattern.len()] == "A" ? 0 : 1;
        set(first + l, e, best - dir * 40 * next[l]++, 0, pause);
      end
      drain("pattern");
      $display("NOTE: %s: engine %0d longest wait of a command at idle engines %0d cycles", case_name, e,
               case_max_hold);
      checks++;
      if (case_max_hold > limit)
        fail($sformatf("engine %0d: a command waited %0d cycles for a refill, more than %0d", e, case_max_hold,
                       limit));
      settle("pattern end");
    end
    end_case();
  endtask

  // Random traffic on four sparse ladders of each side aimed at the cache
  // tail, so refills of several ladders are in flight while their targets
  // and the levels around them change. The levels are tracked here as the
  // commands are queued, because the reference moves only as they are taken.
  task automatic case_random_sparse(input int count);
    int slot_list [4] = '{6, 8, 9, 10};
    int levels [2][4][$];
    begin_case("random_sparse_ladders");
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < 4; k++) begin
        int dir  = e == 0 ? 1 : -1;
        int tick = e == 0 ? 3900 : 195;
        fresh(slot_list[k]);
        levels[e][k].delete();
        for (int i = 0; i < 40; i++) begin
          add(slot_list[k], e, tick, 100 + i);
          levels[e][k].push_back(tick);
          tick -= dir * $urandom_range(53, 37);
        end
      end
    settle("random sparse setup");

    for (int i = 0; i < count; i++) begin
      int k     = $urandom_range(3, 0);
      int e     = $urandom_range(1, 0);
      int dir   = e == 0 ? 1 : -1;
      int slot  = slot_list[k];
      int pick  = $urandom_range(99, 0);
      int pause = $urandom_range(4, 0) == 0 ? 0 : $urandom_range(24, 6);
      int n     = levels[e][k].size();

      if (n < 16) begin
        // refill the far end
        int tick = levels[e][k][n - 1];
        for (int j = 0; j < 20 && clamp_tick(tick - dir * 45) != tick; j++) begin
          tick = clamp_tick(tick - dir * 45);
          add(slot, e, tick, 200 + j, pause);
          levels[e][k].push_back(tick);
        end
      end else if (pick < 40) begin
        // removal of the best
        set(slot, e, levels[e][k][0], 0, pause);
        void'(levels[e][k].pop_front());
      end else if (pick < 55) begin
        // removal at the cache tail or just beyond it
        int at = $urandom_range(13, 9);
        set(slot, e, levels[e][k][at], 0, pause);
        levels[e][k].delete(at);
      end else if (pick < 70) begin
        // quantity change at the tail or of a likely refill target
        add(slot, e, levels[e][k][$urandom_range(14, 9)], $urandom_range(9, 1), pause);
      end else if (pick < 85) begin
        // new level between two levels around the cache tail
        int at   = $urandom_range(13, 8);
        int tick = levels[e][k][at] - dir * $urandom_range(20, 1);
        if (tick != levels[e][k][at + 1] && !(dir * (tick - levels[e][k][at + 1]) < 0)) begin
          add(slot, e, tick, $urandom_range(50, 1), pause);
          levels[e][k].insert(at + 1, tick);
        end
      end else if (pick < 90) begin
        // removals on two ladders back to back, then a change of the first
        // one's refill target while its read may be in flight
        int other = (k + $urandom_range(3, 1)) % 4;
        set(slot, e, levels[e][k][0], 0, pause);
        void'(levels[e][k].pop_front());
        if (levels[e][other].size() > 16) begin
          set(slot_list[other], e, levels[e][other][0], 0);
          void'(levels[e][other].pop_front());
        end
        if ($urandom_range(1, 0)) add(slot, e, levels[e][k][11], $urandom_range(9, 1), $urandom_range(12, 0));
        else begin
          set(slot, e, levels[e][k][11], 0, $urandom_range(12, 0));
          levels[e][k].delete(11);
        end
      end else if (pick < 95) begin
        // new best level, which pushes the last entry out
        int tick = clamp_tick(levels[e][k][0] + dir * $urandom_range(40, 1));
        if (tick != levels[e][k][0]) begin
          add(slot, e, tick, $urandom_range(50, 1), pause);
          levels[e][k].push_front(tick);
        end
      end else begin
        // refresh begin that leaves one level
        send(level_cmd(OP_SET, slot, e, levels[e][k][0], 7, 1'b1, 1'b0), pause);
        levels[e][k] = '{levels[e][k][0]};
      end
      if (send_q.size() > 64) drain("random sparse");
    end
    end_case();
  endtask

  // Ladder X's refill read is held, so its target waits in the landing
  // register, and a removal on ladder Y starts Y's search. One of the two
  // targets is aborted at a swept time across Y's search and its wait for
  // the register, and X's response is released up to seven cycles later.
  // Removals then bring both targets into the published ten, which the
  // reference checks. "ahead_full" instead sets the target found beyond X's
  // landing target just as the landing target fills X's cache.
  task automatic land_abort_sweep(input string kind);
    int x = 11;
    int y = 12;
    begin_case({"land_abort_", kind});
    for (int offset = 0; offset < 24; offset++)
      for (int e = 0; e < 2; e++) begin
        int dir    = e == 0 ? 1 : -1;
        int best   = e == 0 ? 3000 : 1000;
        int target = best - dir * 1600;
        int near   = best - dir * 100;
        bit hit;
        fresh(y);
        for (int i = 0; i < 12; i++) add(y, e, best - dir * i, 20 + i);
        // Y's target lies in the window on odd offsets and in the SRAM on even ones
        add(y, e, offset % 2 ? near : target, 61);
        add(y, e, target - dir * 300, 62);
        start_refill_read(e, x, 3, 1'b1, hit);
        if (!hit) begin
          release_held(e);
          settle("land abort miss");
          continue;
        end
        if (kind == "ahead_full") begin
          // X's second level beyond the cache, found ahead, is set as the
          // held response lands
          release_held(e);
          repeat (offset / 2) @(posedge clk);
          set(x, e, target - dir * 100, 5 + offset);
        end else begin
          // the abort is swept across Y's search and wait, the release after it
          set(y, e, best, 0);
          wait_accepted();
          repeat (offset) @(posedge clk);
          case (kind)
            "land_emptied":   set(x, e, target, 0);
            "land_changed":   set(x, e, target, 70 + offset);
            "land_cleared":   send(level_cmd(OP_SET, x, e, best - dir * 3, 9, 1'b1, 1'b1));
            "search_emptied": set(y, e, offset % 2 ? near : target, 0);
            "search_changed": set(y, e, offset % 2 ? near : target, 80 + offset);
            default: ;
          endcase
          wait_accepted();
          repeat (offset % 8) @(posedge clk);
          #1;
          release_held(e);
        end
        settle("land abort");
        for (int i = 0; i < 3; i++) begin
          set(x, e, book[e].nth(x, i), 0, 24);
          set(y, e, book[e].nth(y, i), 0, 24);
        end
        settle("land abort end");
      end
    end_case();
  endtask

  // ==========================================================================
  // Cases: ladder ends
  // ==========================================================================
  task automatic case_ladder_ends();
    int slot = SLOTS - 1;
    begin_case("ticks_0_and_4095");
    fresh(slot);
    // bid
    add(slot, 0, 4095, 5);
    add(slot, 0, 4094, 6);
    add(slot, 0, 4000, 7);
    add(slot, 0, 2048, 8);
    add(slot, 0, 1, 9);
    add(slot, 0, 0, 10);
    // ask
    add(slot, 1, 0, 15);
    add(slot, 1, 1, 16);
    add(slot, 1, 100, 17);
    add(slot, 1, 2048, 18);
    add(slot, 1, 4094, 19);
    add(slot, 1, 4095, 20);
    settle("ends setup");
    for (int pass = 0; pass < 2; pass++) begin
      add(slot, 0, 4095, 1);
      reduce(slot, 0, 0, 1);
      add(slot, 1, 0, 1);
      reduce(slot, 1, 4095, 1);
      set(slot, 0, 4095, 0);
      set(slot, 0, 4094, 0);
      set(slot, 0, 4000, 0);
      set(slot, 1, 0, 0);
      set(slot, 1, 1, 0);
      set(slot, 1, 100, 0);
      settle("ends middle");
      set(slot, 0, 2048, 0);
      set(slot, 1, 2048, 0);
      reduce(slot, 0, 0, 2);
      add(slot, 0, 1, 3);
      reduce(slot, 1, 4095, 2);
      add(slot, 1, 4094, 3);
      settle("ends far");
      add(slot, 0, 4095, 11);
      add(slot, 1, 0, 11);
      reduce(slot, 0, 0, 1);
      reduce(slot, 1, 4095, 1);
      add(slot, 0, 0, 100);
      add(slot, 1, 4095, 100);
      settle("ends back");
      add(slot, 0, 4094, 6);
      add(slot, 0, 4000, 7);
      add(slot, 0, 2048, 8);
      add(slot, 1, 1, 16);
      add(slot, 1, 100, 17);
      add(slot, 1, 2048, 18);
      settle("ends restore");
    end

    // Eleven levels at the top and one at the far end, so the refill crosses
    // every group through the summary word.
    fresh(slot);
    for (int i = 0; i < 11; i++) begin
      add(slot, 0, 4095 - i, 30 + i);
      add(slot, 1, i, 30 + i);
    end
    add(slot, 0, 0, 99);
    add(slot, 1, 4095, 99);
    settle("ends span");
    for (int i = 0; i < 11; i++) begin
      set(slot, 0, 4095 - i, 0, 24);
      set(slot, 1, i, 0, 24);
    end
    settle("ends span drained");
    add(slot, 0, 4095, 1);
    add(slot, 1, 0, 1);
    add(slot, 0, 0, 32'hFFFF_FFFF);
    add(slot, 1, 4095, 32'hFFFF_FFFF);
    end_case();
  endtask

  // ==========================================================================
  // Cases: Murphi counterexamples
  // ==========================================================================
  typedef struct {
    eng_op_t     op;
    int          tick;
    int unsigned qty;
    bit          begin_flag;
    int          base;
    int          ladder;
  } model_step_t;

  typedef struct {
    int tick;
    int qty;
    int ladder;
  } expect_t;

  typedef struct {
    string       name;
    int          side;
    model_step_t prelude [$];
    model_step_t steps [$];
    int          race_step;
    string       race_read;
    int          race_tick;
    int          spacing;
    int          release_step;
    bit          two_ladders;
    expect_t     expects [$];
  } model_case_t;

  model_case_t model_cases [$];

  // A ladder line is taken only from the file of two-ladder cases
  function automatic bit read_model_cases(input string path, input bit ladders = 1'b0);
    int          fd;
    string       line;
    string       words [$];
    model_case_t current;
    bit          open;
    int          number;
    int          ladder;
    int          found;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    open   = 1'b0;
    number = 0;
    ladder = 0;
    found  = 0;
    while ($fgets(line, fd) != 0) begin
      string word;
      int    position;
      number++;
      words.delete();
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") break;
        if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
          if (word.len() != 0) words.push_back(word);
          word = "";
        end else word = {word, string'(line[i])};
      end
      if (word.len() != 0) words.push_back(word);
      if (words.size() == 0) continue;

      if (words[0] == "case") begin
        current.name         = words[1];
        current.side         = words[2] == "ask";
        current.race_step    = -1;
        current.race_read    = "";
        current.race_tick    = -1;
        current.spacing      = 0;
        current.release_step = -1;
        current.two_ladders  = 1'b0;
        current.prelude.delete();
        current.steps.delete();
        current.expects.delete();
        open   = 1'b1;
        ladder = 0;
      end else if (!open) begin
        $display("ERROR: %s line %0d outside a case", path, number);
        return 1'b0;
      end else if (words[0] == "level") begin
        int low;
        int high;
        int qty;
        position = -1;
        for (int i = 0; i + 1 < words[1].len(); i++) if (words[1][i] == "." && words[1][i + 1] == ".") position = i;
        qty = words[2].atoi();
        if (position < 0) begin
          low  = words[1].atoi();
          high = low;
        end else begin
          low  = words[1].substr(0, position - 1).atoi();
          high = words[1].substr(position + 2, words[1].len() - 1).atoi();
        end
        for (int t = low; ; t += (high >= low ? 1 : -1)) begin
          current.prelude.push_back('{op: OP_ADD, tick: t, qty: qty, begin_flag: 1'b0, base: -1, ladder: ladder});
          if (t == high) break;
        end
      end else if (words[0] == "base") begin
        if (current.steps.size() != 0) current.steps[current.steps.size() - 1].base = words[1].atoi();
        else current.prelude[current.prelude.size() - 1].base = words[1].atoi();
      end else if (words[0] == "step") begin
        model_step_t step;
        step.op         = words[1] == "add" ? OP_ADD : words[1] == "reduce" ? OP_REDUCE : OP_SET;
        step.tick       = words[2].atoi();
        step.qty        = words[3].atoi();
        step.begin_flag = words.size() > 4 && words[4] == "begin";
        step.base       = -1;
        step.ladder     = ladder;
        current.steps.push_back(step);
      end else if (words[0] == "race") begin
        current.race_step = current.steps.size();
        current.race_read = words[1];
        current.race_tick = words[2].atoi();
        current.spacing   = words[3].atoi();
      end else if (words[0] == "release" && ladders) begin
        current.release_step = current.steps.size() - 1;
      end else if (words[0] == "expect") begin
        current.expects.push_back('{tick: words[1].atoi(), qty: words[2].atoi(), ladder: ladder});
      end else if (words[0] == "ladder" && ladders) begin
        ladder = words[1].atoi();
        current.two_ladders = 1'b1;
        if (ladder < 0 || ladder > 1) begin
          $display("ERROR: %s line %0d: ladder %0d", path, number, ladder);
          return 1'b0;
        end
      end else if (words[0] == "end") begin
        model_cases.push_back(current);
        open = 1'b0;
        found++;
      end else if (words[0] != "variant" && words[0] != "map") begin
        $display("ERROR: %s line %0d: unknown line %s", path, number, words[0]);
        return 1'b0;
      end
    end
    $fclose(fd);
    return !open && found != 0;
  endfunction

  // Race point probes
  logic [1:0]              probe_react;
  eng_cmd_t [1:0]          probe_cmd;
  logic [1:0]              probe_landing;
  logic [1:0][SLOT_W-1:0]  probe_land_ladder;
  logic [1:0][TICK_W-1:0]  probe_land_tick;
  logic [1:0]              probe_search;
  logic [1:0][SLOT_W-1:0]  probe_search_ladder;

  for (genvar e = 0; e < 2; e++) begin : g_race_probe
    assign probe_react[e]         = g_eng[e].u_eng.rf_abort || g_eng[e].u_eng.rf_gone;
    assign probe_cmd[e]           = g_eng[e].u_eng.cmd_r;
    assign probe_landing[e]       = g_eng[e].u_eng.u_refill.land_valid;
    assign probe_land_ladder[e]   = g_eng[e].u_eng.u_refill.land_ladder;
    assign probe_land_tick[e]     = g_eng[e].u_eng.u_refill.land_tick;
    assign probe_search[e]        = g_eng[e].u_eng.u_refill.active;
    assign probe_search_ladder[e] = g_eng[e].u_eng.u_refill.ladder;
  end

  // The landing register holds ladder x's target while the search serves ladder y
  function automatic bit race_point(input int e, input int x, input int y, input int tick);
    return probe_landing[e] && int'(probe_land_ladder[e]) == x && int'(probe_land_tick[e]) == tick &&
           probe_search[e] && int'(probe_search_ladder[e]) == y;
  endfunction

  function automatic string show_race_state(input int e);
    return $sformatf("landing %s, search %s",
                     probe_landing[e] ? $sformatf("slot %0d tick %0d", probe_land_ladder[e], probe_land_tick[e])
                                      : "empty",
                     probe_search[e] ? $sformatf("on slot %0d", probe_search_ladder[e]) : "idle");
  endfunction

  bit     race_armed = 1'b0;
  longint race_seq;
  int     race_engine;
  int     race_x;
  int     race_y;
  int     race_tick;
  bit     race_hit;
  string  race_seen;

  // The raced command must act on the landing target in its END cycle
  always @(posedge clk)
    if (!rst && race_armed && probe_react[race_engine] && probe_cmd[race_engine].seq_valid &&
        longint'(probe_cmd[race_engine].seq) == race_seq) begin
      race_hit   = race_point(race_engine, race_x, race_y, race_tick);
      race_seen  = {"with ", show_race_state(race_engine)};
      race_armed = 1'b0;
    end

  task automatic send_prelude(input model_case_t mc, input int slot);
    if (mc.spacing > 8) fail($sformatf("spacing %0d reaches the second ladder's slots", mc.spacing));
    fresh(slot);
    fresh(slot + 10);
    foreach (mc.prelude[i])
      send(level_cmd(mc.prelude[i].op, slot + 10 * mc.prelude[i].ladder, mc.side, mc.prelude[i].tick,
                     mc.prelude[i].qty), 0, mc.prelude[i].base);
    settle("prelude");
  endtask

  task automatic check_expects(input model_case_t mc, input int slot);
    foreach (mc.expects[i]) begin
      side_record_t r;
      int published;
      r = book[mc.side].record(slot + 10 * mc.expects[i].ladder);
      published = 0;
      for (int k = 0; k < r.count; k++) if (r.level[k].tick == mc.expects[i].tick) published = r.level[k].qty;
      checks++;
      if (published != mc.expects[i].qty)
        fail($sformatf("reference publishes tick %0d with %0d, the case file expects %0d", mc.expects[i].tick,
                       published, mc.expects[i].qty));
    end
  endtask

  // Two-ladder refill race. The refill read of the raced ladder's target is
  // held, so its target waits in the landing register while the search takes
  // the other ladder. The raced step is sent once that state is seen, and the
  // response is released after the release step has ended, or after the step
  // that follows the raced one.
  task automatic run_held_race(input model_case_t mc);
    int e           = mc.side;
    int filler_slot = 20;
    int filler_tick = e == 0 ? 100 : 3900;
    int raced       = mc.steps[mc.race_step].ladder;
    int release_at  = mc.release_step >= 0 ? mc.release_step : mc.race_step + 1;
    int reached     = 0;
    int runs        = 0;
    begin_case(mc.name);
    if (release_at < mc.race_step || release_at >= mc.steps.size()) begin
      fail($sformatf("release after step %0d, the raced step is %0d of %0d", release_at, mc.race_step,
                     mc.steps.size()));
      end_case();
      return;
    end
    fill_min = 20;
    fill_max = 100;

    for (int pass = 0; pass < 2; pass++)
      for (int repeat_count = 0; repeat_count <= mc.spacing; repeat_count++) begin
        int x = repeat_count + 10 * raced;
        int y = repeat_count + 10 * (1 - raced);
        send_prelude(mc, repeat_count);
        hold_key[e] = x * TICKS + mc.race_tick;
        runs++;

        foreach (mc.steps[i]) begin
          eng_cmd_t c;

          // raced step
          if (i == mc.race_step) begin
            bit ready = 1'b0;
            for (int waited = 0; waited < 2000 && !ready; waited++) begin
              @(posedge clk);
              #1;
              ready = holding(e) && race_point(e, x, y, mc.race_tick);
            end
            checks++;
            if (!ready)
              fail($sformatf("pass %0d, %0d fillers: the refill of slot %0d tick %0d never waited with the search on slot %0d (%s)",
                             pass, repeat_count, x, mc.race_tick, y, show_race_state(e)));
            for (int count = 0; count < repeat_count; count++)
              send(level_cmd(OP_ADD, filler_slot, e, filler_tick + count, 1), pass == 0 ? 0 : 24);
          end
          c = level_cmd(mc.steps[i].op, repeat_count + 10 * mc.steps[i].ladder, e, mc.steps[i].tick,
                        mc.steps[i].qty, mc.steps[i].begin_flag);
          if (i == mc.race_step) begin
            race_engine = e;
            race_x      = x;
            race_y      = y;
            race_tick   = mc.race_tick;
            race_seq    = c.seq;
            race_hit    = 1'b0;
            race_seen   = "without acting on a refill target";
            race_armed  = 1'b1;
          end
          send(c, pass == 0 ? 0 : 24, mc.steps[i].base);

          // held response
          if (i == release_at) begin
            bit gone = 1'b0;
            drain("race steps");
            checks++;
            if (race_hit) reached++;
            else fail($sformatf("pass %0d, %0d fillers: seq %0d on slot %0d ended with %s, not at the race point",
                                pass, repeat_count, race_seq, x, race_seen));
            race_armed = 1'b0;
            release_held(e);
            for (int waited = 0; waited < 200 && !gone; waited++) begin
              @(posedge clk);
              #1;
              gone = m_queue[e].size() == 0 && !(probe_landing[e] && int'(probe_land_ladder[e]) == x);
            end
            checks++;
            if (!gone) fail($sformatf("the target of slot %0d still waits 200 cycles after its response", x));
          end
        end
        drain("race steps");
        hold_key[e] = -1;
        check_expects(mc, repeat_count);
        settle("race steps");
      end
    $display("NOTE: %s: race point reached in %0d of %0d runs", mc.name, reached, runs);
    end_case();
  endtask

  task automatic run_model_case(input model_case_t mc);
    int e = mc.side;
    int filler_slot = 20;
    int filler_tick = e == 0 ? 100 : 3900;
    if (mc.two_ladders && mc.race_read == "refill") begin
      run_held_race(mc);
      return;
    end
    begin_case(mc.name);
    fill_min   = 20;
    fill_max   = 100;
    fill_early = 1'b1;
    for (int pass = 0; pass < 2; pass++)
      for (int repeat_count = 0; repeat_count <= mc.spacing; repeat_count++) begin
        int slot = repeat_count;
        send_prelude(mc, slot);
        foreach (mc.steps[i]) begin
          if (i == mc.race_step)
            for (int count = 0; count < repeat_count; count++)
              send(level_cmd(OP_ADD, filler_slot, e, filler_tick + count, 1), pass == 0 ? 0 : 24);
          send(level_cmd(mc.steps[i].op, slot + 10 * mc.steps[i].ladder, e, mc.steps[i].tick, mc.steps[i].qty,
                         mc.steps[i].begin_flag), pass == 0 ? 0 : 24, mc.steps[i].base);
        end
        drain("steps");
        check_expects(mc, slot);
        settle("steps");
      end
    end_case();
  endtask

  // ==========================================================================
  // Cases: parity error, reset
  // ==========================================================================
  task automatic refresh_side(input int slot, input int e, input int best, input int levels);
    int dir = e == 0 ? 1 : -1;
    for (int i = 0; i < levels; i++)
      send(level_cmd(OP_SET, slot, e, best - dir * i * 3, 10 + i, i == 0, i == levels - 1));
  endtask

  task automatic case_parity();
    int slot = 19;
    begin_case("parity_error");
    for (int e = 0; e < 2; e++) begin
      int dir  = e == 0 ? 1 : -1;
      int best = e == 0 ? 3000 : 1000;
      fresh(slot);
      refresh_side(slot, e, best, 12);
      add(slot, e, best - dir * 1500, 100);
      settle("parity setup");
      parity_key[e] = slot * TICKS + best - dir * 1500;
      send(level_cmd(OP_REDUCE, slot, e, best - dir * 1500, 10), 0, -1, 1'b1);
      settle("parity read");
      checks++;
      if (parity_key[e] != -1) fail($sformatf("engine %0d never read the level with the parity error", e));
      parity_key[e] = -1;
      refresh_side(slot, e, best, 14);
    end
    end_case();
  endtask

  task automatic case_reset();
    logic [1:0][31:0] data;
    bit               seen;
    longint           release_at;
    begin_case("reset_mid_traffic");
    for (int i = 0; i < 400; i++) begin
      int e = $urandom_range(1, 0);
      int slot = $urandom_range(1, 0) ? 2 : 5;
      int tick = $urandom_range(1, 0) ? $urandom_range(3000, 2950) : $urandom_range(1500, 1000);
      if ($urandom_range(2, 0) == 0 && book[e].count(slot) != 0) begin
        tick = pick_level(e, slot);
        reduce(slot, e, tick, reduce_qty(e, slot, tick));
      end else add(slot, e, tick, random_qty());
    end
    seen = 1'b0;
    for (int waited = 0; waited < 100000 && !seen; waited++) begin
      @(posedge clk);
      #1;
      seen = send_q.size() < 200 && (m_queue[0].size() != 0 || m_queue[1].size() != 0) &&
             (inflight[0].size() != 0 || inflight[1].size() != 0);
    end
    checks++;
    if (!seen) fail("no command was waiting on an SRAM read for the reset");
    #($urandom_range(9000, 1000));
    rst = 1'b1;
    send_q.delete();
    repeat (6) @(posedge clk);
    #1;

    // a command and a register read in the first cycle after the reset ends
    add(2, 0, 2222, 77);
    present_at_release = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    present_at_release = 1'b0;
    reg_stb  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = REDUCE_EMPTY;
    release_at = cycle;
    @(posedge clk);
    #1;
    reg_stb = 1'b0;
    data = reg_rdata;
    checks++;
    if (data !== '0) fail($sformatf("REDUCE_EMPTY reads %08h %08h in the first cycle after reset", data[0], data[1]));
    drain("first command after reset");
    $display("NOTE: the command presented in the first cycle after reset was taken %0d cycles later",
             last_accept - release_at);
    for (int e = 0; e < 2; e++) expect_reg(e, engine_reg(e, STALE), 32'(stale_ref(e)), "STALE after reset");
    check_counters("after reset");

    for (int i = 0; i < 400; i++) begin
      int e = $urandom_range(1, 0);
      int slot = $urandom_range(1, 0) ? 2 : 5;
      int tick = $urandom_range(1, 0) ? $urandom_range(3000, 2950) : $urandom_range(1500, 1000);
      if ($urandom_range(2, 0) == 0 && book[e].count(slot) != 0) begin
        tick = pick_level(e, slot);
        reduce(slot, e, tick, reduce_qty(e, slot, tick));
      end else add(slot, e, tick, random_qty());
      if (send_q.size() > 64) drain("after reset");
    end
    end_case();
  endtask

  // ==========================================================================
  // Remainder window group
  // ==========================================================================
  // Ladders 24 and 25 share two 1K x 18 EBRs. Four 2K x 9 lanes would
  // behave the same and cost two more EBRs an engine, so the shape is
  // checked here.
  int remainder_width = 18;
  int remainder_depth = 1024;

  if (SLOTS == 26) begin : g_remainder
    initial begin
      remainder_width = $bits(g_eng[0].u_eng.u_window.g_group[6].g_lane[0].memory[0]);
      remainder_depth = $size(g_eng[0].u_eng.u_window.g_group[6].g_lane[0].memory);
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  task automatic report_and_finish();
    $display("NOTE: %0d cases, %0d checks, %0d errors", result_name.size(), checks, errors);
    foreach (result_line[i]) $display("%s  %s", result_errors[i] == 0 ? "ok  " : "FAIL", result_line[i]);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "ladder_engine_tb failed");
    end
    $display("PASS");
    $finish;
  endtask

  initial begin
    int    seed;
    string path;
    string ladder_path;
    string land_path;
    bit    cases_read;
    bit    ladder_read;
    bit    land_read;
    string patterns [5] = '{"AB", "AAB", "AAAB", "AABB", "AAAAAAAB"};

    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($value$plusargs("show_errors=%d", shown_per_case));
    void'($urandom(seed));
    $display("NOTE: seed %0d", seed);
    for (int e = 0; e < 2; e++) begin
      book[e] = new(e, SLOTS);
      point_base[e] = 1;
      for (int s = 0; s < SLOTS; s++) dirty_last[e][s] = -1;
      foreach (empty_point[e][i]) empty_point[e][i] = -100;
    end
    cases_read = $value$plusargs("model_cases=%s", path) && read_model_cases(path);
    // The two-ladder cases sit beside the model cases unless named
    if (!$value$plusargs("ladder_cases=%s", ladder_path) && path.len() > 22)
      ladder_path = {path.substr(0, path.len() - 23), "engine_ladder_cases.txt"};
    ladder_read = cases_read && read_model_cases(ladder_path, 1'b1);
    if (!$value$plusargs("land_cases=%s", land_path) && path.len() > 22)
      land_path = {path.substr(0, path.len() - 23), "engine_land_cases.txt"};
    land_read = ladder_read && read_model_cases(land_path, 1'b1);

    // power-up
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    begin_case("power_up");
    for (int e = 0; e < 2; e++) begin
      checks++;
      if (stale[e] !== '1) fail($sformatf("engine %0d stale %06h after power-up", e, stale[e]));
    end
    checks++;
    if (remainder_width != 18 || remainder_depth != 1024)
      fail($sformatf("window group 6 lanes are %0d words of %0d bits, not 1,024 of 18",
                     remainder_depth, remainder_width));
    check_counters("power-up");
    add(1, 0, 1000, 1);
    add(1, 1, 1001, 1);
    end_case();

    // Backlog drains alone
    if ($test$plusargs("backlog")) begin
      case_ladders_line_rate(1, 0);
      case_ladders_line_rate(2, 0);
      case_ladders_line_rate(3, 0);
      case_ladders_line_rate(SLOTS, 0);
      report_and_finish();
    end

    // Two-ladder races at the landing register alone
    if ($test$plusargs("land_races")) begin
      if (!land_read) begin
        case_name = "engine_land_cases";
        fail("the two-ladder race cases could not be read (+model_cases=<file>, +land_cases=<file>)");
      end else
        foreach (model_cases[i])
          if (model_cases[i].two_ladders) run_model_case(model_cases[i]);
      report_and_finish();
    end

    case_counters();
    case_read_rules();
    case_random("random_mixed", 3000, 1'b0);
    case_price_walk();
    case_flood_sram(0);
    case_flood_sram(1);
    case_flood_window(0);
    case_flood_window(1);
    case_sparse_refill();
    case_two_group_refill();
    refill_race("emptied");
    refill_race("changed");
    refill_race("inserted");
    refill_race("refresh_begin");
    refill_race("op_clear");
    refill_race("gap");
    refill_race("sram_lost");
    case_refill_flush_sweep();
    case_refill_port_wait();
    case_loader_queue();
    case_fill_parity_refresh(1'b0);
    case_fill_parity_refresh(1'b1);
    refill_response_sweep("stale");
    refill_response_sweep("abort");
    case_ladders_line_rate(2, 19);
    case_ladders_line_rate(3, 19);
    case_ladders_line_rate(5, 19);
    foreach (patterns[i]) begin
      case_ladder_pattern(patterns[i], 20, 12);
      case_ladder_pattern(patterns[i], 23, 0);
    end
    case_random_sparse(6000);
    land_abort_sweep("land_emptied");
    land_abort_sweep("land_changed");
    land_abort_sweep("land_cleared");
    land_abort_sweep("search_emptied");
    land_abort_sweep("search_changed");
    land_abort_sweep("ahead_full");
    case_ladder_ends();

    if (!cases_read || !ladder_read || !land_read) begin
      case_name = "engine_model_cases";
      fail("the Murphi counterexample cases could not be read (+model_cases=<file>, +ladder_cases=<file>, +land_cases=<file>)");
      result_name.push_back(case_name);
      result_errors.push_back(1);
      result_line.push_back("engine_model_cases       not run");
    end else
      foreach (model_cases[i]) run_model_case(model_cases[i]);

    case_parity();
    case_random("random_slow_sram", 1500, 1'b1);
    case_reset();

    report_request_port();
    report_and_finish();
  end

  initial begin
    #200ms;
    $display("FAIL: watchdog expired in %s", case_name);
    $fatal(1, "ladder_engine_tb hung");
  end

endmodule
