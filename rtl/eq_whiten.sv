// Tap and sample whitening

module eq_whiten (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start_taps,
    input  logic         start_samples,
    input  logic [287:0] taps,
    output logic         buf_rd_en,
    output logic [7:0]   buf_rd_addr,
    input  logic [47:0]  buf_rd_data,
    output logic         active,
    output logic [4:0]   port0_addr,
    output logic [4:0]   port1_addr,
    output logic [1:0]   iss_valid,
    output logic [1:0]   iss_phase_b,
    output logic [1:0]   iss_last,
    output logic [1:0]   iss_neg,
    output logic [1:0]   iss_xswap,
    output logic [31:0]  iss_y0,
    output logic [31:0]  iss_y1,
    input  logic         result_valid,
    input  logic [47:0]  result,
    output logic         taps_done,
    output logic [383:0] g_taps,
    output logic         w_valid,
    input  logic         w_ready,
    output logic [47:0]  w_data,
    output logic         release_pulse,
    output logic         busy
);

    localparam int TAPS_OUT = 8;
    localparam int SAMPLES = 148;
    localparam int SLOTS = 11;
    localparam int QUEUE = 4;
    localparam int READ_LATENCY = 3;

    logic        sample_mode;
    logic        running;
    logic [7:0]  symbol;
    logic [3:0]  slot;
    logic [47:0] vector [3];

    // Sample reads, one symbol period ahead
    logic        read_pending;
    logic [1:0]  read_wait;
    logic        read_last;
    logic        sample_ready;

    assign sample_ready = read_pending && (read_wait == 2'd0);

    // Queue credits cover the samples in flight
    logic [2:0] credits;
    logic       launch;
    logic       pop;
    logic       final_symbol;
    logic       between;
    logic [7:0] upcoming;

    assign pop = w_valid && w_ready;
    assign final_symbol = (symbol == (sample_mode ? 8'(SAMPLES - 1) : 8'(TAPS_OUT - 1)));
    assign between = running && ((slot == 4'd0) || (slot == 4'(SLOTS) && !final_symbol));
    assign upcoming = (slot == 4'd0) ? symbol : symbol + 8'd1;
    assign launch = between && (!sample_mode || (sample_ready && credits != 3'd0));

    // Next input vector (tap, zero past the last tap, or buffered sample)
    logic [47:0] next_vector;

    always_comb begin
        if (sample_mode) begin
            next_vector = buf_rd_data;
        end else if (upcoming < 8'd6) begin
            next_vector = taps[48*upcoming[2:0] +: 48];
        end else begin
            next_vector = '0;
        end
    end

    // Each period issues in slots 1 to 11, and the next one starts in slot 11
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_mode <= 1'b0;
            running <= 1'b0;
            symbol <= '0;
            slot <= '0;
            for (int n = 0; n < 3; n++) begin
                vector[n] <= '0;
            end
            read_pending <= 1'b0;
            read_wait <= '0;
            read_last <= 1'b0;
            buf_rd_en <= 1'b0;
            buf_rd_addr <= '0;
            release_pulse <= 1'b0;
        end else begin
            buf_rd_en <= 1'b0;
            release_pulse <= 1'b0;
            if (read_wait != 2'd0) begin
                read_wait <= read_wait - 2'd1;
                if (read_wait == 2'd1 && read_last) begin
                    release_pulse <= 1'b1;
                end
            end

            if (start_taps || start_samples) begin
                sample_mode <= start_samples;
                running <= 1'b1;
                symbol <= '0;
                slot <= '0;
                for (int n = 0; n < 3; n++) begin
                    vector[n] <= '0;
                end
                read_pending <= start_samples;
                read_last <= 1'b0;
                if (start_samples) begin
                    buf_rd_en <= 1'b1;
                    buf_rd_addr <= '0;
                    read_wait <= 2'(READ_LATENCY);
                end
            end else if (launch) begin
                vector[0] <= next_vector;
                vector[1] <= vector[0];
                vector[2] <= vector[1];
                symbol <= upcoming;
                slot <= 4'd1;
                if (sample_mode) begin
                    read_pending <= 1'b0;
                    if (upcoming != 8'(SAMPLES - 1)) begin
                        buf_rd_en <= 1'b1;
                        buf_rd_addr <= upcoming + 8'd1;
                        read_pending <= 1'b1;
                        read_wait <= 2'(READ_LATENCY);
                        read_last <= (upcoming == 8'(SAMPLES - 2));
                    end
                end
            end else if (running && slot == 4'(SLOTS)) begin
                slot <= 4'd0;
                if (final_symbol) begin
                    running <= 1'b0;
                end else begin
                    symbol <= symbol + 8'd1;
                end
            end else if (running && slot != 4'd0) begin
                slot <= slot + 4'd1;
            end
        end
    end

    assign active = running || (iss_valid != 2'b00);

    // Products of one period, A0 on v[n], then A1 on v[n-1] and A2 on v[n-2]
    function automatic logic [31:0] phase_value(input logic [47:0] word, input logic phase);
        logic [11:0] re;
        logic [11:0] im;
        re = word[24*phase +: 12];
        im = word[24*phase + 12 +: 12];
        return {{4{im[11]}}, im, {4{re[11]}}, re};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= '0;
            iss_phase_b <= '0;
            iss_last <= '0;
            iss_neg <= '0;
            iss_xswap <= '0;
            iss_y0 <= '0;
            iss_y1 <= '0;
            port0_addr <= '0;
            port1_addr <= '0;
        end else begin
            iss_valid <= '0;
            iss_phase_b <= {2{slot[0]}};
            iss_last <= {2{slot == 4'(SLOTS)}};
            iss_neg <= {2{slot >= 4'd4}};
            iss_xswap <= 2'b00;
            if (running) begin
                case (slot)
                    4'd1: begin
                        iss_valid <= 2'b11;
                        iss_phase_b <= 2'b00;
                        iss_xswap <= 2'b10;
                        port0_addr <= 5'd0;
                        port1_addr <= 5'd0;
                        iss_y0 <= phase_value(vector[0], 1'b0);
                        iss_y1 <= phase_value(vector[0], 1'b1);
                    end
                    4'd2, 4'd3: begin
                        iss_valid <= 2'b10;
                        port1_addr <= 5'd1;
                        iss_y1 <= phase_value(vector[0], 1'b0);
                    end
                    4'd4, 4'd5: begin
                        iss_valid <= 2'b11;
                        port0_addr <= 5'd2;
                        port1_addr <= 5'd4;
                        iss_y0 <= phase_value(vector[1], 1'b0);
                        iss_y1 <= phase_value(vector[1], 1'b0);
                    end
                    4'd6, 4'd7: begin
                        iss_valid <= 2'b11;
                        port0_addr <= 5'd3;
                        port1_addr <= 5'd5;
                        iss_y0 <= phase_value(vector[1], 1'b1);
                        iss_y1 <= phase_value(vector[1], 1'b1);
                    end
                    4'd8, 4'd9: begin
                        iss_valid <= 2'b11;
                        port0_addr <= 5'd6;
                        port1_addr <= 5'd8;
                        iss_y0 <= phase_value(vector[2], 1'b0);
                        iss_y1 <= phase_value(vector[2], 1'b0);
                    end
                    4'd10, 4'd11: begin
                        iss_valid <= 2'b11;
                        port0_addr <= 5'd7;
                        port1_addr <= 5'd9;
                        iss_y0 <= phase_value(vector[2], 1'b1);
                        iss_y1 <= phase_value(vector[2], 1'b1);
                    end
                    default: begin
                        iss_valid <= 2'b00;
                    end
                endcase
            end
        end
    end

    // Results to the whitened taps or the queue towards the trellis
    logic [2:0]  result_count;
    logic [7:0]  popped;
    logic [47:0] queue [QUEUE];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  fill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_count <= '0;
            taps_done <= 1'b0;
            g_taps <= '0;
            for (int n = 0; n < QUEUE; n++) begin
                queue[n] <= '0;
            end
            head <= '0;
            tail <= '0;
            fill <= '0;
            credits <= 3'(QUEUE);
            popped <= '0;
            busy <= 1'b0;
        end else begin
            taps_done <= 1'b0;
            if (start_taps || start_samples) begin
                result_count <= '0;
                head <= '0;
                tail <= '0;
                fill <= '0;
                credits <= 3'(QUEUE);
                popped <= '0;
                busy <= 1'b1;
            end else begin
                if (result_valid && !sample_mode) begin
                    for (int n = 0; n < 8; n++) begin
                        if (result_count == 3'(n)) begin
                            g_taps[48*n +: 48] <= result;
                        end
                    end
                    result_count <= result_count + 3'd1;
                    if (result_count == 3'(TAPS_OUT - 1)) begin
                        taps_done <= 1'b1;
                        busy <= 1'b0;
                    end
                end
                if (result_valid && sample_mode) begin
                    queue[tail] <= result;
                    tail <= tail + 2'd1;
                end
                if (pop) begin
                    head <= head + 2'd1;
                    popped <= popped + 8'd1;
                    if (popped == 8'(SAMPLES - 1)) begin
                        busy <= 1'b0;
                    end
                end
                fill <= fill + 3'(result_valid && sample_mode) - 3'(pop);
                credits <= credits - 3'(launch && sample_mode) + 3'(pop);
            end
        end
    end

    assign w_valid = (fill != 3'd0);
    assign w_data = queue[head];

endmodule
