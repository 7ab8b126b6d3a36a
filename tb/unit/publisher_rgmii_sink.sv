// ============================================================================
// publisher_rgmii_sink.sv : RGMII transmit capture into frames
// ============================================================================

module publisher_rgmii_sink (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd,
  input logic       rst
);
  timeunit 1ps;
  timeprecision 1fs;

  // Data must be steady this long on each side of a TXC edge, as a PHY
  // without its own delay samples it there.
  localparam real MARGIN_PS = 1500.0;

  int  errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("ERROR: %0.1f ns publish RGMII: %s", $realtime / 1000.0, text);
  endtask

  // ==========================================================================
  // Finished frames, oldest first
  // ==========================================================================
  logic [7:0] bytes   [$];
  int         lengths [$];
  real        starts  [$];
  real        ends    [$];
  bit         errored [$];
  real        last_active = 0.0;

  // ==========================================================================
  // Timing around the TXC edges
  // ==========================================================================
  real last_change = -1.0e12;
  real last_sample = -1.0e12;
  real last_reset  = 0.0;

  always @(rst) last_reset = $realtime;

  function automatic bit timed;
    return !rst && $realtime - last_reset > 20000.0;
  endfunction

  always @(tx_ctl or txd) begin
    if (timed() && $realtime - last_sample < MARGIN_PS)
      report($sformatf("data changed %0.0f ps after a TXC edge", $realtime - last_sample));
    last_change = $realtime;
  end

  task automatic sample_point;
    if (timed() && $realtime - last_change < MARGIN_PS)
      report($sformatf("data changed %0.0f ps before a TXC edge", $realtime - last_change));
    last_sample = $realtime;
  endtask

  // ==========================================================================
  // Byte capture on both edges
  // ==========================================================================
  logic       rise_ctl    = 1'b0;
  logic [3:0] rise_nibble = 4'h0;
  real        rise_time   = 0.0;
  bit         in_frame    = 0;
  int         length      = 0;
  bit         frame_error = 0;
  real        frame_start = 0.0;

  always @(posedge txc) begin
    sample_point();
    rise_ctl    = tx_ctl;
    rise_nibble = txd;
    rise_time   = $realtime;
  end

  // TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER on the
  // falling edge.
  always @(negedge txc) begin
    sample_point();
    if (rise_ctl === 1'b1) begin
      if (!in_frame) begin
        in_frame    = 1;
        length      = 0;
        frame_error = 0;
        frame_start = rise_time;
      end
      bytes.push_back({txd, rise_nibble});
      length++;
      if (tx_ctl !== 1'b1) frame_error = 1;
      last_active = $realtime;
    end else begin
      if (tx_ctl === 1'b1 && !rst) report("TX_ER without TX_EN");
      if (in_frame) begin
        lengths.push_back(length);
        starts.push_back(frame_start);
        ends.push_back($realtime);
        errored.push_back(frame_error);
        in_frame = 0;
      end
    end
  end

endmodule
