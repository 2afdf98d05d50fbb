// Predictor store bench

module eq_pred_store_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        fit_en = 1'b0;
  logic        fit_we = 1'b0;
  logic [5:0]  fit_addr = '0;
  logic [63:0] fit_wdata = '0;
  logic [63:0] fit_rdata;
  logic [4:0]  slot_clear = '0;
  logic [4:0]  slot_set = '0;
  logic [4:0]  slot_valid;
  logic        host_req = 1'b0;
  logic [5:0]  host_addr = '0;
  logic        host_ack;
  logic [63:0] host_rdata;
  int          errors = 0;
  int          cycle = 0;

  eq_pred_store dut (.*);

  always #3.75 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [63:0] pattern(input logic [5:0] word);
    return {16'hA000 | 16'(word), 16'h5A5A, 10'd0, word, 10'd0, ~word};
  endfunction

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // Write a whole slot record as the fit does
  task automatic write_slot(input int slot);
    slot_clear = 5'(1 << slot);
    @(negedge clk);
    slot_clear = '0;
    for (int word = 0; word < 12; word++) begin
      fit_en = 1'b1;
      fit_we = 1'b1;
      fit_addr = 6'(12 * slot + word);
      fit_wdata = pattern(6'(12 * slot + word));
      slot_set = (word == 11) ? 5'(1 << slot) : 5'd0;
      @(negedge clk);
    end
    fit_en = 1'b0;
    fit_we = 1'b0;
    slot_set = '0;
  endtask

  // Read one word through the host port and return the cycles it took
  task automatic host_read(input logic [5:0] word, output logic [63:0] data, output int cycles);
    int start;
    host_req = 1'b1;
    host_addr = word;
    start = cycle;
    while (1) begin
      @(posedge clk);
      if (host_ack) begin
        data = host_rdata;
        break;
      end
    end
    cycles = cycle - start;
    @(negedge clk);
    host_req = 1'b0;
    if (host_ack) begin
      $display("ERROR host_ack longer than one cycle");
      errors++;
    end
  endtask

  initial begin
    logic [63:0] data;
    int          cycles;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (slot_valid !== 5'd0) begin
      $display("ERROR slots valid after reset: %b", slot_valid);
      errors++;
    end

    // Fill slots 0, 2 and 4
    write_slot(0);
    write_slot(2);
    write_slot(4);
    @(negedge clk);
    if (slot_valid !== 5'b10101) begin
      $display("ERROR slot_valid %b, expected 10101", slot_valid);
      errors++;
    end
    $display("ok three slots written, valid bits %b", slot_valid);

    // Read back at full rate on the fit port
    for (int step = 0; step < 60 + 3; step++) begin
      fit_en = step < 60;
      fit_we = 1'b0;
      fit_addr = 6'(step);
      if (step >= 3 && ((step - 3) / 12) % 2 == 0) begin
        check("fit read", fit_rdata, pattern(6'(step - 3)));
      end
      @(negedge clk);
    end
    fit_en = 1'b0;
    $display("ok fit reads return on the third cycle");

    // Read valid and blank words through the host port
    host_read(6'd13, data, cycles);
    check("host read of an invalid slot", data, '0);
    host_read(6'd30, data, cycles);
    check("host read of slot 2", data, pattern(6'd30));
    host_read(6'd59, data, cycles);
    check("host read of slot 4", data, pattern(6'd59));
    host_read(6'd60, data, cycles);
    check("host read of word 60", data, '0);
    host_read(6'd63, data, cycles);
    check("host read of word 63", data, '0);
    $display("ok host reads, %0d cycles each", cycles);

    // Hold the host off while the fit uses the store
    fork
      begin
        for (int step = 0; step < 20; step++) begin
          fit_en = 1'b1;
          fit_we = 1'b0;
          fit_addr = 6'd1;
          @(negedge clk);
        end
        fit_en = 1'b0;
        @(negedge clk);
        fit_en = 1'b1;
        fit_addr = 6'd2;
        repeat (6) @(negedge clk);
        fit_en = 1'b0;
      end
      begin
        @(negedge clk);
        host_read(6'd26, data, cycles);
      end
    join
    check("host read after fit traffic", data, pattern(6'd26));
    if (cycles != 22) begin
      $display("ERROR host read took %0d cycles, expected 22 (issue in the free cycle)", cycles);
      errors++;
    end
    @(negedge clk);
    check("fit data held past a host read", fit_rdata, pattern(6'd2));
    $display("ok host waits for a free cycle (%0d cycles) and the fit data holds", cycles);

    // Clear a slot and check the host sees zero
    slot_clear = 5'b00100;
    @(negedge clk);
    slot_clear = '0;
    host_read(6'd30, data, cycles);
    check("host read of a cleared slot", data, '0);
    $display("ok cleared slot reads zero");

    // Reset clears every valid bit
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (slot_valid !== 5'd0) begin
      $display("ERROR slots valid after second reset: %b", slot_valid);
      errors++;
    end
    $display("ok reset clears the valid bits");

    if (errors == 0) begin
      $display("PASS eq_pred_store_tb");
    end else begin
      $display("FAIL eq_pred_store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
