// Split carry-lookahead accumulator

module eq_cla_acc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [35:0] sum_row,
    input  logic [35:0] carry_row,
    input  logic        valid,
    input  logic        first,
    output logic [35:0] acc
);

    // 18-bit adder, six 3-bit blocks with block carry lookahead
    function automatic logic [18:0] cla18(input logic [17:0] x, input logic [17:0] y, input logic cin);
        logic [17:0] g;
        logic [17:0] p;
        logic [17:0] c;
        logic [5:0]  block_g;
        logic [5:0]  block_p;
        logic [6:0]  block_c;
        logic        chain;
        g = x & y;
        p = x ^ y;
        for (int b = 0; b < 6; b++) begin
            block_g[b] = g[3*b+2] | (p[3*b+2] & g[3*b+1]) | (p[3*b+2] & p[3*b+1] & g[3*b]);
            block_p[b] = p[3*b+2] & p[3*b+1] & p[3*b];
        end
        block_c[0] = cin;
        for (int b = 0; b < 6; b++) begin
            block_c[b+1] = block_g[b];
            chain = block_p[b];
            for (int m = b - 1; m >= 0; m--) begin
                block_c[b+1] = block_c[b+1] | (chain & block_g[m]);
                chain = chain & block_p[m];
            end
            block_c[b+1] = block_c[b+1] | (chain & cin);
        end
        for (int b = 0; b < 6; b++) begin
            c[3*b] = block_c[b];
            c[3*b+1] = g[3*b] | (p[3*b] & block_c[b]);
            c[3*b+2] = g[3*b+1] | (p[3*b+1] & g[3*b]) | (p[3*b+1] & p[3*b] & block_c[b]);
        end
        return {block_c[6], p ^ c};
    endfunction

    logic [17:0] acc_low;
    logic [17:0] acc_low_out;
    logic [17:0] acc_high;
    logic [17:0] high_sum_row;
    logic [17:0] high_carry_row;
    logic        low_carry;
    logic        csa_carry;
    logic        high_valid;
    logic        high_first;

    // Low half: fold the running sum into the rows, then add
    logic [17:0] low_base;
    logic [17:0] low_s;
    logic [17:0] low_c;
    logic [18:0] low_total;

    assign low_base = first ? 18'd0 : acc_low;
    assign low_s = low_base ^ sum_row[17:0] ^ carry_row[17:0];
    assign low_c = (low_base & sum_row[17:0]) | (low_base & carry_row[17:0]) | (sum_row[17:0] & carry_row[17:0]);
    assign low_total = cla18(low_s, {low_c[16:0], 1'b0}, 1'b0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_low <= '0;
            low_carry <= 1'b0;
            csa_carry <= 1'b0;
            high_sum_row <= '0;
            high_carry_row <= '0;
            high_valid <= 1'b0;
            high_first <= 1'b0;
        end else begin
            high_valid <= valid;
            if (valid) begin
                acc_low <= low_total[17:0];
                low_carry <= low_total[18];
                csa_carry <= low_c[17];
                high_sum_row <= sum_row[35:18];
                high_carry_row <= carry_row[35:18];
                high_first <= first;
            end
        end
    end

    // High half, one cycle later with the low carries
    logic [17:0] high_base;
    logic [17:0] high_s;
    logic [17:0] high_c;
    logic [18:0] high_total;

    assign high_base = high_first ? 18'd0 : acc_high;
    assign high_s = high_base ^ high_sum_row ^ high_carry_row;
    assign high_c = (high_base & high_sum_row) | (high_base & high_carry_row) | (high_sum_row & high_carry_row);
    assign high_total = cla18(high_s, {high_c[16:0], csa_carry}, low_carry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_high <= '0;
            acc_low_out <= '0;
        end else if (high_valid) begin
            acc_high <= high_total[17:0];
            acc_low_out <= acc_low;
        end
    end

    assign acc = {acc_high, acc_low_out};

endmodule
