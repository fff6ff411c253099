// Unit testbench for the reset synchronizer

module ldpc_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;
  int   errors = 0;

  always #500 clk = !clk;

  ldpc_reset_sync u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  task automatic expect_sync(input logic value, input string what);
    if (rst_n_sync !== value) begin
      $error("%s: rst_n_sync %b at %0t", what, rst_n_sync, $time);
      errors++;
    end
  endtask

  // Release a few ps after a rising edge, then count edges to the output
  task automatic release_and_check();
    @(posedge clk);
    #10;
    rst_n = 1'b1;
    @(posedge clk);
    #10;
    expect_sync(1'b0, "one edge after release");
    @(posedge clk);
    #10;
    expect_sync(1'b1, "two edges after release");
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #10;
    expect_sync(1'b0, "held in reset");
    release_and_check();

    // Assertion takes effect at once, away from any edge
    @(posedge clk);
    #200;
    rst_n = 1'b0;
    #1;
    expect_sync(1'b0, "asynchronous assertion");

    // A pulse shorter than a cycle still gives a whole synchronous reset
    release_and_check();
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #1;
    expect_sync(1'b0, "short pulse");
    @(posedge clk);
    #10;
    expect_sync(1'b0, "first edge after a short pulse");
    @(posedge clk);
    #10;
    expect_sync(1'b1, "second edge after a short pulse");

    if (errors == 0) begin
      $display("ldpc_reset_sync_tb: 1 passed, 0 failed");
    end else begin
      $display("ldpc_reset_sync_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
