// Noise-predictive fit

module eq_fit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [1:0]   mode,
    input  logic [2:0]   slot,
    input  logic [2:0]   tsc,
    input  logic         half,
    input  logic [287:0] taps,
    output logic         buf_rd_en,
    output logic         buf_rd_half,
    output logic [7:0]   buf_rd_addr,
    input  logic [47:0]  buf_rd_data,
    output logic         ps_en,
    output logic         ps_we,
    output logic [5:0]   ps_addr,
    output logic [63:0]  ps_wdata,
    input  logic [63:0]  ps_rdata,
    output logic [4:0]   ps_slot_clear,
    output logic [4:0]   ps_slot_set,
    output logic         g_valid,
    output logic [383:0] g_taps,
    output logic         w_valid,
    input  logic         w_ready,
    output logic [47:0]  w_data,
    output logic         buf_release,
    output logic         busy
);

    localparam int MAC_STAGES = 4;
    localparam int PAIR_STAGES = 6;
    localparam int COV_STAGES = 7;
    localparam int STORE_LATENCY = 3;

    localparam logic [1:0] DEST_NONE = 2'd0;
    localparam logic [1:0] DEST_RF = 2'd1;
    localparam logic [1:0] DEST_SQRT = 2'd2;
    localparam logic [1:0] DEST_WHITEN = 2'd3;

    // Burst parameters
    logic [2:0] slot_q;
    logic [2:0] tsc_q;
    logic       half_q;
    logic [5:0] record_base;
    logic [5:0] sw;
    logic [5:0] scale;
    logic [5:0] cap;
    logic [4:0] sample_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= '0;
            tsc_q <= '0;
            half_q <= 1'b0;
        end else if (start) begin
            slot_q <= slot;
            tsc_q <= tsc;
            half_q <= half;
        end
    end

    assign record_base = {slot_q, 3'b000} + {1'b0, slot_q, 2'b00};

    // Sequencer
    logic        running;
    logic        pipe_busy;
    logic        taps_done;
    logic [2:0]  taps_late;
    logic [29:0] s11;
    logic        sol_valid;
    logic        sol_phase_b;
    logic        sol_last;
    logic        sol_neg;
    logic        sol_xconj;
    logic        sol_yconj;
    logic        sol_xswap;
    logic        sol_yswap;
    logic        sol_xzero;
    logic        sol_yzero;
    logic        sol_xconst;
    logic [15:0] sol_xvalue;
    logic [1:0]  sol_dest;
    logic [4:0]  sol_dest_addr;
    logic [4:0]  sol_shift;
    logic        sol_clamp;
    logic [4:0]  sol_port0;
    logic [4:0]  sol_port1;
    logic        sol_wr_valid;
    logic [4:0]  sol_wr_addr;
    logic        sol_wr_re;
    logic        sol_wr_im;
    logic [31:0] sol_wr_data;
    logic        cov_start;
    logic        taps_start;
    logic        whiten_start;
    logic        st_write;
    logic        st_read;
    logic        st_clear;
    logic        st_set;
    logic [3:0]  st_word;
    logic [31:0] port_data [2];

    eq_solver u_solver (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .mode          (mode),
        .port0_data    (port_data[0]),
        .pipe_busy     (pipe_busy),
        .taps_done     (taps_late[2]),
        .cap_zero      (cap == 6'd0),
        .s11           (s11),
        .running       (running),
        .iss_valid     (sol_valid),
        .iss_phase_b   (sol_phase_b),
        .iss_last      (sol_last),
        .iss_neg       (sol_neg),
        .iss_xconj     (sol_xconj),
        .iss_yconj     (sol_yconj),
        .iss_xswap     (sol_xswap),
        .iss_yswap     (sol_yswap),
        .iss_xzero     (sol_xzero),
        .iss_yzero     (sol_yzero),
        .iss_xconst    (sol_xconst),
        .iss_xvalue    (sol_xvalue),
        .iss_dest      (sol_dest),
        .iss_dest_addr (sol_dest_addr),
        .iss_shift     (sol_shift),
        .iss_clamp     (sol_clamp),
        .port0_addr    (sol_port0),
        .port1_addr    (sol_port1),
        .wr_valid      (sol_wr_valid),
        .wr_addr       (sol_wr_addr),
        .wr_re         (sol_wr_re),
        .wr_im         (sol_wr_im),
        .wr_data       (sol_wr_data),
        .cov_start     (cov_start),
        .taps_start    (taps_start),
        .whiten_start  (whiten_start),
        .st_write      (st_write),
        .st_read       (st_read),
        .st_clear      (st_clear),
        .st_set        (st_set),
        .st_word       (st_word)
    );

    // Covariance passes
    logic        cov_busy;
    logic        cov_rd_en;
    logic [7:0]  cov_rd_addr;
    logic        cov_valid;
    logic        cov_first;
    logic        cov_last;
    logic [2:0]  cov_pass;
    logic [63:0] cov_a;
    logic [63:0] cov_b;
    logic [3:0]  cov_neg;

    eq_cov u_cov (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (cov_start),
        .tsc         (tsc_q),
        .taps        (taps),
        .busy        (cov_busy),
        .buf_rd_en   (cov_rd_en),
        .buf_rd_addr (cov_rd_addr),
        .buf_rd_data (buf_rd_data),
        .iss_valid   (cov_valid),
        .iss_first   (cov_first),
        .iss_last    (cov_last),
        .iss_pass    (cov_pass),
        .iss_a       (cov_a),
        .iss_b       (cov_b),
        .iss_neg     (cov_neg)
    );

    // Whitening
    logic        wh_active;
    logic        wh_rd_en;
    logic [7:0]  wh_rd_addr;
    logic [4:0]  wh_port0;
    logic [4:0]  wh_port1;
    logic [1:0]  wh_valid;
    logic [1:0]  wh_phase_b;
    logic [1:0]  wh_last;
    logic [1:0]  wh_neg;
    logic [1:0]  wh_xswap;
    logic [31:0] wh_y [2];
    logic        wh_result_valid;
    logic [47:0] wh_result;
    logic        wh_busy;

    eq_whiten u_whiten (
        .clk           (clk),
        .rst_n         (rst_n),
        .start_taps    (taps_start),
        .start_samples (whiten_start),
        .taps          (taps),
        .buf_rd_en     (wh_rd_en),
        .buf_rd_addr   (wh_rd_addr),
        .buf_rd_data   (buf_rd_data),
        .active        (wh_active),
        .port0_addr    (wh_port0),
        .port1_addr    (wh_port1),
        .iss_valid     (wh_valid),
        .iss_phase_b   (wh_phase_b),
        .iss_last      (wh_last),
        .iss_neg       (wh_neg),
        .iss_xswap     (wh_xswap),
        .iss_y0        (wh_y[0]),
        .iss_y1        (wh_y[1]),
        .result_valid  (wh_result_valid),
        .result        (wh_result),
        .taps_done     (taps_done),
        .g_taps        (g_taps),
        .w_valid       (w_valid),
        .w_ready       (w_ready),
        .w_data        (w_data),
        .release_pulse (buf_release),
        .busy          (wh_busy)
    );

    assign buf_rd_en = cov_rd_en | wh_rd_en;
    assign buf_rd_addr = wh_rd_en ? wh_rd_addr : cov_rd_addr;
    assign buf_rd_half = half_q;

    // Register file, 32 complex words with the real part of word w in field 2w
    logic [15:0] rf [64];
    logic [4:0]  port_addr [2];

    assign port_addr[0] = wh_active ? wh_port0 : sol_port0;
    assign port_addr[1] = wh_active ? wh_port1 : sol_port1;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            port_data[p] = {rf[2*port_addr[p]+1], rf[2*port_addr[p]]};
        end
    end

    // Term requests, from whitening on both pairs or from the sequencer on pair 0
    logic [1:0]  req_valid;
    logic [1:0]  req_phase_b;
    logic [1:0]  req_last;
    logic [1:0]  req_neg;
    logic [1:0]  req_xconj;
    logic [1:0]  req_yconj;
    logic [31:0] req_x [2];
    logic [31:0] req_y [2];
    logic [1:0]  req_dest [2];
    logic [4:0]  req_addr [2];
    logic [4:0]  req_shift [2];
    logic [1:0]  req_narrow;
    logic [1:0]  req_clamp;

    function automatic logic [31:0] swapped(input logic [31:0] value, input logic swap);
        return swap ? {value[15:0], value[31:16]} : value;
    endfunction

    always_comb begin
        if (wh_active) begin
            for (int p = 0; p < 2; p++) begin
                req_valid[p] = wh_valid[p];
                req_phase_b[p] = wh_phase_b[p];
                req_last[p] = wh_last[p];
                req_neg[p] = wh_neg[p];
                req_xconj[p] = 1'b0;
                req_yconj[p] = 1'b0;
                req_x[p] = swapped(port_data[p], wh_xswap[p]);
                req_y[p] = wh_y[p];
                req_dest[p] = DEST_WHITEN;
                req_addr[p] = '0;
                req_shift[p] = sample_shift;
                req_narrow[p] = 1'b1;
                req_clamp[p] = 1'b0;
            end
        end else begin
            req_valid = {1'b0, sol_valid};
            req_phase_b = {1'b0, sol_phase_b};
            req_last = {1'b0, sol_last};
            req_neg = {1'b0, sol_neg};
            req_xconj = {1'b0, sol_xconj};
            req_yconj = {1'b0, sol_yconj};
            req_x[0] = sol_xconst ? {16'd0, sol_xvalue} : swapped(port_data[0], sol_xswap);
            req_y[0] = swapped(port_data[1], sol_yswap);
            if (sol_xzero) begin
                req_x[0] = '0;
            end
            if (sol_yzero) begin
                req_y[0] = '0;
            end
            req_dest[0] = sol_dest;
            req_addr[0] = sol_dest_addr;
            req_shift[0] = sol_shift;
            req_narrow[0] = 1'b0;
            req_clamp[0] = sol_clamp;
            req_x[1] = '0;
            req_y[1] = '0;
            req_dest[1] = DEST_NONE;
            req_addr[1] = '0;
            req_shift[1] = '0;
            req_narrow[1] = 1'b0;
            req_clamp[1] = 1'b0;
        end
    end

    // Complex product over two cycles: the real MAC takes xr*yr then -xi*yi,
    // the imaginary MAC xr*yi then xi*yr. A conjugate flips the signs.
    logic [15:0] next_a [4];
    logic [15:0] next_b [4];
    logic [3:0]  next_neg;
    logic [3:0]  next_valid;
    logic [3:0]  next_first;
    logic [1:0]  open;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            if (!req_phase_b[p]) begin
                next_a[2*p] = req_x[p][15:0];
                next_b[2*p] = req_y[p][15:0];
                next_neg[2*p] = req_neg[p];
                next_a[2*p+1] = req_x[p][15:0];
                next_b[2*p+1] = req_y[p][31:16];
                next_neg[2*p+1] = req_neg[p] ^ req_yconj[p];
            end else begin
                next_a[2*p] = req_x[p][31:16];
                next_b[2*p] = req_y[p][31:16];
                next_neg[2*p] = ~req_neg[p] ^ req_xconj[p] ^ req_yconj[p];
                next_a[2*p+1] = req_x[p][31:16];
                next_b[2*p+1] = req_y[p][15:0];
                next_neg[2*p+1] = req_neg[p] ^ req_xconj[p];
            end
            next_valid[2*p] = req_valid[p];
            next_valid[2*p+1] = req_valid[p];
            next_first[2*p] = !open[p];
            next_first[2*p+1] = !open[p];
        end
        if (cov_valid) begin
            for (int m = 0; m < 4; m++) begin
                next_a[m] = cov_a[16*m +: 16];
                next_b[m] = cov_b[16*m +: 16];
                next_neg[m] = cov_neg[m];
                next_valid[m] = 1'b1;
                next_first[m] = cov_first;
            end
        end
    end

    // Operand registers, MAC array
    logic [15:0] mac_a [4];
    logic [15:0] mac_b [4];
    logic [3:0]  mac_neg;
    logic [3:0]  mac_valid;
    logic [3:0]  mac_first;
    logic [35:0] mac_acc [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int m = 0; m < 4; m++) begin
                mac_a[m] <= '0;
                mac_b[m] <= '0;
            end
            mac_neg <= '0;
            mac_valid <= '0;
            mac_first <= '0;
            open <= '0;
        end else begin
            for (int m = 0; m < 4; m++) begin
                mac_a[m] <= next_a[m];
                mac_b[m] <= next_b[m];
            end
            mac_neg <= next_neg;
            mac_valid <= next_valid;
            mac_first <= next_first;
            if (start) begin
                open <= '0;
            end else begin
                for (int p = 0; p < 2; p++) begin
                    if (req_valid[p] && !cov_valid) begin
                        open[p] <= !req_last[p];
                    end
                end
            end
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_mac
        eq_mac u_mac (
            .clk    (clk),
            .rst_n  (rst_n),
            .a      (mac_a[m]),
            .b      (mac_b[m]),
            .valid  (mac_valid[m]),
            .first  (mac_first[m]),
            .negate (mac_neg[m]),
            .acc    (mac_acc[m])
        );
    end

    // Result tags, from the operand registers to the rounded result
    typedef struct packed {
        logic       valid;
        logic [1:0] dest;
        logic [4:0] addr;
        logic [4:0] shift;
        logic       narrow;
        logic       clamp;
    } tag_t;

    tag_t       pair_tag [2][PAIR_STAGES + 1];
    logic       cov_tag [COV_STAGES + 1];
    logic [2:0] cov_tag_pass [COV_STAGES + 1];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            pair_tag[p][0].valid = req_valid[p] && req_last[p] && !cov_valid;
            pair_tag[p][0].dest = req_dest[p];
            pair_tag[p][0].addr = req_addr[p];
            pair_tag[p][0].shift = req_shift[p];
            pair_tag[p][0].narrow = req_narrow[p];
            pair_tag[p][0].clamp = req_clamp[p];
        end
        cov_tag[0] = cov_valid && cov_last;
        cov_tag_pass[0] = cov_pass;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= PAIR_STAGES; s++) begin
                pair_tag[0][s] <= '0;
                pair_tag[1][s] <= '0;
            end
            for (int s = 1; s <= COV_STAGES; s++) begin
                cov_tag[s] <= 1'b0;
                cov_tag_pass[s] <= '0;
            end
        end else begin
            for (int s = 1; s <= PAIR_STAGES; s++) begin
                pair_tag[0][s] <= pair_tag[0][s-1];
                pair_tag[1][s] <= pair_tag[1][s-1];
            end
            for (int s = 1; s <= COV_STAGES; s++) begin
                cov_tag[s] <= cov_tag[s-1];
                cov_tag_pass[s] <= cov_tag_pass[s-1];
            end
        end
    end

    // Predictor store reads come back three cycles after the request
    logic       store_tag [STORE_LATENCY + 1];
    logic [3:0] store_tag_word [STORE_LATENCY + 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s <= STORE_LATENCY; s++) begin
                store_tag[s] <= 1'b0;
                store_tag_word[s] <= '0;
            end
        end else begin
            store_tag[0] <= st_read;
            store_tag_word[0] <= st_word;
            for (int s = 1; s <= STORE_LATENCY; s++) begin
                store_tag[s] <= store_tag[s-1];
                store_tag_word[s] <= store_tag_word[s-1];
            end
        end
    end

    // Covariance scale, the smallest even shift that brings both diagonal
    // sums of R0 below 2^14
    logic [35:0] diagonal;
    logic [5:0]  scale_next;

    assign diagonal = mac_acc[0] | mac_acc[1];

    always_comb begin
        scale_next = 6'd0;
        for (int n = 0; n < 11; n++) begin
            if ((diagonal >> (14 + 2 * n)) != 36'd0) begin
                scale_next = 6'(2 * n + 2);
            end
        end
    end

    // Square root operand from the raw sum, at least 2^14
    logic [35:0] s11_raw;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale <= '0;
            sw <= '0;
            s11_raw <= '0;
        end else begin
            if (cov_tag[MAC_STAGES] && cov_tag_pass[MAC_STAGES] == 3'd0) begin
                scale <= scale_next;
                sw <= 6'd11 + {1'b0, scale_next[5:1]};
            end
            if (pair_tag[0][MAC_STAGES].valid && pair_tag[0][MAC_STAGES].dest == DEST_SQRT) begin
                s11_raw <= mac_acc[0];
            end
            if (store_tag[STORE_LATENCY] && store_tag_word[STORE_LATENCY] == 4'd11) begin
                sw <= ps_rdata[5:0];
                scale <= ps_rdata[13:8];
            end
        end
    end

    assign s11 = ($signed(s11_raw) < 36'sd16384) ? 30'd16384 : s11_raw[29:0];

    // Gain cap. The first tap pass adds up |re| + |im| of the exact tap sums
    // of each phase, and taps and samples take an extra shift when the larger
    // total reaches 2^(sw + 10). The totals stay in carry-save form and are
    // resolved in two halves after the pass, so the sequencer sees the end of
    // the pass three cycles late.
    logic        taps_pass;
    logic [35:0] total_sum [2];
    logic [35:0] total_carry [2];
    logic [35:0] fold_sum [2];
    logic [35:0] fold_carry [2];
    logic [18:0] top_low [2];
    logic [17:0] top_high [2];
    logic [35:0] tap_top;
    logic [5:0]  top_length;
    logic [7:0]  cap_next;

    // Fold |a| + |b| into the sum and carry rows, each |x| as x ^ s plus s
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic [35:0] first_operand;
            logic [35:0] second_operand;
            logic [35:0] middle_sum;
            logic [35:0] middle_carry;
            first_operand = mac_acc[2*p] ^ {36{mac_acc[2*p][35]}};
            second_operand = mac_acc[2*p+1] ^ {36{mac_acc[2*p+1][35]}};
            middle_sum = total_sum[p] ^ total_carry[p] ^ first_operand;
            middle_carry = {((total_sum[p][34:0] & total_carry[p][34:0]) | (total_sum[p][34:0] & first_operand[34:0]) | (total_carry[p][34:0] & first_operand[34:0])), mac_acc[2*p][35]};
            fold_sum[p] = middle_sum ^ middle_carry ^ second_operand;
            fold_carry[p] = {((middle_sum[34:0] & middle_carry[34:0]) | (middle_sum[34:0] & second_operand[34:0]) | (middle_carry[34:0] & second_operand[34:0])), mac_acc[2*p+1][35]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taps_pass <= 1'b0;
            for (int p = 0; p < 2; p++) begin
                total_sum[p] <= '0;
                total_carry[p] <= '0;
                top_low[p] <= '0;
                top_high[p] <= '0;
            end
            taps_late <= '0;
            cap <= '0;
        end else begin
            taps_late <= {taps_late[1:0], taps_done};
            if (start) begin
                cap <= '0;
            end
            if (taps_start) begin
                taps_pass <= 1'b1;
                for (int p = 0; p < 2; p++) begin
                    total_sum[p] <= '0;
                    total_carry[p] <= '0;
                end
            end else if (taps_done) begin
                taps_pass <= 1'b0;
            end
            for (int p = 0; p < 2; p++) begin
                if (taps_pass && pair_tag[p][MAC_STAGES].valid) begin
                    total_sum[p] <= fold_sum[p];
                    total_carry[p] <= fold_carry[p];
                end
                top_low[p] <= {1'b0, total_sum[p][17:0]} + {1'b0, total_carry[p][17:0]};
                top_high[p] <= total_sum[p][35:18] + total_carry[p][35:18] + {17'd0, top_low[p][18]};
            end
            if (taps_late[1]) begin
                cap <= cap_next[7] ? 6'd0 : cap_next[5:0];
            end
        end
    end

    assign tap_top = {top_high[0], top_low[0][17:0]} | {top_high[1], top_low[1][17:0]};

    always_comb begin
        top_length = 6'd0;
        for (int n = 0; n < 36; n++) begin
            if (tap_top[n]) begin
                top_length = 6'(n + 1);
            end
        end
    end

    assign cap_next = {2'b00, top_length} - {2'b00, sw} - 8'd10;
    assign sample_shift = 5'(sw + cap);

    // Rounding, one stage after the sum for pairs and two for covariances
    logic [15:0] rounded [4];

    for (genvar m = 0; m < 4; m++) begin : g_round
        tag_t pair;
        logic from_pair;
        logic from_cov;

        assign pair = pair_tag[m/2][MAC_STAGES];
        assign from_pair = pair.valid && pair.dest != DEST_SQRT && pair.dest != DEST_NONE;
        assign from_cov = cov_tag[MAC_STAGES + 1];

        eq_round u_round (
            .clk       (clk),
            .rst_n     (rst_n),
            .load      (from_pair || from_cov),
            .value     (mac_acc[m]),
            .shift     (from_cov ? 5'(scale) : pair.shift),
            .round     (!from_cov),
            .narrow    (!from_cov && pair.narrow),
            .floor_one (!from_cov && pair.clamp),
            .result    (rounded[m])
        );
    end

    assign wh_result_valid = pair_tag[1][PAIR_STAGES].valid && pair_tag[1][PAIR_STAGES].dest == DEST_WHITEN;
    assign wh_result = {rounded[3][11:0], rounded[2][11:0], rounded[1][11:0], rounded[0][11:0]};

    // Register file write, one row of four fields a cycle
    logic        wr_valid;
    logic [3:0]  wr_row;
    logic [3:0]  wr_mask;
    logic [63:0] wr_data;

    always_comb begin
        wr_valid = 1'b0;
        wr_row = '0;
        wr_mask = '0;
        wr_data = '0;
        if (pair_tag[0][PAIR_STAGES].valid && pair_tag[0][PAIR_STAGES].dest == DEST_RF) begin
            wr_valid = 1'b1;
            wr_row = pair_tag[0][PAIR_STAGES].addr[4:1];
            wr_mask = pair_tag[0][PAIR_STAGES].addr[0] ? 4'b1100 : 4'b0011;
            wr_data = {rounded[1], rounded[0], rounded[1], rounded[0]};
        end else if (cov_tag[COV_STAGES]) begin
            wr_valid = 1'b1;
            wr_row = {1'b0, cov_tag_pass[COV_STAGES]};
            wr_mask = 4'b1111;
            wr_data = {rounded[3], rounded[2], rounded[1], rounded[0]};
        end else if (sol_wr_valid) begin
            wr_valid = 1'b1;
            wr_row = sol_wr_addr[4:1];
            wr_mask = sol_wr_addr[0] ? {sol_wr_im, sol_wr_re, 2'b00} : {2'b00, sol_wr_im, sol_wr_re};
            wr_data = {sol_wr_data, sol_wr_data};
        end else if (store_tag[STORE_LATENCY] && store_tag_word[STORE_LATENCY] <= 4'd4) begin
            wr_valid = 1'b1;
            wr_row = store_tag_word[STORE_LATENCY];
            wr_mask = 4'b1111;
            if (store_tag_word[STORE_LATENCY] == 4'd0) begin
                wr_data = {ps_rdata[47:32], ps_rdata[31:16], ps_rdata[63:48], ps_rdata[15:0]};
            end else begin
                wr_data = ps_rdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int f = 0; f < 64; f++) begin
                rf[f] <= '0;
            end
        end else if (wr_valid) begin
            for (int n = 0; n < 4; n++) begin
                if (wr_mask[n]) begin
                    rf[4*wr_row+n] <= wr_data[16*n +: 16];
                end
            end
        end
    end

    // Pipeline activity for the sync points. A result in its write cycle no
    // longer counts, because it is in place for the next read.
    always_comb begin
        pipe_busy = sol_valid || cov_busy || cov_valid;
        for (int s = 1; s < PAIR_STAGES; s++) begin
            pipe_busy = pipe_busy || pair_tag[0][s].valid || pair_tag[1][s].valid;
        end
        for (int s = 1; s < COV_STAGES; s++) begin
            pipe_busy = pipe_busy || cov_tag[s];
        end
        for (int s = 0; s < STORE_LATENCY; s++) begin
            pipe_busy = pipe_busy || store_tag[s];
        end
    end

    // Predictor store port and slot valid bits
    logic [63:0] record_word;

    always_comb begin
        if (st_word == 4'd0) begin
            record_word = {port_data[0][31:16], port_data[1][31:16], port_data[1][15:0], port_data[0][15:0]};
        end else if (st_word <= 4'd4) begin
            record_word = {port_data[1], port_data[0]};
        end else if (st_word <= 4'd10) begin
            record_word = g_taps[64*(int'(st_word) - 5) +: 64];
        end else begin
            record_word = {42'd0, cap, 2'b00, scale, 2'b00, sw};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ps_en <= 1'b0;
            ps_we <= 1'b0;
            ps_addr <= '0;
            ps_wdata <= '0;
            ps_slot_clear <= '0;
            ps_slot_set <= '0;
        end else begin
            ps_en <= st_write || st_read;
            ps_we <= st_write;
            ps_slot_clear <= st_clear ? 5'(1 << slot_q) : 5'd0;
            ps_slot_set <= st_set ? 5'(1 << slot_q) : 5'd0;
            if (st_write || st_read) begin
                ps_addr <= record_base + {2'b00, st_word};
            end
            if (st_write) begin
                ps_wdata <= record_word;
            end
        end
    end

    // Whitened taps final once sample whitening starts, held until the next burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_valid <= 1'b0;
        end else if (start) begin
            g_valid <= 1'b0;
        end else if (whiten_start) begin
            g_valid <= 1'b1;
        end
    end

    assign busy = running || wh_busy;

endmodule
