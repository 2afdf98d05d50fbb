// Restoring divider

module eq_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        recip,
    input  logic [15:0] numerator,
    input  logic [1:0]  frac_sel,
    input  logic [15:0] denominator,
    output logic        done,
    output logic [15:0] quotient,
    output logic [3:0]  norm_shift
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] PREP = 2'd1;
    localparam logic [1:0] ITER = 2'd2;
    localparam logic [1:0] LOAD = 2'd3;

    logic [1:0]  state;
    logic        recip_q;
    logic        negative;
    logic [15:0] numerator_q;
    logic [15:0] magnitude;
    logic [1:0]  frac_q;
    logic [15:0] divisor_raw;
    logic [14:0] divisor;
    logic [15:0] remainder;
    logic [14:0] low_bits;
    logic [14:0] partial;
    logic        overflow;
    logic [3:0]  count;

    // Normalize a pivot to 2^14 .. 2^15-1
    logic [14:0] pivot;
    logic [3:0]  leading;
    logic [14:0] pivot_norm;

    always_comb begin
        if ($signed(divisor_raw) < 16'sd1) begin
            pivot = 15'd1;
        end else begin
            pivot = divisor_raw[14:0];
        end
        leading = 4'd0;
        for (int n = 0; n < 15; n++) begin
            if (pivot[n]) begin
                leading = 4'(14 - n);
            end
        end
        pivot_norm = pivot << leading;
    end

    // Dividend |n| * 2^frac, split at bit 15
    logic [15:0] prep_magnitude;
    logic [30:0] dividend;
    logic [14:0] prep_divisor;
    logic [15:0] prep_remainder;

    always_comb begin
        if (recip_q) begin
            prep_magnitude = 16'd16384;
            prep_divisor = pivot_norm;
            dividend = {15'd0, prep_magnitude} << 15;
        end else begin
            prep_magnitude = magnitude;
            if (divisor_raw[14:0] == 15'd0) begin
                prep_divisor = 15'd1;
            end else begin
                prep_divisor = divisor_raw[14:0];
            end
            case (frac_q)
                2'd0: dividend = {15'd0, prep_magnitude} << 11;
                2'd1: dividend = {15'd0, prep_magnitude} << 14;
                default: dividend = {15'd0, prep_magnitude} << 15;
            endcase
        end
        prep_remainder = dividend[30:15];
    end

    // One quotient bit per cycle
    logic [16:0] trial;
    logic [16:0] difference;

    assign trial = {remainder, low_bits[14]};
    assign difference = trial - {2'b00, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            recip_q <= 1'b0;
            negative <= 1'b0;
            numerator_q <= '0;
            magnitude <= '0;
            frac_q <= '0;
            divisor_raw <= '0;
            divisor <= '0;
            remainder <= '0;
            low_bits <= '0;
            partial <= '0;
            overflow <= 1'b0;
            count <= '0;
            done <= 1'b0;
            quotient <= '0;
            norm_shift <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        recip_q <= recip;
                        negative <= numerator[15] & ~recip;
                        numerator_q <= numerator;
                        frac_q <= frac_sel;
                        divisor_raw <= denominator;
                        state <= LOAD;
                    end
                end
                // Take the magnitude a cycle after the operands, off the register-file read path
                LOAD: begin
                    magnitude <= numerator_q[15] ? 16'(-numerator_q) : numerator_q;
                    state <= PREP;
                end
                PREP: begin
                    divisor <= prep_divisor;
                    remainder <= prep_remainder;
                    low_bits <= dividend[14:0];
                    overflow <= prep_remainder >= {1'b0, prep_divisor};
                    norm_shift <= recip_q ? leading : 4'd0;
                    partial <= '0;
                    count <= 4'd15;
                    state <= ITER;
                end
                ITER: begin
                    if (!difference[16]) begin
                        remainder <= difference[15:0];
                        partial <= {partial[13:0], 1'b1};
                    end else begin
                        remainder <= trial[15:0];
                        partial <= {partial[13:0], 1'b0};
                    end
                    low_bits <= {low_bits[13:0], 1'b0};
                    count <= count - 4'd1;
                    if (count == 4'd1) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase

            // Saturate and sign the result as the last bit lands
            if (state == ITER && count == 4'd1) begin
                if (overflow) begin
                    quotient <= negative ? -16'sd32767 : 16'sd32767;
                end else if (negative) begin
                    quotient <= -{1'b0, partial[13:0], ~difference[16]};
                end else begin
                    quotient <= {1'b0, partial[13:0], ~difference[16]};
                end
            end
        end
    end

endmodule
