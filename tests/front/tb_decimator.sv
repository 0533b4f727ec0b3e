// Decimator against the bit-true model, vectors from model/decimator.py cases
`timescale 1ns/1ps
module tb_decimator;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [23:0] in_data = 24'd0;
    wire        in_pop;
    wire        out_valid;
    wire [31:0] out_data;

    decimator dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_pop    (in_pop),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

    always #4.237 clk = ~clk;

    // bit 32 marks an entry that the file did not fill
    reg [32:0] inputs [0:8191];
    reg [32:0] expected [0:1023];
    string     name;
    string     folder;
    integer    in_count;
    integer    out_count;
    integer    sent;
    integer    seen;
    integer    errors;
    integer    gap;
    integer    mode;
    integer    cycles;
    integer    max_interval;
    integer    last_pop;

    integer k;

    // source: FIFO-like, the word stays until popped
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (in_pop) begin
            if (cycles - last_pop > max_interval && sent > 0)
                max_interval <= cycles - last_pop;
            last_pop <= cycles;
        end
        if (rst_n) begin
            if (in_pop || !in_valid) begin
                if (in_pop)
                    sent = sent + 1;
                if (gap > 0) begin
                    gap = gap - 1;
                    in_valid <= 1'b0;
                end else if (sent < in_count) begin
                    in_valid <= 1'b1;
                    in_data <= inputs[sent][23:0];
                    // mode 0: one word per 48 cycles, 1: back to back, 2: random gaps
                    if (mode == 0)
                        gap = 46;
                    else if (mode == 2)
                        gap = ($urandom % 60 < 30) ? 0 : $urandom % 60;
                    else
                        gap = 0;
                end else begin
                    in_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (out_valid) begin
            if (seen >= out_count) begin
                $display("ERROR extra output %h", out_data);
                errors = errors + 1;
            end else if (out_data !== expected[seen][31:0]) begin
                if (errors < 10)
                    $display("ERROR output %0d: got %h expected %h", seen, out_data, expected[seen][31:0]);
                errors = errors + 1;
            end
            seen = seen + 1;
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", name))
            name = "tone";
        if (!$value$plusargs("mode=%d", mode))
            mode = 2;
        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases";
        for (k = 0; k < 8192; k = k + 1)
            inputs[k] = {1'b1, 32'd0};
        for (k = 0; k < 1024; k = k + 1)
            expected[k] = {1'b1, 32'd0};
        $readmemh({folder, "/dec_", name, "_in.hex"}, inputs);
        $readmemh({folder, "/dec_", name, "_out.hex"}, expected);
        in_count = 0;
        out_count = 0;
        while (in_count < 8192 && !inputs[in_count][32])
            in_count = in_count + 1;
        while (out_count < 1024 && !expected[out_count][32])
            out_count = out_count + 1;
        sent = 0;
        seen = 0;
        errors = 0;
        gap = 0;
        cycles = 0;
        max_interval = 0;
        last_pop = 0;
        if (in_count == 0 || out_count == 0) begin
            $display("ERROR no vectors for case %s", name);
            $display("TEST FAIL decimator %s", name);
            $finish;
        end
        #50 rst_n = 1'b1;
        wait (seen >= out_count || cycles > 60 * in_count + 1000);
        repeat (200) @(posedge clk);
        if (seen != out_count) begin
            $display("ERROR %0d outputs of %0d", seen, out_count);
            errors = errors + 1;
        end
        $display("decimator %s mode %0d: %0d inputs, %0d outputs, %0d errors, longest pop interval %0d", name, mode, in_count, seen, errors, max_interval);
        if (errors == 0)
            $display("TEST PASS decimator %s", name);
        else
            $display("TEST FAIL decimator %s", name);
        $finish;
    end

endmodule
