// Debug bench: one vector file through the decoder with a write-back trace

module ctrl_debug_tb;

  localparam int MAX_BEATS = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [79:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_config = 1'b0;
  logic [7:0]  in_tag = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        out_unconverged;
  logic [7:0]  out_tag;
  logic [31:0] scan_out;

  chiusi_ldpc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_config       (in_config),
    .in_tag          (in_tag),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_unconverged (out_unconverged),
    .out_tag         (out_tag)
  );

  always #1 clk = !clk;

  logic [95:0] in_beats [MAX_BEATS];
  logic [31:0] out_beats [MAX_BEATS];
  int          in_count;
  int          out_count;
  int          in_index;
  int          out_index;
  int          errors;
  int          in_stall;
  int          out_stall;
  int          cycle;
  int          trace;
  int          max_cycles;
  int          x_seq;
  int          w_seq;
  int          w_row;
  int          w_rf_pos;
  int          w_st_pos;
  string       in_path;
  string       out_path;
  string       trace_path;

  initial begin
    for (int k = 0; k < MAX_BEATS; k++) begin
      in_beats[k] = '0;
      out_beats[k] = '0;
    end
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "ctrl_debug_tb: give +in=FILE and +out=FILE");
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      trace_path = "rtl_trace.txt";
    end
    if (!$value$plusargs("in_stall=%d", in_stall)) begin
      in_stall = 0;
    end
    if (!$value$plusargs("out_stall=%d", out_stall)) begin
      out_stall = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    $readmemh(in_path, in_beats);
    $readmemh(out_path, out_beats);
    in_count = 0;
    while (in_count < MAX_BEATS && in_beats[in_count][95]) begin
      in_count++;
    end
    out_count = 0;
    while (out_count < MAX_BEATS && out_beats[out_count][31]) begin
      out_count++;
    end
    trace = $fopen(trace_path, "w");
    $display("ctrl_debug_tb: %0d input beats, %0d output beats", in_count, out_count);
  end

  // Reset, then run until every output beat has arrived
  initial begin
    errors = 0;
    in_index = 0;
    out_index = 0;
    cycle = 0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    while (out_index < out_count && cycle < max_cycles) begin
      @(posedge clk);
    end
    if (out_index < out_count) begin
      $display("ctrl_debug_tb: timeout after %0d cycles, %0d of %0d output beats", cycle, out_index, out_count);
      errors++;
    end
    $fclose(trace);
    $display("ctrl_debug_tb: %0d cycles, %0d output beats, %0d errors", cycle, out_index, errors);
    $finish;
  end

  // Input beats, offered at random and held until taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      automatic int next = in_index + int'(in_valid && in_ready);
      automatic logic [95:0] beat = in_beats[next];
      in_index <= next;
      if (!in_valid || in_ready) begin
        in_valid <= next < in_count && $urandom_range(99) >= in_stall;
        in_config <= beat[90];
        in_first <= beat[89];
        in_last <= beat[88];
        in_tag <= beat[87:80];
        in_data <= beat[79:0];
      end
    end
  end

  // Output beats against the expected file
  always @(posedge clk) begin
    if (rst_n) begin
      out_ready <= $urandom_range(99) >= out_stall;
      if (out_valid && out_ready) begin
        automatic logic [31:0] want = out_beats[out_index];
        automatic logic [31:0] got = {1'b1, 1'b0, 3'b000, out_first, out_last, out_unconverged, out_tag, out_data};
        if ({want[31], want[29:0]} != {got[31], got[29:0]}) begin
          if (errors < 20) begin
            $display("ctrl_debug_tb: output beat %0d (position %0d block %0d): got %08x want %08x", out_index, out_index / 8 % 40, out_index % 8, got, want);
          end
          errors++;
        end
        out_index <= out_index + 1;
      end
    end
  end

  // Write-back trace: one line per block, tagged with the layer's sequence number
  always @(posedge clk) begin
    if (!rst_n) begin
      x_seq <= 0;
      w_seq <= 0;
    end else begin
      w_seq <= x_seq;
      w_row <= int'(dut.u_ctrl.x_layer.row);
      w_rf_pos <= int'(dut.u_ctrl.x_rf_pos);
      w_st_pos <= int'(dut.u_ctrl.x_st_pos);
      if (dut.u_ctrl.x_start) begin
        x_seq <= x_seq + 1;
      end
      if (dut.u_ctrl.w_rf_valid) begin
        for (int l = 0; l < 4; l++) begin
          $fwrite(trace, "W %0d %0d %0d %0d %028x\n", w_seq, w_row, w_rf_pos, 4 * dut.u_ctrl.w_rf_half + l, dut.u_post_rf.rf_wdata[l]);
        end
      end
      if (dut.u_ctrl.w_st_valid) begin
        for (int m = 0; m < 2; m++) begin
          $fwrite(trace, "W %0d %0d %0d %0d %028x\n", w_seq, w_row, w_st_pos, 2 * dut.u_ctrl.w_st_word + m, dut.u_post_rf.st_wdata[m]);
        end
      end
      if (dut.u_ctrl.decide) begin
        $fwrite(trace, "D %0d %0d %0d\n", dut.u_ctrl.anchor, dut.u_ctrl.passed, dut.u_ctrl.retire);
      end
      if (dut.u_ctrl.push) begin
        $fwrite(trace, "P %0d %0d\n", cycle, dut.u_ctrl.anchor);
      end
    end
  end

endmodule
