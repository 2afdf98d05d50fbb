// Restoring square root

module eq_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [29:0] radicand,
    output logic        done,
    output logic [14:0] root
);

    logic [29:0] pending;
    logic [16:0] remainder;
    logic [14:0] partial;
    logic [3:0]  count;
    logic        busy;

    // Bring down two bits and try root * 4 + 1
    logic [18:0] trial;
    logic [18:0] difference;

    assign trial = {remainder, pending[29:28]};
    assign difference = trial - {2'b00, partial, 2'b01};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            remainder <= '0;
            partial <= '0;
            count <= '0;
            busy <= 1'b0;
            done <= 1'b0;
            root <= '0;
        end else begin
            done <= 1'b0;
            if (!busy) begin
                if (start) begin
                    pending <= radicand;
                    remainder <= '0;
                    partial <= '0;
                    count <= 4'd15;
                    busy <= 1'b1;
                end
            end else begin
                if (!difference[18]) begin
                    remainder <= difference[16:0];
                    partial <= {partial[13:0], 1'b1};
                end else begin
                    remainder <= trial[16:0];
                    partial <= {partial[13:0], 1'b0};
                end
                pending <= {pending[27:0], 2'b00};
                count <= count - 4'd1;
                if (count == 4'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    root <= {partial[13:0], ~difference[18]};
                end
            end
        end
    end

endmodule
