// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    wire released;

    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (clk),
        .rst_n (arst_n),
        .d     (1'b1),
        .q     (released)
    );

    // In test mode the domain takes the pad reset directly, so that scan
    // shift through these flops can never reset the chains.
    assign rst_sync_n = test_mode ? arst_n : released;

endmodule
