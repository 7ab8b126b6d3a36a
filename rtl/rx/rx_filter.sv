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
  // Field checks by byte index
  // ==========================================================================
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      filter_fail   <= 1'b0;
      datagram_fail <= 1'b0;
      checksum      <= '0;
      udp_length    <= '0;
      count         <= '0;
      udp_seen      <= 1'b0;
      payload_seen  <= 1'b0;
    end else if (start) begin
      filter_fail   <= 1'b0;
      datagram_fail <= 1'b0;
      checksum      <= '0;
      udp_length    <= '0;
      count         <= '0;
      udp_seen      <= 1'b0;
      payload_seen  <= 1'b0;
    end else if (byte_valid) begin
      case (index)
        11'd12: if (data != 8'h08) filter_fail <= 1'b1;
        11'd13: if (data != 8'h00) filter_fail <= 1'b1;
        11'd14: if (data != 8'h45) filter_fail <= 1'b1;
        11'd20: if (data[5:0] != 6'd0) filter_fail <= 1'b1;
        11'd21: if (data != 8'h00) filter_fail <= 1'b1;
        11'd23: if (data != 8'd17) filter_fail <= 1'b1;
        11'd36: if (data != udp_port[15:8]) filter_fail <= 1'b1;
        11'd37: if (data != udp_port[7:0]) filter_fail <= 1'b1;
        11'd38: udp_length[15:8] <= data;
        11'd39: udp_length[7:0] <= data;
        11'd42: if (data != 8'd1) datagram_fail <= 1'b1;
        11'd43: if (data != 8'(SEGMENT)) datagram_fail <= 1'b1;
        11'd44: count[15:8] <= data;
        11'd45: begin
          count[7:0] <= data;
          udp_seen   <= 1'b1;
        end
        default: ;
      endcase

      // IPv4 header words
      if (index >= 11'd14 && index <= 11'd33)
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
