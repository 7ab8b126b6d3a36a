// ============================================================================
// rx_filter.sv : IPv4, UDP and datagram header checks
// ============================================================================

module rx_filter #(
  parameter int SEGMENT = 0
) (
  input  logic        rx_clk,
  input  logic        rst,
  input  logic        start,
  input  logic        byte_valid,
  input  logic [7:0]  data,
  input  logic [10:0] index,
  input  logic [15:0] udp_port,
  output logic        pass_filter,
  output logic        pass_datagram,
  output logic [10:0] payload_length
);

  logic        filter_fail;
  logic        datagram_fail;
  logic [7:0]  filter_miss;
  logic [1:0]  datagram_miss;
  logic [7:0]  header_match;
  logic [1:0]  datagram_match;
  logic [19:0] checksum;
  logic [16:0] checksum_fold;
  logic        checksum_ok;
  logic [15:0] udp_length;
  logic [15:0] count;
  logic        length_ok;
  logic        udp_seen;
  logic        payload_seen;
  logic [11:0] payload_end;

  // Last byte index of a frame whose payload is complete, FCS included
  assign payload_end    = {count[5:0] + 7'd1, 5'b11101};
  assign payload_length = {count[5:0], 5'b10000};

  // ==========================================================================
  // Field positions
  // ==========================================================================
  // at_field[n] equals index == POSITION[n] in every cycle. It is registered
  // from the next index, which start clears and byte_valid advances up to
  // 2,047 in rx_mac, so each field check starts from one flip-flop instead
  // of an 11-bit compare. at_checksum covers the IPv4 header, bytes 14 to 33.
  localparam int FIELDS = 14;

  localparam int ETHERTYPE_HIGH = 0;
  localparam int ETHERTYPE_LOW  = 1;
  localparam int IP_VERSION     = 2;
  localparam int FRAGMENT_HIGH  = 3;
  localparam int FRAGMENT_LOW   = 4;
  localparam int PROTOCOL       = 5;
  localparam int PORT_HIGH      = 6;
  localparam int PORT_LOW       = 7;
  localparam int LENGTH_HIGH    = 8;
  localparam int LENGTH_LOW     = 9;
  localparam int VERSION        = 10;
  localparam int SEGMENT_ID     = 11;
  localparam int COUNT_HIGH     = 12;
  localparam int COUNT_LOW      = 13;

  localparam logic [11*FIELDS-1:0] POSITION = {
    11'd45, 11'd44, 11'd43, 11'd42, 11'd39, 11'd38, 11'd37,
    11'd36, 11'd23, 11'd21, 11'd20, 11'd14, 11'd13, 11'd12
  };

  logic [FIELDS-1:0] at_field;
  logic              at_checksum;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      at_field    <= '0;
      at_checksum <= 1'b0;
    end else begin
      for (int n = 0; n < FIELDS; n++)
        at_field[n] <= !start && (byte_valid ? index == POSITION[11*n +: 11] - 11'd1
                                             : index == POSITION[11*n +: 11]);
      at_checksum <= !start && (byte_valid ? index >= 11'd13 && index <= 11'd32
                                           : index >= 11'd14 && index <= 11'd33);
    end

  // ==========================================================================
  // Field checks
  // ==========================================================================
  // Each checked byte keeps a miss flag of its own, and filter_fail and
  // datagram_fail are their OR, so no flag gathers every compare in its
  // enable.
  assign header_match = {data == udp_port[7:0], data == udp_port[15:8], data == 8'd17, data == 8'h00,
                         data[5:0] == 6'd0, data == 8'h45, data == 8'h00, data == 8'h08};
  assign datagram_match = {data == 8'(SEGMENT), data == 8'd1};

  assign filter_fail   = |filter_miss;
  assign datagram_fail = |datagram_miss;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      filter_miss   <= '0;
      datagram_miss <= '0;
      checksum      <= '0;
      udp_length    <= '0;
      count         <= '0;
      udp_seen      <= 1'b0;
      payload_seen  <= 1'b0;
    end else if (start) begin
      filter_miss   <= '0;
      datagram_miss <= '0;
      checksum      <= '0;
      udp_length    <= '0;
      count         <= '0;
      udp_seen      <= 1'b0;
      payload_seen  <= 1'b0;
    end else if (byte_valid) begin
      filter_miss   <= filter_miss | (at_field[PORT_LOW:ETHERTYPE_HIGH] & ~header_match);
      datagram_miss <= datagram_miss | (at_field[SEGMENT_ID:VERSION] & ~datagram_match);

      if (at_field[LENGTH_HIGH]) udp_length[15:8] <= data;
      if (at_field[LENGTH_LOW])  udp_length[7:0]  <= data;
      if (at_field[COUNT_HIGH])  count[15:8]      <= data;
      if (at_field[COUNT_LOW]) begin
        count[7:0] <= data;
        udp_seen   <= 1'b1;
      end

      if (at_checksum)
        checksum <= checksum + (index[0] ? {12'd0, data} : {4'd0, data, 8'd0});

      if ({1'b0, index} == payload_end)
        payload_seen <= 1'b1;
    end

  // ==========================================================================
  // Checksum fold and length rule
  // ==========================================================================
  // These run every cycle. A frame is judged only after byte 45, at least
  // ten cycles after the last byte they depend on, so both have settled.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      checksum_fold <= '0;
      checksum_ok   <= 1'b0;
      length_ok     <= 1'b0;
    end else begin
      checksum_fold <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
      checksum_ok   <= (checksum_fold[15:0] + {15'd0, checksum_fold[16]}) == 16'hFFFF;
      length_ok     <= count <= 16'd45 && udp_length == {5'd0, count[5:0], 5'b11000};
    end

  assign pass_filter   = !filter_fail && udp_seen && checksum_ok;
  assign pass_datagram = !datagram_fail && payload_seen && length_ok;

endmodule
