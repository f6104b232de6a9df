// Binary32 adder with the FMA's flush, NaN and overflow rules, in three stages and three of delay.
module ifs_add (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] x,
    input  logic [31:0] c,
    output logic        out_valid,
    output logic [31:0] y
);

    localparam int LATENCY = 6;

    logic [LATENCY-1:0] valid;

    // STAGE CLOCKS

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

    // STAGE 1: ORDER, ALIGN

    // Subnormal inputs are read as zeros of their sign. A zero has no hidden
    // bit, so it is always the smaller operand and aligns to nothing.
    logic        nan_x;
    logic        nan_c;
    logic        inf_x;
    logic        inf_c;
    logic        swap;
    logic [31:0] larger;
    logic [30:0] smaller;
    logic [23:0] mant_larger;
    logic [23:0] mant_smaller;
    logic [7:0]  distance;
    logic [26:0] shifted;
    logic        lost;

    assign nan_x = x[30:23] == 8'hFF && x[22:0] != 23'd0;
    assign nan_c = c[30:23] == 8'hFF && c[22:0] != 23'd0;
    assign inf_x = x[30:23] == 8'hFF && x[22:0] == 23'd0;
    assign inf_c = c[30:23] == 8'hFF && c[22:0] == 23'd0;

    assign swap         = c[30:0] > x[30:0];
    assign larger       = swap ? c : x;
    assign smaller      = swap ? x[30:0] : c[30:0];
    assign mant_larger  = larger[30:23] == 8'd0 ? 24'd0 : {1'b1, larger[22:0]};
    assign mant_smaller = smaller[30:23] == 8'd0 ? 24'd0 : {1'b1, smaller[22:0]};
    assign distance     = larger[30:23] - smaller[30:23];

    // Guard, round and sticky bits below the fraction. Bits shifted past them
    // are ORed into the sticky bit.
    always_comb begin
        logic [50:0] frame;
        frame   = {mant_smaller, 27'd0} >> (distance > 8'd27 ? 8'd27 : distance);
        shifted = {frame[50:25], frame[24:0] != 25'd0};
        lost    = distance > 8'd27 && mant_smaller != 24'd0;
    end

    logic [23:0] s1_mant_larger;
    logic [26:0] s1_smaller;
    logic [7:0]  s1_exp;
    logic        s1_subtract;
    logic        s1_sign;
    logic        s1_zero_sign;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;

    always_ff @(posedge stage_clk[0]) begin
        s1_mant_larger <= mant_larger;
        s1_smaller     <= {shifted[26:1], shifted[0] | lost};
        s1_exp         <= larger[30:23];
        s1_subtract    <= x[31] ^ c[31];
        s1_sign        <= larger[31];
        s1_zero_sign   <= x[31] & c[31];
        s1_nan         <= nan_x | nan_c | (inf_x & inf_c & (x[31] != c[31]));
        s1_inf         <= inf_x | inf_c;
        s1_inf_sign    <= inf_x ? x[31] : c[31];
    end

    // STAGE 2: ADD, LEADING ZEROS

    logic [27:0] sum;
    logic [4:0]  zeros;

    assign sum = s1_subtract ? {1'b0, s1_mant_larger, 3'd0} - {1'b0, s1_smaller}
                             : {1'b0, s1_mant_larger, 3'd0} + {1'b0, s1_smaller};

    always_comb begin
        zeros = 5'd28;
        for (int i = 0; i < 28; i++)
            if (sum[i])
                zeros = 5'(27 - i);
    end

    logic [27:0] s2_sum;
    logic [4:0]  s2_zeros;
    logic [7:0]  s2_exp;
    logic        s2_sign;
    logic        s2_zero_sign;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;

    always_ff @(posedge stage_clk[1]) begin
        s2_sum       <= sum;
        s2_zeros     <= zeros;
        s2_exp       <= s1_exp;
        s2_sign      <= s1_sign;
        s2_zero_sign <= s1_zero_sign;
        s2_nan       <= s1_nan;
        s2_inf       <= s1_inf;
        s2_inf_sign  <= s1_inf_sign;
    end

    // STAGE 3: NORMALIZE, ROUND, PACK

    // The leading one moves to bit 27 and is not stored, so the exponent is
    // the larger one's plus one less the count. A carry out of rounding
    // leaves the fraction zero and moves the exponent up by one.
    logic [26:0]       normalized;           // below the leading one
    logic              round_up;
    logic [23:0]       rounded;
    logic signed [9:0] exp_final;

    assign normalized = 27'(s2_sum << s2_zeros);
    assign round_up   = normalized[3] & (normalized[2:0] != 3'd0 | normalized[4]);
    assign rounded    = {1'b0, normalized[26:4]} + 24'(round_up);
    assign exp_final  = $signed({2'b00, s2_exp}) + 10'sd1 - $signed({5'd0, s2_zeros}) + $signed({9'd0, rounded[23]});

    logic [31:0] s3_y;

    always_ff @(posedge stage_clk[2]) begin
        if (s2_nan)
            s3_y <= 32'h7FC0_0000;
        else if (s2_inf)
            s3_y <= {s2_inf_sign, 8'hFF, 23'd0};
        else if (s2_sum == 28'd0)
            s3_y <= {s2_zero_sign, 31'd0};
        else if (exp_final > 10'sd254)
            s3_y <= {s2_sign, 8'hFF, 23'd0};
        else if (exp_final < 10'sd1)
            s3_y <= {s2_sign, 31'd0};
        else
            s3_y <= {s2_sign, exp_final[7:0], rounded[22:0]};
    end

    // DELAY

    // The result waits three stages, so that it is written when an FMA
    // operation issued in the same cycle would be.
    logic [31:0] s4_y;
    logic [31:0] s5_y;

    always_ff @(posedge stage_clk[3]) begin
        s4_y <= s3_y;
    end

    always_ff @(posedge stage_clk[4]) begin
        s5_y <= s4_y;
    end

    always_ff @(posedge stage_clk[5]) begin
        y <= s5_y;
    end

    // VALID PIPELINE

    always_ff @(posedge clk) begin
        if (rst)
            valid <= '0;
        else
            valid <= {valid[LATENCY-2:0], in_valid};
    end

    assign out_valid = valid[LATENCY-1];

endmodule
