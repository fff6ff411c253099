// Unit testbench for the clock gate, run on the PDK's cell model

module ldpc_clock_gate_tb;

  logic clk = 1'b0;
  logic enable;
  logic enable_direct = 1'b0;
  logic enable_next = 1'b0;
  logic enable_flop = 1'b0;
  logic use_flop = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic enable_latched = 1'b0;
  int   errors = 0;
  int   pulses = 0;

  always #500 clk = !clk;

  always_ff @(posedge clk) begin
    enable_flop <= enable_next;
  end

  assign enable = use_flop ? enable_flop : enable_direct;

  ldpc_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Expected gate: a latch open while clk is low, then an AND with clk
  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Compare in the middle of each half cycle
  initial begin
    #250;
    forever begin
      if (gated_clk !== (clk && enable_latched)) begin
        $error("gated_clk %b with clk %b and latched enable %b at %0t", gated_clk, clk, enable_latched, $time);
        errors++;
      end
      #500;
    end
  end

  task automatic count_pulses(input int cycles, input int expected);
    int start_count;
    start_count = pulses;
    repeat (cycles) @(negedge clk);
    if (pulses - start_count != expected) begin
      $error("%0d pulses in %0d cycles, expected %0d", pulses - start_count, cycles, expected);
      errors++;
    end
  endtask

  initial begin
    @(negedge clk);
    count_pulses(10, 0);
    enable_direct = 1'b1;
    count_pulses(10, 10);
    enable_direct = 1'b0;
    test_enable = 1'b1;
    count_pulses(10, 10);
    test_enable = 1'b0;
    count_pulses(10, 0);

    // Enable raised while clk is high waits for the next rising edge
    @(posedge clk);
    #100;
    enable_direct = 1'b1;
    #100;
    if (gated_clk !== 1'b0) begin
      $error("gated_clk rose in a high phase of clk");
      errors++;
    end

    // Enable dropped while clk is high keeps the current pulse whole
    @(posedge clk);
    #100;
    enable_direct = 1'b0;
    #100;
    if (gated_clk !== 1'b1) begin
      $error("pulse cut short by enable falling");
      errors++;
    end
    @(negedge clk);
    count_pulses(5, 0);

    // Enable from a flop on clk gates exactly the cycles it is high for
    use_flop = 1'b1;
    @(negedge clk);
    enable_next = 1'b1;
    repeat (3) @(negedge clk);
    enable_next = 1'b0;
    @(negedge clk);
    count_pulses(4, 0);
    if (pulses != 24) begin
      $error("%0d pulses in all, expected 24", pulses);
      errors++;
    end

    if (errors == 0) begin
      $display("ldpc_clock_gate_tb: 1 passed, 0 failed");
    end else begin
      $display("ldpc_clock_gate_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
