// ============================================================================
// equiv_stamp.sv : plain gray to binary conversion of the stamp
// ============================================================================

module stamp_reference
  import lob_pkg::*;
(
  input  logic [STAMP_W-1:0] time_sync,
  output logic [STAMP_W-1:0] stamp_next
);

  always_comb begin
    logic [STAMP_W-1:0] binary;
    binary[STAMP_W-1] = time_sync[STAMP_W-1];
    for (int i = STAMP_W - 2; i >= 0; i--)
      binary[i] = binary[i + 1] ^ time_sync[i];
    stamp_next = binary;
  end

endmodule
