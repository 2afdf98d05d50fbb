// Residual covariance passes

module eq_cov (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [2:0]   tsc,
    input  logic [287:0] taps,
    output logic         busy,
    output logic         buf_rd_en,
    output logic [7:0]   buf_rd_addr,
    input  logic [47:0]  buf_rd_data,
    output logic         iss_valid,
    output logic         iss_first,
    output logic         iss_last,
    output logic [2:0]   iss_pass,
    output logic [63:0]  iss_a,
    output logic [63:0]  iss_b,
    output logic [3:0]   iss_neg
);

    localparam int FIRST_SYMBOL = 66;
    localparam int TRAINING_START = 61;
    localparam int PERIODS = 21;
    localparam int PASSES = 5;
    localparam int READ_LATENCY = 3;

    // Training sequence codes, bit n is training symbol n, a one is sent as -1
    function automatic logic [25:0] training(input logic [2:0] code);
        case (code)
            3'd0: return 26'b11101001000100001110100100;
            3'd1: return 26'b11101101000111101110110100;
            3'd2: return 26'b01110000100101110111000010;
            3'd3: return 26'b01111000100010110111100010;
            3'd4: return 26'b11010110000010011101011000;
            3'd5: return 26'b01011100100000110101110010;
            3'd6: return 26'b11111001010001101111100101;
            default: return 26'b00111101110100100011110111;
        endcase
    endfunction

    // Read sequencer, one period every two cycles and a pause between passes
    logic       reading;
    logic [2:0] read_pass;
    logic [4:0] read_index;
    logic [1:0] spacing;
    logic [25:0] pattern;
    logic [5:0] read_signs;

    assign pattern = training(tsc);

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            read_signs[j] = pattern[int'(read_index) + FIRST_SYMBOL - TRAINING_START - j];
        end
    end

    logic [2:0] tag_pass [READ_LATENCY + 1];
    logic [4:0] tag_index [READ_LATENCY + 1];
    logic [5:0] tag_signs [READ_LATENCY + 1];
    logic [READ_LATENCY:0] tag_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_pass <= '0;
            read_index <= '0;
            spacing <= '0;
            buf_rd_en <= 1'b0;
            buf_rd_addr <= '0;
            tag_valid[0] <= 1'b0;
            tag_pass[0] <= '0;
            tag_index[0] <= '0;
            tag_signs[0] <= '0;
        end else begin
            buf_rd_en <= 1'b0;
            tag_valid[0] <= 1'b0;
            if (start) begin
                reading <= 1'b1;
                read_pass <= '0;
                read_index <= '0;
                spacing <= '0;
            end else if (reading) begin
                if (spacing != 2'd0) begin
                    spacing <= spacing - 2'd1;
                end else begin
                    buf_rd_en <= 1'b1;
                    buf_rd_addr <= 8'(int'(read_index) + FIRST_SYMBOL);
                    tag_valid[0] <= 1'b1;
                    tag_pass[0] <= read_pass;
                    tag_index[0] <= read_index;
                    tag_signs[0] <= read_signs;
                    if (read_index == 5'(PERIODS - 1)) begin
                        read_index <= '0;
                        spacing <= 2'd3;
                        if (read_pass == 3'(PASSES - 1)) begin
                            reading <= 1'b0;
                        end else begin
                            read_pass <= read_pass + 3'd1;
                        end
                    end else begin
                        read_index <= read_index + 5'd1;
                        spacing <= 2'd1;
                    end
                end
            end
        end
    end

    // Carry the tag to the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= READ_LATENCY; s++) begin
                tag_valid[s] <= 1'b0;
                tag_pass[s] <= '0;
                tag_index[s] <= '0;
                tag_signs[s] <= '0;
            end
        end else begin
            for (int s = 1; s <= READ_LATENCY; s++) begin
                tag_valid[s] <= tag_valid[s-1];
                tag_pass[s] <= tag_pass[s-1];
                tag_index[s] <= tag_index[s-1];
                tag_signs[s] <= tag_signs[s-1];
            end
        end
    end

    // Residuals, three stages
    logic        residual_valid;
    logic [63:0] residual;
    logic [2:0]  late_pass [3];
    logic [4:0]  late_index [3];

    eq_residual u_residual (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid_in  (tag_valid[READ_LATENCY]),
        .sample    (buf_rd_data),
        .taps      (taps),
        .signs     (tag_signs[READ_LATENCY]),
        .valid_out (residual_valid),
        .residual  (residual)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                late_pass[n] <= '0;
                late_index[n] <= '0;
            end
        end else begin
            late_pass[0] <= tag_pass[READ_LATENCY];
            late_index[0] <= tag_index[READ_LATENCY];
            for (int n = 1; n < 3; n++) begin
                late_pass[n] <= late_pass[n-1];
                late_index[n] <= late_index[n-1];
            end
        end
    end

    // Residual history e[k], e[k-1], e[k-2]
    logic [63:0] history [3];
    logic [2:0]  pass;
    logic [4:0]  index;
    logic [1:0]  step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                history[n] <= '0;
            end
            pass <= '0;
            index <= '0;
            step <= '0;
        end else begin
            if (residual_valid) begin
                history[0] <= residual;
                history[1] <= history[0];
                history[2] <= history[1];
                pass <= late_pass[2];
                index <= late_index[2];
                step <= 2'd1;
            end else if (step == 2'd1) begin
                step <= 2'd2;
            end else begin
                step <= 2'd0;
            end
        end
    end

    // Sum of each MAC as lag, phase of e[k], phase of e[k-lag] and imaginary part
    function automatic logic [4:0] assignment(input logic [2:0] pass_number, input int mac);
        logic [1:0] lag;
        logic       row;
        logic       column;
        logic       imaginary;
        if (pass_number == 3'd0) begin
            lag = 2'd0;
            row = (mac != 0);
            column = (mac == 1);
            imaginary = (mac == 3);
        end else begin
            lag = (pass_number >= 3'd3) ? 2'd2 : 2'd1;
            row = (pass_number == 3'd2) || (pass_number == 3'd4);
            column = (mac >= 2);
            imaginary = (mac == 1) || (mac == 3);
        end
        return {lag, row, column, imaginary};
    endfunction

    // Issue both products of each period
    logic [4:0]  pick [4];
    logic [31:0] current [4];
    logic [31:0] delayed [4];
    logic [63:0] next_a;
    logic [63:0] next_b;
    logic [3:0]  next_neg;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            pick[m] = assignment(pass, m);
            current[m] = history[0][32*pick[m][2] +: 32];
            delayed[m] = history[pick[m][4:3]][32*pick[m][1] +: 32];
            if (step == 2'd1) begin
                next_a[16*m +: 16] = pick[m][0] ? current[m][31:16] : current[m][15:0];
                next_b[16*m +: 16] = delayed[m][15:0];
                next_neg[m] = 1'b0;
            end else begin
                next_a[16*m +: 16] = pick[m][0] ? current[m][15:0] : current[m][31:16];
                next_b[16*m +: 16] = delayed[m][31:16];
                next_neg[m] = pick[m][0];
            end
            if (index < 5'(pick[m][4:3])) begin
                next_a[16*m +: 16] = '0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
            iss_first <= 1'b0;
            iss_last <= 1'b0;
            iss_pass <= '0;
            iss_a <= '0;
            iss_b <= '0;
            iss_neg <= '0;
        end else begin
            iss_valid <= step != 2'd0;
            iss_first <= (step == 2'd1) && (index == 5'd0);
            iss_last <= (step == 2'd2) && (index == 5'(PERIODS - 1));
            iss_pass <= pass;
            iss_a <= next_a;
            iss_b <= next_b;
            iss_neg <= next_neg;
        end
    end

    // Busy until the last product of the last pass has gone out
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (step == 2'd2 && index == 5'(PERIODS - 1) && pass == 3'(PASSES - 1)) begin
            busy <= 1'b0;
        end
    end

endmodule
