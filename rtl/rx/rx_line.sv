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
  // Each stamp bit is the parity of the gray bits from its own up. Left to
  // synthesis, that parity became a chain of seven or eight LUTs in every
  // form tried, and set rx_clk on grade 7. It is built from parity LUTs
  // instead, three deep: whole nibbles and the part of each bit's own nibble
  // from it up, then the nibbles above each nibble, then the two combined.
  // The result is registered one rx_clk cycle after the synchronizer.
  localparam int NIBBLES = (STAMP_W + 3) / 4;

  logic [4*NIBBLES-1:0] time_padded;
  logic [NIBBLES-1:0]   nibble_parity;
  logic [NIBBLES-1:0]   parity_above;
  logic [STAMP_W-1:0]   parity_within;
  logic [STAMP_W-1:0]   stamp_next;

  if (NIBBLES > 5) begin : g_width_check
    $error("rx_line: the stamp parity covers at most 20 bits");
  end

  assign time_padded = (4*NIBBLES)'(time_sync);

  for (genvar nibble = 0; nibble < NIBBLES; nibble++) begin : g_nibble
    logic [4*NIBBLES-1:0] above;

    assign above = (4*NIBBLES)'(nibble_parity >> (nibble + 1));

    rx_parity4 u_whole (.in(time_padded[4*nibble +: 4]), .parity(nibble_parity[nibble]));
    rx_parity4 u_above (.in(above[3:0]),                 .parity(parity_above[nibble]));
  end

  for (genvar i = 0; i < STAMP_W; i++) begin : g_stamp
    localparam int TOP = 4 * (i / 4) + 3;

    rx_parity4 u_within (.in(4'(time_padded[TOP:i])),                    .parity(parity_within[i]));
    rx_parity4 u_total  (.in({2'b00, parity_above[i / 4], parity_within[i]}), .parity(stamp_next[i]));
  end

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      time_meta <= '0;
      time_sync <= '0;
      stamp     <= '0;
    end else begin
      time_meta <= book_time_gray;
      time_sync <= time_meta;
      stamp     <= stamp_next;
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

// ============================================================================
// Four-input parity in one LUT
// ============================================================================
// An instance of the ECP5 LUT4 keeps synthesis from merging the parities into
// a chain. Simulation defines LOB_BEHAVIOURAL and takes the expression.
module rx_parity4 (
  input  logic [3:0] in,
  output logic       parity
);

`ifdef LOB_BEHAVIOURAL
  assign parity = ^in;
`else
  LUT4 #(.INIT(16'h6996)) u_lut (
    .A (in[0]),
    .B (in[1]),
    .C (in[2]),
    .D (in[3]),
    .Z (parity)
  );
`endif

endmodule

`ifndef LOB_BEHAVIOURAL
// Port list of the ECP5 LUT, for the elaboration that precedes synth_ecp5
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Z
);
endmodule
`endif
