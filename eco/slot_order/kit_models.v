// Functional models of the kit cells that the RTL instantiates, for a Verilator bench.

// PADS
// The kit's pad models declare the pad pin inout, which Verilator refuses on the chip's inputs.
module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut16mA (
    input  wire c2p,
    input  wire c2p_en,
    output wire pad
);

    assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// CELLS
module sg13g2_buf_1 (
    input  wire A,
    output wire X
);

    assign X = A;

endmodule

module sg13g2_buf_2 (
    input  wire A,
    output wire X
);

    assign X = A;

endmodule

module sg13g2_tielo (
    output wire L_LO
);

    assign L_LO = 1'b0;

endmodule
