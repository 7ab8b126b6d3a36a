// ============================================================================
// sram_regs.sv : SRAM controller counters
// ============================================================================

module sram_regs
  import lob_pkg::*;
(
  input  logic              sram_clk,
  input  logic              sram_down,

  input  logic              reg_stb,
  input  logic              reg_we,
  input  logic [REG_AW-1:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       reg_rdata,

  input  logic              read_event,
  input  logic              write_event,
  input  logic              fill_event,
  input  logic              parity_event
);

  // READS, WRITES, FILL_READS and PARITY_ERRORS in that order
  localparam logic [REG_AW-1:0] A_READS = 12'h010;

  logic [3:0]       clear;
  logic [3:0][31:0] count;
  logic [3:0]       event_in;

  // events are registered first to keep them off the counters' carry chains
  always_ff @(posedge sram_clk)
    event_in <= {parity_event, fill_event, write_event, read_event};

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The counters and the read data clear synchronously, while the domain is
  // down after its reset or on a write, so the clears use the flip-flops' own
  // reset inputs. An event in the cycle of the clearing write is not counted.
  for (genvar index = 0; index < 4; index++) begin : g_count
    assign clear[index] = sram_down || (reg_stb && reg_we && reg_addr == A_READS + REG_AW'(index));

    always_ff @(posedge sram_clk)
      if (clear[index]) count[index] <= '0;
      else              count[index] <= count[index] + {31'd0, event_in[index]};
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_ff @(posedge sram_clk)
    if (sram_down || !(reg_stb && !reg_we && reg_addr[REG_AW-1:2] == A_READS[REG_AW-1:2]))
      reg_rdata <= '0;
    else
      reg_rdata <= count[reg_addr[1:0]];

endmodule
