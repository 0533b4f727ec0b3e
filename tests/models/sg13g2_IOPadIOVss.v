// Functional simulation model of the kit's supply pad sg13g2_IOPadIOVss
module sg13g2_IOPadIOVss (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);

endmodule
