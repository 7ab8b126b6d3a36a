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
      clear[0]   <= write && reg_addr == A_FRAMES;
      clear[1]   <= write && reg_addr == A_FCS_ERRORS;
      clear[2]   <= write && reg_addr == A_FILTERED;
      clear[3]   <= write && reg_addr == A_DATAGRAMS;
      clear[4]   <= write && reg_addr == A_BAD_DATAGRAMS;
      clear[5]   <= write && reg_addr == A_OVERRUNS;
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
  always_ff @(posedge rx_clk or posedge rst)
    if (rst)
      reg_rdata <= '0;
    else if (reg_stb && !reg_we)
      case (reg_addr)
        A_UDP_PORT:      reg_rdata <= {16'd0, udp_port};
        A_FRAMES:        reg_rdata <= frames;
        A_FCS_ERRORS:    reg_rdata <= fcs_errors;
        A_FILTERED:      reg_rdata <= filtered;
        A_DATAGRAMS:     reg_rdata <= datagrams;
        A_BAD_DATAGRAMS: reg_rdata <= bad_datagrams;
        A_OVERRUNS:      reg_rdata <= overruns;
        default:         reg_rdata <= '0;
      endcase
    else
      reg_rdata <= '0;

endmodule
