// Functional simulation model of the kit's sg13g2_IOPadOut16mA, with pad as an output
module sg13g2_IOPadOut16mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule
