// ============================================================================
// rx_mac.sv : receive MAC with store-and-forward datagram ring
// ============================================================================

module rx_mac #(
  parameter int SEGMENT = 0
) (
  input  logic        rx_clk,
  input  logic        rst,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,
  input  logic        rx_sfd,
  input  logic        rx_preamble,
  input  logic [15:0] udp_port,

  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        out_header,
  output logic [4:0]  out_position,
  output logic        out_header_last,
  output logic        out_message_last,
  output logic        next_message_last,

  output logic        frame_event,
  output logic        fcs_error_event,
  output logic        filtered_event,
  output logic        bad_datagram_event,
  output logic        overrun_event
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          MAX_FRAME   = 1522;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    DISCARD
  } state_t;

  logic        line_dv;
  logic        line_er;
  logic [7:0]  line_data;
  logic        line_sfd;
  logic        line_preamble;
  logic [15:0] port;

  state_t      state;
  logic        start;
  logic [10:0] index;
  logic [31:0] crc;
  logic        line_error;
  logic        too_long;
  logic        in_payload;
  logic [10:0] stored;
  logic        payload_open;
  logic        count_load;
  logic        ring_overflow;
  logic        frame_end;
  logic        verdict_fcs;
  logic        verdict_filter;
  logic        verdict_datagram;
  logic        verdict_overflow;

  logic        pass_filter;
  logic        pass_datagram;
  logic [10:0] payload_length;

  // A read and a write never meet at one address, because a read needs a
  // committed byte and ring_full never lets a write find 2,048 bytes held.
  // no_rw_check drops the read-first bypass that Yosys otherwise puts behind
  // the EBR output.
  (* no_rw_check *)
  logic [7:0]  ring [0:2047];
  logic [11:0] write_pointer;
  logic [11:0] commit_pointer;
  logic [11:0] read_pointer;
  logic        ring_full;
  logic        write_enable;

  logic        issue;
  logic        issue_header;
  logic [4:0]  issue_position;
  logic [5:0]  issue_remaining;
  logic [5:0]  count;
  logic [7:0]  ring_data;
  logic        ring_valid;
  logic        ring_header;
  logic [4:0]  ring_position;
  logic        ring_header_last;
  logic        ring_message_last;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The capture flops sit by the pins and the MAC can be placed far from
  // them, so every input is registered again before any logic.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      line_dv       <= 1'b0;
      line_er       <= 1'b0;
      line_data     <= '0;
      line_sfd      <= 1'b0;
      line_preamble <= 1'b0;
      port          <= 16'(20000 + SEGMENT);
    end else begin
      line_dv       <= rx_dv;
      line_er       <= rx_er;
      line_data     <= rx_data;
      line_sfd      <= rx_sfd;
      line_preamble <= rx_preamble;
      port          <= udp_port;
    end

  // ==========================================================================
  // Preamble and SFD
  // ==========================================================================
  assign start = line_dv && !line_er && line_sfd && (state == IDLE || state == PREAMBLE);

  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      state <= IDLE;
    else if (!line_dv)
      state <= IDLE;
    else if (start)
      state <= FRAME;
    else if (state == IDLE || state == PREAMBLE) begin
      if (!line_er && line_preamble) state <= PREAMBLE;
      else                           state <= DISCARD;
    end

  // ==========================================================================
  // Frame body
  // ==========================================================================
  assign write_enable = state == FRAME && line_dv && in_payload && payload_open &&
                        !ring_overflow && !ring_full;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      index         <= '0;
      crc           <= '1;
      line_error    <= 1'b0;
      too_long      <= 1'b0;
      in_payload    <= 1'b0;
      stored        <= '0;
      ring_overflow <= 1'b0;
    end else if (start) begin
      index         <= '0;
      crc           <= '1;
      line_error    <= 1'b0;
      too_long      <= 1'b0;
      in_payload    <= 1'b0;
      stored        <= '0;
      ring_overflow <= 1'b0;
    end else if (state == FRAME && line_dv) begin
      crc <= crc_step(crc, line_data);
      if (line_er) line_error <= 1'b1;
      if (index != '1) index <= index + 11'd1;
      if (index >= 11'(MAX_FRAME)) too_long <= 1'b1;
      if (index == 11'd41) in_payload <= 1'b1;
      if (write_enable) stored <= stored + 11'd1;
      if (in_payload && payload_open && ring_full) ring_overflow <= 1'b1;
    end

  // payload_open is stored != payload_length, registered from the next
  // stored count and the next count field, so the write enable that drives
  // both counters starts from flip-flops. payload_length is {count, 5'b10000},
  // so one more byte matches only from a low part of 15, with no carry.
  // count_load must follow the filter's count byte at index 45.
  assign count_load = state == FRAME && line_dv && index == 11'd45;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      payload_open <= 1'b1;
    else
      payload_open <= start ||
                      !((count_load ? stored[10:5] == line_data[5:0] : stored[10:5] == payload_length[10:5]) &&
                        (write_enable ? stored[4:0] == 5'd15 : stored[4:0] == 5'd16));

  rx_filter #(
    .SEGMENT (SEGMENT)
  ) u_filter (
    .rx_clk         (rx_clk),
    .rst            (rst),
    .start          (start),
    .byte_valid     (state == FRAME && line_dv),
    .data           (line_data),
    .index          (index),
    .udp_port       (port),
    .pass_filter    (pass_filter),
    .pass_datagram  (pass_datagram),
    .payload_length (payload_length)
  );

  // ==========================================================================
  // Frame verdict
  // ==========================================================================
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      frame_end        <= 1'b0;
      verdict_fcs      <= 1'b0;
      verdict_filter   <= 1'b0;
      verdict_datagram <= 1'b0;
      verdict_overflow <= 1'b0;
    end else begin
      frame_end        <= state == FRAME && !line_dv;
      verdict_fcs      <= line_error || too_long || crc != CRC_RESIDUE;
      verdict_filter   <= !pass_filter;
      verdict_datagram <= !pass_datagram;
      verdict_overflow <= ring_overflow;
    end

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      frame_event        <= 1'b0;
      fcs_error_event    <= 1'b0;
      filtered_event     <= 1'b0;
      bad_datagram_event <= 1'b0;
      overrun_event      <= 1'b0;
    end else begin
      frame_event        <= frame_end;
      fcs_error_event    <= frame_end && verdict_fcs;
      filtered_event     <= frame_end && !verdict_fcs && verdict_filter;
      bad_datagram_event <= frame_end && !verdict_fcs && !verdict_filter && verdict_datagram;
      overrun_event      <= frame_end && !verdict_fcs && !verdict_filter && !verdict_datagram &&
                            verdict_overflow;
    end

  // ==========================================================================
  // Datagram ring
  // ==========================================================================
  // Only the UDP payload of a frame that passed every check is kept, and it
  // is exactly 16 + 32 * count bytes long, so the read side finds the
  // datagram boundaries from the count field alone.
  always_ff @(posedge rx_clk)
    if (write_enable)
      ring[write_pointer[10:0]] <= line_data;

  // The full flag is registered from the pointers of the cycle before and is
  // set from 2,047 bytes held, so a write in the next cycle still fits. The
  // ring drains a byte a cycle and holds at most one frame of payload, so
  // the early flag never stops a frame.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) ring_full <= 1'b0;
    else     ring_full <= write_pointer - read_pointer >= 12'd2047;

  // frame_good is registered from the same inputs as frame_end and the
  // verdicts, so it equals their combination in every cycle and the release
  // compare below starts from a flip-flop.
  logic        frame_good;
  logic [11:0] commit_next;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) frame_good <= 1'b0;
    else     frame_good <= state == FRAME && !line_dv && !line_error && !too_long &&
                           crc == CRC_RESIDUE && pass_filter && pass_datagram && !ring_overflow;

  assign commit_next = frame_good ? write_pointer : commit_pointer;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (frame_end) begin
      if (frame_good)
        commit_pointer <= write_pointer;
      else
        write_pointer <= commit_pointer;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 12'd1;
    end

  // ==========================================================================
  // Release at line rate
  // ==========================================================================
  // issue enables every release register, so it is a flip-flop that equals
  // read_pointer != commit_pointer. Its pointer compares are registered a
  // cycle ahead, so only a select of flags is left in front of it. The
  // compares against write_pointer are used only while frame_good is set,
  // and write_pointer never moves in the cycle before that. read_after is
  // read_ahead + 1, formed from read_ahead every cycle.
  logic [11:0] read_ahead;
  logic [11:0] read_after;
  logic [11:0] read_step;
  logic [11:0] ahead_step;
  logic        commit_at_ahead;
  logic        write_beyond_read;
  logic        write_beyond_ahead;

  assign read_step  = issue ? read_ahead : read_pointer;
  assign ahead_step = issue ? read_after : read_ahead;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      read_after         <= 12'd2;
      commit_at_ahead    <= 1'b0;
      write_beyond_read  <= 1'b0;
      write_beyond_ahead <= 1'b1;
    end else begin
      read_after         <= issue ? read_ahead + 12'd2 : read_ahead + 12'd1;
      commit_at_ahead    <= ahead_step == commit_next;
      write_beyond_read  <= read_step != write_pointer;
      write_beyond_ahead <= ahead_step != write_pointer;
    end

  always_ff @(posedge rx_clk or posedge rst)
    if (rst)             issue <= 1'b0;
    else if (frame_good) issue <= issue ? write_beyond_ahead : write_beyond_read;
    else                 issue <= issue && !commit_at_ahead;

  always_ff @(posedge rx_clk)
    if (issue)
      ring_data <= ring[read_pointer[10:0]];

`ifdef LOB_BEHAVIOURAL
  always_ff @(posedge rx_clk)
    if (!rst && issue && write_enable && read_pointer[10:0] == write_pointer[10:0])
      $error("rx_mac: ring read and write at one address");
`endif

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      read_pointer    <= '0;
      read_ahead      <= 12'd1;
      issue_header    <= 1'b1;
      issue_position  <= '0;
      issue_remaining <= '0;
    end else if (issue) begin
      read_pointer   <= read_ahead;
      read_ahead     <= read_ahead + 12'd1;
      issue_position <= issue_position + 5'd1;
      if (issue_header && issue_position == 5'd15) begin
        issue_position  <= '0;
        issue_header    <= count == 6'd0;
        issue_remaining <= count;
      end
      if (!issue_header && issue_position == 5'd31) begin
        issue_remaining <= issue_remaining - 6'd1;
        if (issue_remaining == 6'd1) issue_header <= 1'b1;
      end
    end

  // The ring output is registered once more in the fabric because the EBR
  // clock-to-output delay leaves too little of the cycle for the parser.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      ring_valid        <= 1'b0;
      ring_header       <= 1'b0;
      ring_position     <= '0;
      ring_header_last  <= 1'b0;
      ring_message_last <= 1'b0;
      out_valid         <= 1'b0;
      out_data          <= '0;
      out_header        <= 1'b0;
      out_position      <= '0;
      out_header_last   <= 1'b0;
      out_message_last  <= 1'b0;
    end else begin
      ring_valid        <= issue;
      ring_header       <= issue_header;
      ring_position     <= issue_position;
      ring_header_last  <= issue && issue_header && issue_position == 5'd15;
      ring_message_last <= issue && !issue_header && issue_position == 5'd31;
      out_valid         <= ring_valid;
      out_data          <= ring_data;
      out_header        <= ring_header;
      out_position      <= ring_position;
      out_header_last   <= ring_header_last;
      out_message_last  <= ring_message_last;
    end

  assign next_message_last = ring_message_last;

  // Message count for the issue side, read back from the released header
  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      count <= '0;
    else if (out_valid && out_header && out_position == 5'd3)
      count <= out_data[5:0];

endmodule
