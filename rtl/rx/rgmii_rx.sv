// ============================================================================
// rgmii_rx.sv : RGMII receive capture into bytes
// ============================================================================

module rgmii_rx (
  input  logic       rx_clk,
  input  logic       rst,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data,
  output logic       rx_sfd,
  output logic       rx_preamble
);

  logic [4:0] pins;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pins = {rx_ctl, rxd};

  // ==========================================================================
  // DDR capture
  // ==========================================================================
`ifdef LOB_BEHAVIOURAL
  // Behavioural model of IDDRX1F for simulation
  logic [4:0] rise_capture;
  logic [4:0] fall_capture;

  always_ff @(posedge rx_clk) rise_capture <= pins;
  always_ff @(negedge rx_clk) fall_capture <= pins;

  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      rise <= '0;
      fall <= '0;
    end else begin
      rise <= rise_capture;
      fall <= fall_capture;
    end
`else
  for (genvar i = 0; i < 5; i++) begin : g_iddr
    IDDRX1F u_iddr (
      .D    (pins[i]),
      .SCLK (rx_clk),
      .RST  (rst),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end
`endif

  // ==========================================================================
  // Byte assembly
  // ==========================================================================
  // The preamble and SFD compares are made here, beside the pins, so that
  // the MAC's frame start is one gate from its registers.
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      rx_dv       <= 1'b0;
      rx_er       <= 1'b0;
      rx_data     <= '0;
      rx_sfd      <= 1'b0;
      rx_preamble <= 1'b0;
    end else begin
      rx_dv       <= rise[4];
      rx_er       <= rise[4] ^ fall[4];
      rx_data     <= {fall[3:0], rise[3:0]};
      rx_sfd      <= {fall[3:0], rise[3:0]} == 8'hD5;
      rx_preamble <= {fall[3:0], rise[3:0]} == 8'h55;
    end

endmodule
