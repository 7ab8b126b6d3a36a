// ============================================================================
// rgmii_sink.sv : publish port RGMII monitor and frame checks
// ============================================================================

module rgmii_sink (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  // Data is sampled on the TXC edges, as by a PHY without its own delay,
  // because the design shifts TXC by 90 degrees. +pub_txc_delay=PS moves
  // the sampling point for a design that leaves the delay to the PHY.
  localparam real SETUP_PS = 1000.0;
  localparam real HOLD_PS  = 1000.0;
  localparam int  MAX_TIMING_REPORTS = 10;

  real sample_delay_ps;
  real last_change    = -1.0e12;
  real last_sample    = -1.0e12;
  int  timing_reports = 0;

  initial begin
    int delay;
    if ($value$plusargs("pub_txc_delay=%d", delay)) sample_delay_ps = delay;
    else sample_delay_ps = 0.0;
    if (sample_delay_ps < 0.0 || sample_delay_ps > 3000.0)
      tb_fatal($realtime, "+pub_txc_delay must lie between 0 and 3000 ps");
  end

  // Transitions before reset_n rises are not timed.
  task automatic timing_error(input string text);
    if ($realtime < RESET_RELEASE_PS) return;
    if (timing_reports < MAX_TIMING_REPORTS)
      tb_error($realtime, $sformatf("publish RGMII: %s", text));
    timing_reports++;
  endtask

  always @(tx_ctl or txd) begin
    if ($realtime - last_sample < HOLD_PS)
      timing_error($sformatf("data changed %0.0f ps after the sampling point",
                             $realtime - last_sample));
    last_change = $realtime;
  end

  // ==========================================================================
  // Byte capture on both TXC edges
  // ==========================================================================
  logic       rise_ctl;
  logic [3:0] rise_nibble;

  task automatic sample_point;
    if ($realtime - last_change < SETUP_PS)
      timing_error($sformatf("data changed %0.0f ps before the sampling point",
                             $realtime - last_change));
    last_sample = $realtime;
  endtask

  always begin
    @(posedge txc);
    if (sample_delay_ps > 0.0) #(sample_delay_ps);
    sample_point();
    rise_ctl    = tx_ctl;
    rise_nibble = txd;
  end

  always begin
    @(negedge txc);
    if (sample_delay_ps > 0.0) #(sample_delay_ps);
    sample_point();
    take_byte(rise_ctl, rise_ctl ^ tx_ctl, {txd, rise_nibble});
  end

  // ==========================================================================
  // Frame assembly
  // ==========================================================================
  logic [7:0] frame [$];
  bit         in_frame = 0;
  string      fault;

  task automatic take_byte(input logic enable, input logic error, input logic [7:0] value);
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1;
        frame.delete();
        fault = "";
      end
      if (error !== 1'b0 && fault == "") fault = "tx_er";
      if (unknown(64'(value)) && fault == "") fault = "unknown_data";
      frame.push_back(value);
    end else if (in_frame) begin
      in_frame = 0;
      finish_frame();
    end
  endtask

  function automatic logic [31:0] crc32(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic int word16(input int index);
    return int'({frame[index], frame[index + 1]});
  endfunction

  // Offsets from the start of the frame, preamble included
  localparam int ETH = 8;
  localparam int IP  = ETH + 14;
  localparam int UDP = IP + 20;
  localparam int PAY = UDP + 8;

  function automatic string check_frame;
    logic [31:0] crc;
    int          sum, ip_length, frame_length;

    frame_length = frame.size() - ETH;
    for (int i = 0; i < 7; i++)
      if (frame[i] !== 8'h55) return "preamble";
    if (frame[7] !== 8'hD5) return "sfd";
    if (frame_length < 64) return "runt";

    crc = 32'hFFFF_FFFF;
    for (int i = ETH; i < frame.size(); i++) crc = crc32(crc, frame[i]);
    if (crc !== 32'hDEBB_20E3) return "fcs";

    if (word16(ETH + 12) != 'h0800) return "ethertype";
    if (frame[IP] !== 8'h45) return "ip_version";
    if (frame[IP + 9] !== 8'd17) return "ip_protocol";
    if (frame[IP + 8] !== 8'd1) return "ip_ttl";
    if (word16(IP + 6) != 'h4000) return "ip_fragment";

    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += word16(IP + i);
    while (sum > 'hFFFF) sum = (sum & 'hFFFF) + (sum >> 16);
    if (sum != 'hFFFF) return "ip_checksum";

    // Padding can follow the datagram only in a minimum-size frame.
    ip_length = word16(IP + 2);
    if (ip_length < 28 || ip_length > frame_length - 18) return "ip_length";
    if (ip_length != frame_length - 18 && frame_length != 64) return "ip_length";
    if (word16(UDP + 4) != ip_length - 20) return "udp_length";
    if (word16(UDP + 6) != 0) return "udp_checksum";
    return "";
  endfunction

  task automatic finish_frame;
    int payload_end;

    if (fault == "") fault = check_frame();
    if (fault != "") begin
      trace_line($sformatf("badpub %0d %s", trace_time($realtime), fault));
      tb_note($realtime, $sformatf("publish frame rejected: %s", fault));
      return;
    end

    payload_end = IP + word16(IP + 2);
    if (trace_fd != 0) begin
      $fwrite(trace_fd, "pub %0d ", trace_time($realtime));
      for (int i = PAY; i < payload_end; i++) $fwrite(trace_fd, "%02x", frame[i]);
      $fwrite(trace_fd, "\n");
    end
  endtask

endmodule
