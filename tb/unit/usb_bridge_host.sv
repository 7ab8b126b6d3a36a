// ============================================================================
// usb_bridge_host.sv : FT232H synchronous 245 FIFO, host side
// ============================================================================

module usb_bridge_host (
  output logic       clkout,
  output logic       rxf_n,
  output logic       txe_n,
  output logic [7:0] chip_data,
  output logic       chip_drives,
  input  logic [7:0] bus,
  input  logic       device_drives,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n
);
  timeunit 1ps;
  timeprecision 1fs;

  localparam real HALF_PS = 1.0e6 / 120.0;

  // Assumed FT232H figures: outputs change 7 ns after CLKOUT rises, and D
  // is released at the latest 7.15 ns after the first edge with OE# high.
  localparam real OUTPUT_DELAY_PS  = 7000.0;
  localparam real RELEASE_DELAY_PS = 7150.0;

  // ==========================================================================
  // Clock
  // ==========================================================================
  longint cycle = 0;

  initial begin
    clkout = 1'b0;
    forever begin
      #(HALF_PS);
      clkout = ~clkout;
    end
  end

  always @(posedge clkout) cycle <= cycle + 1;

  // ==========================================================================
  // Queues and controls
  // ==========================================================================
  logic [7:0] to_device   [$];
  logic [7:0] from_device [$];
  longint     from_cycle  [$];
  real        from_time   [$];
  longint     read_cycle  [$];
  real        read_time   [$];

  int         rx_stall_percent = 0;
  int         tx_stall_percent = 0;
  bit         hold_rx          = 1'b0;
  bit         hold_tx          = 1'b0;
  int         errors           = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("ERROR: usb cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // FIFO pins
  // ==========================================================================
  logic oe_n_before = 1'b1;

  initial begin
    rxf_n     = 1'b1;
    txe_n     = 1'b1;
    chip_data = 8'h00;
  end

  always @(posedge clkout) begin : fifo
    bit next_rxf_n, next_txe_n;

    if (rd_n === 1'b0 && oe_n === 1'b0 && rxf_n === 1'b0) begin
      void'(to_device.pop_front());
      read_cycle.push_back(cycle);
      read_time.push_back($realtime);
    end

    if (rd_n === 1'b0 && oe_n_before !== 1'b0)
      report("RD# asserted without OE# in the cycle before");
    if (wr_n === 1'b0 && oe_n === 1'b0)
      report("WR# and OE# asserted together");
    if (device_drives === 1'b1 && oe_n === 1'b0)
      report("device drives the data bus while OE# is low");

    if (wr_n === 1'b0 && txe_n === 1'b0) begin
      if (device_drives !== 1'b1)
        report("WR# with the bus not driven");
      from_device.push_back(bus);
      from_cycle.push_back(cycle);
      from_time.push_back($realtime);
    end
    oe_n_before = oe_n;

    next_rxf_n = to_device.size() == 0 || hold_rx || ($urandom % 100) < rx_stall_percent;
    next_txe_n = hold_tx || ($urandom % 100) < tx_stall_percent;
    #(OUTPUT_DELAY_PS);
    rxf_n = next_rxf_n;
    txe_n = next_txe_n;
    chip_data = to_device.size() > 0 ? to_device[0] : 8'h00;
  end

  // ==========================================================================
  // Data bus driver
  // ==========================================================================
  // The driver turns on as soon as OE# falls and off at the latest point the
  // figures allow, so every turnaround is seen at its shortest.
  initial chip_drives = 1'b0;

  always @(negedge oe_n) chip_drives = 1'b1;

  always @(posedge clkout)
    if (oe_n === 1'b1 && chip_drives) begin
      #(RELEASE_DELAY_PS);
      if (oe_n === 1'b1) chip_drives = 1'b0;
    end

endmodule
