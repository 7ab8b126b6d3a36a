// ============================================================================
// ecp5_cells.sv : ECP5 cell models for the netlist simulation
// ============================================================================

// ============================================================================
// DP16KD
// ============================================================================
// Ports follow the semantics that the Yosys ECP5 block RAM mapping assumes.
// A synchronous output reset clears the read latch at the clock edge whatever
// the clock enable, and an asynchronous one clears it at once. Data widths 9,
// 18 and 36 are modelled. In the 36-bit mode port A writes {DIB, DIA} and
// port B reads {DOB, DOA}. A read and a write of one word through different
// ports at the same clock edge return the old word.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18, DATA_WIDTH_B = 18;
  parameter [127:0] REGMODE_A = "NOREG", REGMODE_B = "NOREG";
  parameter [127:0] RESETMODE = "SYNC", ASYNC_RESET_RELEASE = "SYNC";
  parameter [39:0]  CSDECODE_A = "0b000", CSDECODE_B = "0b000";
  parameter [127:0] WRITEMODE_A = "NORMAL", WRITEMODE_B = "NORMAL";
  parameter [127:0] CLKAMUX = "CLKA", CLKBMUX = "CLKB", GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  localparam [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  localparam [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  function automatic bit width_known(input integer width);
    return width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B))
      $fatal(1, "%m: DP16KD data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "%m: a 36-bit DP16KD port needs the other port at 36 bits");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: DP16KD RESETMODE %0s is not modelled", RESETMODE);
  end

  // --------------------------------------------------------------------------
  // Array of 2,048 nine-bit bytes
  // --------------------------------------------------------------------------
  localparam [64*320-1:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [8:0] memory [2048];

  initial
    for (int word = 0; word < 1024; word++)
      {memory[2 * word + 1], memory[2 * word]} = INITIAL[(word / 16) * 320 + (word % 16) * 20 +: 18];

  function automatic int first_byte(input integer width, input logic [13:0] address);
    if (width == 36) return 4 * int'(address[13:5]);
    if (width == 18) return 2 * int'(address[13:4]);
    return int'(address[13:3]);
  endfunction

  function automatic logic [3:0] byte_enable(input integer width, input logic [13:0] address);
    if (width == 36) return address[3:0];
    if (width == 18) return {2'b00, address[1:0]};
    return 4'b0001;
  endfunction

  function automatic logic [35:0] read_word(input integer width, input logic [13:0] address);
    logic [35:0] word = '0;
    for (int lane = 0; lane < width / 9; lane++)
      word[9 * lane +: 9] = memory[first_byte(width, address) + lane];
    return word;
  endfunction

  function automatic logic [35:0] merge_word(input integer width, input logic [13:0] address,
                                             input logic [35:0] old, input logic [35:0] data);
    logic [35:0] word = old;
    logic [3:0]  enable = byte_enable(width, address);
    for (int lane = 0; lane < width / 9; lane++)
      if (enable[lane]) word[9 * lane +: 9] = data[9 * lane +: 9];
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // index 0 is port A and index 1 port B
  logic [1:0][13:0] address;
  logic [1:0][35:0] data, latch, pipe;
  logic [1:0]       clock, select, reset, async_reset, enable, output_enable, write;

  assign address[0]     = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1]     = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data[0]        = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data[1]        = {18'd0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign clock          = {CLKBMUX == "INV" ? !CLKB : CLKB, CLKAMUX == "INV" ? !CLKA : CLKA};
  assign select         = {{CSB2, CSB1, CSB0} == SELECT_B, {CSA2, CSA1, CSA0} == SELECT_A};
  assign reset          = {RSTB, RSTA};
  assign async_reset    = RESETMODE == "ASYNC" ? reset : 2'b00;
  assign enable         = {CEB, CEA} & select;
  assign output_enable  = {OCEB, OCEA};
  assign write          = {WEB, WEA};

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam integer       WIDTH = port ? DATA_WIDTH_B : DATA_WIDTH_A;
    localparam logic [127:0] MODE  = port ? WRITEMODE_B : WRITEMODE_A;

    always @(posedge clock[port] or posedge async_reset[port]) begin : access
      logic [35:0] old;
      logic [3:0]  lanes;
      if (reset[port]) begin
        if (enable[port] && write[port])
          $fatal(1, "%m: a write during the port's output reset is not modelled");
        latch[port] <= '0;
        pipe[port]  <= '0;
      end else begin
        if (output_enable[port]) pipe[port] <= latch[port];
        if (enable[port]) begin
          if (write[port] && port == 1 && WIDTH == 36)
            $fatal(1, "%m: port B of a 36-bit DP16KD only reads");
          old   = read_word(WIDTH, address[port]);
          lanes = byte_enable(WIDTH, address[port]);
          if (write[port])
            for (int lane = 0; lane < WIDTH / 9; lane++)
              if (lanes[lane])
                memory[first_byte(WIDTH, address[port]) + lane] <= data[port][9 * lane +: 9];
          if (!write[port] || MODE == "READBEFOREWRITE")
            latch[port] <= old;
          else if (MODE == "WRITETHROUGH")
            latch[port] <= merge_word(WIDTH, address[port], old, data[port]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [35:0] out_a, out_b;

  assign out_a = REGMODE_A == "OUTREG" ? pipe[0] : latch[0];
  assign out_b = REGMODE_B == "OUTREG" ? pipe[1] : latch[1];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule

// ============================================================================
// MULT18X18D
// ============================================================================
// Only the unregistered multiplier that synth_ecp5 maps is modelled.
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter [127:0] REG_INPUTA_CLK = "NONE", REG_INPUTA_CE = "CE0", REG_INPUTA_RST = "RST0";
  parameter [127:0] REG_INPUTB_CLK = "NONE", REG_INPUTB_CE = "CE0", REG_INPUTB_RST = "RST0";
  parameter [127:0] REG_INPUTC_CLK = "NONE", REG_INPUTC_CE = "CE0", REG_INPUTC_RST = "RST0";
  parameter [127:0] REG_PIPELINE_CLK = "NONE", REG_PIPELINE_CE = "CE0", REG_PIPELINE_RST = "RST0";
  parameter [127:0] REG_OUTPUT_CLK = "NONE", REG_OUTPUT_CE = "CE0", REG_OUTPUT_RST = "RST0";
  parameter [127:0] CLK0_DIV = "ENABLED", CLK1_DIV = "ENABLED", CLK2_DIV = "ENABLED", CLK3_DIV = "ENABLED";
  parameter [127:0] HIGHSPEED_CLK = "NONE", GSR = "ENABLED", CAS_MATCH_REG = "FALSE";
  parameter [127:0] SOURCEB_MODE = "B_SHIFT", MULT_BYPASS = "DISABLED", RESETMODE = "SYNC";

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "%m: registered or bypassed MULT18X18D is not modelled");

  logic signed [18:0] a, b;
  logic signed [37:0] product;

  assign a       = {SIGNEDA & A17, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b       = {SIGNEDB & B17, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign product = a * b;
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule

// ============================================================================
// EHXPLLL
// ============================================================================
// The project's behavioural PLL stands in for the cell, one instance an
// output. Each output runs at CLKI * CLKFB_DIV * CLKOP_DIV / (CLKI_DIV * DIV)
// and is delayed by its CPHASE and FPHASE steps of the VCO beyond those of
// CLKOP, which the feedback aligns with CLKI.
module EHXPLLL (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
  parameter integer CLKI_DIV = 1, CLKFB_DIV = 1;
  parameter integer CLKOP_DIV = 8, CLKOS_DIV = 8, CLKOS2_DIV = 8, CLKOS3_DIV = 8;
  parameter integer CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0, CLKOS3_CPHASE = 0;
  parameter integer CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0;
  parameter [127:0] CLKOP_ENABLE = "ENABLED", CLKOS_ENABLE = "DISABLED";
  parameter [127:0] CLKOS2_ENABLE = "DISABLED", CLKOS3_ENABLE = "DISABLED";
  parameter [127:0] OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB";
  parameter [127:0] OUTDIVIDER_MUXC = "DIVC", OUTDIVIDER_MUXD = "DIVD";
  parameter [127:0] FEEDBK_PATH = "CLKOP", DPHASE_SOURCE = "DISABLED";
  parameter [127:0] STDBY_ENABLE = "DISABLED", PLLRST_ENA = "DISABLED", INTFB_WAKE = "DISABLED";

  initial
    if ((FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP") || DPHASE_SOURCE != "DISABLED" ||
        OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC" ||
        OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "%m: EHXPLLL feedback, dynamic phase or divider routing is not modelled");

  localparam real VCO_MULTIPLY = real'(CLKFB_DIV * CLKOP_DIV) / real'(CLKI_DIV);
  localparam real OP_STEPS     = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;

  // An output set behind CLKOP (a disabled one left at its default phase)
  // is taken a whole period later, because a delay may not be negative.
  function automatic real degrees(input integer divider, input integer cphase, input integer fphase);
    real phase = (cphase + fphase / 8.0 - OP_STEPS) / divider * 360.0;
    while (phase < 0.0) phase = phase + 360.0;
    return phase;
  endfunction

  localparam [127:0] DIVIDERS = {CLKOS3_DIV, CLKOS2_DIV, CLKOS_DIV, CLKOP_DIV};
  localparam [127:0] CPHASES  = {CLKOS3_CPHASE, CLKOS2_CPHASE, CLKOS_CPHASE, CLKOP_CPHASE};
  localparam [127:0] FPHASES  = {CLKOS3_FPHASE, CLKOS2_FPHASE, CLKOS_FPHASE, CLKOP_FPHASE};

  logic [3:0] clocks;
  logic [3:0] locked;

  // outputs CLKOP, CLKOS, CLKOS2 and CLKOS3 in that order
  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
    localparam integer DIVIDER = DIVIDERS[32 * output_index +: 32];

    logic unused_0, unused_1;

    pll_behavioural #(
      .MULTIPLY_2 (VCO_MULTIPLY / DIVIDER),
      .PHASE_2    (degrees(DIVIDER, CPHASES[32 * output_index +: 32], FPHASES[32 * output_index +: 32]))
    ) u_output (
      .clk_in (CLKI),
      .clk_0  (unused_0),
      .clk_1  (unused_1),
      .clk_2  (clocks[output_index]),
      .locked (locked[output_index])
    );
  end

  assign CLKOP    = CLKOP_ENABLE == "ENABLED" && clocks[0];
  assign CLKOS    = CLKOS_ENABLE == "ENABLED" && clocks[1];
  assign CLKOS2   = CLKOS2_ENABLE == "ENABLED" && clocks[2];
  assign CLKOS3   = CLKOS3_ENABLE == "ENABLED" && clocks[3];
  assign LOCK     = locked[0];
  assign INTLOCK  = locked[0];
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule

// ============================================================================
// IDDRX1F and ODDRX1F
// ============================================================================
// Both follow the behavioural I/O registers of the receive and publish pins.
module IDDRX1F (
  input  D, SCLK, RST,
  output logic Q0, Q1
);
  parameter [127:0] GSR = "ENABLED";

  logic rise, fall;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1} <= 2'b00;
    else     {Q0, Q1} <= {rise, fall};

endmodule

module ODDRX1F (
  input  SCLK, RST, D0, D1,
  output Q
);
  parameter [127:0] GSR = "ENABLED";

  logic rise, fall;

  always @(posedge SCLK or posedge RST)
    if (RST) {rise, fall} <= 2'b00;
    else     {rise, fall} <= {D0, D1};

  // the reset clears the output at once
  assign Q = RST ? 1'b0 : SCLK ? rise : fall;

endmodule

// ============================================================================
// DELAYG
// ============================================================================
// The fixed input delay of the bridge pins is a wire here, as in the
// behavioural build.
module DELAYG (
  input  A,
  output Z
);
  parameter [127:0] DEL_MODE  = "USER_DEFINED";
  parameter integer DEL_VALUE = 0;

  assign Z = A;

endmodule
