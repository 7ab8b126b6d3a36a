// ============================================================================
// iologic_top.sv : pad registers sharing one I/O cell
// ============================================================================

// FAULT 1 gives the output register a synchronous reset beside the input
// register's asynchronous one, and FAULT 2 gives the two registers different
// clock enables. FAULT 0 is the legal form.
module iologic_top #(
  parameter int FAULT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic sample,
  input  logic drive,
  input  logic d,
  output logic q,
  inout  wire  pad
);
  (* syn_useioff *) logic pad_in;
  (* syn_useioff *) logic pad_out;

  // Input register
  always_ff @(posedge clk or posedge rst)
    if (rst)                       pad_in <= 1'b0;
    else if (FAULT != 2 || sample) pad_in <= pad;

  // Output register
  if (FAULT == 1) begin : g_sync_reset
    always_ff @(posedge clk)
      if (rst)       pad_out <= 1'b0;
      else if (load) pad_out <= !d;
  end else begin : g_async_reset
    always_ff @(posedge clk or posedge rst)
      if (rst)       pad_out <= 1'b0;
      else if (load) pad_out <= !d;
  end

  assign pad = drive ? pad_out : 1'bz;
  assign q   = pad_in;
endmodule
