// ============================================================================
// sram_pins.sv : SRAM I/O registers and forwarded clock
// ============================================================================

module sram_pins (
  input  logic        sram_clk,
  input  logic        sram_capture_clk,

  input  logic        issue,
  input  logic        issue_write,
  input  logic [18:0] issue_address,
  input  logic        drive,
  input  logic [35:0] drive_word,
  output logic [35:0] capture_word,

  output logic        pin_clk,
  output logic [18:0] pin_a,
  input  logic [35:0] pin_dq_in,
  output logic [35:0] pin_dq_out,
  output logic [35:0] pin_dq_oe_n,
  output logic        pin_ce_n,
  output logic        pin_we_n,
  output logic        pin_adv_ld_n,
  output logic        pin_oe_n,
  output logic [3:0]  pin_bw_n,
  output logic        pin_zz
);

  // Every register below is packed into the I/O cell of its pin, so each one
  // may drive nothing but its pin.
  (* syn_useioff *) logic [18:0] address;
  (* syn_useioff *) logic        chip_enable_n;
  (* syn_useioff *) logic        write_enable_n;
  (* syn_useioff *) logic        output_enable_n;
  (* syn_useioff *) logic [35:0] data_out;
  (* syn_useioff *) logic [35:0] data_in;
  (* syn_useioff *) logic [35:0] data_enable_n;

  // ==========================================================================
  // Address and control
  // ==========================================================================
  // The address register loads the same value as the address bits of stage_1
  // in sram_ctrl, and neither has a reset. flow/synth.tcl keeps it apart, or
  // synthesis would merge the two and pull the I/O register out of its cell.
  always_ff @(posedge sram_clk)
    address <= issue_address;

  // The pin registers take no reset, because a reset net from the clock
  // block cannot reach every I/O cell on the right edge within one cycle.
  // Their inputs come from controller registers that are reset, so each pin
  // reaches its idle level one cycle after the controller. The initial
  // values keep the pins idle from configuration to the first clock edge.
  // OE# can then stay low, because the SRAM drives only for a read.
  initial begin
    chip_enable_n   = 1'b1;
    write_enable_n  = 1'b1;
    output_enable_n = 1'b1;
    data_out        = '1;
    data_in         = '0;
    data_enable_n   = '1;
  end

  always_ff @(posedge sram_clk) begin
    chip_enable_n   <= !issue;
    write_enable_n  <= !(issue && issue_write);
    output_enable_n <= 1'b0;
  end

  assign pin_a        = address;
  assign pin_ce_n     = chip_enable_n;
  assign pin_we_n     = write_enable_n;
  assign pin_oe_n     = output_enable_n;
  assign pin_adv_ld_n = 1'b0;
  assign pin_bw_n     = 4'b0000;
  assign pin_zz       = 1'b0;

  // ==========================================================================
  // Data bus
  // ==========================================================================
  // The data registers are kept apart from the controller's stage
  // registers, which synthesis would otherwise merge with them, and the
  // enables all equal each other and are kept apart as well. The enable is active low and reaches the
  // pad's T input with no inverter.
  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_dq
    (* keep *)
    always_ff @(posedge sram_clk)
      data_out[bit_index] <= drive_word[bit_index];

    (* keep *)
    always_ff @(posedge sram_clk)
      data_in[bit_index] <= pin_dq_in[bit_index];

    (* keep *)
    always_ff @(posedge sram_clk)
      data_enable_n[bit_index] <= !drive;
  end

  assign pin_dq_out   = data_out;
  assign pin_dq_oe_n  = data_enable_n;
  assign capture_word = data_in;

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================
  // The SRAM clock rises on the falling edge of sram_capture_clk, half a
  // cycle after that clock's phase, so the outputs change 3.0 ns after an
  // SRAM clock edge at 45 degrees.
`ifdef LOB_BEHAVIOURAL
  // simulation defines LOB_BEHAVIOURAL, and this stands in for ODDRX1F
  assign pin_clk = !sram_capture_clk;
`else
  ODDRX1F u_clock (
    .SCLK (sram_capture_clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (pin_clk)
  );
`endif

endmodule

`ifndef LOB_BEHAVIOURAL
// Port list of the ECP5 bidirectional pad, which synth_ecp5 maps to
// TRELLIS_IO, for the elaboration that precedes it.
(* blackbox *)
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
endmodule
`endif
