// Cell models of tb/netlist/ecp5_models.v against the RTL operators they stand for
`timescale 1ns / 1ps

module tb_cells;

  // Planted wrong parameter: 0 none, 1 MULT18X18D, 2 IDDRX1F, 3 ODDRX1F, 4 DELAYG, 5 DP16KD
`ifdef PLANT
  localparam int PLANT = `PLANT;
`else
  localparam int PLANT = 0;
`endif

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 10) $display("cells: FAIL %s at %0t", what, $time);
    end
  endtask

  // Multiplier against the signed and unsigned product
  logic [17:0] mult_a, mult_b;
  logic        signed_a, signed_b;
  logic [35:0] mult_p;
  logic        mult_signed_p;

  MULT18X18D #(.REG_OUTPUT_CLK(PLANT == 1 ? "CLK0" : "NONE")) u_mult (
    .A17(mult_a[17]), .A16(mult_a[16]), .A15(mult_a[15]), .A14(mult_a[14]), .A13(mult_a[13]), .A12(mult_a[12]),
    .A11(mult_a[11]), .A10(mult_a[10]), .A9(mult_a[9]), .A8(mult_a[8]), .A7(mult_a[7]), .A6(mult_a[6]),
    .A5(mult_a[5]), .A4(mult_a[4]), .A3(mult_a[3]), .A2(mult_a[2]), .A1(mult_a[1]), .A0(mult_a[0]),
    .B17(mult_b[17]), .B16(mult_b[16]), .B15(mult_b[15]), .B14(mult_b[14]), .B13(mult_b[13]), .B12(mult_b[12]),
    .B11(mult_b[11]), .B10(mult_b[10]), .B9(mult_b[9]), .B8(mult_b[8]), .B7(mult_b[7]), .B6(mult_b[6]),
    .B5(mult_b[5]), .B4(mult_b[4]), .B3(mult_b[3]), .B2(mult_b[2]), .B1(mult_b[1]), .B0(mult_b[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P35(mult_p[35]), .P34(mult_p[34]), .P33(mult_p[33]), .P32(mult_p[32]), .P31(mult_p[31]), .P30(mult_p[30]),
    .P29(mult_p[29]), .P28(mult_p[28]), .P27(mult_p[27]), .P26(mult_p[26]), .P25(mult_p[25]), .P24(mult_p[24]),
    .P23(mult_p[23]), .P22(mult_p[22]), .P21(mult_p[21]), .P20(mult_p[20]), .P19(mult_p[19]), .P18(mult_p[18]),
    .P17(mult_p[17]), .P16(mult_p[16]), .P15(mult_p[15]), .P14(mult_p[14]), .P13(mult_p[13]), .P12(mult_p[12]),
    .P11(mult_p[11]), .P10(mult_p[10]), .P9(mult_p[9]), .P8(mult_p[8]), .P7(mult_p[7]), .P6(mult_p[6]),
    .P5(mult_p[5]), .P4(mult_p[4]), .P3(mult_p[3]), .P2(mult_p[2]), .P1(mult_p[1]), .P0(mult_p[0]),
    .SIGNEDP(mult_signed_p)
  );

  function automatic logic [35:0] product(logic [17:0] a, logic [17:0] b, logic sa, logic sb);
    logic signed [18:0] wide_a = {sa & a[17], a};
    logic signed [18:0] wide_b = {sb & b[17], b};
    if (sa && sb) return 36'($signed(a) * $signed(b));
    if (!sa && !sb) return 36'(a * b);
    return 36'(wide_a * wide_b);
  endfunction

  task automatic test_mult();
    logic [17:0] corners [6] = '{18'h00000, 18'h00001, 18'h1FFFF, 18'h20000, 18'h3FFFF, 18'h2AAAA};
    // Netlist setting first (both operands signed), then the other three for completeness
    for (int mode = 0; mode < 4; mode++) begin
      signed_a = mode == 0 || mode == 2;
      signed_b = mode == 0 || mode == 3;
      for (int i = 0; i < 6; i++)
        for (int j = 0; j < 6; j++) begin
          mult_a = corners[i];
          mult_b = corners[j];
          #1 check(mult_p == product(mult_a, mult_b, signed_a, signed_b), "MULT18X18D corner product");
        end
      for (int n = 0; n < 20000; n++) begin
        mult_a = 18'($urandom);
        mult_b = 18'($urandom);
        #1 check(mult_p == product(mult_a, mult_b, signed_a, signed_b), "MULT18X18D product");
        check(mult_signed_p == (signed_a | signed_b), "MULT18X18D SIGNEDP");
      end
    end
  endtask

  // Input and output DDR cells on a 120 MHz clock
  logic ddr_clk = 1'b0;
  logic ddr_pad = 1'b0;
  logic iddr_q0, iddr_q1, generic_rise, generic_fall;

  IDDRX1F #(.GSR(PLANT == 2 ? "DISABLED" : "ENABLED")) u_iddr (
    .D(ddr_pad), .SCLK(ddr_clk), .RST(1'b0), .Q0(iddr_q0), .Q1(iddr_q1));
  tech_iddr u_generic_iddr (.clk(ddr_clk), .pad(ddr_pad), .q_rise(generic_rise), .q_fall(generic_fall));

  logic oddr_d0 = 1'b0, oddr_d1 = 1'b0, oddr_q;
  ODDRX1F #(.GSR(PLANT == 3 ? "DISABLED" : "ENABLED")) u_oddr (
    .SCLK(ddr_clk), .RST(1'b0), .D0(oddr_d0), .D1(oddr_d1), .Q(oddr_q));

  // The output cell sends the D0 taken at a rising edge while the clock is high and the D1 taken
  // at the same edge while it is low, as a generic output DDR register does
  task automatic test_ddr();
    logic taken_d0 = 1'b0, taken_d1 = 1'b0;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      // data change a quarter period before each edge, as a centre-aligned link
      #1.04 ddr_pad = 1'($urandom);
      oddr_d0 = 1'($urandom);
      oddr_d1 = 1'($urandom);
      #1.04 ddr_clk = 1'b1;
      taken_d0 = oddr_d0;
      taken_d1 = oddr_d1;
      #0.5;
      if (cycle > 1) begin
        check(iddr_q0 == generic_rise && iddr_q1 == generic_fall, "IDDRX1F against tech_iddr");
        check(oddr_q == taken_d0, "ODDRX1F high half");
      end
      #1.04 ddr_pad = 1'($urandom);
      #0.54 ddr_clk = 1'b0;
      #0.5 if (cycle > 1) check(oddr_q == taken_d1, "ODDRX1F low half");
    end
  endtask

  // Input delays of every parameter set in the netlist, simulated as no delay
  logic delay_in = 1'b0;
  logic delay_short, delay_long, delay_centered;
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay_short (.A(delay_in), .Z(delay_short));
  DELAYG #(.DEL_MODE(PLANT == 4 ? "SCLK_ALIGNED" : "USER_DEFINED"), .DEL_VALUE(127)) u_delay_long (
    .A(delay_in), .Z(delay_long));
  DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(39)) u_delay_centered (.A(delay_in), .Z(delay_centered));

  task automatic test_delay();
    for (int n = 0; n < 1000; n++) begin
      #3 delay_in = ~delay_in;
      #0.001 check(delay_short == delay_in && delay_long == delay_in && delay_centered == delay_in,
                     "DELAYG without delay");
    end
  endtask

  // Global buffer, enabled and stopped
  logic global_in = 1'b0;
  logic global_enable = 1'b1;
  logic global_out;
  DCCA u_global (.CLKI(global_in), .CE(global_enable), .CLKO(global_out));

  task automatic test_global();
    for (int n = 0; n < 1000; n++) begin
      #3 global_in = 1'($urandom);
      global_enable = (n % 7) != 6;
      #0.001 check(global_out == (global_in && global_enable), "DCCA output");
    end
  endtask

  // Block RAM in its three layouts against tech_ram_dp and tech_ram_sdp
  logic ram_clk = 1'b0;
  logic en_a, we_a, en_b, we_b;
  logic [10:0] addr_a, addr_b;
  logic [35:0] wdata_a, wdata_b;
  logic [17:0] doa [3], dob [3];
  logic [8:0]  generic9_a, generic9_b;
  logic [17:0] generic18_a, generic18_b;
  logic [35:0] generic36;

  tech_ram_dp #(.DEPTH(2048), .WIDTH(9)) u_generic9 (
    .clk_a(ram_clk), .en_a(en_a), .we_a(we_a), .addr_a(addr_a), .wdata_a(wdata_a[8:0]), .rdata_a(generic9_a),
    .clk_b(ram_clk), .en_b(en_b), .we_b(we_b), .addr_b(addr_b), .wdata_b(wdata_b[8:0]), .rdata_b(generic9_b));
  tech_ram_dp #(.DEPTH(1024), .WIDTH(18)) u_generic18 (
    .clk_a(ram_clk), .en_a(en_a), .we_a(we_a), .addr_a(addr_a[9:0]), .wdata_a(wdata_a[17:0]),
    .rdata_a(generic18_a), .clk_b(ram_clk), .en_b(en_b), .we_b(we_b), .addr_b(addr_b[9:0]),
    .wdata_b(wdata_b[17:0]), .rdata_b(generic18_b));
  tech_ram_sdp #(.DEPTH(512), .WIDTH(36)) u_generic36 (
    .clk_w(ram_clk), .we(we_a), .waddr(addr_a[8:0]), .wdata(wdata_a),
    .clk_r(ram_clk), .en_r(en_b), .raddr(addr_b[8:0]), .rdata(generic36));

  // Address and byte-enable pins as synthesis connects them in each layout
  wire [13:0] ada [3] = '{{addr_a, 3'b000}, {addr_a[9:0], 2'b00, we_a, we_a}, {addr_a[8:0], 1'b0, {4{we_a}}}};
  wire [13:0] adb [3] = '{{addr_b, 3'b000}, {addr_b[9:0], 2'b00, we_b, we_b}, {addr_b[8:0], 5'b00000}};
  wire [17:0] dia [3] = '{{9'd0, wdata_a[8:0]}, wdata_a[17:0], wdata_a[17:0]};
  wire [17:0] dib [3] = '{{9'd0, wdata_b[8:0]}, wdata_b[17:0], wdata_a[35:18]};
  wire        cea [3] = '{en_a, en_a, we_a};
  wire        wea [3] = '{we_a, we_a, 1'b1};
  wire        web [3] = '{we_b, we_b, 1'b0};

  for (genvar layout = 0; layout < 3; layout++) begin : g_ram
    localparam int WIDTH = layout == 0 ? 9 : layout == 1 ? 18 : 36;
    localparam string MODE = layout == 2 ? "NORMAL" : (PLANT == 5 && layout == 1) ? "WRITETHROUGH" : "READBEFOREWRITE";
    DP16KD #(
      .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
      .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A(MODE), .WRITEMODE_B(MODE), .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
    ) u_ram (
      .DIA17(dia[layout][17]), .DIA16(dia[layout][16]), .DIA15(dia[layout][15]), .DIA14(dia[layout][14]),
      .DIA13(dia[layout][13]), .DIA12(dia[layout][12]), .DIA11(dia[layout][11]), .DIA10(dia[layout][10]),
      .DIA9(dia[layout][9]), .DIA8(dia[layout][8]), .DIA7(dia[layout][7]), .DIA6(dia[layout][6]),
      .DIA5(dia[layout][5]), .DIA4(dia[layout][4]), .DIA3(dia[layout][3]), .DIA2(dia[layout][2]),
      .DIA1(dia[layout][1]), .DIA0(dia[layout][0]),
      .ADA13(ada[layout][13]), .ADA12(ada[layout][12]), .ADA11(ada[layout][11]), .ADA10(ada[layout][10]),
      .ADA9(ada[layout][9]), .ADA8(ada[layout][8]), .ADA7(ada[layout][7]), .ADA6(ada[layout][6]),
      .ADA5(ada[layout][5]), .ADA4(ada[layout][4]), .ADA3(ada[layout][3]), .ADA2(ada[layout][2]),
      .ADA1(ada[layout][1]), .ADA0(ada[layout][0]),
      .CEA(cea[layout]), .OCEA(1'b1), .CLKA(ram_clk), .WEA(wea[layout]), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(doa[layout][17]), .DOA16(doa[layout][16]), .DOA15(doa[layout][15]), .DOA14(doa[layout][14]),
      .DOA13(doa[layout][13]), .DOA12(doa[layout][12]), .DOA11(doa[layout][11]), .DOA10(doa[layout][10]),
      .DOA9(doa[layout][9]), .DOA8(doa[layout][8]), .DOA7(doa[layout][7]), .DOA6(doa[layout][6]),
      .DOA5(doa[layout][5]), .DOA4(doa[layout][4]), .DOA3(doa[layout][3]), .DOA2(doa[layout][2]),
      .DOA1(doa[layout][1]), .DOA0(doa[layout][0]),
      .DIB17(dib[layout][17]), .DIB16(dib[layout][16]), .DIB15(dib[layout][15]), .DIB14(dib[layout][14]),
      .DIB13(dib[layout][13]), .DIB12(dib[layout][12]), .DIB11(dib[layout][11]), .DIB10(dib[layout][10]),
      .DIB9(dib[layout][9]), .DIB8(dib[layout][8]), .DIB7(dib[layout][7]), .DIB6(dib[layout][6]),
      .DIB5(dib[layout][5]), .DIB4(dib[layout][4]), .DIB3(dib[layout][3]), .DIB2(dib[layout][2]),
      .DIB1(dib[layout][1]), .DIB0(dib[layout][0]),
      .ADB13(adb[layout][13]), .ADB12(adb[layout][12]), .ADB11(adb[layout][11]), .ADB10(adb[layout][10]),
      .ADB9(adb[layout][9]), .ADB8(adb[layout][8]), .ADB7(adb[layout][7]), .ADB6(adb[layout][6]),
      .ADB5(adb[layout][5]), .ADB4(adb[layout][4]), .ADB3(adb[layout][3]), .ADB2(adb[layout][2]),
      .ADB1(adb[layout][1]), .ADB0(adb[layout][0]),
      .CEB(en_b), .OCEB(1'b1), .CLKB(ram_clk), .WEB(web[layout]), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(dob[layout][17]), .DOB16(dob[layout][16]), .DOB15(dob[layout][15]), .DOB14(dob[layout][14]),
      .DOB13(dob[layout][13]), .DOB12(dob[layout][12]), .DOB11(dob[layout][11]), .DOB10(dob[layout][10]),
      .DOB9(dob[layout][9]), .DOB8(dob[layout][8]), .DOB7(dob[layout][7]), .DOB6(dob[layout][6]),
      .DOB5(dob[layout][5]), .DOB4(dob[layout][4]), .DOB3(dob[layout][3]), .DOB2(dob[layout][2]),
      .DOB1(dob[layout][1]), .DOB0(dob[layout][0])
    );
  end

  // Random traffic on a small address range, so that reads meet recent writes and the other
  // port's write of the same cycle. Both ports never write one address in the same cycle,
  // which the RTL leaves undefined.
  task automatic test_ram();
    en_a = 0; we_a = 0; en_b = 0; we_b = 0; addr_a = 0; addr_b = 0; wdata_a = 0; wdata_b = 0;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      #2 ram_clk = 1'b1;
      #1;
      if (cycle > 0) begin
        check(doa[0][8:0] == generic9_a && dob[0][8:0] == generic9_b, "DP16KD 2048 x 9 against tech_ram_dp");
        check(doa[1] == generic18_a && dob[1] == generic18_b, "DP16KD 1024 x 18 against tech_ram_dp");
        check({dob[2], doa[2]} == generic36, "DP16KD 512 x 36 against tech_ram_sdp");
      end
      #1 ram_clk = 1'b0;
      en_a = 1'($urandom_range(0, 3) != 0);
      we_a = en_a && 1'($urandom);
      en_b = 1'($urandom_range(0, 3) != 0);
      we_b = en_b && 1'($urandom);
      addr_a = 11'($urandom_range(0, 15)) | (cycle[12] ? 11'h7F0 : 11'h000);
      addr_b = 11'($urandom_range(0, 15)) | (cycle[12] ? 11'h7F0 : 11'h000);
      if (we_a && we_b && addr_a[8:0] == addr_b[8:0]) we_b = 1'b0;
      wdata_a = {$urandom, $urandom};
      wdata_b = {$urandom, $urandom};
    end
  endtask

  initial begin
    test_mult();
    test_ddr();
    test_delay();
    test_global();
    test_ram();
    if (errors == 0 && checks > 0) $display("cells: PASSED %0d checks", checks);
    else $display("cells: FAILED %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
