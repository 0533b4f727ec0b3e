// Empty models of the pad ring's physical-only cells

// The bond pad only reads its net, so that it can sit on top-level inputs
module bondpad_70x70 (
    input wire pad
);
endmodule

module sg13g2_Corner (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_Filler200 (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_Filler400 (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_Filler1000 (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_Filler2000 (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_Filler4000 (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_Filler10000 (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule
