// Unit testbench for the register file and its shifters against a reference array

module ldpc_post_rf_tb
  import ldpc_pkg::*;
#(
  parameter int CYCLES = 20000
);

  logic         clk;
  logic         d_valid;
  logic         d_from_store;
  logic         d_parity;
  logic         d_half;
  logic [1:0]   d_word;
  logic [1:0]   d_c;
  logic [255:0] store_rdata;
  block_t       cap_data [4];
  block_t       wb_data [6];
  logic         w_rf_valid;
  logic         w_rf_parity;
  logic         w_rf_half;
  logic [1:0]   w_rf_c;
  logic         w_st_valid;
  logic [1:0]   w_st_word;
  logic [1:0]   w_st_c;
  block_t       st_wdata [2];
  logic [15:0]  hd_rf [4];
  logic [15:0]  hd_st [2];

  block_t       reference [16];
  block_t       expect_cap [4];
  bit           known_cap [4];
  int           passed;
  int           failed;

  ldpc_post_rf u_dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .d_valid      (d_valid),
    .d_from_store (d_from_store),
    .d_parity     (d_parity),
    .d_half       (d_half),
    .d_word       (d_word),
    .d_c          (d_c),
    .store_rdata  (store_rdata),
    .cap_data     (cap_data),
    .wb_data      (wb_data),
    .w_rf_valid   (w_rf_valid),
    .w_rf_parity  (w_rf_parity),
    .w_rf_half    (w_rf_half),
    .w_rf_c       (w_rf_c),
    .w_st_valid   (w_st_valid),
    .w_st_word    (w_st_word),
    .w_st_c       (w_st_c),
    .st_wdata     (st_wdata),
    .hd_rf        (hd_rf),
    .hd_st        (hd_st)
  );

  // Shift table of the specification, typed apart from the package
  function automatic int shift_of(input logic [1:0] c, input logic [2:0] j);
    int shift [8];
    case (c)
      2'd0: shift = '{6, 2, 12, 13, 2, 3, 15, 5};
      2'd1: shift = '{3, 14, 1, 5, 13, 10, 15, 15};
      2'd2: shift = '{9, 12, 4, 4, 1, 3, 0, 1};
      default: shift = '{0, 0, 0, 0, 0, 0, 0, 0};
    endcase
    return shift[j];
  endfunction

  // Check i of the row reads bit (i + s) mod 16 of the block
  function automatic block_t to_checks(input block_t value, input int s);
    block_t result;
    for (int i = 0; i < Z; i++) begin
      result[P_W*i +: P_W] = value[P_W*((i + s) % Z) +: P_W];
    end
    return result;
  endfunction

  function automatic block_t to_blocks(input block_t value, input int s);
    block_t result;
    for (int i = 0; i < Z; i++) begin
      result[P_W*((i + s) % Z) +: P_W] = value[P_W*i +: P_W];
    end
    return result;
  endfunction

  function automatic logic [15:0] signs_of(input block_t value);
    logic [15:0] result;
    for (int i = 0; i < Z; i++) begin
      result[i] = value[P_W*i + P_W - 1];
    end
    return result;
  endfunction

  function automatic block_t random_block();
    block_t result;
    for (int i = 0; i < Z; i++) begin
      result[P_W*i +: P_W] = P_W'($urandom);
    end
    return result;
  endfunction

  task automatic check(input bit ok, input string what, input int cycle);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s in cycle %0d", what, cycle);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    passed = 0;
    failed = 0;
    for (int l = 0; l < 4; l++) begin
      known_cap[l] = 1'b0;
    end

    for (int t = 0; t < CYCLES; t++) begin
      block_t next_cap [4];
      bit     capture [4];

      // Write group, all entries written once in the first four cycles
      w_rf_valid = (t < 4) ? 1'b1 : 1'($urandom);
      w_rf_parity = (t < 4) ? 1'(t / 2) : 1'($urandom);
      w_rf_half = (t < 4) ? 1'(t % 2) : 1'($urandom);
      w_rf_c = 2'($urandom);
      w_st_valid = 1'($urandom);
      w_st_word = 2'($urandom);
      w_st_c = 2'($urandom);
      for (int k = 0; k < 6; k++) begin
        wb_data[k] = random_block();
      end

      // Read group, once every entry has been written
      d_valid = (t >= 4) && $urandom_range(4) != 0;
      d_from_store = 1'($urandom);
      d_parity = 1'($urandom);
      d_half = 1'($urandom);
      d_word = 2'($urandom);
      d_c = 2'($urandom);
      for (int w = 0; w < 8; w++) begin
        store_rdata[32*w +: 32] = $urandom;
      end

      #5;

      // Combinational write outputs
      for (int m = 0; m < 2; m++) begin
        block_t expected;
        expected = to_blocks(wb_data[4+m], shift_of(w_st_c, 3'(2 * w_st_word + m)));
        check(st_wdata[m] == expected, $sformatf("st_wdata[%0d]", m), t);
        check(hd_st[m] == signs_of(expected), $sformatf("hd_st[%0d]", m), t);
      end
      for (int k = 0; k < 4; k++) begin
        block_t expected;
        expected = to_blocks(wb_data[k], shift_of(w_rf_c, 3'(4 * w_rf_half + k)));
        check(hd_rf[k] == signs_of(expected), $sformatf("hd_rf[%0d]", k), t);
      end

      // Reference read before this cycle's write, since a read of an entry
      // written in the same cycle sees the old value
      for (int l = 0; l < 4; l++) begin
        capture[l] = d_valid && (l < 2 || !d_from_store);
        if (d_from_store && l < 2) begin
          next_cap[l] = to_checks(store_rdata[128*l +: 112], shift_of(d_c, 3'(2 * d_word + l)));
        end else begin
          next_cap[l] = to_checks(reference[8 * d_parity + 4 * d_half + l], shift_of(d_c, 3'(4 * d_half + l)));
        end
      end
      if (w_rf_valid) begin
        for (int k = 0; k < 4; k++) begin
          logic [3:0] e;
          e = 4'(8 * w_rf_parity + 4 * w_rf_half + k);
          reference[e] = to_blocks(wb_data[k], shift_of(w_rf_c, 3'(4 * w_rf_half + k)));
        end
      end

      clk = 1'b1;
      #5;
      clk = 1'b0;

      // Capture registers, held when not captured
      for (int l = 0; l < 4; l++) begin
        if (capture[l]) begin
          expect_cap[l] = next_cap[l];
          known_cap[l] = 1'b1;
        end
        if (known_cap[l]) begin
          check(cap_data[l] == expect_cap[l], $sformatf("cap_data[%0d]", l), t);
        end
      end
    end

    $display("ldpc_post_rf_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "ldpc_post_rf_tb failed");
    end
    $finish;
  end

endmodule
