// Unit testbench for the circulant shifter

module ldpc_shifter_tb;
  import ldpc_pkg::*;

  localparam int VECTORS = 256;

  logic [Z*P_W-1:0] data;
  logic [Z*P_W-1:0] forward;
  logic [Z*P_W-1:0] inverse;
  logic [Z*P_W-1:0] round_trip;
  logic [Z-1:0]     signs;
  logic [Z-1:0]     signs_forward;
  logic [Z-1:0]     signs_back;
  logic [3:0]       amount;
  int               passed;
  int               failed;

  ldpc_shifter #(.WIDTH(P_W), .INVERSE(1'b0)) u_forward (
    .data_in  (data),
    .amount   (amount),
    .data_out (forward)
  );

  ldpc_shifter #(.WIDTH(P_W), .INVERSE(1'b1)) u_inverse (
    .data_in  (data),
    .amount   (amount),
    .data_out (inverse)
  );

  ldpc_shifter #(.WIDTH(P_W), .INVERSE(1'b1)) u_back (
    .data_in  (forward),
    .amount   (amount),
    .data_out (round_trip)
  );

  ldpc_shifter #(.WIDTH(1), .INVERSE(1'b0)) u_sign_forward (
    .data_in  (signs),
    .amount   (amount),
    .data_out (signs_forward)
  );

  ldpc_shifter #(.WIDTH(1), .INVERSE(1'b1)) u_sign_back (
    .data_in  (signs_forward),
    .amount   (amount),
    .data_out (signs_back)
  );

  function automatic logic [P_W-1:0] lane(input logic [Z*P_W-1:0] value, input int i);
    return value[P_W*(i % Z) +: P_W];
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s amount %0d data %h", what, amount, data);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    // One flat loop, amount in the high part of the count
    for (int n = 0; n < Z * VECTORS; n++) begin
      int  s;
      bit  forward_ok;
      bit  inverse_ok;
      s = n / VECTORS;
      amount = 4'(s);
      for (int i = 0; i < Z; i++) begin
        data[P_W*i +: P_W] = P_W'($urandom);
      end
      signs = Z'($urandom);
      #1;
      forward_ok = 1'b1;
      inverse_ok = 1'b1;
      for (int i = 0; i < Z; i++) begin
        forward_ok &= lane(forward, i) == lane(data, i + s);
        inverse_ok &= lane(inverse, i + s) == lane(data, i);
      end
      check(forward_ok, "forward");
      check(inverse_ok, "inverse");
      check(round_trip == data, "round trip");
      check(signs_back == signs, "sign round trip");
      check(signs_forward[0] == signs[s], "sign forward");
    end
    $display("ldpc_shifter_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ldpc_shifter_tb failed");
    end
    $finish;
  end

endmodule
