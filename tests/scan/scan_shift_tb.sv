// Scan shift through every chain of a chiusi_ldpc netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;
  localparam int PERIOD_NS = 10;
  localparam int MARGIN = 8;
  localparam int REPORTED = 4;
  localparam int MAX_CYCLES = 4096;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;
  logic        in_valid;
  wire         in_ready;
  logic        in_first;
  logic        in_last;
  logic        in_config;
  logic [79:0] in_data;
  logic [7:0]  in_tag;
  wire         out_valid;
  logic        out_ready;
  wire         out_first;
  wire         out_last;
  wire         out_unconverged;
  wire  [15:0] out_data;
  wire  [7:0]  out_tag;

  chiusi_ldpc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_config       (in_config),
    .in_data         (in_data),
    .in_tag          (in_tag),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_unconverged (out_unconverged),
    .out_data        (out_data),
    .out_tag         (out_tag)
  );

  // Expected chains: bit 16 is the parity of the inversions, bits 15:0 the length
  logic [16:0] chain_info [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  string       chains_file;
  int          longest;
  int          seed;

  // Stream of each chain: a walking one, a walking zero, then random bits
  // to the end. Chain k takes history[k][n] before rising edge n.
  int          phase;
  int          cycles;
  bit          history [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr;
  int          mismatches [CHAINS];
  int          checked [CHAINS];
  bit          failed;

  task automatic check_chain(int chain, int n);
    logic expected;
    if (n < length[chain]) return;
    expected = history[chain][n - length[chain]] ^ parity[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED)
        $display("mismatch: chain %0d after %0d shifts: scan_out is %b, expected %b (bit %0d of the stream)",
                 chain, n, scan_out[chain], expected, n - length[chain]);
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_config = 1'b0;
    in_data = '0;
    in_tag = '0;
    out_ready = 1'b0;
    failed = 0;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int k = 0; k < CHAINS; k++) chain_info[k] = 'x;
    $readmemh(chains_file, chain_info);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_info[k]) || chain_info[k][15:0] == 0) begin
        $display("SCAN FAIL: %s has no length for chain %0d", chains_file, k);
        $finish;
      end
      length[k] = chain_info[k][15:0];
      parity[k] = chain_info[k][16];
      if (length[k] > longest) longest = length[k];
      mismatches[k] = 0;
      checked[k] = 0;
    end
    phase = longest + MARGIN;
    cycles = 5 * phase + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need %0d shifts, more than %0d", longest, cycles, MAX_CYCLES);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 32'h9e37_79b9 ^ (seed * 32'h0001_0193) ^ (k * 32'h85eb_ca6b);
      if (lfsr == 0) lfsr = 1;
      for (int n = 0; n < cycles; n++) begin
        if (n < phase) begin
          history[k][n] = n == k % 5;
        end else if (n < 2 * phase) begin
          history[k][n] = n != phase + k % 7;
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          history[k][n] = lfsr[0];
        end
      end
    end

    // Shift with scan_en high throughout: after n rising edges the last flop
    // of chain k holds stream bit n - length, inverted once for each stage
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = history[k][n];
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) check_chain(k, n + 1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits checked, %0d mismatches",
               k, length[k], parity[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] < cycles - length[k]) failed = 1;
    end
    $display("summary: %0d chains, %0d shifts, longest chain %0d", CHAINS, cycles, longest);
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
