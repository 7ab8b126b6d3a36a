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

`ifdef LOB_BEHAVIOURAL

  // Behavioural ODDRX1F for simulation only
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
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
  assign txd    = rst ? 4'd0 : clk ? rise_data : fall_data;
  assign tx_ctl = rst ? 1'b0 : clk ? rise_ctl : fall_ctl;
  assign txc    = clk90;

`else

  // --------------------------------------------------------------------------
  // Data and control on tx_clk
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (
      .SCLK (clk),
      .RST  (rst),
      .D0   (data[i]),
      .D1   (data[i+4]),
      .Q    (txd[i])
    );
  end

  ODDRX1F u_ctl (
    .SCLK (clk),
    .RST  (rst),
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
