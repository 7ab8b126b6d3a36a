// ============================================================================
// rx_parser.sv : released datagrams into line FIFO entries
// ============================================================================

module rx_parser
  import lob_pkg::*;
(
  input  logic               rx_clk,
  input  logic               rst,

  input  logic               out_valid,
  input  logic [7:0]         out_data,
  input  logic               out_header,
  input  logic [4:0]         out_position,
  input  logic               out_header_last,
  input  logic               out_message_last,
  input  logic               next_message_last,
  input  logic [STAMP_W-1:0] stamp,

  output logic               fifo_wr_valid,
  output line_entry_t        fifo_wr_entry,
  input  logic [9:0]         fifo_free,
  input  logic               fifo_wr_up,

  output logic [SEQ_W-1:0]   trace_seq,
  output logic               datagram_event,
  output logic               overrun_event
);

  logic [5:0]         count;
  logic [SEQ_W-9:0]   seq_head;
  logic [7:0]         type_byte;
  logic [7:0]         side_byte;
  logic [1:0]         flags;
  logic [2:0]         mtype;
  logic [31:0]        instrument;
  logic [PRICE_W-1:0] price;
  logic [QTY_W-1:0]   qty;
  logic               room;
  logic               accepted;
  line_header_t       header_entry;
  line_message_t      message_entry;

  // ==========================================================================
  // Field capture
  // ==========================================================================
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      count      <= '0;
      seq_head   <= '0;
      type_byte  <= '0;
      side_byte  <= '0;
      flags      <= '0;
      mtype      <= MT_INVALID;
      instrument <= '0;
      price      <= '0;
      qty        <= '0;
    end else if (out_valid) begin
      if (out_header) begin
        if (out_position == 5'd3) count <= out_data[5:0];
        if (out_position[4:3] == 2'b01) seq_head <= {seq_head[SEQ_W-17:0], out_data};
      end else begin
        if (out_position == 5'd0) type_byte <= out_data;
        if (out_position == 5'd1) side_byte <= out_data;
        if (out_position == 5'd2) begin
          flags <= out_data[1:0];
          mtype <= (type_byte >= 8'd1 && type_byte <= 8'd4 && side_byte <= 8'd1) ?
                   type_byte[2:0] : MT_INVALID;
        end
        if (out_position[4:2] == 3'b001) instrument <= {instrument[23:0], out_data};
        if (out_position[4:3] == 2'b01) price <= {price[PRICE_W-9:0], out_data};
        if (out_position[4:2] == 3'b100) qty <= {qty[QTY_W-9:0], out_data};
      end
    end


  // ==========================================================================
  // Entries
  // ==========================================================================
  // The room check covers the whole datagram before its header entry is
  // written. It is registered a cycle early, which is exact because entries
  // are at least 16 cycles apart. A flush of the FIFO write side cancels the
  // rest of the datagram, so the arbiter never sees messages without their
  // header.
  //
  // The FIFO write is registered. A message entry is complete from byte 19,
  // so it is loaded on the MAC's early flag and written in the cycle of its
  // last byte, as an unregistered write would be. The header needs its last
  // byte and is written one cycle after it.
  always_comb begin
    header_entry        = '0;
    header_entry.header = 1'b1;
    header_entry.seq    = {seq_head, out_data};
    header_entry.count  = count;
    header_entry.stamp  = stamp;

    message_entry            = '0;
    message_entry.mtype      = mtype;
    message_entry.side       = side_byte[0];
    message_entry.flags      = flags;
    message_entry.instrument = instrument;
    message_entry.price      = price;
    message_entry.qty        = qty;
    message_entry.stamp      = stamp[STAMP_LOW_W-1:0];
  end

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      fifo_wr_valid <= 1'b0;
      fifo_wr_entry <= '0;
    end else begin
      fifo_wr_valid <= (out_header_last && room) ||
                       (next_message_last && accepted && fifo_wr_up);
      if (out_header_last)        fifo_wr_entry <= header_entry;
      else if (next_message_last) fifo_wr_entry <= message_entry;
    end

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      room           <= 1'b0;
      accepted       <= 1'b0;
      datagram_event <= 1'b0;
      overrun_event  <= 1'b0;
    end else begin
      room           <= fifo_wr_up && fifo_free >= {4'd0, count} + 10'd1;
      datagram_event <= out_header_last && room;
      overrun_event  <= out_header_last && !room;
      if (out_header_last)  accepted <= room;
      else if (!fifo_wr_up) accepted <= 1'b0;
    end

  // ==========================================================================
  // Message sequence numbers
  // ==========================================================================
  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      trace_seq <= '0;
    else if (out_header_last)
      trace_seq <= {seq_head, out_data};
    else if (out_message_last)
      trace_seq <= trace_seq + 64'd1;

endmodule
