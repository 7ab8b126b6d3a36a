// ============================================================================
// zbt_sram.sv : 512K x 36 pipelined no-bus-latency synchronous SRAM
// ============================================================================

module zbt_sram (
  input  logic        clk,
  input  logic [18:0] a,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n,
  input  logic        zz,
  inout  wire  [35:0] dq,
  output logic        probe_zero,
  output logic        probe_pull
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  // Assumed figures of a 200 MHz pipelined part: clock to data valid 3.0 ns,
  // data hold after clock 1.3 ns. BW_n is taken with the address, and OE_n
  // acts without delay. The address is taken at edge n, read data is driven
  // after edge n+1 and valid at edge n+2, and write data is taken at edge
  // n+2. A read takes the array at its address edge, after a write stored
  // at that edge, so later writes must be forwarded by the controller.
  localparam real T_CD_PS  = 3000.0;
  localparam real T_DOH_PS = 1300.0;

  logic [35:0] mem [0:(1 << 19) - 1];

  // bus turnaround checks, off with +sram_turnaround=0
  localparam bit TURNAROUND_DEFAULT = 1'b1;

  bit turnaround_check = TURNAROUND_DEFAULT;
  int turnaround_errors = 0;

  initial begin
    int value;
    if ($value$plusargs("sram_turnaround=%d", value)) turnaround_check = value != 0;
  end

  task automatic turnaround_error(input string text);
    turnaround_errors++;
    if (turnaround_errors <= 10) tb_error($realtime, text);
    else if (turnaround_errors == 11) tb_error($realtime, "sram: further turnaround errors not shown");
    else error_count++;
  endtask

  // ==========================================================================
  // Data bus driver
  // ==========================================================================
  // The contention probe replaces the model's own drive for two femtoseconds,
  // first with a strong zero and then with a weak one. Both probe drivers sit
  // in tb_top, because strengths are resolved by Verilator only between
  // drivers in one module. Any bit that is not 0 in the first case, or not 1
  // in the second, is driven by the controller. This works in four-state and
  // in two-state simulation.
  logic [35:0] dq_out   = '0;
  logic        dq_drive = 1'b0;

  initial begin
    probe_zero = 1'b0;
    probe_pull = 1'b0;
  end

  assign dq = (dq_drive && !oe_n && !probe_zero && !probe_pull) ? dq_out : 36'hz_zzzz_zzzz;

  // ==========================================================================
  // Parity faults from the session
  // ==========================================================================
  // A parity event inverts the parity bit of byte 0 of one word at its
  // session time. Every read of the word then fails parity until a write of
  // that byte replaces it. The data bits are kept, so a read still returns
  // the stored quantity.
  real         fault_time    [$];
  logic [18:0] fault_address [$];
  logic [18:0] corrupted     [$];
  bit          faults_read = 0;

  task automatic wait_until(input real sim_ps);
    if (sim_ps > $realtime) #(sim_ps - $realtime);
  endtask

  function automatic int corrupted_index(input logic [18:0] address);
    for (int i = 0; i < corrupted.size(); i++)
      if (corrupted[i] == address) return i;
    return -1;
  endfunction

  initial begin : fault_reader
    string word, arg1, arg2, arg3, arg4;
    int    fd, fields;
    real   t;

    fd = open_session();
    while (fd != 0) begin
      next_event(fd, fields, word, arg1, arg2, arg3, arg4);
      if (fields == 0) break;

      t = event_time(word, arg1, arg2);
      if (t >= 0.0) wait_until(session_to_sim(t) - LOOKAHEAD_PS);

      if (word == "parity") begin
        fault_time.push_back(t);
        fault_address.push_back({2'(parse_index(arg2, 4)), 5'(parse_index(arg3, 32)),
                                 12'(parse_index(arg4, 4096))});
      end
    end
    if (fd != 0) $fclose(fd);
    faults_read = 1;
  end

  initial begin : fault_injector
    logic [18:0] address;

    forever begin
      while (fault_time.size() == 0 && !faults_read) #(LOOKAHEAD_PS / 10.0);
      if (fault_time.size() == 0) break;
      wait_until(session_to_sim(fault_time[0]));
      address = fault_address[0];
      void'(fault_time.pop_front());
      void'(fault_address.pop_front());
      if (unknown(64'(mem[address])))
        tb_error($realtime, $sformatf("sram: parity event on %05x, a word never written", address));
      mem[address][8] = ~mem[address][8];
      if (corrupted_index(address) < 0) corrupted.push_back(address);
      else corrupted.delete(corrupted_index(address));
      tb_note($realtime, $sformatf("sram: parity of byte 0 inverted at %05x", address));
    end
  end

  // ==========================================================================
  // Address and data pipeline
  // ==========================================================================
  bit          started  = 0;
  bit          accessed = 0;
  bit          s1_read  = 0, s1_write = 0;
  bit          last_read = 0, last_write = 0;
  logic [18:0] last_addr;
  logic [18:0] probe_addr;
  bit          s2_read  = 0, s2_write = 0;
  logic [18:0] s1_addr, s2_addr;
  logic [3:0]  s1_bw,   s2_bw;
  logic [35:0] s1_data;

  function automatic bit parity_ok(input logic [35:0] word, input logic [3:0] byte_n);
    for (int b = 0; b < 4; b++)
      if (!byte_n[b] && word[9 * b + 8] !== ^word[9 * b +: 8]) return 0;
    return 1;
  endfunction

  always @(posedge clk) begin : cycle
    // checks from the first cycle with CE_n driven
    if (!started && (ce_n === 1'b0 || ce_n === 1'b1)) started = 1;
    if (started) begin
      if (unknown(64'({ce_n, we_n, adv_ld_n, oe_n, bw_n, zz})))
        tb_fatal($realtime, $sformatf("sram: control pin unknown: CE_n %b WE_n %b ADV/LD_n %b %s",
                                      ce_n, we_n, adv_ld_n,
                                      $sformatf("OE_n %b BW_n %b ZZ %b", oe_n, bw_n, zz)));
      if (zz) tb_fatal($realtime, "sram: ZZ asserted");
    end

    // data phase of the access two edges back
    if (s2_write) begin
      if (unknown(64'(dq)))
        tb_fatal($realtime, $sformatf("sram: write data unknown at %05x: %h", s2_addr, dq));
      if (!parity_ok(dq, s2_bw))
        tb_fatal($realtime, $sformatf("sram: parity error in write data at %05x: %h", s2_addr, dq));
      for (int b = 0; b < 4; b++)
        if (!s2_bw[b]) mem[s2_addr][9 * b +: 9] = dq[9 * b +: 9];
      if (!s2_bw[0] && corrupted_index(s2_addr) >= 0) begin
        corrupted.delete(corrupted_index(s2_addr));
        tb_note($realtime, $sformatf("sram: parity of %05x repaired by a write", s2_addr));
      end
    end
    // read data of the access one edge back, valid at the next edge
    if (s1_read) begin
      dq_out   <= #(T_CD_PS) s1_data;
      dq_drive <= #(T_CD_PS) 1'b1;
    end else if (dq_drive)
      dq_drive <= #(T_DOH_PS) 1'b0;

    // A cycle in which the model drives DQ, for its data or its hold time,
    // is probed for the controller's drive.
    if (turnaround_check && started && !oe_n && (s1_read || dq_drive)) begin
      probe_addr = s1_read ? s1_addr : s2_addr;
      fork
        probe_drive_cycle();
      join_none
    end

    // address phase
    s2_read  = s1_read;
    s2_write = s1_write;
    s2_addr  = s1_addr;
    s2_bw    = s1_bw;
    s1_read  = 0;
    s1_write = 0;
    if (started) begin
      if (adv_ld_n) begin
        if (accessed) tb_fatal($realtime, "sram: burst cycle after an access, bursts are not used");
      end else if (ce_n)
        accessed = 0;
      else begin
        if (unknown(64'(a))) tb_fatal($realtime, $sformatf("sram: address unknown: %h", a));
        s1_read  = we_n;
        s1_write = !we_n;
        s1_addr  = a;
        s1_bw    = bw_n;
        s1_data  = mem[a];
        accessed = 1;
        if (we_n && corrupted_index(a) >= 0)
          tb_note($realtime, $sformatf("sram: read of %05x with its parity inverted", a));
      end
    end

    // A read and a write on consecutive edges leave no cycle between the
    // two drivers of DQ.
    if (turnaround_check && started) begin
      if (s1_write && last_read)
        turnaround_error($sformatf("sram: write to %05x on the edge after a read of %05x, no deselect cycle",
                                   s1_addr, last_addr));
      if (s1_read && last_write)
        turnaround_error($sformatf("sram: read of %05x on the edge after a write to %05x, no deselect cycle",
                                   s1_addr, last_addr));
    end
    last_read  = s1_read;
    last_write = s1_write;
    last_addr  = s1_addr;
  end

  // ==========================================================================
  // Contention
  // ==========================================================================
  task automatic probe_bus(output logic [35:0] driven);
    logic [35:0] seen_zero, seen_pull;
    probe_zero = 1'b1;
    #(0.001);
    seen_zero  = dq;
    probe_zero = 1'b0;
    probe_pull = 1'b1;
    #(0.001);
    seen_pull  = dq;
    probe_pull = 1'b0;
    for (int i = 0; i < 36; i++)
      driven[i] = seen_zero[i] !== 1'b0 || seen_pull[i] !== 1'b1;
  endtask

  always @(negedge clk) begin : contention
    logic [35:0] driven;

    if (dq_drive && oe_n === 1'b0) begin
      probe_bus(driven);
      if (driven != '0)
        tb_fatal($realtime, $sformatf("sram: DQ driven by the controller during a read data cycle, bits %h",
                                      driven));
    end
  end

  // Eight probes a cycle, clear of both clock edges, so that a drive of the
  // controller at any time of the cycle is seen.
  localparam real PROBE_STEP_PS = 1000.0;

  // The address is copied before the first delay, while it still belongs
  // to this cycle.
  task automatic probe_drive_cycle();
    logic [35:0] driven;
    logic [18:0] address;
    address = probe_addr;
    #(PROBE_STEP_PS / 4.0);
    for (int step = 0; step < 8; step++) begin
      if (step != 0) #(PROBE_STEP_PS);
      probe_bus(driven);
      if (driven != '0) begin
        turnaround_error($sformatf("sram: DQ driven by the controller in a data cycle of the read of %05x, bits %h",
                                   address, driven));
        return;
      end
    end
  endtask

endmodule
