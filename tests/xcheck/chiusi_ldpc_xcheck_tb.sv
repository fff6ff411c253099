// Four-state check that the control outputs of chiusi_ldpc are known after reset
module chiusi_ldpc_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD_PS = 941;
  localparam int FRAME_BEATS = 320;
  localparam int LIST_DEPTH = 4096;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int DRAIN_CYCLES = 100;
  localparam int MAX_CYCLES = 10000;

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

  // First frame of the workload case
  logic [95:0] in_list [LIST_DEPTH];
  logic [31:0] out_list [LIST_DEPTH];
  string       case_dir;

  int  cycle;
  int  since_release;
  int  in_next;
  int  out_next;
  int  drain_left;
  int  samples;
  bit  failed;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $error("XCHECK FAIL: %s (cycle %0d, %0d cycles after reset release)", reason, cycle, since_release);
    end
  endtask

  function automatic logic [26:0] port_beat();
    return {out_first, out_last, out_unconverged, out_tag, out_data};
  endfunction

  task automatic drive();
    if (rst_n && in_next < FRAME_BEATS) begin
      in_valid = 1'b1;
      in_config = in_list[in_next][90];
      in_first = in_list[in_next][89];
      in_last = in_list[in_next][88];
      in_tag = in_list[in_next][87:80];
      in_data = in_list[in_next][79:0];
    end else begin
      in_valid = 1'b0;
      in_config = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      in_tag = '0;
      in_data = '0;
    end
  endtask

  // Sample before the rising edge, which transfers exactly these values
  task automatic sample();
    if (!rst_n) return;
    since_release++;
    if (since_release <= SETTLE_CYCLES) return;
    samples++;

    if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
    if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
    if (out_valid === 1'b1 && $isunknown(port_beat()))
      fail($sformatf("out_first %b out_last %b out_unconverged %b out_tag %b out_data %b with out_valid high",
                     out_first, out_last, out_unconverged, out_tag, out_data));
    if (failed) return;

    if (out_valid === 1'b1) begin
      if (out_next >= FRAME_BEATS) fail("output beat beyond the frame");
      else if (port_beat() !== out_list[out_next][26:0])
        fail($sformatf("output beat %0d is %h, the model gives %h", out_next, port_beat(), out_list[out_next][26:0]));
      out_next++;
    end
    if (in_valid && in_ready === 1'b1) in_next++;
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_ready = 1'b1;
    cycle = 0;
    since_release = 0;
    in_next = 0;
    out_next = 0;
    drain_left = DRAIN_CYCLES;
    samples = 0;
    failed = 0;
    drive();

    if (!$value$plusargs("dir=%s", case_dir)) case_dir = "tests/cases";
    $readmemh({case_dir, "/workload.in.hex"}, in_list);
    $readmemh({case_dir, "/workload.out.hex"}, out_list);
    if (in_list[0][95] !== 1'b1 || in_list[0][89] !== 1'b1 || in_list[FRAME_BEATS - 1][88] !== 1'b1 ||
        out_list[FRAME_BEATS - 1][31] !== 1'b1)
      fail($sformatf("%s/workload.*.hex does not start with a whole frame", case_dir));

    // Reset at the specification's minimum, then one frame in and out
    while (!failed && drain_left > 0) begin
      #((PERIOD_PS / 4) * 1ps);
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      drive();
      #((PERIOD_PS / 2 - PERIOD_PS / 4) * 1ps);
      clk = 1'b0;
      #((PERIOD_PS - PERIOD_PS / 2 - PERIOD_PS / 16) * 1ps);
      sample();
      #((PERIOD_PS / 16) * 1ps);
      clk = 1'b1;
      cycle++;
      if (out_next == FRAME_BEATS) drain_left--;
      if (cycle > MAX_CYCLES) fail($sformatf("time-out with %0d input and %0d output beats left", FRAME_BEATS - in_next, FRAME_BEATS - out_next));
    end

    if (!failed) begin
      $display("summary: %0d cycles, %0d sampled, %0d input and %0d output beats", cycle, samples, in_next, out_next);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
