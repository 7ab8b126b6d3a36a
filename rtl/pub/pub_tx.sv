// ============================================================================
// pub_tx.sv : publish registers, packetizer and transmit MAC
// ============================================================================

module pub_tx (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       hold,

  input  logic                       reg_stb,
  input  logic                       reg_we,
  input  logic [lob_pkg::REG_AW-1:0] reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,

  input  logic [4:0]                 read_count,
  input  logic                       read_ready,
  output logic [4:0]                 read_word,
  input  logic [63:0]                read_data,
  output logic                       read_pop,
  input  logic                       stall,
  output logic                       frame_busy,

  output logic [7:0]                 tx_data,
  output logic                       tx_enable
);

  localparam int RECORD_BYTES = 200;
  localparam int RECORD_WORDS = RECORD_BYTES / 8;
  localparam int MAX_RECORDS  = 7;
  localparam int HEADER_BYTES = 66;
  localparam int GAP_BYTES    = 12;

  localparam logic [11:0] A_SRC_MAC_LO   = 12'h000;
  localparam logic [11:0] A_SRC_MAC_HI   = 12'h001;
  localparam logic [11:0] A_DST_MAC_LO   = 12'h002;
  localparam logic [11:0] A_DST_MAC_HI   = 12'h003;
  localparam logic [11:0] A_SRC_IP       = 12'h004;
  localparam logic [11:0] A_DST_IP       = 12'h005;
  localparam logic [11:0] A_PORTS        = 12'h006;
  localparam logic [11:0] A_FRAMES_SENT  = 12'h010;
  localparam logic [11:0] A_RECORDS_SENT = 12'h011;

  localparam logic [31:0] PORTS_RESET = {16'd21000, 16'd21000};

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'd0);
    return next;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [47:0] src_mac;
  logic [47:0] dst_mac;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [31:0] ports;
  logic [31:0] frames_sent;
  logic [31:0] records_sent;
  logic        frame_done;
  logic [2:0]  record_total;

  logic reg_write;
  logic reg_read;

  assign reg_write = reg_stb && reg_we;
  assign reg_read  = reg_stb && !reg_we;

  // Address decode
  logic [8:0] address_hit;

  assign address_hit = {reg_addr == A_RECORDS_SENT, reg_addr == A_FRAMES_SENT,
                        reg_addr == A_PORTS,        reg_addr == A_DST_IP,
                        reg_addr == A_SRC_IP,       reg_addr == A_DST_MAC_HI,
                        reg_addr == A_DST_MAC_LO,   reg_addr == A_SRC_MAC_HI,
                        reg_addr == A_SRC_MAC_LO};

  // The address compare and strobe are registered before the registers take
  // the write, because the held bus address reached the register enables
  // through six LUT levels. A write therefore lands one cycle later, still
  // before a read strobed in the next cycle takes its value.
  logic [8:0]  write_select;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_select <= '0;
    else
      write_select <= {9{reg_write}} & address_hit;
    write_data <= reg_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_mac <= '0;
      dst_mac <= '0;
      src_ip  <= '0;
      dst_ip  <= '0;
      ports   <= PORTS_RESET;
    end else begin
      if (write_select[0]) src_mac[31:0]  <= write_data;
      if (write_select[1]) src_mac[47:32] <= write_data[15:0];
      if (write_select[2]) dst_mac[31:0]  <= write_data;
      if (write_select[3]) dst_mac[47:32] <= write_data[15:0];
      if (write_select[4]) src_ip         <= write_data;
      if (write_select[5]) dst_ip         <= write_data;
      if (write_select[6]) ports          <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_select[7])
      frames_sent <= '0;
    else if (frame_done)
      frames_sent <= frames_sent + 1'b1;

    if (rst || write_select[8])
      records_sent <= '0;
    else if (frame_done)
      records_sent <= records_sent + 32'(record_total);
  end

  // The crossing takes this target's read data two cycles after the strobe.
  // The decode is registered as a one-hot select in the first cycle and the
  // selected value in the second, so neither the route from the held
  // address nor the read multiplexer holds the other.
  logic [8:0] read_select;

  always_ff @(posedge clk)
    read_select <= {9{reg_read}} & address_hit;

  always_ff @(posedge clk)
    reg_rdata <= ({32{read_select[0]}} & src_mac[31:0])           |
                 ({32{read_select[1]}} & {16'd0, src_mac[47:32]}) |
                 ({32{read_select[2]}} & dst_mac[31:0])           |
                 ({32{read_select[3]}} & {16'd0, dst_mac[47:32]}) |
                 ({32{read_select[4]}} & src_ip)                  |
                 ({32{read_select[5]}} & dst_ip)                  |
                 ({32{read_select[6]}} & ports)                   |
                 ({32{read_select[7]}} & frames_sent)             |
                 ({32{read_select[8]}} & records_sent);

  // ==========================================================================
  // Packetizer
  // ==========================================================================
  typedef enum logic [2:0] {
    T_IDLE,
    T_HEAD,
    T_RECORD,
    T_FCS,
    T_GAP
  } state_t;

  state_t      state;
  logic [6:0]  position;
  logic [7:0]  record_byte;
  logic [2:0]  records_left;
  logic [2:0]  word_byte;
  logic        load_next;
  logic        in_head;
  logic        in_record;
  logic [63:0] word_shift;
  logic [63:0] rotated_shift;
  logic [63:0] record_word;
  logic [63:0] publish_seq;

  logic [47:0] frame_src_mac;
  logic [47:0] frame_dst_mac;
  logic [31:0] frame_src_ip;
  logic [31:0] frame_dst_ip;
  logic [31:0] frame_ports;
  logic [19:0] checksum_sum;
  logic [15:0] record_length;
  logic [15:0] ip_length;
  logic [15:0] udp_length;

  logic        start;
  logic [2:0]  start_records;

  // A pending flush stops new frames, so the flush starts between frames.
  assign start         = state == T_IDLE && read_ready && !stall;
  assign start_records = (read_count > 5'(MAX_RECORDS)) ? 3'(MAX_RECORDS) : read_count[2:0];
  assign record_length = {6'd0, record_total, 7'd0} + {7'd0, record_total, 6'd0} +
                         {10'd0, record_total, 3'd0};
  assign frame_done    = state == T_FCS && position == 7'd3;
  assign frame_busy    = state == T_HEAD || state == T_RECORD || state == T_FCS;

  always_ff @(posedge clk) begin
    if (hold) begin
      state        <= T_GAP;
      position     <= '0;
      record_byte  <= '0;
      records_left <= '0;
      word_byte    <= '0;
      in_head      <= 1'b0;
      in_record    <= 1'b0;
      read_word    <= '0;
    end else begin
      case (state)
        T_IDLE: begin
          if (start) begin
            state        <= T_HEAD;
            position     <= '0;
            records_left <= start_records;
            in_head      <= 1'b1;
          end
        end
        T_HEAD: begin
          position <= position + 1'b1;
          if (position == 7'(HEADER_BYTES - 1)) begin
            state       <= T_RECORD;
            record_byte <= '0;
            word_byte   <= '0;
            in_head     <= 1'b0;
            in_record   <= 1'b1;
          end
        end
        T_RECORD: begin
          word_byte   <= word_byte + 1'b1;
          record_byte <= record_byte + 1'b1;
          if (word_byte == '0)
            read_word <= (read_word == 5'(RECORD_WORDS - 1)) ? 5'd0 : read_word + 1'b1;
          if (record_byte == 8'(RECORD_BYTES - 1)) begin
            record_byte  <= '0;
            records_left <= records_left - 1'b1;
            if (records_left == 3'd1) begin
              state     <= T_FCS;
              position  <= '0;
              in_record <= 1'b0;
            end
          end
        end
        T_FCS: begin
          position <= position + 1'b1;
          if (position == 7'd3) begin
            state    <= T_GAP;
            position <= '0;
          end
        end
        T_GAP: begin
          position <= position + 1'b1;
          if (position == 7'(GAP_BYTES - 1))
            state <= T_IDLE;
        end
        default: begin
          state <= T_IDLE;
        end
      endcase
    end
  end

  // The slot is released once its last word is in the shift register. The
  // pop is decided a cycle ahead from the next state and byte count, so the
  // FIFO read side far from the packetizer sees a flip-flop.
  logic pop_due;

  always_ff @(posedge clk) begin
    if (hold)
      pop_due <= 1'b0;
    else
      pop_due <= read_word == 5'(RECORD_WORDS - 1) &&
                 ((state == T_HEAD && position == 7'(HEADER_BYTES - 1)) ||
                  (state == T_RECORD && word_byte == 3'd7 &&
                   !(record_byte == 8'(RECORD_BYTES - 1) && records_left == 3'd1)));
  end

  assign read_pop = !hold && pop_due;

  // The RAM word is registered once more. It is valid two cycles after its
  // address moves and five before it is loaded. The shift register takes
  // the whole word in the cycle before the word's first byte, so mac_byte
  // reads only its top byte. The load is also set outside the records.
  always_comb begin
    if (hold)
      load_next = 1'b1;
    else if (state == T_HEAD)
      load_next = position != 7'(HEADER_BYTES - 1);
    else if (state == T_RECORD)
      load_next = word_byte == 3'd6 ||
                  (record_byte == 8'(RECORD_BYTES - 1) && records_left == 3'd1);
    else
      load_next = 1'b1;
  end

  always_ff @(posedge clk)
    record_word <= read_data;

  // The shift rotates instead of filling with zero, which keeps the load off
  // the flip-flop resets. The rotated bytes never reach the top byte before
  // the next load. Each quarter of the shift takes its own copy of the load,
  // so no one flip-flop selects all 64 bits across the device. The copies
  // are equal registers, which synthesis would merge; flow/synth.tcl keeps
  // each one and stops if their count is not four.
  assign rotated_shift = {word_shift[55:0], word_shift[63:56]};

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_shift
    logic word_load_copy;

    always_ff @(posedge clk) begin
      word_load_copy               <= load_next;
      word_shift[quarter*16 +: 16] <= word_load_copy ? record_word[quarter*16 +: 16]
                                                     : rotated_shift[quarter*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      publish_seq <= '0;
    else if (frame_done)
      publish_seq <= publish_seq + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      record_total  <= start_records;
      frame_src_mac <= src_mac;
      frame_dst_mac <= dst_mac;
      frame_src_ip  <= src_ip;
      frame_dst_ip  <= dst_ip;
      frame_ports   <= ports;
    end
  end

  // --------------------------------------------------------------------------
  // Lengths and IPv4 header checksum, worked out during the preamble
  // --------------------------------------------------------------------------
  // 0x8611 is the sum of the fixed words 0x4500, 0x4000 (DF) and 0x0111 (TTL 1,
  // UDP). Identification is zero.
  logic [16:0] source_sum;
  logic [16:0] target_sum;
  logic [16:0] length_sum;
  logic [17:0] address_sum;

  always_ff @(posedge clk) begin
    if (state == T_HEAD) begin
      case (position)
        7'd0: begin
          ip_length  <= 16'd44 + record_length;
          udp_length <= 16'd24 + record_length;
          source_sum <= 17'(frame_src_ip[31:16]) + 17'(frame_src_ip[15:0]);
          target_sum <= 17'(frame_dst_ip[31:16]) + 17'(frame_dst_ip[15:0]);
        end
        7'd1: begin
          length_sum  <= 17'h0_8611 + 17'(ip_length);
          address_sum <= 18'(source_sum) + 18'(target_sum);
        end
        7'd2:    checksum_sum <= 20'(address_sum) + 20'(length_sum);
        7'd3,
        7'd4:    checksum_sum <= 20'(checksum_sum[15:0]) + 20'(checksum_sum[19:16]);
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame header bytes
  // --------------------------------------------------------------------------
  localparam int HEADER_WORDS = (HEADER_BYTES + 7) / 8;

  logic [HEADER_WORDS*8-1:0][7:0] header;
  logic [15:0]                    checksum;
  logic [63:0]                    next_group;
  logic [63:0]                    header_word;

  assign checksum = ~checksum_sum[15:0];

  always_comb begin
    header = '0;
    for (int i = 0; i < 7; i++)
      header[i] = 8'h55;
    header[7] = 8'hD5;
    for (int i = 0; i < 6; i++) begin
      header[8+i]  = frame_dst_mac[47-8*i -: 8];
      header[14+i] = frame_src_mac[47-8*i -: 8];
    end
    header[20] = 8'h08;
    header[22] = 8'h45;
    header[24] = ip_length[15:8];
    header[25] = ip_length[7:0];
    header[28] = 8'h40;
    header[30] = 8'h01;
    header[31] = 8'h11;
    header[32] = checksum[15:8];
    header[33] = checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      header[34+i] = frame_src_ip[31-8*i -: 8];
      header[38+i] = frame_dst_ip[31-8*i -: 8];
      header[42+i] = frame_ports[31-8*i -: 8];
    end
    header[46] = udp_length[15:8];
    header[47] = udp_length[7:0];
    header[50] = 8'h01;
    header[51] = 8'(record_total);
    for (int i = 0; i < 8; i++)
      header[58+i] = publish_seq[63-8*i -: 8];
  end

  // The next eight bytes are selected a word ahead, which keeps the header
  // mux off the byte path.
  always_comb begin
    next_group = '0;
    for (int g = 0; g < HEADER_WORDS - 1; g++)
      if (position[6:3] == 4'(g))
        for (int i = 0; i < 8; i++)
          next_group[63-8*i -: 8] = header[8*(g+1)+i];
  end

  always_ff @(posedge clk) begin
    if (start)
      header_word <= {{7{8'h55}}, 8'hD5};
    else if (state == T_HEAD)
      header_word <= (position[2:0] == 3'd7) ? next_group : {header_word[55:0], 8'd0};
  end

  // ==========================================================================
  // Transmit MAC
  // ==========================================================================
  logic       mac_enable;
  logic [7:0] mac_byte;
  logic       mac_crc;
  logic       mac_fcs;
  logic [31:0] crc;

  // in_head and in_record repeat the two sending states as flip-flops, so
  // every bit of mac_byte is one LUT from flip-flops.
  always_ff @(posedge clk) begin
    if (hold) begin
      mac_enable <= 1'b0;
      mac_byte   <= '0;
      mac_crc    <= 1'b0;
      mac_fcs    <= 1'b0;
    end else begin
      mac_enable <= state == T_HEAD || state == T_RECORD || state == T_FCS;
      mac_crc    <= (state == T_HEAD && position >= 7'd8) || state == T_RECORD;
      mac_fcs    <= state == T_FCS;
      mac_byte   <= ({8{in_head}} & header_word[63:56]) | ({8{in_record}} & word_shift[63:56]);
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      tx_enable <= 1'b0;
      tx_data   <= '0;
      crc       <= '1;
    end else begin
      tx_enable <= mac_enable;
      if (mac_fcs) begin
        tx_data <= ~crc[7:0];
        crc     <= crc >> 8;
      end else if (mac_crc) begin
        tx_data <= mac_byte;
        crc     <= crc_byte(crc, mac_byte);
      end else begin
        tx_data <= mac_byte;
        crc     <= '1;
      end
    end
  end

endmodule
