// ============================================================================
// rx_regs.sv : receive line registers and counters
// ============================================================================

module rx_regs #(
  parameter int SEGMENT = 0
) (
  input  logic        rx_clk,
  input  logic        rst,

  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic [15:0] udp_port,

  input  logic        frame_event,
  input  logic        fcs_error_event,
  input  logic        filtered_event,
  input  logic        datagram_event,
  input  logic        bad_datagram_event,
  input  logic        ring_overrun_event,
  input  logic        fifo_overrun_event
);

  localparam logic [11:0] A_UDP_PORT      = 12'h000;
  localparam logic [11:0] A_FRAMES        = 12'h010;
  localparam logic [11:0] A_FCS_ERRORS    = 12'h011;
  localparam logic [11:0] A_FILTERED      = 12'h012;
  localparam logic [11:0] A_DATAGRAMS     = 12'h013;
  localparam logic [11:0] A_BAD_DATAGRAMS = 12'h014;
  localparam logic [11:0] A_OVERRUNS      = 12'h015;

  logic        write;
  logic        port_write;
  logic [15:0] port_data;
  logic [5:0]  clear;
  logic [31:0] frames;
  logic [31:0] fcs_errors;
  logic [31:0] filtered;
  logic [31:0] datagrams;
  logic [31:0] bad_datagrams;
  logic [31:0] overruns;
  logic [1:0]  overrun_step;

  assign write        = reg_stb && reg_we;
  assign overrun_step = {1'b0, ring_overrun_event} + {1'b0, fifo_overrun_event};

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // The held address comes from the bridge's crossing over a long route, so
  // every read and clear decode is an AND of four kept terms of the address.
  // Without them Yosys shares one deeper chain among all the decodes. The
  // upper terms assume that every register lies below 0x020. The map is a
  // function because Icarus takes no packed array parameter.
  function automatic logic [11:0] address_of(input int index);
    case (index)
      0:       return A_UDP_PORT;
      1:       return A_FRAMES;
      2:       return A_FCS_ERRORS;
      3:       return A_FILTERED;
      4:       return A_DATAGRAMS;
      5:       return A_BAD_DATAGRAMS;
      default: return A_OVERRUNS;
    endcase
  endfunction

  function automatic logic [2:0] field_of(input int index);
    logic [11:0] address;
    address = address_of(index);
    return address[4:2];
  endfunction

  function automatic logic [1:0] word_of(input int index);
    logic [11:0] address;
    address = address_of(index);
    return address[1:0];
  endfunction

  (* keep *) logic       upper_zero;
  (* keep *) logic       page_strobe;
  (* keep *) logic [3:0] word;
  (* keep *) logic [6:0] read_field;
  (* keep *) logic [5:0] write_field;

  assign upper_zero  = reg_addr[11:8] == 4'd0;
  assign page_strobe = reg_stb && reg_addr[7:5] == 3'd0;

  always_comb begin
    for (int i = 0; i < 4; i++)
      word[i] = reg_addr[1:0] == 2'(i);
    for (int i = 0; i < 7; i++)
      read_field[i] = !reg_we && reg_addr[4:2] == field_of(i);
    for (int i = 0; i < 6; i++)
      write_field[i] = reg_we && reg_addr[4:2] == field_of(i + 1);
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================
  // The decode is registered, so a write takes effect one cycle after its
  // strobe. Accesses through the crossing are many cycles apart, so a read
  // never meets a write that is still pending.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      port_write <= 1'b0;
      port_data  <= '0;
      clear      <= '0;
    end else begin
      port_write <= write && reg_addr == A_UDP_PORT;
      port_data  <= reg_wdata[15:0];
      for (int i = 0; i < 6; i++)
        clear[i] <= upper_zero && page_strobe && word[word_of(i + 1)] && write_field[i];
    end

  // ==========================================================================
  // Port register
  // ==========================================================================
  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      udp_port <= 16'(20000 + SEGMENT);
    else if (port_write)
      udp_port <= port_data;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // A clear restarts a counter from the events of its own cycle, so none is
  // lost after it.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      frames        <= '0;
      fcs_errors    <= '0;
      filtered      <= '0;
      datagrams     <= '0;
      bad_datagrams <= '0;
      overruns      <= '0;
    end else begin
      frames        <= clear[0] ? {31'd0, frame_event}        : frames        + {31'd0, frame_event};
      fcs_errors    <= clear[1] ? {31'd0, fcs_error_event}    : fcs_errors    + {31'd0, fcs_error_event};
      filtered      <= clear[2] ? {31'd0, filtered_event}     : filtered      + {31'd0, filtered_event};
      datagrams     <= clear[3] ? {31'd0, datagram_event}     : datagrams     + {31'd0, datagram_event};
      bad_datagrams <= clear[4] ? {31'd0, bad_datagram_event} : bad_datagrams + {31'd0, bad_datagram_event};
      overruns      <= clear[5] ? {30'd0, overrun_step}       : overruns      + {30'd0, overrun_step};
    end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The crossing takes this target's read data two cycles after the strobe.
  // The decode is registered as a one-hot select in the first and the
  // selected value in the second, so neither the route from the held
  // address nor the read multiplexer shares a cycle with the other. The
  // value read is that of the cycle after the strobe.
  logic [6:0] read_select;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      read_select <= '0;
    else begin
      for (int i = 0; i < 7; i++)
        read_select[i] <= upper_zero && page_strobe && word[word_of(i)] && read_field[i];
    end

  always_ff @(posedge rx_clk)
    reg_rdata <= ({32{read_select[0]}} & {16'd0, udp_port}) |
                 ({32{read_select[1]}} & frames)            |
                 ({32{read_select[2]}} & fcs_errors)        |
                 ({32{read_select[3]}} & filtered)          |
                 ({32{read_select[4]}} & datagrams)         |
                 ({32{read_select[5]}} & bad_datagrams)     |
                 ({32{read_select[6]}} & overruns);

endmodule
