// ============================================================================
// regbus_cdc.sv : register access crossing into one target clock
// ============================================================================

module regbus_cdc
  import lob_pkg::*;
#(
  parameter int READ_LATENCY = 1
) (
  input  logic              m_clk,
  input  logic              m_rst,
  input  logic              m_up,
  input  logic              m_start,
  input  logic              m_we,
  input  logic [REG_AW-1:0] m_addr,
  input  logic [31:0]       m_wdata,
  output logic              m_done,
  output logic [2:0]        m_status,
  output logic [31:0]       m_rdata,

  input  logic              t_clk,
  input  logic              t_rst,
  output logic              reg_stb,
  output logic              reg_we,
  output logic [REG_AW-1:0] reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [31:0]       reg_rdata,
  input  logic              reg_full
);

  // Handshake hazard. A target whose clock stops keeps its synchronizer and
  // strobe flops as they were, and would act on that stale request when the
  // clock returns, after the master has already reported a timeout. An
  // abandoned access therefore clears the target side asynchronously while
  // the request is low. Every cleared flop then has a zero input, so its
  // release needs no synchronizing. The clear is only applied to a target
  // that is down or silent for 1,024 usb_clk cycles, never to one that is
  // running normally. The request and its data have no reset in usb_clk, so
  // after a usb_clk reset the target sees the whole request or none of it.

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_DOWN    = 3'd1;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd2;
  localparam logic [2:0] STATUS_FULL    = 3'd4;

  // ==========================================================================
  // Master side
  // ==========================================================================
  typedef enum logic [1:0] {
    M_IDLE,
    M_REQUEST,
    M_RETURN,
    M_CLEAR
  } master_state_t;

  master_state_t m_state;

  logic              request;
  logic              abort;
  logic              orphan;
  logic              request_we;
  logic [REG_AW-1:0] request_addr;
  logic [31:0]       request_wdata;
  logic [9:0]        timer;
  logic              ack_meta;
  logic              ack_sync;
  logic              ack;
  logic [31:0]       ack_rdata;
  logic              ack_full;

  initial begin
    m_state       = M_RETURN;
    m_done        = 1'b0;
    m_status      = STATUS_DONE;
    m_rdata       = '0;
    request       = 1'b0;
    abort         = 1'b0;
    orphan        = 1'b1;
    request_we    = 1'b0;
    request_addr  = '0;
    request_wdata = '0;
    timer         = '0;
    ack_meta      = 1'b0;
    ack_sync      = 1'b0;
    ack           = 1'b0;
  end

  always_ff @(posedge m_clk) begin
    ack_meta <= ack;
    ack_sync <= ack_meta;
  end

  always_ff @(posedge m_clk) begin
    m_done <= 1'b0;
    timer  <= timer + 10'd1;

    case (m_state)
      M_IDLE:
        if (m_start) begin
          if (!m_up) begin
            m_done   <= 1'b1;
            m_status <= STATUS_DOWN;
            m_rdata  <= '0;
          end else begin
            request       <= 1'b1;
            request_we    <= m_we;
            request_addr  <= m_addr;
            request_wdata <= m_wdata;
            timer         <= '0;
            m_state       <= M_REQUEST;
          end
        end

      M_REQUEST:
        if (ack_sync) begin
          request  <= 1'b0;
          m_done   <= !orphan;
          m_status <= request_we && ack_full ? STATUS_FULL : STATUS_DONE;
          m_rdata  <= request_we ? '0 : ack_rdata;
          timer    <= '0;
          m_state  <= M_RETURN;
        end else if (!m_up || timer == 10'd1023) begin
          request  <= 1'b0;
          m_done   <= !orphan;
          m_status <= m_up ? STATUS_TIMEOUT : STATUS_DOWN;
          m_rdata  <= '0;
          timer    <= '0;
          abort    <= 1'b1;
          m_state  <= M_CLEAR;
        end

      M_RETURN:
        if (!ack_sync) begin
          orphan  <= 1'b0;
          m_state <= M_IDLE;
        end else if (timer == 10'd1023) begin
          timer   <= '0;
          abort   <= 1'b1;
          m_state <= M_CLEAR;
        end

      default:
        if (timer == 10'd3) begin
          abort   <= 1'b0;
          timer   <= '0;
          m_state <= M_RETURN;
        end
    endcase

    // Busy from an earlier access: complete at once
    if (m_start && m_state != M_IDLE) begin
      m_done   <= 1'b1;
      m_status <= STATUS_TIMEOUT;
      m_rdata  <= '0;
    end

    // A request in flight at reset is finished without a completion
    if (m_rst) begin
      m_done  <= 1'b0;
      abort   <= 1'b0;
      timer   <= '0;
      orphan  <= 1'b1;
      m_state <= M_RETURN;
      if (request)
        m_state <= M_REQUEST;
    end
  end

  // ==========================================================================
  // Target side
  // ==========================================================================
  logic                    request_meta;
  logic                    request_sync;
  logic                    busy;
  logic [READ_LATENCY-1:0] capture;

  initial begin
    request_meta = 1'b0;
    request_sync = 1'b0;
    busy         = 1'b0;
    capture      = '0;
    reg_stb      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
  end

  always_ff @(posedge t_clk or posedge abort)
    if (abort) begin
      request_meta <= 1'b0;
      request_sync <= 1'b0;
      busy         <= 1'b0;
      reg_stb      <= 1'b0;
      capture      <= '0;
      ack          <= 1'b0;
    end else begin
      request_meta <= request;
      request_sync <= request_meta;
      reg_stb      <= 1'b0;
      capture      <= READ_LATENCY'({capture, reg_stb});

      if (capture[READ_LATENCY-1])
        ack <= 1'b1;
      if (!busy && request_sync) begin
        busy    <= 1'b1;
        reg_stb <= 1'b1;
      end
      if (busy && !request_sync && !reg_stb && capture == '0) begin
        busy <= 1'b0;
        ack  <= 1'b0;
      end

      // After reset, wait for the request to go low before taking another
      if (t_rst) begin
        reg_stb <= 1'b0;
        capture <= '0;
        ack     <= 1'b0;
        busy    <= 1'b1;
      end
    end

  always_ff @(posedge t_clk) begin
    if (!busy && request_sync) begin
      reg_we    <= request_we;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
    if (capture[READ_LATENCY-1]) begin
      ack_rdata   <= reg_rdata;
      ack_full <= reg_full;
    end
  end

endmodule
