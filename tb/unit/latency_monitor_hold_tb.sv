// ============================================================================
// latency_monitor_hold_tb.sv : commits held behind the line FIFO
// ============================================================================

module latency_monitor_hold_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import lob_pkg::*;

  // A command that needs the SRAM waits out an sram_clk reset in the engine,
  // after its line FIFO has let it go. 140,625 cycles is a reset of 1.5 ms
  // at grade 8's 93.75 MHz.
  localparam int SRAM_RESET_HOLD = 140_625;

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5333 clk = ~clk;

  logic [STAMP_W-1:0]      book_time;
  logic [STAMP_W-1:0]      book_time_gray;
  logic [3:0]              trace_commit = '0;
  logic [3:0][STAMP_W-1:0] trace_commit_stamp = '0;
  logic                    reg_stb = 1'b0;
  logic                    reg_we = 1'b0;
  logic [REG_AW-1:0]       reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic [31:0]             reg_rdata;

  latency_monitor dut (
    .clk                (clk),
    .rst                (rst),
    .book_time          (book_time),
    .book_time_gray     (book_time_gray),
    .trace_commit       (trace_commit),
    .trace_commit_stamp (trace_commit_stamp),
    .dirty_pending      (7'd0),
    .reg_stb            (reg_stb),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata)
  );

  // ==========================================================================
  // Bus and commit tasks
  // ==========================================================================
  int errors = 0;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic access(input bit write, input logic [REG_AW-1:0] addr, output logic [31:0] data);
    reg_stb  = 1'b1;
    reg_we   = write;
    reg_addr = addr;
    cycles(1);
    reg_stb  = 1'b0;
    reg_we   = 1'b0;
    data     = reg_rdata;
    cycles(1);
  endtask

  // The stamp is taken when the message arrives and the commit comes after
  // the hold, as the engine's trace gives them.
  task automatic held_commit(input int hold);
    logic [STAMP_W-1:0] stamp;
    stamp = book_time;
    cycles(hold);
    trace_commit[0]       = 1'b1;
    trace_commit_stamp[0] = stamp;
    cycles(1);
    trace_commit[0]       = 1'b0;
    cycles(20);
  endtask

  task automatic check_max(input string what, input int hold);
    logic [31:0] data;
    int          expected;
    expected = hold > LATENCY_LIMIT ? LATENCY_LIMIT : hold;
    access(1'b0, 12'h000, data);
    if (data > expected || data + 2 < expected) begin
      errors++;
      $display("ERROR: %s: held %0d cycles, LATENCY_MAX reads %0d, expected %0d",
               what, hold, data, expected);
    end else
      $display("NOTE: %s: held %0d cycles, LATENCY_MAX reads %0d", what, hold, data);
    access(1'b1, 12'h000, data);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;

    cycles(8);
    rst = 1'b0;
    cycles(100);

    held_commit(40);
    check_max("normal service", 40);

    held_commit(40_000);
    check_max("held past the limit", 40_000);

    held_commit(SRAM_RESET_HOLD);
    check_max("held through an sram_clk reset of 1.5 ms", SRAM_RESET_HOLD);

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "latency_monitor_hold_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
