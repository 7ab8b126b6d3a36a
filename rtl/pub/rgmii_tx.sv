// ============================================================================
// rgmii_tx.sv : RGMII transmit output DDR cells
// ============================================================================

module rgmii_tx (
  input  logic       clk,
  input  logic       clk90,
  input  logic       rst,
  input  logic [7:0] data,
  input  logic       enable,
  input  logic       error,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // --------------------------------------------------------------------------
  // Reset on the tx_clk edges
  // --------------------------------------------------------------------------
  // The DDR cells are cleared from copies of the reset taken on both tx_clk
  // edges, so the pins change midway between TXC edges and within half a
  // period. The raw asynchronous reset would change them at any phase of TXC
  // and break the PHY's setup or hold.
  logic rst_rise;
  logic rst_fall;
  logic rst_edge;

  always_ff @(posedge clk)
    rst_rise <= rst;

  always_ff @(negedge clk)
    rst_fall <= rst;

  assign rst_edge = rst_rise | rst_fall;

`ifdef LOB_BEHAVIOURAL

  // Behavioural ODDRX1F for simulation only
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

  always_ff @(posedge clk or posedge rst_edge)
    if (rst_edge) begin
      rise_data <= '0;
      fall_data <= '0;
      rise_ctl  <= 1'b0;
      fall_ctl  <= 1'b0;
    end else begin
      rise_data <= data[3:0];
      fall_data <= data[7:4];
      rise_ctl  <= enable;
      fall_ctl  <= enable ^ error;
    end

  // the cell's reset clears its output at once
  assign txd    = rst_edge ? 4'd0 : clk ? rise_data : fall_data;
  assign tx_ctl = rst_edge ? 1'b0 : clk ? rise_ctl : fall_ctl;
  assign txc    = clk90;

`else

  // --------------------------------------------------------------------------
  // Data and control on tx_clk
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (
      .SCLK (clk),
      .RST  (rst_edge),
      .D0   (data[i]),
      .D1   (data[i+4]),
      .Q    (txd[i])
    );
  end

  ODDRX1F u_ctl (
    .SCLK (clk),
    .RST  (rst_edge),
    .D0   (enable),
    .D1   (enable ^ error),
    .Q    (tx_ctl)
  );

  // --------------------------------------------------------------------------
  // Forwarded clock on the 90 degree copy
  // --------------------------------------------------------------------------
  ODDRX1F u_txc (
    .SCLK (clk90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (txc)
  );

`endif

endmodule
