// Declaration of the ECP5 bidirectional pad for tools that cannot read its Yosys model
module BB (input I, input T, output O, inout B);
endmodule
