// ============================================================================
// sram_ctrl_tb.sv : SRAM controller with four engines and the SRAM model
// ============================================================================

module sram_ctrl_tb #(
  // set for the controller of grade 7, which registers each access on its
  // way to the pins
  parameter bit ISSUE_REGISTER = 1'b0,
  // half the book_clk period in ps: 5333.333 for 93.75 MHz (grade 8), 6000
  // for 83.33 MHz (grade 7)
  parameter real BOOK_HALF_PS = 5333.333
);
  timeunit 1ps;
  timeprecision 1fs;
  import lob_pkg::*;
  import tb_pkg::*;

  localparam int ERROR_SHOW = 20;
  localparam int ADDRESSES  = 32;

  localparam logic [11:0] A_READS      = 12'h010;
  localparam logic [11:0] A_WRITES     = 12'h011;
  localparam logic [11:0] A_FILL_READS = 12'h012;
  localparam logic [11:0] A_PARITY     = 12'h013;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // book_clk at 93.75 MHz or 83.33 MHz, sram_clk at 125 MHz and its
  // capture clock at 45 degrees (1.0 ns), as the book PLL makes them
  logic book_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_capture_clk = 1'b0;
  logic rst_book = 1'b0;
  logic rst_sram = 1'b0;

  // the resets rise after time zero, so that their edges reach the
  // asynchronous resets of the controller
  initial begin
    #100;
    rst_book = 1'b1;
    rst_sram = 1'b1;
  end

  // A stretch of one book_clk cycle moves book_clk against sram_clk, which
  // the round-trip sweep uses to try every alignment of the two clocks.
  real book_stretch_ps = 0.0;

  initial forever begin
    real stretch_ps;
    #(BOOK_HALF_PS) book_clk = 1'b1;
    stretch_ps      = book_stretch_ps;
    book_stretch_ps = 0.0;
    #(BOOK_HALF_PS + stretch_ps) book_clk = 1'b0;
  end
  always #4000 sram_clk = ~sram_clk;
  initial begin
    #1000;
    forever #4000 sram_capture_clk = ~sram_capture_clk;
  end

  longint cycle = 0;
  always @(posedge book_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [3:0]            sram_lost;
  logic [3:0]            m_valid = '0;
  logic [3:0]            m_ready;
  logic [3:0]            m_write = '0;
  logic [3:0][16:0]      m_addr = '0;
  logic [3:0][31:0]      m_wdata = '0;
  logic [3:0][TAG_W-1:0] m_tag = '0;
  logic [3:0]            m_rsp_valid;
  logic [3:0][31:0]      m_rsp_data;
  logic [3:0][TAG_W-1:0] m_rsp_tag;
  logic [3:0]            m_rsp_parity_error;
  logic [3:0]            f_valid = '0;
  logic [3:0]            f_ready;
  logic [3:0][16:0]      f_addr = '0;
  logic [3:0][TAG_W-1:0] f_tag = '0;
  logic [3:0]            f_rsp_valid;
  logic [3:0][31:0]      f_rsp_data;
  logic [3:0][TAG_W-1:0] f_rsp_tag;
  logic [3:0]            f_rsp_parity_error;
  logic                  reg_stb = 1'b0;
  logic                  reg_we = 1'b0;
  logic [11:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic [31:0]           reg_rdata;

  wire         pin_clk;
  wire  [18:0] pin_a;
  wire  [35:0] pin_dq_in;
  wire  [35:0] pin_dq_out;
  wire  [35:0] pin_dq_oe_n;
  wire         pin_ce_n;
  wire         pin_we_n;
  wire         pin_adv_ld_n;
  wire         pin_oe_n;
  wire  [3:0]  pin_bw_n;
  wire         pin_zz;

  sram_ctrl #(.ISSUE_REGISTER (ISSUE_REGISTER)) dut (.*);

  // ==========================================================================
  // SRAM board
  // ==========================================================================
  // The delays and the probe drivers are those of the top-level testbench
  localparam int OUT_PS = 3200;
  localparam int IN_PS  = 1600;

  wire         board_clk;
  wire  [18:0] board_a;
  wire         board_ce_n;
  wire         board_we_n;
  wire         board_adv_ld_n;
  wire         board_oe_n;
  wire  [3:0]  board_bw_n;
  wire         board_zz;
  wire  [35:0] board_dq;
  wire         probe_zero;
  wire         probe_pull;

  assign #(OUT_PS) board_clk      = pin_clk;
  assign #(OUT_PS) board_a        = pin_a;
  assign #(OUT_PS) board_ce_n     = pin_ce_n;
  assign #(OUT_PS) board_we_n     = pin_we_n;
  assign #(OUT_PS) board_adv_ld_n = pin_adv_ld_n;
  assign #(OUT_PS) board_oe_n     = pin_oe_n;
  assign #(OUT_PS) board_bw_n     = pin_bw_n;
  assign #(OUT_PS) board_zz       = pin_zz;

  logic        fpga_drive = 1'b0;
  logic [35:0] fpga_value = '0;
  logic        model_drive = 1'b0;
  logic [35:0] model_value = '0;

  always @(pin_dq_oe_n or pin_dq_out) begin
    fpga_drive <= #(OUT_PS) !pin_dq_oe_n[0];
    fpga_value <= #(OUT_PS) pin_dq_out;
  end

  always @(u_sram.dq_drive or u_sram.dq_out or board_oe_n) begin
    model_drive <= #(IN_PS) u_sram.dq_drive && !board_oe_n;
    model_value <= #(IN_PS) u_sram.dq_out;
  end

  assign board_dq  = fpga_drive ? fpga_value : 36'hz_zzzz_zzzz;
  assign pin_dq_in = model_drive ? model_value : 36'h0;

  zbt_sram u_sram (
    .clk        (board_clk),
    .a          (board_a),
    .ce_n       (board_ce_n),
    .we_n       (board_we_n),
    .adv_ld_n   (board_adv_ld_n),
    .oe_n       (board_oe_n),
    .bw_n       (board_bw_n),
    .zz         (board_zz),
    .dq         (board_dq),
    .probe_zero (probe_zero),
    .probe_pull (probe_pull)
  );

  assign board_dq = probe_zero ? 36'h0 : 36'hz_zzzz_zzzz;
  assign (weak0, weak1) board_dq = probe_pull ? 36'hf_ffff_ffff : 36'hz_zzzz_zzzz;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int    errors = 0;
  string case_name = "power-up";

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_SHOW) $display("ERROR: %s: cycle %0d: %s", case_name, cycle, text);
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Each engine uses 32 words in slots 0 and 25, the first and the last of
  // the 26-instrument build, at ticks 4,080 to 4,095. Engine 3 thereby
  // reaches 0x79FFF, the highest word in use. A word is unknown after a
  // reset until it is written again, and its reads are then not compared.
  typedef struct {
    int unsigned data;
    bit          known;
    logic [15:0] tag;
    longint      accepted;
  } read_t;

  typedef struct {
    int          addr;
    int unsigned data;
    bit          known;
    longint      write_mark;
    logic [15:0] tag;
  } fill_t;

  typedef struct {
    longint      mark;
    int unsigned data;
  } write_t;

  int unsigned ref_data [4][ADDRESSES];
  bit          ref_known [4][ADDRESSES];
  write_t      history [4][ADDRESSES][$];
  longint      write_marks [4];
  read_t       read_q [4][$];
  fill_t       fill_q [4][$];
  logic [15:0] next_tag [4];
  int          reads_taken;
  int          writes_taken;
  int          fills_taken;
  int          lost_pulses [4];
  int          compared;

  function automatic logic [16:0] address_of(input int index);
    return {5'(index / 16 * 25), 8'hFF, 4'(index % 16)};
  endfunction

  function automatic int index_of(input logic [16:0] addr);
    return int'(addr[12]) * 16 + int'(addr[3:0]);
  endfunction

  function automatic void forget();
    for (int e = 0; e < 4; e++) begin
      read_q[e].delete();
      fill_q[e].delete();
      for (int i = 0; i < ADDRESSES; i++) begin
        ref_known[e][i] = 1'b0;
        history[e][i].delete();
      end
    end
  endfunction

  // ==========================================================================
  // Engine ports
  // ==========================================================================
  int  message_percent = 50;
  int  fill_percent    = 15;
  int  write_percent   = 50;
  bit  traffic         = 1'b0;

  bit  sweep           = 1'b0;
  int  sweep_index [4];

  // A sweep writes every word of each engine once, in order
  task automatic next_message(input int e);
    int index = $urandom_range(ADDRESSES - 1, 0);
    bit valid;
    bit write;
    if (sweep) begin
      index = sweep_index[e] % ADDRESSES;
      sweep_index[e]++;
    end
    valid = traffic && (sweep ? sweep_index[e] <= ADDRESSES : $urandom_range(99, 0) < message_percent);
    write = sweep || $urandom_range(99, 0) < write_percent;
    m_valid[e] <= valid;
    // the port's m_write is low without m_valid
    m_write[e] <= valid && write;
    m_addr[e]  <= address_of(index);
    m_wdata[e] <= $urandom;
    m_tag[e]   <= {1'($urandom_range(1, 0)), next_tag[e][14:0]};
    next_tag[e] = next_tag[e] + 1'b1;
  endtask

  task automatic next_fill(input int e);
    f_valid[e] <= traffic && $urandom_range(99, 0) < fill_percent;
    f_addr[e]  <= address_of($urandom_range(ADDRESSES - 1, 0));
    f_tag[e]   <= next_tag[e];
    next_tag[e] = next_tag[e] + 1'b1;
  endtask

  // ==========================================================================
  // Directed requests
  // ==========================================================================
  // A directed request is offered so that the book_clk edge numbered at can
  // accept it, or as soon after as the port is ready. A command read has
  // tag bit 15 low and a refill read has it high.
  typedef enum int {COMMAND_READ, REFILL_READ, POSTED_WRITE, FILL_READ} kind_t;

  typedef struct {
    longint at;
    kind_t  kind;
    int     index;
  } offer_t;

  bit     directed = 1'b0;
  offer_t message_script [4][$];
  offer_t fill_script [4][$];

  task automatic offer_message(input int e);
    offer_t o;
    m_valid[e] <= 1'b0;
    m_write[e] <= 1'b0;
    if (message_script[e].size() == 0 || message_script[e][0].at > cycle + 1) return;
    o = message_script[e].pop_front();
    m_valid[e] <= 1'b1;
    m_write[e] <= o.kind == POSTED_WRITE;
    m_addr[e]  <= address_of(o.index);
    m_wdata[e] <= $urandom;
    m_tag[e]   <= {o.kind == REFILL_READ, next_tag[e][14:0]};
    if (e == 0 && o.kind == COMMAND_READ) probe_tag = {1'b0, next_tag[e][14:0]};
    next_tag[e] = next_tag[e] + 1'b1;
  endtask

  task automatic offer_fill(input int e);
    offer_t o;
    f_valid[e] <= 1'b0;
    if (fill_script[e].size() == 0 || fill_script[e][0].at > cycle + 1) return;
    o = fill_script[e].pop_front();
    f_valid[e] <= 1'b1;
    f_addr[e]  <= address_of(o.index);
    f_tag[e]   <= next_tag[e];
    next_tag[e] = next_tag[e] + 1'b1;
  endtask

  task automatic take_requests(input int e);
    int index;
    if (m_valid[e] && m_ready[e]) begin
      index = index_of(m_addr[e]);
      if (m_write[e]) begin
        writes_taken++;
        write_marks[e]++;
        ref_data[e][index]  = m_wdata[e];
        ref_known[e][index] = 1'b1;
        history[e][index].push_back('{mark: write_marks[e], data: m_wdata[e]});
      end else begin
        reads_taken++;
        if (directed && e == 0 && m_tag[e] == probe_tag) note_accept();
        read_q[e].push_back('{data: ref_data[e][index], known: ref_known[e][index], tag: m_tag[e],
                              accepted: cycle});
      end
    end
    if (f_valid[e] && f_ready[e]) begin
      fills_taken++;
      index = index_of(f_addr[e]);
      fill_q[e].push_back('{addr: index, data: ref_data[e][index], known: ref_known[e][index],
                            write_mark: write_marks[e], tag: f_tag[e]});
    end
    if (directed) begin
      if (!m_valid[e] || m_ready[e]) offer_message(e);
      if (!f_valid[e] || f_ready[e]) offer_fill(e);
    end else begin
      if (!m_valid[e] || m_ready[e]) next_message(e);
      if (!f_valid[e] || f_ready[e]) next_fill(e);
    end
  endtask

  // A fill returns the latest write accepted before it or a later one
  function automatic bit fill_allowed(input int e, input fill_t f, input int unsigned data);
    if (f.data == data) return 1'b1;
    foreach (history[e][f.addr][i])
      if (history[e][f.addr][i].mark > f.write_mark && history[e][f.addr][i].data == data) return 1'b1;
    return 1'b0;
  endfunction

  longint round_trip [4];

  task automatic check_responses(input int e);
    if (m_rsp_valid[e]) begin
      if (read_q[e].size() == 0) fail($sformatf("engine %0d message response with no read outstanding", e));
      else begin
        read_t r;
        r = read_q[e].pop_front();
        compared += int'(r.known);
        if (!r.tag[15]) round_trip[e] = cycle - r.accepted;
        if (m_rsp_tag[e] !== r.tag)
          fail($sformatf("engine %0d response tag %04h, expected %04h", e, m_rsp_tag[e], r.tag));
        else if (r.known && m_rsp_data[e] !== r.data)
          fail($sformatf("engine %0d read tag %04h returned %08h, the latest write was %08h", e, r.tag,
                         m_rsp_data[e], r.data));
        if (m_rsp_parity_error[e])
          fail($sformatf("engine %0d read tag %04h flagged a parity error", e, r.tag));
      end
    end
    if (f_rsp_valid[e]) begin
      if (fill_q[e].size() == 0) fail($sformatf("engine %0d fill response with no fill outstanding", e));
      else begin
        fill_t f;
        f = fill_q[e].pop_front();
        compared += int'(f.known);
        if (f_rsp_tag[e] !== f.tag)
          fail($sformatf("engine %0d fill tag %04h, expected %04h", e, f_rsp_tag[e], f.tag));
        else if (f.known && !fill_allowed(e, f, f_rsp_data[e]))
          fail($sformatf("engine %0d fill tag %04h of word %0d returned %08h, older than the write %08h before it",
                         e, f.tag, f.addr, f_rsp_data[e], f.data));
        if (f_rsp_parity_error[e])
          fail($sformatf("engine %0d fill tag %04h flagged a parity error", e, f.tag));
      end
    end
  endtask

  // ==========================================================================
  // Reset checks
  // ==========================================================================
  // No port accepts a request while its domain or the SRAM domain is held.
  longint sram_reset_cycle = -1;

  always @(posedge book_clk) begin
    if (rst_book && (m_ready !== '0 || f_ready !== '0))
      fail($sformatf("ready %b/%b during the book_clk reset", m_ready, f_ready));
    if (rst_sram && sram_reset_cycle >= 0 && cycle - sram_reset_cycle > 4 && (m_ready !== '0 || f_ready !== '0))
      fail($sformatf("ready %b/%b during the sram_clk reset", m_ready, f_ready));
    if (rst_book && (m_rsp_valid !== '0 || f_rsp_valid !== '0))
      fail("response during the book_clk reset");
  end

  always @(posedge book_clk) begin
    if (!rst_book) begin
      for (int e = 0; e < 4; e++) check_responses(e);
      // requests taken before the pulse are lost, and the counters restart
      if (sram_lost != '0) begin
        for (int e = 0; e < 4; e++) lost_pulses[e] += int'(sram_lost[e]);
        forget();
        clear_counts();
      end
      for (int e = 0; e < 4; e++) take_requests(e);
    end else begin
      m_valid <= '0;
      f_valid <= '0;
    end
  end

  // ==========================================================================
  // Message queue flags in sram_clk
  // ==========================================================================
  // The arbiter's copies of the queue flags and of the classes of the first
  // two entries come from flip-flops. Both flags are compared in every
  // cycle, resets included. The classes are compared only while the queue
  // holds a head, because the entries they copy are not settled before that.
  longint flag_compares [4];
  longint head_compares [4];
  longint next_compares [4];
  longint flag_mismatches [4];

  function automatic void compare_flag(input int e, input string name, input logic copy, input string flag,
                                       input logic value);
    if (copy === value) return;
    flag_mismatches[e]++;
    fail($sformatf("engine %0d queue %s %b, %s %b", e, name, copy, flag, value));
  endfunction

  for (genvar e = 0; e < 4; e++) begin : g_flag_check
    always @(posedge sram_clk) begin
      logic       more_now;
      logic [1:0] head_class;
      more_now   = dut.g_engine[e].u_message.more_now;
      head_class = dut.g_engine[e].u_message.entry_now[$bits(dut.g_engine[e].u_message.entry_now) - 1 -: 2];

      flag_compares[e]++;
      compare_flag(e, "rd_more_kept", dut.g_engine[e].u_message.rd_more_kept, "more_now", more_now);
      compare_flag(e, "rd_more_taken", dut.g_engine[e].u_message.rd_more_taken, "more_after_take",
                   dut.g_engine[e].u_message.more_after_take);

      if (more_now) begin
        head_compares[e]++;
        compare_flag(e, "rd_head_top[1]", dut.g_engine[e].u_message.rd_head_top[1], "head entry write bit",
                     head_class[1]);
        compare_flag(e, "rd_head_top[0]", dut.g_engine[e].u_message.rd_head_top[0], "head entry command bit",
                     head_class[0]);
      end

      if (more_now) begin : classes
        logic [1:0] next_class;
        logic [2:0] kept;
        logic [2:0] taken;
        next_class = dut.g_engine[e].u_message.g_distributed.entry_ahead[$bits(dut.g_engine[e].u_message.entry_now) - 1 -: 2];
        kept  = {head_class[1],
                 head_class[0] || (head_class == 2'b00 && dut.g_engine[e].u_message.more_after_take && next_class[0]),
                 head_class == 2'b00};
        taken = {3{dut.g_engine[e].u_message.more_after_take}} & {next_class[1], next_class[0], next_class == 2'b00};
        next_compares[e] += longint'(dut.g_engine[e].u_message.more_after_take);
        for (int b = 0; b < 3; b++) begin
          compare_flag(e, $sformatf("rd_kept_class[%0d]", b), dut.g_engine[e].u_message.rd_kept_class[b],
                       "class of the head", kept[b]);
          compare_flag(e, $sformatf("rd_taken_class[%0d]", b), dut.g_engine[e].u_message.rd_taken_class[b],
                       "class of the second entry", taken[b]);
        end
      end
    end
  end

  // The direction of a grant is registered from its class, and must match
  // the heads that the grant takes.
  longint direction_mismatches = 0;

  always @(posedge sram_clk) begin
    logic reads;
    logic writes;
    reads  = dut.fill_grant != 4'b0000 || (dut.message_grant & ~dut.message_head_write) != 4'b0000;
    writes = (dut.message_grant & dut.message_head_write) != 4'b0000;
    if (dut.read_granted !== reads || dut.write_granted !== writes) begin
      direction_mismatches++;
      fail($sformatf("grant %b/%b with head writes %b registered as read %b write %b", dut.message_grant,
                     dut.fill_grant, dut.message_head_write, dut.read_granted, dut.write_granted));
    end
  end

  function automatic void check_flag_compares();
    for (int e = 0; e < 4; e++) begin
      $display("NOTE: engine %0d queue flags compared in %0d sram_clk cycles, %0d with a head, %0d with a second entry, %0d mismatches",
               e, flag_compares[e], head_compares[e], next_compares[e], flag_mismatches[e]);
      if (flag_compares[e] == 0 || head_compares[e] == 0 || next_compares[e] == 0)
        fail($sformatf("engine %0d queue flags were not compared with a head and a second entry present", e));
    end
    $display("NOTE: grant direction compared in every sram_clk cycle, %0d mismatches", direction_mismatches);
  endfunction

  // ==========================================================================
  // Register port in sram_clk
  // ==========================================================================
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    @(posedge sram_clk);
    #1;
    reg_stb  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    @(posedge sram_clk);
    #1;
    reg_stb = 1'b0;
    data    = reg_rdata;
  endtask

  task automatic expect_reg(input logic [11:0] address, input int value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data != 32'(value)) fail($sformatf("%s reads %0d, expected %0d", what, data, value));
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================
  task automatic run_traffic(input int cycles);
    traffic = 1'b1;
    repeat (cycles) @(posedge book_clk);
    #1;
    traffic = 1'b0;
  endtask

  task automatic drain(input string what);
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < 5000) begin
      @(posedge book_clk);
      #1;
      waited++;
      busy = m_valid != '0 || f_valid != '0;
      for (int e = 0; e < 4; e++)
        busy |= read_q[e].size() != 0 || fill_q[e].size() != 0 || message_script[e].size() != 0
                || fill_script[e].size() != 0;
    end
    if (busy) fail($sformatf("%s: responses still outstanding after %0d cycles", what, waited));
    repeat (40) @(posedge book_clk);
    #1;
  endtask

  task automatic clear_counts();
    reads_taken  = 0;
    writes_taken = 0;
    fills_taken  = 0;
  endtask

  task automatic check_counters(input string what);
    $display("NOTE: %s: %0d reads, %0d writes, %0d fills, %0d responses compared so far", what, reads_taken, writes_taken,
             fills_taken, compared);
    expect_reg(A_READS, reads_taken, {what, ", READS"});
    expect_reg(A_WRITES, writes_taken, {what, ", WRITES"});
    expect_reg(A_FILL_READS, fills_taken, {what, ", FILL_READS"});
    expect_reg(A_PARITY, 0, {what, ", PARITY_ERRORS"});
  endtask

  task automatic write_all();
    fill_percent = 0;
    sweep        = 1'b1;
    for (int e = 0; e < 4; e++) sweep_index[e] = 0;
    run_traffic(200);
    sweep        = 1'b0;
    fill_percent = 15;
  endtask

  // ==========================================================================
  // Round trip under contention
  // ==========================================================================
  // Engine 0's command read is accepted at book_clk edge base of a trial, and
  // the other requests of the trial are placed around it. Before each trial
  // one book_clk cycle is stretched, so that the first sram_clk edge after
  // the accepting edge lies a chosen offset later (8 ns where the two edges
  // coincide). The read's wait is counted in sram_clk cycles from that edge
  // to its address cycle, and its contention is the excess over the wait of
  // a read alone. An SRAM-path command spends SERVICE_OTHER book cycles
  // outside the round trip.
  localparam int  OFFSETS          = 48;
  localparam int  LEAD             = 20;
  localparam int  SERVICE_OTHER    = 6;
  localparam int  SERVICE_LIMIT    = 18;
  localparam int  CONTENTION_LIMIT = 4;
  localparam real SRAM_PS          = 8000.0;

  real         book_edge_ps = 0.0;
  real         sram_edge_ps = 0.0;
  real         accept_ps;
  real         offset_ps;
  real         issue_ps;
  longint      base = -1;
  logic [15:0] probe_tag = '0;
  int          alone_wait = -1;
  int          worst_trip = 0;
  int          worst_contention = 0;
  int          random_trials;
  string       mix;

  always @(posedge book_clk) book_edge_ps = $realtime;

  always @(posedge sram_clk) begin
    sram_edge_ps = $realtime;
    if (directed && issue_ps < 0.0 && dut.stage_1.valid && !dut.stage_1.write && !dut.stage_1.fill
        && dut.stage_1.engine == 2'd0 && dut.stage_1.tag == probe_tag)
      issue_ps = $realtime;
  end

  // An sram_clk edge at the accepting edge itself may or may not have been
  // seen here yet, and either way it takes the request only a cycle later.
  function automatic void note_accept();
    accept_ps = $realtime;
    offset_ps = SRAM_PS - (accept_ps - sram_edge_ps);
    if (offset_ps < 0.001) offset_ps = SRAM_PS;
  endfunction

  function automatic void offer(input int e, input kind_t kind, input int delay);
    offer_t o;
    o.at    = base + longint'(delay);
    o.kind  = kind;
    o.index = $urandom_range(ADDRESSES - 1, 0);
    if (kind == FILL_READ) fill_script[e].push_back(o);
    else                   message_script[e].push_back(o);
  endfunction

  // Other requests by the rules of the engines. A segment takes one command
  // at a time, and a command takes at least 6 book cycles, so the writes of
  // a segment's commands lie at least 6 cycles apart. An engine presents its
  // command read at least three book cycles after the write of the command
  // before, its port is held by the command from two cycles before the
  // read, and a refill has one read in flight. Engines 0 and 1 form segment
  // 0, engines 2 and 3 segment 1.
  function automatic void segment_writes(input int first, input int last_at);
    int at = last_at;
    for (int n = $urandom_range(2, 1); n > 0; n--) begin
      int e = first + $urandom_range(1, 0);
      offer(e, POSTED_WRITE, at);
      mix = {mix, $sformatf(" write %0d %0d", e, at)};
      at -= 6 + $urandom_range(3, 0);
    end
  endfunction

  function automatic void random_mix();
    int other;
    int at;
    mix = "";
    segment_writes(0, -3 - $urandom_range(3, 0));
    at = -3 - $urandom_range(6, 0);
    foreach (message_script[0][i])
      if (message_script[0][i].at == base + at) at--;
    if ($urandom_range(1, 0)) begin
      offer(0, REFILL_READ, at);
      mix = {mix, $sformatf(" refill 0 %0d", at)};
    end
    for (int e = 1; e < 4; e++)
      if ($urandom_range(1, 0)) begin
        at = $urandom_range(14, 0) - 10;
        offer(e, REFILL_READ, at);
        mix = {mix, $sformatf(" refill %0d %0d", e, at)};
      end
    at = $urandom_range(16, 0) - 8;
    if ($urandom_range(3, 0) != 0) begin
      other = 2 + $urandom_range(1, 0);
      offer(other, COMMAND_READ, at);
      mix = {mix, $sformatf(" command %0d %0d", other, at)};
      segment_writes(2, at - 3 - $urandom_range(3, 0));
    end else begin
      segment_writes(2, at);
    end
    for (int e = 0; e < 4; e++)
      for (int n = $urandom_range(2, 0); n > 0; n--) begin
        at = $urandom_range(10, 0) - 8;
        offer(e, FILL_READ, at);
        mix = {mix, $sformatf(" fill %0d %0d", e, at)};
      end
  endfunction

  task automatic trial(input string scenario, input real target_ps, output int trip, output int wait_cycles);
    real stretch_ps;
    @(posedge book_clk);
    #1;

    // the stretch moves every edge from the second one on
    base       = cycle + LEAD;
    stretch_ps = sram_edge_ps - (book_edge_ps + (LEAD + 1) * 2.0 * BOOK_HALF_PS) - target_ps;
    stretch_ps = stretch_ps - SRAM_PS * $floor(stretch_ps / SRAM_PS);
    book_stretch_ps = $floor(stretch_ps * 1000.0 + 0.5) / 1000.0;
    round_trip[0]   = -1;
    issue_ps        = -1.0;

    case (scenario)
      "alone": ;
      // review row C2 by the rules of the engines: a refill read of engine 1
      // and a posted write of engine 2, then the command read of segment 1
      "review": begin
        offer(1, REFILL_READ, -1);
        offer(2, POSTED_WRITE, -1);
        offer(3, COMMAND_READ, 1);
      end
      // a write granted as the read arrives, and segment 1's command read
      // beside it, with refill reads and fills of every engine queued
      "bound": begin
        offer(1, POSTED_WRITE, -1);
        offer(3, REFILL_READ, -1);
        offer(2, COMMAND_READ, 0);
        for (int e = 0; e < 4; e++) offer(e, FILL_READ, -1);
      end
      "random": random_mix();
      default: fail($sformatf("no scenario %s", scenario));
    endcase
    offer(0, COMMAND_READ, 0);
    for (int e = 0; e < 4; e++) begin
      message_script[e].sort() with (item.at);
      fill_script[e].sort() with (item.at);
    end

    drain({case_name, " ", scenario});
    trip        = int'(round_trip[0]);
    wait_cycles = issue_ps < 0.0 ? -1 : int'((issue_ps - accept_ps - offset_ps) / SRAM_PS);
    if (trip < 0 || wait_cycles < 0)
      fail($sformatf("%s at %0.3f ps: engine 0's command read was not answered", scenario, target_ps));
  endtask

  task automatic sweep_scenario(input string scenario, input int trials);
    int    trip;
    int    wait_cycles;
    int    contention;
    int    most_trip = 0;
    int    least_trip = 1000;
    int    most_contention = 0;
    real   worst_offset_ps = 0.0;
    string worst_mix = "";
    for (int n = 0; n < trials; n++) begin
      real target_ps;
      target_ps = scenario == "random" ? SRAM_PS * $urandom_range(OFFSETS, 1) / OFFSETS
                :                        SRAM_PS * (n + 1) / OFFSETS;
      trial(scenario, target_ps, trip, wait_cycles);
      if (scenario == "alone") begin
        if (alone_wait < 0) alone_wait = wait_cycles;
        if (wait_cycles != alone_wait)
          fail($sformatf("a read alone waited %0d sram_clk cycles at %0.3f ps and %0d before", wait_cycles,
                         offset_ps, alone_wait));
      end
      contention = wait_cycles - alone_wait;
      if (trip < least_trip) least_trip = trip;
      if (trip > most_trip) most_trip = trip;
      if (contention > most_contention || n == 0) begin
        most_contention = contention;
        worst_offset_ps = offset_ps;
        worst_mix       = mix;
      end
    end
    $display("NOTE: %s: round trip %0d to %0d book cycles, service up to %0d, contention up to %0d sram_clk cycles (at %0.3f ps%s)",
             scenario, least_trip, most_trip, most_trip + SERVICE_OTHER, most_contention, worst_offset_ps,
             scenario == "random" ? {",", worst_mix} : "");
    if (most_trip > worst_trip) worst_trip = most_trip;
    if (most_contention > worst_contention) worst_contention = most_contention;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 3;
    if (!$value$plusargs("random_trials=%d", random_trials)) random_trials = 2000;
    void'($urandom(seed));
    $display("NOTE: seed %0d", seed);
    $display("NOTE: book_clk half period %0.3f ps, issue register %0d", BOOK_HALF_PS, ISSUE_REGISTER);
    for (int e = 0; e < 4; e++) next_tag[e] = 16'(e * 16'h1000);
    forget();
    clear_counts();

    repeat (4) @(posedge sram_clk);
    #1;
    rst_sram = 1'b0;
    repeat (4) @(posedge book_clk);
    #1;
    rst_book = 1'b0;
    repeat (60) @(posedge book_clk);
    #1;

    // mixed traffic with every word known
    case_name = "mixed";
    write_all();
    drain("writes");
    run_traffic(3000);
    drain(case_name);
    check_counters(case_name);

    // reads right behind writes of the same word
    case_name = "forwarding";
    message_percent = 100;
    fill_percent    = 30;
    run_traffic(3000);
    drain(case_name);
    check_counters(case_name);
    message_percent = 50;
    fill_percent    = 15;

    // book_clk reset in mid-traffic, requests offered from its first cycle
    case_name = "book_reset";
    traffic = 1'b1;
    repeat ($urandom_range(300, 100)) @(posedge book_clk);
    #1;
    rst_book = 1'b1;
    forget();
    repeat (8) @(posedge book_clk);
    #1;
    rst_book = 1'b0;
    run_traffic(1500);
    drain(case_name);

    // sram_clk reset in mid-traffic gives one sram_lost pulse to each engine
    case_name = "sram_reset";
    traffic = 1'b1;
    repeat ($urandom_range(300, 100)) @(posedge book_clk);
    @(posedge sram_clk);
    #1;
    rst_sram = 1'b1;
    sram_reset_cycle = cycle;
    repeat (8) @(posedge sram_clk);
    #1;
    rst_sram = 1'b0;
    sram_reset_cycle = -1;
    run_traffic(1500);
    drain(case_name);
    for (int e = 0; e < 4; e++)
      if (lost_pulses[e] != 1) fail($sformatf("engine %0d saw %0d sram_lost pulses", e, lost_pulses[e]));
    check_counters(case_name);

    case_name = "after_resets";
    write_all();
    drain("writes");
    run_traffic(2000);
    drain(case_name);
    check_counters(case_name);
    case_name = "contention";
    directed   = 1'b1;
    worst_trip = 0;
    sweep_scenario("alone", OFFSETS);
    sweep_scenario("review", OFFSETS);
    sweep_scenario("bound", OFFSETS);
    sweep_scenario("random", random_trials);
    directed = 1'b0;
    $display("NOTE: contention: longest round trip %0d book cycles, service %0d of %0d, contention %0d of %0d",
             worst_trip, worst_trip + SERVICE_OTHER, SERVICE_LIMIT, worst_contention, CONTENTION_LIMIT);
    if (worst_trip + SERVICE_OTHER > SERVICE_LIMIT)
      fail($sformatf("service %0d book cycles above %0d", worst_trip + SERVICE_OTHER, SERVICE_LIMIT));
    if (worst_contention > CONTENTION_LIMIT)
      fail($sformatf("contention %0d sram_clk cycles above %0d", worst_contention, CONTENTION_LIMIT));
    check_counters(case_name);

    check_flag_compares();

    if (errors != 0 || error_count != 0) begin
      $display("FAIL: %0d errors, %0d in the SRAM model", errors, error_count);
      $fatal(1, "sram_ctrl_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: watchdog expired in %s", case_name);
    $fatal(1, "sram_ctrl_tb hung");
  end

endmodule
