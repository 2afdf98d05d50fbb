// Fit unit testbench

`timescale 1ns / 1ps

module eq_fit_tb;

    localparam int BURST_WORDS = 335;
    localparam int MAX_BURSTS = 1024;
    localparam int TAPS_AT = 1;
    localparam int SAMPLES_AT = 7;
    localparam int STORED_AT = 155;
    localparam int G_AT = 167;
    localparam int W_AT = 175;
    localparam int RECORD_AT = 323;
    localparam int TIMEOUT = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.75 clk = ~clk;

    // Vectors
    logic [63:0] vectors [1 + MAX_BURSTS * BURST_WORDS];
    string       vector_file;

    // Device under test
    logic         start = 1'b0;
    logic [1:0]   mode = '0;
    logic [2:0]   slot = '0;
    logic [2:0]   tsc = '0;
    logic         half = 1'b0;
    logic [287:0] taps = '0;
    logic         buf_rd_en;
    logic         buf_rd_half;
    logic [7:0]   buf_rd_addr;
    logic [47:0]  buf_rd_data;
    logic         ps_en;
    logic         ps_we;
    logic [5:0]   ps_addr;
    logic [63:0]  ps_wdata;
    logic [63:0]  ps_rdata;
    logic [4:0]   ps_slot_clear;
    logic [4:0]   ps_slot_set;
    logic         g_valid;
    logic [383:0] g_taps;
    logic         w_valid;
    logic         w_ready = 1'b1;
    logic [47:0]  w_data;
    logic         buf_release;
    logic         busy;

    eq_fit dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .mode          (mode),
        .slot          (slot),
        .tsc           (tsc),
        .half          (half),
        .taps          (taps),
        .buf_rd_en     (buf_rd_en),
        .buf_rd_half   (buf_rd_half),
        .buf_rd_addr   (buf_rd_addr),
        .buf_rd_data   (buf_rd_data),
        .ps_en         (ps_en),
        .ps_we         (ps_we),
        .ps_addr       (ps_addr),
        .ps_wdata      (ps_wdata),
        .ps_rdata      (ps_rdata),
        .ps_slot_clear (ps_slot_clear),
        .ps_slot_set   (ps_slot_set),
        .g_valid       (g_valid),
        .g_taps        (g_taps),
        .w_valid       (w_valid),
        .w_ready       (w_ready),
        .w_data        (w_data),
        .buf_release   (buf_release),
        .busy          (busy)
    );

    // Burst buffer, read data three cycles after the request
    logic [47:0] buffer [2][256];
    logic [8:0]  buf_stage [2];
    logic        buf_stage_valid [2];

    always @(posedge clk) begin
        buf_stage_valid[0] <= buf_rd_en;
        buf_stage[0] <= {buf_rd_half, buf_rd_addr};
        buf_stage_valid[1] <= buf_stage_valid[0];
        buf_stage[1] <= buf_stage[0];
        if (buf_stage_valid[1]) begin
            buf_rd_data <= buffer[buf_stage[1][8]][buf_stage[1][7:0]];
        end
    end

    // Predictor store with slot valid bits
    logic [63:0] store [64];
    logic [4:0]  slot_valid = '0;
    logic [6:0]  ps_stage [2];
    logic        ps_stage_valid [2];
    int unsigned store_errors = 0;

    always @(posedge clk) begin
        ps_stage_valid[0] <= ps_en && !ps_we;
        ps_stage[0] <= {1'b0, ps_addr};
        ps_stage_valid[1] <= ps_stage_valid[0];
        ps_stage[1] <= ps_stage[0];
        if (ps_stage_valid[1]) begin
            ps_rdata <= store[ps_stage[1][5:0]];
        end
        if (ps_en && ps_we) begin
            store[ps_addr] <= ps_wdata;
            if (slot_valid[ps_addr / 12]) begin
                store_errors++;
                $display("ERROR: write to word %0d of a valid slot", ps_addr);
            end
        end
        if (ps_slot_set != '0 && !(ps_en && ps_we)) begin
            store_errors++;
            $display("ERROR: slot valid set without a write");
        end
        slot_valid <= (slot_valid & ~ps_slot_clear) | ps_slot_set;
    end

    // Cycle counter and release tracking
    int unsigned cycle = 0;
    int unsigned releases = 0;
    int unsigned late_reads = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (buf_release) begin
            releases++;
        end
        if (buf_rd_en && releases != 0) begin
            late_reads++;
        end
    end

    // Whitened samples, with optional back-pressure
    logic [47:0] w_seen [148];
    int unsigned w_count = 0;
    int unsigned w_first_cycle = 0;
    int unsigned w_last_cycle = 0;
    bit          throttle = 1'b0;

    always @(posedge clk) begin
        if (w_valid && w_ready) begin
            if (w_count < 148) begin
                w_seen[w_count] = w_data;
            end
            if (w_count == 0) begin
                w_first_cycle = cycle;
            end
            w_last_cycle = cycle;
            w_count++;
        end
    end

    always @(negedge clk) begin
        w_ready <= throttle ? ($urandom_range(0, 3) != 0) : 1'b1;
    end

    // One burst
    int unsigned errors = 0;
    int unsigned fit_cycles_max = 0;
    int unsigned fit_cycles_min = '1;
    int unsigned reuse_cycles_max = 0;
    int unsigned bypass_cycles_max = 0;
    int unsigned whiten_span_max = 0;

    task automatic run_burst(input int number);
        int          base;
        int unsigned start_cycle;
        int unsigned g_cycle;
        int unsigned wait_cycles;
        logic [63:0] head;
        logic [383:0] expect_g;
        int          burst_errors;

        base = 1 + number * BURST_WORDS;
        head = vectors[base];
        burst_errors = 0;

        // Load the half, the taps and, for reuse, the slot record
        half = number[0];
        for (int k = 0; k < 148; k++) begin
            buffer[half][k] = vectors[base + SAMPLES_AT + k][47:0];
        end
        for (int j = 0; j < 6; j++) begin
            taps[48*j +: 48] = vectors[base + TAPS_AT + j][47:0];
        end
        mode = head[7:6];
        tsc = head[5:3];
        slot = head[2:0];
        if (mode == 2'd1) begin
            for (int n = 0; n < 12; n++) begin
                store[12*slot + n] = vectors[base + STORED_AT + n];
            end
            slot_valid[slot] = 1'b1;
        end
        for (int j = 0; j < 8; j++) begin
            expect_g[48*j +: 48] = vectors[base + G_AT + j][47:0];
        end
        throttle = (number % 4 == 3);
        w_count = 0;
        releases = 0;
        late_reads = 0;

        @(negedge clk);
        start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        start = 1'b0;

        // Whitened taps
        wait_cycles = 0;
        while (!g_valid && wait_cycles < TIMEOUT) begin
            @(negedge clk);
            wait_cycles++;
        end
        g_cycle = cycle;
        if (!g_valid) begin
            $display("ERROR burst %0d: no g_valid", number);
            burst_errors++;
        end else if (g_taps !== expect_g) begin
            burst_errors++;
            for (int j = 0; j < 8; j++) begin
                if (g_taps[48*j +: 48] !== expect_g[48*j +: 48]) begin
                    $display("  burst %0d g%0d: got %h expected %h", number, j, g_taps[48*j +: 48], expect_g[48*j +: 48]);
                end
            end
        end

        // Whitened samples and the end of the burst
        wait_cycles = 0;
        while ((busy || w_count < 148) && wait_cycles < TIMEOUT) begin
            @(negedge clk);
            wait_cycles++;
        end
        repeat (8) @(negedge clk);
        if (w_count != 148) begin
            $display("ERROR burst %0d: %0d whitened samples", number, w_count);
            burst_errors++;
        end
        for (int k = 0; k < 148 && k < w_count; k++) begin
            if (w_seen[k] !== vectors[base + W_AT + k][47:0]) begin
                burst_errors++;
                if (burst_errors < 6) begin
                    $display("  burst %0d w%0d: got %h expected %h", number, k, w_seen[k], vectors[base + W_AT + k][47:0]);
                end
            end
        end

        // Record and valid bit
        for (int n = 0; n < 12; n++) begin
            if (store[12*slot + n] !== vectors[base + RECORD_AT + n]) begin
                burst_errors++;
                $display("  burst %0d record word %0d: got %h expected %h", number, n, store[12*slot + n], vectors[base + RECORD_AT + n]);
            end
        end
        if (!slot_valid[slot]) begin
            $display("ERROR burst %0d: slot %0d not valid at the end", number, slot);
            burst_errors++;
        end
        if (releases != 1 || late_reads != 0) begin
            $display("ERROR burst %0d: %0d releases, %0d reads after release", number, releases, late_reads);
            burst_errors++;
        end

        // Cycle figures
        case (mode)
            2'd0: begin
                fit_cycles_max = (g_cycle - start_cycle > fit_cycles_max) ? g_cycle - start_cycle : fit_cycles_max;
                fit_cycles_min = (g_cycle - start_cycle < fit_cycles_min) ? g_cycle - start_cycle : fit_cycles_min;
            end
            2'd1: reuse_cycles_max = (g_cycle - start_cycle > reuse_cycles_max) ? g_cycle - start_cycle : reuse_cycles_max;
            default: bypass_cycles_max = (g_cycle - start_cycle > bypass_cycles_max) ? g_cycle - start_cycle : bypass_cycles_max;
        endcase
        if (!throttle && w_last_cycle - w_first_cycle > whiten_span_max) begin
            whiten_span_max = w_last_cycle - w_first_cycle;
        end

        $display("eq_fit_tb: burst %0d mode %0d slot %0d: g_valid after %0d cycles, %0s", number, mode, slot, g_cycle - start_cycle, burst_errors == 0 ? "ok" : "FAILED");
        errors += burst_errors;
    endtask

    initial begin
        int unsigned bursts;
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/unit/vectors/fit_bursts.hex";
        end
        $readmemh(vector_file, vectors);
        bursts = int'(vectors[0]);
        $display("eq_fit_tb: %0d bursts from %0s", bursts, vector_file);
        for (int n = 0; n < 64; n++) begin
            store[n] = '0;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int n = 0; n < int'(bursts); n++) begin
            run_burst(n);
        end

        $display("eq_fit_tb: start to g_valid: fit %0d to %0d, reuse up to %0d, bypass up to %0d cycles", fit_cycles_min, fit_cycles_max, reuse_cycles_max, bypass_cycles_max);
        $display("eq_fit_tb: whitening w0 to w147 in %0d cycles, %0.2f a symbol", whiten_span_max, real'(whiten_span_max) / 147.0);
        errors += store_errors;
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
