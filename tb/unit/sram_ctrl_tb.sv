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

  always #(BOOK_HALF_PS) book_clk = ~book_clk;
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
    m_tag[e]   <= next_tag[e];
    next_tag[e] = next_tag[e] + 1'b1;
  endtask

  task automatic next_fill(input int e);
    f_valid[e] <= traffic && $urandom_range(99, 0) < fill_percent;
    f_addr[e]  <= address_of($urandom_range(ADDRESSES - 1, 0));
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
        read_q[e].push_back('{data: ref_data[e][index], known: ref_known[e][index], tag: m_tag[e]});
      end
    end
    if (f_valid[e] && f_ready[e]) begin
      fills_taken++;
      index = index_of(f_addr[e]);
      fill_q[e].push_back('{addr: index, data: ref_data[e][index], known: ref_known[e][index],
                            write_mark: write_marks[e], tag: f_tag[e]});
    end
    if (!m_valid[e] || m_ready[e]) next_message(e);
    if (!f_valid[e] || f_ready[e]) next_fill(e);
  endtask

  // A fill returns the latest write accepted before it or a later one
  function automatic bit fill_allowed(input int e, input fill_t f, input int unsigned data);
    if (f.data == data) return 1'b1;
    foreach (history[e][f.addr][i])
      if (history[e][f.addr][i].mark > f.write_mark && history[e][f.addr][i].data == data) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_responses(input int e);
    if (m_rsp_valid[e]) begin
      if (read_q[e].size() == 0) fail($sformatf("engine %0d message response with no read outstanding", e));
      else begin
        read_t r;
        r = read_q[e].pop_front();
        compared += int'(r.known);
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
  // The arbiter's copies of the queue flags and of the head's write bit come
  // from flip-flops. Both flags are compared in every cycle, resets
  // included. rd_head_top is compared only while the queue holds a head,
  // because the entry it copies is not settled before that.
  longint flag_compares [4];
  longint head_compares [4];
  longint flag_mismatches [4];

  function automatic void compare_flag(input int e, input string name, input logic copy, input string flag,
                                       input logic value);
    if (copy === value) return;
    flag_mismatches[e]++;
    fail($sformatf("engine %0d queue %s %b, %s %b", e, name, copy, flag, value));
  endfunction

  for (genvar e = 0; e < 4; e++) begin : g_flag_check
    always @(posedge sram_clk) begin
      logic more_now;
      logic head_write;
      more_now   = dut.g_engine[e].u_message.more_now;
      head_write = dut.g_engine[e].u_message.entry_now[$bits(dut.g_engine[e].u_message.entry_now) - 1];

      flag_compares[e]++;
      compare_flag(e, "rd_more_kept", dut.g_engine[e].u_message.rd_more_kept, "more_now", more_now);
      compare_flag(e, "rd_more_taken", dut.g_engine[e].u_message.rd_more_taken, "more_after_take",
                   dut.g_engine[e].u_message.more_after_take);

      if (more_now) begin
        head_compares[e]++;
        compare_flag(e, "rd_head_top", dut.g_engine[e].u_message.rd_head_top, "head entry write bit", head_write);
      end
    end
  end

  function automatic void check_flag_compares();
    for (int e = 0; e < 4; e++) begin
      $display("NOTE: engine %0d queue flags compared in %0d sram_clk cycles, %0d with a head, %0d mismatches", e,
               flag_compares[e], head_compares[e], flag_mismatches[e]);
      if (flag_compares[e] == 0 || head_compares[e] == 0)
        fail($sformatf("engine %0d queue flags were not compared with a head present", e));
    end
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
      for (int e = 0; e < 4; e++) busy |= read_q[e].size() != 0 || fill_q[e].size() != 0;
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
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 3;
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
