// 16x16+36 multiply-accumulator

module eq_mac (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic        valid,
    input  logic        first,
    input  logic        negate,
    output logic [35:0] acc
);

    logic [35:0] sum_row;
    logic [35:0] carry_row;
    logic [35:0] sum_q;
    logic [35:0] carry_q;
    logic        valid_q;
    logic        first_q;

    eq_booth_mult u_mult (
        .a         (a),
        .b         (b),
        .negate    (negate),
        .sum_row   (sum_row),
        .carry_row (carry_row)
    );

    // Product register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
            carry_q <= '0;
            valid_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            valid_q <= valid;
            if (valid) begin
                sum_q <= sum_row;
                carry_q <= carry_row;
                first_q <= first;
            end
        end
    end

    eq_cla_acc u_acc (
        .clk       (clk),
        .rst_n     (rst_n),
        .sum_row   (sum_q),
        .carry_row (carry_q),
        .valid     (valid_q),
        .first     (first_q),
        .acc       (acc)
    );

endmodule
