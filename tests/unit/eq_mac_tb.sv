// MAC unit testbench

`timescale 1ns / 1ps

module eq_mac_tb;

    localparam int LATENCY = 3;
    localparam int SEQUENCES = 20000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] a = '0;
    logic [15:0] b = '0;
    logic        valid = 1'b0;
    logic        first = 1'b0;
    logic        negate = 1'b0;
    logic [35:0] acc;

    eq_mac dut (
        .clk    (clk),
        .rst_n  (rst_n),
        .a      (a),
        .b      (b),
        .valid  (valid),
        .first  (first),
        .negate (negate),
        .acc    (acc)
    );

    always #3.75 clk = ~clk;

    int unsigned cycle = 0;
    int unsigned checks = 0;
    int unsigned errors = 0;
    longint      expect_at [$];
    logic [35:0] expect_value [$];

    // Compare the sum when it is due
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (expect_at.size() > 0 && longint'(cycle) == expect_at[0]) begin
            checks++;
            if (acc !== expect_value[0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("MISMATCH cycle %0d: acc %h, expected %h", cycle, acc, expect_value[0]);
                end
            end
            void'(expect_at.pop_front());
            void'(expect_value.pop_front());
        end
    end

    function automatic logic [15:0] pick_operand();
        int unsigned choice;
        choice = $urandom_range(0, 9);
        case (choice)
            0: return 16'h8000;
            1: return 16'h7FFF;
            2: return 16'h0000;
            3: return 16'hFFFF;
            4: return 16'h0001;
            default: return 16'($urandom);
        endcase
    endfunction

    task automatic run_sequence(input int unsigned length, input bit gaps);
        logic signed [35:0] total;
        total = '0;
        for (int unsigned n = 0; n < length; n++) begin
            logic signed [31:0] product;
            a = pick_operand();
            b = pick_operand();
            negate = 1'($urandom_range(0, 1));
            first = (n == 0);
            valid = 1'b1;
            product = $signed(a) * $signed(b);
            if (negate) begin
                total = total - 36'(product);
            end else begin
                total = total + 36'(product);
            end
            if (n == length - 1) begin
                expect_at.push_back(longint'(cycle) + LATENCY);
                expect_value.push_back(total);
            end
            @(posedge clk);
            #1;
            if (gaps && $urandom_range(0, 3) == 0) begin
                valid = 1'b0;
                a = 16'($urandom);
                b = 16'($urandom);
                first = 1'($urandom_range(0, 1));
                @(posedge clk);
                #1;
            end
        end
        valid = 1'b0;
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge clk);
        #1;

        // Back-to-back sums
        $display("eq_mac_tb: back-to-back sequences");
        for (int s = 0; s < SEQUENCES; s++) begin
            run_sequence($urandom_range(1, 70), 1'b0);
        end

        // Sums with idle cycles inside and between
        $display("eq_mac_tb: sequences with idle cycles");
        for (int s = 0; s < SEQUENCES; s++) begin
            run_sequence($urandom_range(1, 40), 1'b1);
            repeat ($urandom_range(0, 2)) begin
                @(posedge clk);
                #1;
            end
        end

        repeat (LATENCY + 2) @(posedge clk);
        $display("eq_mac_tb: %0d sums checked, %0d errors", checks, errors);
        if (errors == 0 && checks == 2 * SEQUENCES) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
