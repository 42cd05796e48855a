// Declaration of the ECP5 bidirectional pad for tools that cannot read its Yosys model
module BB (input I, input T, output O, inout B);
endmodule

// I/O cell registers, mapped by synth_ecp5 to flops that nextpnr packs into the I/O logic
module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
endmodule

module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
endmodule

module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
endmodule
