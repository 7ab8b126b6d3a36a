// ============================================================================
// rx_line.sv : receive front end of one feed line
// ============================================================================

module rx_line
  import lob_pkg::*;
#(
  parameter int LINE    = 0,
  parameter int SEGMENT = 0
) (
  input  logic               rx_clk,
  input  logic               rst,
  input  logic               rx_ctl,
  input  logic [3:0]         rxd,
  input  logic [STAMP_W-1:0] book_time_gray,

  output logic               fifo_wr_valid,
  output line_entry_t        fifo_wr_entry,
  input  logic [9:0]         fifo_free,
  input  logic               fifo_wr_up,

  input  logic               reg_stb,
  input  logic               reg_we,
  input  logic [REG_AW-1:0]  reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  output logic               trace_msg,
  output logic [SEQ_W-1:0]   trace_seq
);

  logic               rx_dv;
  logic               rx_er;
  logic [7:0]         rx_data;
  logic               rx_sfd;
  logic               rx_preamble;
  logic [15:0]        udp_port;

  logic               out_valid;
  logic [7:0]         out_data;
  logic               out_header;
  logic [4:0]         out_position;
  logic               out_header_last;
  logic               out_message_last;
  logic               next_message_last;

  logic               frame_event;
  logic               fcs_error_event;
  logic               filtered_event;
  logic               bad_datagram_event;
  logic               ring_overrun_event;
  logic               datagram_event;
  logic               fifo_overrun_event;

  logic [STAMP_W-1:0] time_meta;
  logic [STAMP_W-1:0] time_sync;
  logic [STAMP_W-1:0] stamp;

  // ==========================================================================
  // Book time
  // ==========================================================================
  function automatic logic [STAMP_W-1:0] gray_to_binary(input logic [STAMP_W-1:0] gray);
    logic [STAMP_W-1:0] value;
    value = gray;
    for (int shift = 1; shift < STAMP_W; shift *= 2)
      value = value ^ (value >> shift);
    return value;
  endfunction

  // The stamp is converted in a register of its own, one rx_clk cycle after
  // the synchronizer. Unregistered, the conversion of the 17-bit time was up
  // to seven LUTs deep in front of the parser's entry select and set rx_clk
  // on grade 7.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      time_meta <= '0;
      time_sync <= '0;
      stamp     <= '0;
    end else begin
      time_meta <= book_time_gray;
      time_sync <= time_meta;
      stamp     <= gray_to_binary(time_sync);
    end

  // ==========================================================================
  // Receive path
  // ==========================================================================
  rgmii_rx u_rgmii (
    .rx_clk      (rx_clk),
    .rst         (rst),
    .rx_ctl      (rx_ctl),
    .rxd         (rxd),
    .rx_dv       (rx_dv),
    .rx_er       (rx_er),
    .rx_data     (rx_data),
    .rx_sfd      (rx_sfd),
    .rx_preamble (rx_preamble)
  );

  rx_mac #(
    .SEGMENT (SEGMENT)
  ) u_mac (
    .rx_clk             (rx_clk),
    .rst                (rst),
    .rx_dv              (rx_dv),
    .rx_er              (rx_er),
    .rx_data            (rx_data),
    .rx_sfd             (rx_sfd),
    .rx_preamble        (rx_preamble),
    .udp_port           (udp_port),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_header         (out_header),
    .out_position       (out_position),
    .out_header_last    (out_header_last),
    .out_message_last   (out_message_last),
    .next_message_last  (next_message_last),
    .frame_event        (frame_event),
    .fcs_error_event    (fcs_error_event),
    .filtered_event     (filtered_event),
    .bad_datagram_event (bad_datagram_event),
    .overrun_event      (ring_overrun_event)
  );

  rx_parser u_parser (
    .rx_clk            (rx_clk),
    .rst               (rst),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_header        (out_header),
    .out_position      (out_position),
    .out_header_last   (out_header_last),
    .out_message_last  (out_message_last),
    .next_message_last (next_message_last),
    .stamp             (stamp),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_entry     (fifo_wr_entry),
    .fifo_free         (fifo_free),
    .fifo_wr_up        (fifo_wr_up),
    .trace_seq         (trace_seq),
    .datagram_event    (datagram_event),
    .overrun_event     (fifo_overrun_event)
  );

  assign trace_msg = out_message_last;

  // ==========================================================================
  // Registers
  // ==========================================================================
  rx_regs #(
    .SEGMENT (SEGMENT)
  ) u_regs (
    .rx_clk             (rx_clk),
    .rst                (rst),
    .reg_stb            (reg_stb),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .udp_port           (udp_port),
    .frame_event        (frame_event),
    .fcs_error_event    (fcs_error_event),
    .filtered_event     (filtered_event),
    .datagram_event     (datagram_event),
    .bad_datagram_event (bad_datagram_event),
    .ring_overrun_event (ring_overrun_event),
    .fifo_overrun_event (fifo_overrun_event)
  );

endmodule
