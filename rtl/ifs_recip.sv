// Correctly rounded binary32 reciprocal of a pivot, from a table seed and one shared multiplier.
module ifs_recip (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [31:0] d,
    output logic        out_valid,
    output logic [31:0] r
);

    // Every step uses the one multiplier, so the unit takes one operand at a
    // time: in_valid may be raised again only in the cycle that out_valid is
    // raised for the previous operand, or later.
    localparam int LATENCY = 7;

    // With m = 1.f and i the top eight bits of f, the seed y0 = floor(2^19 / (257 + i)) / 2^11 lies
    // below 1/m across the interval of i, so e0 = 1 - m y0 is never negative and every later
    // truncation errs low.
    typedef logic [9:0] seed_table_t [256];

    function automatic seed_table_t seed_table();
        seed_table_t table_value;
        for (int i = 0; i < 256; i++) begin
            table_value[i] = 10'((524288 / (257 + i)) - 1024);
        end
        return table_value;
    endfunction

    localparam seed_table_t SEED = seed_table();

    logic [LATENCY-1:0] valid;

    // STEP 0: SEED

    logic        sign;
    logic [23:0] mant;
    logic [10:0] seed;
    logic [7:0]  exponent;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            sign <= d[31];
            mant <= {1'b1, d[22:0]};
            seed <= {1'b1, SEED[d[22:15]]};
            exponent <= d[30:23];
        end
    end

    // SHARED MULTIPLIER

    // Steps, one per cycle:
    //   1  M * y0, whose low bits complemented give e0 in units of 2^-34
    //   2  e0 high bits squared, plus e0, gives f = e0 + e0^2
    //   3  y0 * f plus y0, gives the estimate Q0 of 2^47 / M
    //   4  M * Q0 low half
    //   5  M * Q0 high half, plus the carry part of step 4, gives M * Q0 modulo 2^26
    logic [26:0] error;        // e0, then e0 + e0^2
    logic [11:0] error_high;
    logic [23:0] quotient;
    logic [25:0] product_low;
    logic        use_mant;
    logic [23:0] mul_x;
    logic [11:0] mul_y;
    logic [40:0] mul_z;
    logic [40:0] mul_out;

    assign error_high = error[26:15];
    assign use_mant = valid[0] | valid[3] | valid[4];

    assign mul_x = ({24{use_mant}} & mant)
                 | ({24{valid[1]}} & {12'd0, error_high})
                 | ({24{valid[2]}} & {1'b0, error[26:4]});
    assign mul_y = ({12{valid[0] | valid[2]}} & {1'b0, seed})
                 | ({12{valid[1]}} & error_high)
                 | ({12{valid[3]}} & quotient[11:0])
                 | ({12{valid[4]}} & quotient[23:12]);
    assign mul_z = ({41{valid[1]}} & {10'd0, error, 4'd0})
                 | ({41{valid[2]}} & {seed, 30'd0})
                 | ({41{valid[4]}} & {27'd0, product_low[25:12]});

    assign mul_out = 41'(mul_x) * 41'(mul_y) + mul_z;

    // M * y0 lies just below 2^34, so its low 27 bits complemented are
    // 2^34 - 1 - M * y0, which is e0 one unit short. That keeps the error low.
    always_ff @(posedge clk) begin
        if (valid[0]) begin
            error <= ~mul_out[26:0];
        end
        if (valid[1]) begin
            error <= mul_out[30:4];
        end
        if (valid[2]) begin
            quotient <= mul_out[40:17];
        end
        if (valid[3]) begin
            product_low <= mul_out[25:0];
        end
        if (valid[4]) begin
            product_low <= {mul_out[13:0], product_low[11:0]};
        end
    end

    // STEP 6: ROUNDING CORRECTION

    // Over every mantissa Q0 falls between 0 and 2.49 below 2^47 / M, so
    // the remainder R = 2^47 - M * Q0 lies in [0, 2.5M). Comparing 2R with
    // M and 3M gives the steps from Q0 to 2^47 / M rounded to nearest. A tie
    // would need M to divide 2^48, which only M = 2^23 does, and that
    // quotient is exact.
    logic [25:0] remainder;
    logic [26:0] twice;
    logic [26:0] triple;
    logic [1:0]  correction;
    logic [24:0] rounded;

    assign remainder = -product_low;
    assign twice = {remainder, 1'b0};
    assign triple = 27'(mant) + {2'b00, mant, 1'b0};
    assign correction = 2'(twice > 27'(mant)) + 2'(twice > triple);
    assign rounded = {1'b0, quotient} + 25'(correction);

    // 1/d = Q * 2^(103 - e). Adding Q with its leading one to the field
    // 252 - e gives the biased exponent 253 - e, or 254 - e and a zero
    // fraction when Q reaches 2^24 (d a power of two).
    always_ff @(posedge clk) begin
        if (valid[5]) begin
            r <= {sign, {8'd252 - exponent, 23'd0} + 31'(rounded)};
        end
    end

    // VALID PIPELINE

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid[LATENCY-1];

endmodule
