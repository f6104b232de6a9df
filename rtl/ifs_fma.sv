// Binary32 fused multiply-add with flush to zero, in six pipeline stages.
module ifs_fma (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] c,
    output logic        out_valid,
    output logic [31:0] y
);

    localparam int LATENCY = 6;

    // The sum is formed in a 74-bit frame whose bit 0 has the weight of the
    // product's LSB. The addend enters at bits 73:50 and is shifted right from
    // there. Bit 74 is the sign of the two's complement sum.
    localparam int WIDE = 75;

    typedef logic [47:0] row_t;

    function automatic row_t csa_sum(input row_t x, input row_t z, input row_t w);
        return x ^ z ^ w;
    endfunction

    function automatic row_t csa_carry(input row_t x, input row_t z, input row_t w);
        return ((x & z) | (x & w) | (z & w)) << 1;
    endfunction

    // Count from bit 127 down; the caller pads below its word so the count is bounded.
    function automatic logic [6:0] leading_zeros(input logic [127:0] value);
        logic [127:0]      empty;
        logic [127:0][6:0] count;
        for (int i = 0; i < 128; i++) begin
            empty[i] = ~value[127 - i];
            count[i] = 7'd0;
        end
        for (int level = 0; level < 7; level++) begin
            for (int i = 0; i < (64 >> level); i++) begin
                count[i] = empty[2 * i] ? (count[2 * i + 1] | (7'd1 << level)) : count[2 * i];
                empty[i] = empty[2 * i] & empty[2 * i + 1];
            end
        end
        return count[0];
    endfunction

    function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
        logic [4:0] count;
        count = 5'd24;
        for (int i = 23; i >= 0; i--) begin
            if (value[i]) begin
                count = 5'(i);
            end
        end
        return count;
    endfunction

    logic [LATENCY-1:0] valid;

    // STAGE CLOCKS

    // A stage's registers are clocked only in the cycle an operation enters it, and hold while
    // the lane is idle. Every user of y qualifies it with out_valid.
    logic [LATENCY-1:0] stage_enable;
    logic [LATENCY-1:0] stage_clk;

    assign stage_enable = {valid[LATENCY-2:0], in_valid};

    for (genvar s = 0; s < LATENCY; s++) begin : g_stage
        ifs_clock_gate u_gate (
            .clk      (clk),
            .enable   (stage_enable[s]),
            .force_on (1'b0),
            .test_en  (scan_en),
            .gclk     (stage_clk[s])
        );
    end

    // STAGE 1: UNPACK, EXPONENTS, BOOTH ROWS, CSA TREE

    logic              zero_a;
    logic              zero_b;
    logic              zero_c;
    logic              inf_a;
    logic              inf_b;
    logic              inf_c;
    logic              nan_input;
    logic              product_zero;
    logic              product_inf;
    logic              sign_product;
    logic [23:0]       mant_a;
    logic [23:0]       mant_b;
    logic signed [9:0] product_exp;
    logic signed [9:0] shift_raw;
    logic              clamp;
    logic [26:0]       booth_bits;
    row_t              product_row [13];
    row_t              level1 [9];
    row_t              level2 [6];
    row_t              level3 [4];
    row_t              level4 [3];
    row_t              level5 [2];

    assign zero_a = a[30:23] == 8'd0;
    assign zero_b = b[30:23] == 8'd0;
    assign zero_c = c[30:23] == 8'd0;
    assign inf_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    assign inf_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    assign inf_c = c[30:23] == 8'hFF && c[22:0] == 23'd0;
    assign nan_input = (a[30:23] == 8'hFF && a[22:0] != 23'd0)
                     | (b[30:23] == 8'hFF && b[22:0] != 23'd0)
                     | (c[30:23] == 8'hFF && c[22:0] != 23'd0);
    assign product_zero = zero_a | zero_b;
    assign product_inf = inf_a | inf_b;
    assign sign_product = a[31] ^ b[31];

    // A zero product is formed by clearing the multiplicand, so c passes through the datapath
    assign mant_a = product_zero ? 24'd0 : {1'b1, a[22:0]};
    assign mant_b = {1'b1, b[22:0]};

    assign product_exp = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd100;
    assign shift_raw = product_exp - $signed({2'b00, c[30:23]});
    assign clamp = product_zero | (~zero_c & shift_raw < 0);

    // radix-4 Booth digits of mant_b
    assign booth_bits = {2'b00, mant_b, 1'b0};

    // The rows and the tree are taken modulo 2^48. The product is below 2^48,
    // so the carry-propagate sum of the last two rows is exact.
    always_comb begin
        logic [12:0]      negative;
        logic [12:0][49:0] full_row;
        for (int i = 0; i < 13; i++) begin
            logic [2:0]  group;
            logic        single;
            logic        double;
            logic [24:0] select;
            group = booth_bits[2 * i +: 3];
            negative[i] = group[2];
            single = group[1] ^ group[0];
            double = (group == 3'b011) | (group == 3'b100);
            select = ({25{single}} & {1'b0, mant_a}) | ({25{double}} & {mant_a, 1'b0});
            full_row[i] = '0;
            full_row[i][2 * i +: 25] = select ^ {25{negative[i]}};
        end

        // sign extension constants folded into the rows
        full_row[0][27:25] = {~negative[0], negative[0], negative[0]};
        for (int i = 1; i < 12; i++) begin
            full_row[i][2 * i + 25] = ~negative[i];
            full_row[i][2 * i + 26] = 1'b1;
        end
        for (int i = 1; i < 13; i++) begin
            full_row[i][2 * i - 2] = negative[i - 1];
        end

        for (int i = 0; i < 13; i++) begin
            product_row[i] = full_row[i][47:0];
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            level1[2 * i] = csa_sum(product_row[3 * i], product_row[3 * i + 1], product_row[3 * i + 2]);
            level1[2 * i + 1] = csa_carry(product_row[3 * i], product_row[3 * i + 1], product_row[3 * i + 2]);
        end
        level1[8] = product_row[12];

        for (int i = 0; i < 3; i++) begin
            level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
            level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
        end

        for (int i = 0; i < 2; i++) begin
            level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
            level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
        end

        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        level5[0] = csa_sum(level4[0], level4[1], level4[2]);
        level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    end

    row_t              s1_row [2];
    logic [22:0]       s1_fraction_c;
    logic              s1_zero_c;
    logic [6:0]        s1_shift;
    logic signed [9:0] s1_exp;
    logic              s1_subtract;
    logic              s1_sign_product;
    logic              s1_sign_c;
    logic              s1_nan;
    logic              s1_inf;
    logic              s1_inf_sign;

    always_ff @(posedge stage_clk[0]) begin
        s1_row <= level5;
        s1_fraction_c <= c[22:0];
        s1_zero_c <= zero_c;
        if (clamp) begin
            s1_shift <= 7'd0;
        end else if (shift_raw > 10'sd127) begin
            s1_shift <= 7'd127;
        end else begin
            s1_shift <= shift_raw[6:0];
        end
        s1_exp <= clamp ? $signed({2'b00, c[30:23]}) : product_exp;
        s1_subtract <= sign_product ^ c[31];
        s1_sign_product <= sign_product;
        s1_sign_c <= c[31];
        s1_nan <= nan_input | (inf_a & zero_b) | (inf_b & zero_a)
                | (product_inf & inf_c & (sign_product != c[31]));
        s1_inf <= product_inf | inf_c;
        s1_inf_sign <= product_inf ? sign_product : c[31];
    end

    // STAGE 2: PRODUCT

    // A shift that clears the frame saturates at 127, so the clamped shift
    // still tells which addend bits fall below bit 0.
    logic [4:0] c_trailing;

    assign c_trailing = trailing_zeros({1'b1, s1_fraction_c});

    logic [47:0]       s2_product;
    logic [23:0]       s2_mant_c;
    logic [6:0]        s2_shift;
    logic              s2_sticky;
    logic signed [9:0] s2_exp;
    logic              s2_subtract;
    logic              s2_sign_product;
    logic              s2_sign_c;
    logic              s2_nan;
    logic              s2_inf;
    logic              s2_inf_sign;

    always_ff @(posedge stage_clk[1]) begin
        s2_product <= s1_row[0] + s1_row[1];
        s2_mant_c <= s1_zero_c ? 24'd0 : {1'b1, s1_fraction_c};
        s2_shift <= s1_shift;
        s2_sticky <= ~s1_zero_c & (s1_shift > 7'd50 + 7'(c_trailing));
        s2_exp <= s1_exp;
        s2_subtract <= s1_subtract;
        s2_sign_product <= s1_sign_product;
        s2_sign_c <= s1_sign_c;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_inf_sign <= s1_inf_sign;
    end

    // STAGE 3: ALIGN ADDEND, ADD

    // A subtraction adds ~addend, which leaves the frame one short of the difference.
    logic [73:0]     aligned;
    logic [WIDE-1:0] addend;

    assign aligned = {s2_mant_c, 50'd0} >> s2_shift;
    assign addend = {1'b0, aligned} ^ {WIDE{s2_subtract}};

    logic [WIDE-1:0]   s3_total;
    logic              s3_sticky;
    logic signed [9:0] s3_exp;
    logic              s3_subtract;
    logic              s3_sign_product;
    logic              s3_sign_c;
    logic              s3_nan;
    logic              s3_inf;
    logic              s3_inf_sign;

    always_ff @(posedge stage_clk[2]) begin
        s3_total <= {27'd0, s2_product} + addend;
        s3_sticky <= s2_sticky;
        s3_exp <= s2_exp;
        s3_subtract <= s2_subtract;
        s3_sign_product <= s2_sign_product;
        s3_sign_c <= s2_sign_c;
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_inf_sign <= s2_inf_sign;
    end

    // STAGE 4: MAGNITUDE, LEADING ZEROS

    // A negative total is complemented, which is exact. A positive difference
    // gets the missing 1, unless addend bits fell below the frame, where the
    // difference has a fraction and the borrow is already right.
    logic        negative;
    logic        increment;
    logic [73:0] magnitude;

    assign negative = s3_total[74];
    assign increment = s3_subtract & ~s3_sticky;
    assign magnitude = negative ? ~s3_total[73:0] : s3_total[73:0] + 74'(increment);

    logic [73:0]       s4_magnitude;
    logic [6:0]        s4_shift;
    logic              s4_zero;
    logic              s4_sticky;
    logic signed [9:0] s4_exp;
    logic              s4_sign;
    logic              s4_zero_sign;
    logic              s4_nan;
    logic              s4_inf;
    logic              s4_inf_sign;

    always_ff @(posedge stage_clk[3]) begin
        s4_magnitude <= magnitude;
        s4_shift <= leading_zeros({magnitude, 1'b1, 53'd0});
        s4_zero <= magnitude == 74'd0;
        s4_sticky <= s3_sticky;
        s4_exp <= s3_exp;
        s4_sign <= negative ? s3_sign_c : s3_sign_product;
        s4_zero_sign <= s3_sign_product & s3_sign_c;
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
        s4_inf_sign <= s3_inf_sign;
    end

    // STAGE 5: NORMALIZE, ROUND DECISION

    logic [72:0] normalized;     // below the leading one
    logic        guard;
    logic        sticky;

    assign normalized = 73'(s4_magnitude << s4_shift);
    assign guard = normalized[49];
    assign sticky = (normalized[48:0] != 49'd0) | s4_sticky;

    logic [22:0]       s5_fraction;
    logic              s5_round_up;
    logic signed [9:0] s5_exp;
    logic              s5_zero;
    logic              s5_sign;
    logic              s5_zero_sign;
    logic              s5_nan;
    logic              s5_inf;
    logic              s5_inf_sign;

    always_ff @(posedge stage_clk[4]) begin
        s5_fraction <= normalized[72:50];
        s5_round_up <= guard & (sticky | normalized[50]);
        s5_exp <= s4_exp - $signed({3'b000, s4_shift});
        s5_zero <= s4_zero;
        s5_sign <= s4_sign;
        s5_zero_sign <= s4_zero_sign;
        s5_nan <= s4_nan;
        s5_inf <= s4_inf;
        s5_inf_sign <= s4_inf_sign;
    end

    // STAGE 6: ROUND, RANGE, PACK

    // The leading one of a nonzero sum is not stored. A carry out of the
    // fraction leaves it zero and moves the exponent up by one.
    logic [23:0]       rounded;
    logic signed [9:0] exp_final;

    assign rounded = {1'b0, s5_fraction} + 24'(s5_round_up);
    assign exp_final = s5_exp + $signed({9'd0, rounded[23]});

    always_ff @(posedge stage_clk[5]) begin
        if (s5_nan) begin
            y <= 32'h7FC0_0000;
        end else if (s5_inf) begin
            y <= {s5_inf_sign, 8'hFF, 23'd0};
        end else if (s5_zero) begin
            y <= {s5_zero_sign, 31'd0};
        end else if (exp_final > 10'sd254) begin
            y <= {s5_sign, 8'hFF, 23'd0};
        end else if (exp_final < 10'sd1) begin
            y <= {s5_sign, 31'd0};
        end else begin
            y <= {s5_sign, exp_final[7:0], rounded[22:0]};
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
