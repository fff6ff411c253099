// Unit testbench for one check-node unit against a behavioural layer

module ldpc_cnu_tb
  import ldpc_pkg::*;
#(
  parameter int LAYERS = 2000
);

  localparam int CYCLES = 32 * LAYERS + 64;
  localparam int START = 8;
  localparam int EDGES = 24;

  typedef struct packed {
    logic             mb_load;
    logic             mb_tag;
    logic [12:0]      mb_data;
    logic             sg_load;
    logic [7:0]       sg_data;
    logic [3:0]       q_valid;
    logic             q_from_store;
    logic [1:0]       q_hw;
    logic [1:0]       q_c;
    logic [1:0]       q_pos4;
    logic             q_tag;
    logic             q_first;
    logic [27:0]      q_p;
    logic             x_rf_valid;
    logic [1:0]       x_rf_pos4;
    logic [1:0]       x_rf_c;
    logic             x_rf_half;
    logic             x_st_valid;
    logic [1:0]       x_st_pos4;
    logic [1:0]       x_st_c;
    logic [1:0]       x_st_word;
    logic             x_tag;
    logic [1:0]       msg_pos4;
    logic             check_min;
    logic [12:0]      expect_min;
    logic             check_sign;
    logic [7:0]       expect_sign;
    logic             check_rf;
    logic [27:0]      expect_rf;
    logic             check_st;
    logic [13:0]      expect_st;
  } cycle_t;

  cycle_t plan [CYCLES];
  bit     load_taken [CYCLES];

  logic             clk;
  logic             rst;
  logic [P_W-1:0]   q_p [4];
  logic [P_W-1:0]   wb_p [6];
  logic [12:0]      fin_min;
  logic [7:0]       fin_sign;
  cycle_t           now;

  ldpc_cnu u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .q_p          (q_p),
    .q_valid      (now.q_valid),
    .q_from_store (now.q_from_store),
    .q_hw         (now.q_hw),
    .q_c          (now.q_c),
    .q_pos4       (now.q_pos4),
    .q_tag        (now.q_tag),
    .q_first      (now.q_first),
    .mb_load      (now.mb_load),
    .mb_tag       (now.mb_tag),
    .mb_data      (now.mb_data),
    .sg_load      (now.sg_load),
    .sg_data      (now.sg_data),
    .x_rf_valid   (now.x_rf_valid),
    .x_rf_pos4    (now.x_rf_pos4),
    .x_rf_c       (now.x_rf_c),
    .x_rf_half    (now.x_rf_half),
    .x_st_valid   (now.x_st_valid),
    .x_st_pos4    (now.x_st_pos4),
    .x_st_c       (now.x_st_c),
    .x_st_word    (now.x_st_word),
    .x_tag        (now.x_tag),
    .wb_p         (wb_p),
    .msg_pos4     (now.msg_pos4),
    .fin_min      (fin_min),
    .fin_sign     (fin_sign)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign q_p[l] = now.q_p[7*l +: 7];
  end

  // Behavioural layer
  int row [LAYERS + 1];
  int posterior [EDGES];
  int extrinsic [EDGES];
  int new_posterior [EDGES];
  bit new_sign [EDGES];
  int old_min1;
  int old_min2;
  int old_index;
  bit old_sign [EDGES];
  int min1;
  int min2;
  int min_index;
  bit parity;

  // Schedule state carried between layers
  int next_q;
  int last_q [LAYERS];
  int x_end [LAYERS];
  int previous_rf_x [2][ROWS][2];

  int passed;
  int failed;
  int mismatches;

  function automatic int magnitude_of(input int q);
    int value;
    value = (q < 0 ? -q : q) - 1;
    if (value < 0) begin
      value = 0;
    end
    if (value > 15) begin
      value = 15;
    end
    return value;
  endfunction

  function automatic int saturate(input int value);
    if (value > 63) begin
      return 63;
    end
    if (value < -63) begin
      return -63;
    end
    return value;
  endfunction

  function automatic bit in_layer(input int r, input int position);
    return position >= 0 && position < POSITIONS && position >= r - 2 && position <= r;
  endfunction

  function automatic int random_posterior();
    int pick;
    pick = $urandom_range(9);
    if (pick < 4) begin
      return $urandom_range(126) - 63;
    end
    if (pick < 8) begin
      return $urandom_range(12) - 6;
    end
    return (pick == 8) ? 63 : -63;
  endfunction

  function automatic int gap();
    return ($urandom_range(3) == 0) ? $urandom_range(2) : 0;
  endfunction

  // A free message load cycle in [low, high], or -1
  function automatic int free_load_cycle(input int low, input int high);
    int span;
    int offset;
    int t;
    int found;
    span = high - low + 1;
    offset = $urandom_range(span - 1);
    found = -1;
    for (int i = 0; i < span; i++) begin
      t = low + (offset + i) % span;
      if (found < 0 && !load_taken[t]) begin
        found = t;
      end
    end
    return found;
  endfunction

  task automatic plan_layer(input int n);
    int  r;
    int  tag;
    bit  present [3];
    bit  from_rf [3];
    bit  to_rf [3];
    bit  empty;
    int  order_c [12];
    bit  order_store [12];
    int  order_part [12];
    int  groups;
    int  first_q;
    int  t;
    int  load;
    int  rf_c [4];
    int  rf_half [4];
    int  rf_count;
    int  st_c [4];
    int  st_word [4];
    int  st_count;
    int  x;
    bit  seen;
    cycle_t slot;
    cycle_t slot_next;
    logic [27:0] lanes;
    logic [7:0]  signs;

    r = row[n];
    tag = n % 2;
    for (int c = 0; c < 3; c++) begin
      present[c] = in_layer(r, r - c);
      from_rf[c] = present[c] && n > 0 && in_layer(row[n-1], r - c);
      to_rf[c] = present[c] && in_layer(row[n+1], r - c);
    end

    // Old message, or the zeros of an empty slot
    empty = $urandom_range(7) == 0;
    old_min1 = $urandom_range(15);
    old_min2 = old_min1 + $urandom_range(15 - old_min1);
    old_index = $urandom_range(31);
    for (int e = 0; e < EDGES; e++) begin
      old_sign[e] = 1'($urandom);
    end
    if (empty) begin
      old_min1 = 0;
      old_min2 = 0;
      old_index = 0;
      for (int e = 0; e < EDGES; e++) begin
        old_sign[e] = 1'b0;
      end
    end

    // Issue order: store positions, then register-file positions ascending
    groups = 0;
    for (int c = 2; c >= 0; c--) begin
      if (present[c] && !from_rf[c]) begin
        for (int w = 0; w < 4; w++) begin
          order_c[groups] = c;
          order_store[groups] = 1;
          order_part[groups] = w;
          groups++;
        end
      end
    end
    for (int c = 2; c >= 0; c--) begin
      if (present[c] && from_rf[c]) begin
        for (int h = 0; h < 2; h++) begin
          order_c[groups] = c;
          order_store[groups] = 0;
          order_part[groups] = h;
          groups++;
        end
      end
    end

    // Extrinsic values and the running minimum in issue order
    min1 = 16;
    min2 = 16;
    min_index = -1;
    parity = 1'b0;
    for (int g = 0; g < groups; g++) begin
      int lane_count;
      lane_count = order_store[g] ? 2 : 4;
      for (int l = 0; l < lane_count; l++) begin
        int j;
        int e;
        int old_mag;
        int f;
        j = order_store[g] ? 2 * order_part[g] + l : 4 * order_part[g] + l;
        e = 8 * order_c[g] + j;
        posterior[e] = random_posterior();
        old_mag = (e == old_index) ? old_min2 : old_min1;
        extrinsic[e] = posterior[e] - (old_sign[e] ? -old_mag : old_mag);
        f = magnitude_of(extrinsic[e]);
        if (f < min1) begin
          min2 = min1;
          min1 = f;
          min_index = e;
        end else if (f < min2) begin
          min2 = f;
        end
        parity ^= extrinsic[e] < 0;
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (present[c]) begin
        for (int j = 0; j < 8; j++) begin
          int e;
          int new_mag;
          e = 8 * c + j;
          new_sign[e] = parity ^ (extrinsic[e] < 0);
          new_mag = (e == min_index) ? min2 : min1;
          new_posterior[e] = saturate(extrinsic[e] + (new_sign[e] ? -new_mag : new_mag));
        end
      end
    end

    // Groups in Q. The first waits for the X phase of the layer two back,
    // and a shared group for its write-back three cycles earlier.
    t = next_q;
    if (n >= 2 && t < x_end[n-2] + 1) begin
      t = x_end[n-2] + 1;
    end
    t += gap();
    first_q = -1;
    for (int g = 0; g < groups; g++) begin
      int c;
      int position;
      c = order_c[g];
      position = r - c;
      if (!order_store[g] && t < previous_rf_x[1 - tag][position][order_part[g]] + 3) begin
        t = previous_rf_x[1 - tag][position][order_part[g]] + 3;
      end
      if (g == 0) begin
        first_q = t;
      end
      slot = plan[t];
      slot.q_valid = order_store[g] ? 4'b0011 : 4'b1111;
      slot.q_from_store = 1'(order_store[g]);
      slot.q_hw = 2'(order_part[g]);
      slot.q_c = 2'(c);
      slot.q_pos4 = 2'(position % 4);
      slot.q_tag = 1'(tag);
      slot.q_first = g == 0;
      for (int l = 0; l < 4; l++) begin
        int j;
        j = order_store[g] ? 2 * order_part[g] + l : 4 * order_part[g] + l;
        lanes[7*l +: 7] = (l < 2 || !order_store[g]) ? 7'(posterior[8 * c + j]) : 7'($urandom);
      end
      slot.q_p = lanes;
      plan[t] = slot;
      if (g == 0 || order_c[g-1] != c) begin
        slot = plan[t-1];
        slot.sg_load = 1'b1;
        for (int j = 0; j < 8; j++) begin
          signs[j] = old_sign[8 * c + j];
        end
        slot.sg_data = signs;
        plan[t-1] = slot;
      end
      last_q[n] = t;
      t += 1 + gap();
    end
    next_q = last_q[n] + 1;

    // Minimum word, after the layer two back has left Q
    load = free_load_cycle((n >= 2) ? last_q[n-2] : START - 2, first_q - 1);
    if (load < 0) begin
      $fatal(1, "no message load cycle for layer %0d", n);
    end
    slot = plan[load];
    slot.mb_load = 1'b1;
    slot.mb_tag = 1'(tag);
    slot.mb_data = {5'(old_index), 4'(old_min2), 4'(old_min1)};
    plan[load] = slot;
    load_taken[load] = 1'b1;

    // Write-back lanes and message words in X0 to X4
    rf_count = 0;
    st_count = 0;
    for (int c = 2; c >= 0; c--) begin
      if (present[c] && to_rf[c]) begin
        for (int h = 0; h < 2; h++) begin
          rf_c[rf_count] = c;
          rf_half[rf_count] = h;
          rf_count++;
        end
      end
    end
    for (int c = 2; c >= 0; c--) begin
      if (present[c] && !to_rf[c]) begin
        for (int w = 0; w < 4; w++) begin
          st_c[st_count] = c;
          st_word[st_count] = w;
          st_count++;
        end
      end
    end
    x = last_q[n] + 2;
    if (n >= 1 && x < x_end[n-1] + 1) begin
      x = x_end[n-1] + 1;
    end
    x += gap();
    for (int position = 0; position < ROWS; position++) begin
      previous_rf_x[tag][position][0] = 0;
      previous_rf_x[tag][position][1] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      slot = plan[x];
      slot_next = plan[x+1];
      slot.x_tag = 1'(tag);
      if (i < rf_count) begin
        int position;
        position = r - rf_c[i];
        slot.x_rf_valid = 1'b1;
        slot.x_rf_pos4 = 2'(position % 4);
        slot.x_rf_c = 2'(rf_c[i]);
        slot.x_rf_half = 1'(rf_half[i]);
        slot_next.check_rf = 1'b1;
        for (int k = 0; k < 4; k++) begin
          lanes[7*k +: 7] = 7'(new_posterior[8 * rf_c[i] + 4 * rf_half[i] + k]);
        end
        slot_next.expect_rf = lanes;
        previous_rf_x[tag][position][rf_half[i]] = x;
      end
      if (i < st_count) begin
        slot.x_st_valid = 1'b1;
        slot.x_st_pos4 = 2'((r - st_c[i]) % 4);
        slot.x_st_c = 2'(st_c[i]);
        slot.x_st_word = 2'(st_word[i]);
        slot_next.check_st = 1'b1;
        for (int m = 0; m < 2; m++) begin
          lanes[7*m +: 7] = 7'(new_posterior[8 * st_c[i] + 2 * st_word[i] + m]);
        end
        slot_next.expect_st = lanes[13:0];
      end
      if (i < 2) begin
        slot.check_min = 1'b1;
        slot.expect_min = {5'(min_index), 4'(min2), 4'(min1)};
      end else begin
        int c;
        c = i - 2;
        slot.msg_pos4 = 2'((r - c + 4) % 4);
        if (present[c]) begin
          slot.check_sign = 1'b1;
          for (int j = 0; j < 8; j++) begin
            signs[j] = new_sign[8 * c + j];
          end
          slot.expect_sign = signs;
        end
      end
      plan[x] = slot;
      plan[x+1] = slot_next;
      x_end[n] = x;
      x++;
    end

    // The model's own tie rule must agree with the message it keeps
    seen = 1'b0;
    for (int e = 0; e < EDGES; e++) begin
      if (present[e / 8] && magnitude_of(extrinsic[e]) == min1 && e == min_index) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      $fatal(1, "behavioural minimum index broken in layer %0d", n);
    end
    if (x_end[n] + 2 >= CYCLES) begin
      $fatal(1, "plan longer than %0d cycles", CYCLES);
    end
  endtask

  task automatic check(input bit ok, input string what, input int cycle);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (mismatches < 20) begin
        $display("FAIL %s in cycle %0d", what, cycle);
      end
      mismatches++;
    end
  endtask

  initial begin
    int          direction;
    logic [27:0] expected_lanes;
    logic [6:0]  expected;
    clk = 1'b0;
    rst = 1'b1;
    passed = 0;
    failed = 0;
    mismatches = 0;
    for (int t = 0; t < CYCLES; t++) begin
      plan[t] = '0;
      load_taken[t] = 1'b0;
    end
    for (int p = 0; p < ROWS; p++) begin
      for (int s = 0; s < 2; s++) begin
        previous_rf_x[s][p][0] = 0;
        previous_rf_x[s][p][1] = 0;
      end
    end

    // Adjacent rows, turning at random and at the frame edges, so that layers
  // overlap and share positions as in the decoder
    row[0] = $urandom_range(ROWS - 1);
    direction = 1;
    for (int n = 1; n <= LAYERS; n++) begin
      if ($urandom_range(3) == 0) begin
        direction = -direction;
      end
      if (row[n-1] + direction < 0 || row[n-1] + direction >= ROWS) begin
        direction = -direction;
      end
      row[n] = row[n-1] + direction;
    end

    next_q = START;
    for (int n = 0; n < LAYERS; n++) begin
      plan_layer(n);
    end

    // Run the plan, driving each cycle after the falling edge
    for (int t = 0; t < CYCLES; t++) begin
      now = plan[t];
      rst = t < START - 3;
      #5;
      if (now.check_min) begin
        check(fin_min == now.expect_min, $sformatf("fin_min %h, expected %h", fin_min, now.expect_min), t);
      end
      if (now.check_sign) begin
        check(fin_sign == now.expect_sign, $sformatf("fin_sign %h, expected %h", fin_sign, now.expect_sign), t);
      end
      if (now.check_rf) begin
        expected_lanes = now.expect_rf;
        for (int k = 0; k < 4; k++) begin
          expected = expected_lanes[7*k +: 7];
          check(wb_p[k] == expected, $sformatf("wb_p[%0d] %0d, expected %0d", k, $signed(wb_p[k]), $signed(expected)), t);
        end
      end
      if (now.check_st) begin
        expected_lanes = {14'd0, now.expect_st};
        for (int m = 0; m < 2; m++) begin
          expected = expected_lanes[7*m +: 7];
          check(wb_p[4+m] == expected, $sformatf("wb_p[%0d] %0d, expected %0d", 4 + m, $signed(wb_p[4+m]), $signed(expected)), t);
        end
      end
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    $display("ldpc_cnu_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "ldpc_cnu_tb failed");
    end
    $finish;
  end

endmodule
