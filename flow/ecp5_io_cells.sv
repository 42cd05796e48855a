// Declaration of the ECP5 bidirectional pad for tools that cannot read its Yosys model
module BB (input I, input T, output O, inout B);
endmodule

// I/O cell registers for read_slang. synth_ecp5 replaces them with its own flops marked for
// the I/O cell, which nextpnr packs there when the pin is constrained.
module IFS1P3DX (input D, input SP, input SCLK, input CD, output Q);
endmodule

module OFS1P3DX (input D, input SP, input SCLK, input CD, output Q);
endmodule

module OFS1P3BX (input D, input SP, input SCLK, input PD, output Q);
endmodule
