// Unit testbench of ifs_add against the reference model's s * v + c for s = 1 and -1.
module add_tb;

    localparam int DEPTH = 1 << 19;
    localparam int LATENCY = 6;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic [31:0] a = '0;
    logic [31:0] b = '0;
    logic [31:0] c = '0;
    logic        out_valid;
    logic [31:0] y;

    // the lane folds the sign of s into v
    ifs_add dut (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (1'b0),
        .in_valid (in_valid),
        .x        ({a[31] ^ b[31], b[30:0]}),
        .c        (c),
        .out_valid(out_valid),
        .y        (y)
    );

    always #5 clk = ~clk;

    logic [127:0] vectors [DEPTH];
    int           count;
    int           issued = 0;
    int           checked = 0;
    int           errors = 0;
    int           index = 0;                 // vector on a, b and c
    logic [LATENCY-1:0] model_valid = '0;   // the valid pipeline as it must be
    int           model_index [LATENCY];

    // Inputs change on the falling edge and outputs are checked there too,
    // so nothing races the design's rising edge.

    // DRIVE

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "missing +vectors=FILE");
        end
        if (!$value$plusargs("count=%d", count) || count < 1 || count > DEPTH) begin
            $fatal(1, "missing or bad +count=N");
        end
        $readmemh(path, vectors, 0, count - 1);

        repeat (3) @(negedge clk);
        rst = 1'b0;

        while (issued < count) begin
            @(negedge clk);
            rst = 1'b0;
            // a reset in mid-stream must drop the operations in flight
            if (issued == count / 2 && model_valid != '0) begin
                rst = 1'b1;
            end
            if ($urandom_range(9) == 0) begin
                in_valid = 1'b0;
                a = $urandom;
                b = $urandom;
                c = $urandom;
            end else begin
                in_valid = 1'b1;
                {a, b, c} = vectors[issued][127:32];
                index = issued;
                issued++;
            end
        end
        @(negedge clk);
        rst = 1'b0;
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        if (checked == 0 || errors != 0) begin
            $fatal(1, "ADD FAIL: %0d errors in %0d results", errors, checked);
        end
        $display("ADD PASS: %0d results of %0d vectors", checked, count);
        $finish;
    end

    // MODEL OF THE VALID PIPELINE

    always @(posedge clk) begin
        if (rst) begin
            model_valid <= '0;
        end else begin
            model_valid <= {model_valid[LATENCY-2:0], in_valid};
        end
        model_index[0] <= index;
        for (int i = 1; i < LATENCY; i++) begin
            model_index[i] <= model_index[i - 1];
        end
    end

    // CHECK

    always @(negedge clk) begin
        if (out_valid !== model_valid[LATENCY-1]) begin
            if (errors < 10) begin
                $display("out_valid is %b, expected %b", out_valid, model_valid[LATENCY-1]);
            end
            errors++;
        end else if (out_valid) begin
            int k;
            k = model_index[LATENCY-1];
            if (y !== vectors[k][31:0]) begin
                if (errors < 10) begin
                    $display("mismatch at %0d: s %08x v %08x c %08x gave %08x, expected %08x", k,
                             vectors[k][127:96], vectors[k][95:64], vectors[k][63:32],
                             y, vectors[k][31:0]);
                end
                errors++;
            end
            checked++;
        end
    end

endmodule
