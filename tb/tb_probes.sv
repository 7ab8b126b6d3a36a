// ============================================================================
// tb_probes.sv : trace lines from probe outputs inside lob_top
// ============================================================================

module tb_probes;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  // Each probe is sampled on the clock of its pulse, so a pulse observed at
  // one edge was asserted at the edge before, whose time is traced.

  // ==========================================================================
  // Receive lines
  // ==========================================================================
  for (genvar n = 0; n < 4; n++) begin : g_msg
    real last_edge = 0.0;

    always @(posedge tb_top.feed_rxc[n]) begin
      if (tb_top.dut.g_rx[n].u_rx.trace_msg === 1'b1)
        trace_line($sformatf("msg %0d %0d %0d", n, tb_top.dut.g_rx[n].u_rx.trace_seq,
                             trace_time(last_edge)));
      last_edge = $realtime;
    end
  end

  // ==========================================================================
  // Line FIFO high-water marks
  // ==========================================================================
  for (genvar n = 0; n < 4; n++) begin : g_fifo
    real last_edge = 0.0;
    int  high_water = 0;

    always @(posedge tb_top.dut.book_clk) begin
      if (!$isunknown(tb_top.dut.line_level[n]) && int'(tb_top.dut.line_level[n]) > high_water) begin
        high_water = int'(tb_top.dut.line_level[n]);
        trace_line($sformatf("fifo %0d %0d %0d", n, high_water, trace_time(last_edge)));
      end
      last_edge = $realtime;
    end
  end

  // ==========================================================================
  // Ladder engines
  // ==========================================================================
  for (genvar e = 0; e < 4; e++) begin : g_engine
    real last_edge = 0.0;
    int  hold_cycles = 0;

    // Cycles in which a command waits at an idle engine that is not ready are
    // traced with the accept, because the service count starts only there.
    always @(posedge tb_top.dut.book_clk) begin
      if (tb_top.dut.g_eng[e].u_eng.rst === 1'b1)
        hold_cycles = 0;
      else if (tb_top.dut.g_eng[e].u_eng.accept === 1'b1) begin
        if (hold_cycles > 0)
          trace_line($sformatf("hold %0d %0d %0d", e, hold_cycles, trace_time(last_edge)));
        hold_cycles = 0;
      end else if (tb_top.dut.g_eng[e].u_eng.cmd_valid === 1'b1 &&
                   tb_top.dut.g_eng[e].u_eng.cmd_ready !== 1'b1 &&
                   tb_top.dut.g_eng[e].u_eng.stage[0] === 1'b1)
        hold_cycles++;
    end

    // Recenters and waits with no stated cause. The causes of a low
    // cmd_ready are read one cycle before the wait, because cmd_ready is
    // registered from them.
    int  command_cycles = 0;
    int  stall_cycles = 0;
    bit  ready_explained = 1'b1;

    always @(posedge tb_top.dut.book_clk) begin
      if (tb_top.dut.g_eng[e].u_eng.recenter === 1'b1)
        trace_line($sformatf("recenter %0d %0d %0d %0d", e, tb_top.dut.g_eng[e].u_eng.cmd_r.slot,
                             command_cycles, trace_time(last_edge)));
      command_cycles++;

      if (tb_top.dut.g_eng[e].u_eng.rst === 1'b1)
        stall_cycles = 0;
      else if (tb_top.dut.g_eng[e].u_eng.accept === 1'b1) begin
        if (stall_cycles > 0)
          trace_line($sformatf("stall %0d %0d %0d %0d", e, tb_top.dut.g_eng[e].u_eng.cmd.slot,
                               stall_cycles, trace_time(last_edge)));
        stall_cycles = 0;
        command_cycles = 1;
      end else if (tb_top.dut.g_eng[e].u_eng.cmd_valid === 1'b1 &&
                   tb_top.dut.g_eng[e].u_eng.cmd_ready !== 1'b1 &&
                   tb_top.dut.g_eng[e].u_eng.stage[0] === 1'b1 && !ready_explained)
        stall_cycles++;

      ready_explained = tb_top.dut.g_eng[e].u_eng.rst !== 1'b0
                     || tb_top.dut.g_eng[e].u_eng.lost_pending_d !== 1'b0
                     || tb_top.dut.g_eng[e].u_eng.lad_urgent != '0
                     || tb_top.dut.g_eng[e].u_eng.apply_urgent !== 1'b0
                     || (tb_top.dut.g_eng[e].u_eng.stage[9] === 1'b1 &&
                         tb_top.dut.g_eng[e].u_eng.level_op === 1'b1 &&
                         tb_top.dut.g_eng[e].u_eng.urgent_after === 1'b1)
                     || !(tb_top.dut.g_eng[e].u_eng.stage_next[0] === 1'b1 ||
                          tb_top.dut.g_eng[e].u_eng.stage_next[9] === 1'b1);
    end

    always @(posedge tb_top.dut.book_clk) begin
      if (tb_top.dut.g_eng[e].u_eng.clear_all === 1'b1)
        trace_line($sformatf("clear %0d %0d %0d", e, tb_top.dut.g_eng[e].u_eng.applied_seq,
                             trace_time(last_edge)));
      if (tb_top.dut.g_eng[e].u_eng.trace_cmd === 1'b1)
        trace_line($sformatf("cmd %0d %0d %0d %0d %0d %0d %0d", e,
                             tb_top.dut.g_eng[e].u_eng.trace_op,
                             tb_top.dut.g_eng[e].u_eng.trace_seq_valid,
                             tb_top.dut.g_eng[e].u_eng.trace_seq,
                             tb_top.dut.g_eng[e].u_eng.trace_slot,
                             tb_top.dut.g_eng[e].u_eng.trace_cycles,
                             trace_time(last_edge)));
      if (tb_top.dut.g_eng[e].u_eng.trace_commit === 1'b1)
        trace_line($sformatf("commit %0d %0d %0d %0d", e,
                             tb_top.dut.g_eng[e].u_eng.commit_slot,
                             tb_top.dut.g_eng[e].u_eng.trace_commit_seq,
                             trace_time(last_edge)));
      last_edge = $realtime;
    end
  end

endmodule
