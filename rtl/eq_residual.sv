// Training residual

module eq_residual (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         valid_in,
    input  logic [47:0]  sample,
    input  logic [287:0] taps,
    input  logic [5:0]   signs,
    output logic         valid_out,
    output logic [63:0]  residual
);

    // Sign-extend one 12-bit component
    function automatic logic [15:0] part(input logic [47:0] word, input int index);
        return {{4{word[12*index+11]}}, word[12*index +: 12]};
    endfunction

    // A training symbol of +1 subtracts the tap. The tap is inverted here and
    // the missing ones are added as a count, so each stage is one sum.
    function automatic logic [15:0] term(input logic [287:0] all_taps, input int tap, input int index, input logic minus_one);
        return part(all_taps[48*tap +: 48], index) ^ {16{~minus_one}};
    endfunction

    function automatic logic [15:0] count(input logic [1:0] minus_one);
        return 16'(2 - int'(minus_one[0]) - int'(minus_one[1]));
    endfunction

    // Two taps a stage
    logic [63:0] stage_sum [3];
    logic [5:0]  stage_signs [3];
    logic [2:0]  stage_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                stage_sum[n] <= '0;
                stage_signs[n] <= '0;
            end
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], valid_in};
            if (valid_in) begin
                for (int c = 0; c < 4; c++) begin
                    stage_sum[0][16*c +: 16] <= part(sample, c) + term(taps, 0, c, signs[0]) + term(taps, 1, c, signs[1]) + count(signs[1:0]);
                end
                stage_signs[0] <= signs;
            end
            for (int n = 1; n < 3; n++) begin
                if (stage_valid[n-1]) begin
                    for (int c = 0; c < 4; c++) begin
                        stage_sum[n][16*c +: 16] <= stage_sum[n-1][16*c +: 16] + term(taps, 2*n, c, stage_signs[n-1][2*n]) + term(taps, 2*n+1, c, stage_signs[n-1][2*n+1]) + count(stage_signs[n-1][2*n +: 2]);
                    end
                    stage_signs[n] <= stage_signs[n-1];
                end
            end
        end
    end

    assign residual = stage_sum[2];
    assign valid_out = stage_valid[2];

endmodule
