// Simulation models of the ECP5 cells that the installed Yosys library leaves as black boxes.
// Each model covers exactly the parameter sets of tb/netlist/cell_params.txt and stops the
// simulation at time zero on any other set, so that a new setting in the netlist is never
// simulated as something it is not.

// 18 x 18 multiplier, combinational (no input, pipeline or output register)
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  // Every register bypassed and every other setting at its default
  localparam SUPPORTED = REG_INPUTA_CLK == "NONE" && REG_INPUTB_CLK == "NONE" && REG_INPUTC_CLK == "NONE" &&
    REG_PIPELINE_CLK == "NONE" && REG_OUTPUT_CLK == "NONE" && REG_INPUTA_CE == "CE0" &&
    REG_INPUTA_RST == "RST0" && REG_INPUTB_CE == "CE0" && REG_INPUTB_RST == "RST0" &&
    REG_INPUTC_CE == "CE0" && REG_INPUTC_RST == "RST0" && REG_PIPELINE_CE == "CE0" &&
    REG_PIPELINE_RST == "RST0" && REG_OUTPUT_CE == "CE0" && REG_OUTPUT_RST == "RST0" &&
    CLK0_DIV == "ENABLED" && CLK1_DIV == "ENABLED" && CLK2_DIV == "ENABLED" && CLK3_DIV == "ENABLED" &&
    HIGHSPEED_CLK == "NONE" && GSR == "ENABLED" && CAS_MATCH_REG == "FALSE" && SOURCEB_MODE == "B_SHIFT" &&
    MULT_BYPASS == "DISABLED" && RESETMODE == "SYNC";

  initial if (!SUPPORTED) $fatal(1, "MULT18X18D %m: parameter set outside tb/netlist/cell_params.txt");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // Each operand extends by its own sign input, so a mixed product is exact too
  wire signed [18:0] a_ext = {SIGNEDA & a[17], a};
  wire signed [18:0] b_ext = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_ext * b_ext;

  // The shift-in operands would need SOURCEA or SOURCEB, which the netlist ties low
  always @(SOURCEA or SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0) $fatal(1, "MULT18X18D %m: SOURCEA or SOURCEB raised");

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;
endmodule

// Input DDR register: Q0 is the bit at a rising edge of SCLK, Q1 the bit at the falling edge
// after it, both presented at the next rising edge (the generic tech_iddr)
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  parameter GSR = "ENABLED";

  initial if (GSR != "ENABLED") $fatal(1, "IDDRX1F %m: parameter set outside tb/netlist/cell_params.txt");

  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;
  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
endmodule

// Output DDR register: D0 and D1 are taken at a rising edge of SCLK, and Q shows D0 while SCLK
// is high and D1 while it is low
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
  parameter GSR = "ENABLED";

  initial if (GSR != "ENABLED") $fatal(1, "ODDRX1F %m: parameter set outside tb/netlist/cell_params.txt");

  reg high_bit = 1'b0;
  reg low_bit = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_bit <= 1'b0;
      low_bit <= 1'b0;
    end else begin
      high_bit <= D0;
      low_bit <= D1;
    end

  assign Q = SCLK ? high_bit : low_bit;
endmodule

// Input delay. The testbench has no board and no pad delays, so every tap count in the set is
// simulated as no delay at all.
module DELAYG (input A, output Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  initial if (!(DEL_MODE == "USER_DEFINED" && (DEL_VALUE == 0 || DEL_VALUE == 127)) &&
              !(DEL_MODE == "SCLK_CENTERED" && DEL_VALUE == 39))
    $fatal(1, "DELAYG %m: parameter set outside tb/netlist/cell_params.txt");

  assign Z = A;
endmodule

// Global clock buffer, which also carries the core reset
module DCCA (input CLKI, input CE, output CLKO);
  assign CLKO = CLKI & CE;
endmodule

// 16 kbit block RAM in the three layouts that synthesis uses: true dual port 2048 x 9 and
// 1024 x 18, both ports read-before-write, and 512 x 36 written on port A and read on port B.
// Output registers are off, so read data leave the array register one cycle after the address.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam INIT_ZERO =
    ~|{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
       INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
       INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
       INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
       INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
       INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
       INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
       INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  localparam WIDE = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36 && WRITEMODE_A == "NORMAL" && WRITEMODE_B == "NORMAL";
  localparam DUAL_18 = DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18;
  localparam DUAL_9 = DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9;
  localparam READ_FIRST = WRITEMODE_A == "READBEFOREWRITE" && WRITEMODE_B == "READBEFOREWRITE";
  localparam SUPPORTED = (WIDE || ((DUAL_18 || DUAL_9) && READ_FIRST)) && INIT_ZERO &&
    REGMODE_A == "NOREG" && REGMODE_B == "NOREG" && RESETMODE == "ASYNC" && ASYNC_RESET_RELEASE == "ASYNC" &&
    CSDECODE_A == "0b000" && CSDECODE_B == "0b000" && CLKAMUX == "CLKA" && CLKBMUX == "CLKB" && GSR == "DISABLED";

  initial if (!SUPPORTED) $fatal(1, "DP16KD %m: parameter set outside tb/netlist/cell_params.txt");

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // The array as 2048 bytes of 9 bits, four to a 36-bit row. A 1024 x 18 word is half a row and
  // a 2048 x 9 word one byte, lowest address in the lowest bits.
  reg [8:0]  mem [0:2047];
  reg [17:0] doa = 18'd0;
  reg [17:0] dob = 18'd0;
  reg [17:0] wide_low = 18'd0;
  integer index;
  initial for (index = 0; index < 2048; index = index + 1) mem[index] = 9'd0;

  // Row, byte lanes and data of each port's access
  wire [8:0]  row_a = ada[13:5];
  wire [8:0]  row_b = adb[13:5];
  wire [3:0]  lanes_a = WIDE ? {ADA3, ADA2, ADA1, ADA0} :
                        DUAL_18 ? (ada[4] ? {ADA1, ADA0, 2'b00} : {2'b00, ADA1, ADA0}) :
                        (4'b0001 << ada[4:3]);
  wire [3:0]  lanes_b = DUAL_18 ? (adb[4] ? 4'b1100 : 4'b0011) : (4'b0001 << adb[4:3]);
  wire [35:0] data_a = WIDE ? {dib, dia} : DUAL_18 ? {dia, dia} : {4{dia[8:0]}};
  wire [35:0] data_b = DUAL_18 ? {dib, dib} : {4{dib[8:0]}};
  wire [35:0] row_data_a = {mem[{row_a, 2'd3}], mem[{row_a, 2'd2}], mem[{row_a, 2'd1}], mem[{row_a, 2'd0}]};
  wire [35:0] row_data_b = {mem[{row_b, 2'd3}], mem[{row_b, 2'd2}], mem[{row_b, 2'd1}], mem[{row_b, 2'd0}]};

  // Port A: writes (the only port that writes in the 36-bit layout), and reads in the dual layouts
  wire write_a = WIDE ? 1'b1 : WEA;
  integer lane_a;
  always @(posedge CLKA or posedge RSTA)
    if (RSTA) begin
      doa <= 18'd0;
    end else if (CEA && select_a) begin
      if (!WIDE) doa <= DUAL_18 ? (ada[4] ? row_data_a[35:18] : row_data_a[17:0])
                                : {9'd0, row_data_a[9 * ada[4:3] +: 9]};
      if (write_a)
        for (lane_a = 0; lane_a < 4; lane_a = lane_a + 1)
          if (lanes_a[lane_a]) mem[{row_a, lane_a[1:0]}] <= data_a[9 * lane_a +: 9];
    end

  // Port B: reads, and writes in the dual layouts
  integer lane_b;
  always @(posedge CLKB or posedge RSTB)
    if (RSTB) begin
      dob <= 18'd0;
      wide_low <= 18'd0;
    end else if (CEB && select_b) begin
      if (WIDE) {dob, wide_low} <= row_data_b;
      else dob <= DUAL_18 ? (adb[4] ? row_data_b[35:18] : row_data_b[17:0])
                          : {9'd0, row_data_b[9 * adb[4:3] +: 9]};
      if (!WIDE && WEB)
        for (lane_b = 0; lane_b < 4; lane_b = lane_b + 1)
          if (lanes_b[lane_b]) mem[{row_b, lane_b[1:0]}] <= data_b[9 * lane_b +: 9];
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? wide_low : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
