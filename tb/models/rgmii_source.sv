// ============================================================================
// rgmii_source.sv : RGMII receive line from a PHY with internal delay
// ============================================================================

module rgmii_source #(
  parameter int LINE = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  localparam real        NOMINAL_QUARTER_PS = 2000.0;
  localparam int         IFG_BYTES          = 12;
  localparam logic [3:0] INBAND_STATUS      = 4'b1101;   // link up, 1000 Mb/s, full duplex

  // ==========================================================================
  // Pending events
  // ==========================================================================
  real   ppm         = 0.0;
  bit    prefix_done = 0;

  real   frame_time [$];
  string frame_hex  [$];
  real   stop_time  [$];
  real   start_time [$];

  task automatic wait_until(input real sim_ps);
    if (sim_ps > $realtime) #(sim_ps - $realtime);
  endtask

  // ==========================================================================
  // Session reader
  // ==========================================================================
  initial begin : reader
    string path, line, word, arg1, arg2, arg3, arg4;
    string clock_name;
    int    fd, fields;
    real   t;
    bit    stopped;

    stopped    = 0;
    clock_name = $sformatf("rx%0d", LINE);
    if (!$value$plusargs("session=%s", path)) path = "";
    fd = 0;
    if (path.len() > 0) fd = $fopen(path, "r");

    while (fd != 0 && $fgets(line, fd) > 0) begin
      word = ""; arg1 = ""; arg2 = ""; arg3 = ""; arg4 = "";
      void'($sscanf(strip_comment(line), "%s %s %s %s %s", word, arg1, arg2, arg3, arg4));
      fields = field_count(word, arg1, arg2, arg3, arg4);
      if (fields <= 0) continue;

      if (word == "clock") begin
        if (arg1 == clock_name) ppm = parse_ppm(arg2);
        continue;
      end
      if (word == "config") continue;

      prefix_done = 1;
      t = event_time(word, arg1, arg2);
      if (t >= 0.0) wait_until(session_to_sim(t) - LOOKAHEAD_PS);

      if (word == "frame" && parse_line(arg1) == LINE) begin
        if (!is_hex(arg3, 0) || arg3.len() % 2 != 0)
          tb_error($realtime, $sformatf("line %0d: frame at %0.3f ns has malformed bytes",
                                        LINE, t));
        else begin
          frame_time.push_back(t);
          frame_hex.push_back(arg3);
        end
      end else if (word == "clock_stop" && parse_line(arg1) == LINE) begin
        if (stopped)
          tb_error($realtime, $sformatf("line %0d: clock_stop at %0.3f ns while stopped", LINE, t));
        stopped = 1;
        stop_time.push_back(t);
      end else if (word == "clock_start" && parse_line(arg1) == LINE) begin
        if (!stopped)
          tb_error($realtime, $sformatf("line %0d: clock_start at %0.3f ns while running", LINE, t));
        stopped = 0;
        start_time.push_back(t);
      end
    end
    prefix_done = 1;
  end

  // ==========================================================================
  // Clock and data
  // ==========================================================================
  // Each cycle has four quarters: RXC rises, the high nibble is driven, RXC
  // falls, the next low nibble is driven. Data therefore changes midway
  // between clock edges. Edges are placed on an absolute grid from the last
  // restart, so rounding to the time precision never accumulates.
  real    quarter_ps;
  real    grid_base;
  longint quarter;
  bit     sending;
  bit     shifted;
  int     byte_index;
  int     frame_bytes;
  int     idle_cycles;
  int     dropped;
  string  current;
  real    current_time;
  logic [7:0] current_byte;

  function automatic logic [7:0] frame_byte(input int index);
    if (index < 7) return 8'h55;
    if (index == 7) return 8'hD5;
    return {4'(hex_digit(current[2 * (index - 8)])), 4'(hex_digit(current[2 * (index - 8) + 1]))};
  endfunction

  task automatic next_quarter;
    quarter++;
    wait_until(grid_base + quarter * quarter_ps);
  endtask

  // Line loss
  task automatic stop_and_restart;
    real restart;

    void'(stop_time.pop_front());
    if (sending)
      tb_note($realtime, $sformatf("line %0d: clock stopped mid-frame, frame at %0.3f ns cut off",
                                   LINE, current_time));
    sending = 0;
    shifted = 0;
    rx_ctl  = 1'b0;
    rxd     = INBAND_STATUS;

    while (start_time.size() == 0) #(LOOKAHEAD_PS / 10.0);
    restart = session_to_sim(start_time.pop_front());
    wait_until(restart);

    // Frames due while the clock was stopped are lost with the line.
    while (frame_time.size() > 0 && session_to_sim(frame_time[0]) < restart) begin
      void'(frame_time.pop_front());
      void'(frame_hex.pop_front());
      dropped++;
    end
    if (dropped > 0)
      tb_note($realtime, $sformatf("line %0d: %0d frames lost while the clock was stopped",
                                   LINE, dropped));
    dropped     = 0;
    idle_cycles = IFG_BYTES;
    grid_base   = $realtime;
    quarter     = -1;
  endtask

  initial begin : line_clock
    rxc          = 1'b0;
    rx_ctl       = 1'b0;
    rxd          = INBAND_STATUS;
    sending      = 0;
    shifted      = 0;
    idle_cycles  = IFG_BYTES;
    dropped      = 0;
    current_byte = '0;

    wait (prefix_done);
    if (ppm > 1.0e6) tb_fatal($realtime, $sformatf("line %0d: malformed ppm", LINE));
    quarter_ps = NOMINAL_QUARTER_PS / (1.0 + ppm * 1.0e-6);
    grid_base  = $realtime + quarter_ps;
    quarter    = -1;

    forever begin
      // rising edge
      if (stop_time.size() > 0 &&
          session_to_sim(stop_time[0]) <= grid_base + (quarter + 1) * quarter_ps)
        stop_and_restart();
      next_quarter();
      rxc = 1'b1;

      // high nibble, RX_DV xor RX_ER
      next_quarter();
      rx_ctl = sending;
      rxd    = sending ? current_byte[7:4] : INBAND_STATUS;

      // falling edge
      next_quarter();
      rxc = 1'b0;

      // next byte, low nibble and RX_DV
      next_quarter();
      if (sending) begin
        byte_index++;
        if (byte_index == frame_bytes) begin
          sending     = 0;
          idle_cycles = 0;
        end
      end else if (idle_cycles < IFG_BYTES)
        idle_cycles++;

      if (!sending && frame_time.size() > 0 &&
          session_to_sim(frame_time[0]) <= grid_base + (quarter + 1) * quarter_ps) begin
        if (idle_cycles < IFG_BYTES)
          shifted = 1;
        else begin
          current_time = frame_time.pop_front();
          current      = frame_hex.pop_front();
          frame_bytes  = 8 + current.len() / 2;
          byte_index   = 0;
          sending      = 1;
          if (shifted)
            tb_error($realtime, $sformatf("line %0d: frame at %0.3f ns held back %0.3f ns by the 12-byte gap",
                                          LINE, current_time,
                                          trace_time($realtime) / 1000.0 - current_time));
          if (!config_done)
            tb_error($realtime, $sformatf("line %0d: frame at %0.3f ns starts before configuration finished",
                                          LINE, current_time));
          shifted = 0;
        end
      end

      if (sending) current_byte = frame_byte(byte_index);
      rx_ctl = sending;
      rxd    = sending ? current_byte[3:0] : INBAND_STATUS;
    end
  end

endmodule
