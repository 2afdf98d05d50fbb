// Radix-4 Booth multiplier

module eq_booth_mult (
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic        negate,
    output logic [35:0] sum_row,
    output logic [35:0] carry_row
);

    localparam int ROWS = 9;

    logic [16:0] b_ext;
    logic [35:0] a_ext;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  minus;
    logic [35:0] magnitude [8];
    logic [35:0] rows [ROWS];

    assign b_ext = {b, 1'b0};
    assign a_ext = {{20{a[15]}}, a};

    // Recode b in bit pairs and form the partial products
    // A digit of -0 (bits 111) gives an all-ones row plus its own correction
    // bit, so negating every digit always yields exactly minus the product.
    always_comb begin
        rows[8] = '0;
        for (int i = 0; i < 8; i++) begin
            one[i] = b_ext[2*i+1] ^ b_ext[2*i];
            two[i] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
            minus[i] = b_ext[2*i+2] ^ negate;
            if (one[i]) begin
                magnitude[i] = a_ext;
            end else if (two[i]) begin
                magnitude[i] = {a_ext[34:0], 1'b0};
            end else begin
                magnitude[i] = '0;
            end
            rows[i] = (magnitude[i] ^ {36{minus[i]}}) << (2 * i);
            rows[8][2*i] = minus[i];
        end
    end

    // Reduce nine rows to two with (3,2) counters
    logic [35:0] s1 [3];
    logic [35:0] c1 [3];
    logic [35:0] s2 [2];
    logic [35:0] c2 [2];
    logic [35:0] s3;
    logic [35:0] c3;
    logic [35:0] s4;
    logic [35:0] c4;

    always_comb begin
        for (int g = 0; g < 3; g++) begin
            s1[g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
            c1[g] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        end

        s2[0] = s1[0] ^ c1[0] ^ s1[1];
        c2[0] = ((s1[0] & c1[0]) | (s1[0] & s1[1]) | (c1[0] & s1[1])) << 1;
        s2[1] = c1[1] ^ s1[2] ^ c1[2];
        c2[1] = ((c1[1] & s1[2]) | (c1[1] & c1[2]) | (s1[2] & c1[2])) << 1;

        s3 = s2[0] ^ c2[0] ^ s2[1];
        c3 = ((s2[0] & c2[0]) | (s2[0] & s2[1]) | (c2[0] & s2[1])) << 1;

        s4 = s3 ^ c3 ^ c2[1];
        c4 = ((s3 & c3) | (s3 & c2[1]) | (c3 & c2[1])) << 1;
    end

    assign sum_row = s4;
    assign carry_row = c4;

endmodule
