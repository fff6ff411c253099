// Check-node unit for one check of the current row. In Q we take up to four
// posteriors a cycle and remove the old message to get Q, and in M we merge
// f(Q) into the running minimum set of the layer and keep Q in the extrinsic
// buffer. Two running sets let one layer merge while the one before it writes
// back, reading Q from the buffer in X and returning sat63(Q + R_new).

module ldpc_cnu
  import ldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [P_W-1:0]             q_p [EDGES_PER_CYCLE],
  input  logic [EDGES_PER_CYCLE-1:0] q_valid,
  input  logic                       q_from_store,
  input  logic [1:0]                 q_hw,
  input  logic [1:0]                 q_c,
  input  logic [1:0]                 q_pos4,
  input  logic                       q_tag,
  input  logic                       q_first,

  input  logic                       mb_load,
  input  logic                       mb_tag,
  input  logic [12:0]                mb_data,
  input  logic                       sg_load,
  input  logic [BLOCKS-1:0]          sg_data,

  input  logic                       x_rf_valid,
  input  logic [1:0]                 x_rf_pos4,
  input  logic [1:0]                 x_rf_c,
  input  logic                       x_rf_half,
  input  logic                       x_st_valid,
  input  logic [1:0]                 x_st_pos4,
  input  logic [1:0]                 x_st_c,
  input  logic [1:0]                 x_st_word,
  input  logic                       x_tag,
  output logic [P_W-1:0]             wb_p [EDGES_PER_CYCLE + 2],

  input  logic [1:0]                 msg_pos4,
  output logic [12:0]                fin_min,
  output logic [BLOCKS-1:0]          fin_sign
);

  localparam int PAIRS = 16;

  if (EDGES_PER_CYCLE != 4) begin : g_unsupported
    $error("ldpc_cnu is built for EDGES_PER_CYCLE = 4 only");
  end

  typedef struct packed {
    logic      parity;
    min_word_t word;
  } running_t;

  min_word_t                  staged_min [2];
  logic [BLOCKS-1:0]          staged_sign;
  min_word_t                  old_word;
  logic [Q_W-1:0]             q_next [EDGES_PER_CYCLE];
  logic [Q_W-1:0]             q_value [EDGES_PER_CYCLE];

  logic [EDGES_PER_CYCLE-1:0] m_valid;
  logic [1:0]                 m_pair;
  logic [1:0]                 m_c;
  logic [1:0]                 m_pos4;
  logic                       m_tag;
  logic                       m_first;

  logic [MAG_W-1:0]           lane_mag [EDGES_PER_CYCLE];
  logic [EDGES_PER_CYCLE-1:0] lane_sign;
  logic [MAG_W-1:0]           group_min1;
  logic [MAG_W-1:0]           group_min2;
  logic [1:0]                 group_lane;
  running_t                   running [2];
  running_t                   current;
  running_t                   merged;

  logic [2*Q_W-1:0]           pair_low;
  logic [2*Q_W-1:0]           pair_high;
  logic                       write_low;
  logic                       write_high;
  logic [PAIRS-1:0]           pair_write;
  logic [Q_W-1:0]             buffer [2*PAIRS];

  running_t                   final_set;
  logic [P_W-1:0]             wb_next [EDGES_PER_CYCLE + 2];

  // Staged message of the row
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (mb_load && mb_tag == 1'(t)) begin
        staged_min[t] <= min_word_t'(mb_data);
      end
    end
    if (sg_load) begin
      staged_sign <= sg_data;
    end
  end

  // Q = P - R_old
  assign old_word = staged_min[q_tag];

  always_comb begin
    logic [2:0]       block_index;
    logic [MAG_W-1:0] old_mag;
    logic [Q_W-1:0]   minus_old;
    for (int l = 0; l < EDGES_PER_CYCLE; l++) begin
      block_index = q_from_store ? 3'(2 * q_hw + l) : 3'(4 * q_hw[0] + l);
      old_mag = ({q_c, block_index} == old_word.index) ? old_word.min2 : old_word.min1;
      minus_old = staged_sign[block_index] ? Q_W'(old_mag) : -Q_W'(old_mag);
      q_next[l] = Q_W'($signed(q_p[l])) + minus_old;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < EDGES_PER_CYCLE; l++) begin
      if (q_valid[l]) begin
        q_value[l] <= q_next[l];
      end
    end
  end

  // M-stage control. Lanes 0 and 1 of a group hold blocks 2 m_pair and
  // 2 m_pair + 1 of the position, for store and register-file groups alike.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= '0;
    end else begin
      m_valid <= q_valid;
    end
    m_pair <= q_from_store ? q_hw : {q_hw[0], 1'b0};
    m_c <= q_c;
    m_pos4 <= q_pos4;
    m_tag <= q_tag;
    m_first <= q_first;
  end

  // Lane magnitudes, invalid lanes at the largest value
  always_comb begin
    for (int l = 0; l < EDGES_PER_CYCLE; l++) begin
      lane_mag[l] = m_valid[l] ? magnitude(q_value[l]) : '1;
      lane_sign[l] = m_valid[l] && q_value[l][Q_W-1];
    end
  end

  // Two smallest of the group, the lower lane winning a tie
  always_comb begin
    logic             pick_1;
    logic             pick_3;
    logic             pick_upper;
    logic [MAG_W-1:0] low_01;
    logic [MAG_W-1:0] high_01;
    logic [MAG_W-1:0] low_23;
    logic [MAG_W-1:0] high_23;
    pick_1 = lane_mag[1] < lane_mag[0];
    low_01 = pick_1 ? lane_mag[1] : lane_mag[0];
    high_01 = pick_1 ? lane_mag[0] : lane_mag[1];
    pick_3 = lane_mag[3] < lane_mag[2];
    low_23 = pick_3 ? lane_mag[3] : lane_mag[2];
    high_23 = pick_3 ? lane_mag[2] : lane_mag[3];
    pick_upper = low_23 < low_01;
    group_min1 = pick_upper ? low_23 : low_01;
    group_min2 = pick_upper ? min_magnitude(low_01, high_23) : min_magnitude(high_01, low_23);
    group_lane = pick_upper ? {1'b1, pick_3} : {1'b0, pick_1};
  end

  // Merge into the running set, the older edge winning a tie. The first
  // group of a layer ignores the set, which may still be unwritten.
  assign current = running[m_tag];

  always_comb begin
    logic take_group;
    take_group = m_first || group_min1 < current.word.min1;
    if (take_group) begin
      merged.word.min1 = group_min1;
      merged.word.min2 = m_first ? group_min2 : min_magnitude(group_min2, current.word.min1);
      merged.word.index = {m_c, 3'(2 * m_pair + group_lane)};
    end else begin
      merged.word.min1 = current.word.min1;
      merged.word.min2 = min_magnitude(current.word.min2, group_min1);
      merged.word.index = current.word.index;
    end
    merged.parity = (m_first ? 1'b0 : current.parity) ^ (^lane_sign);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (m_valid != '0 && m_tag == 1'(t)) begin
        running[t] <= merged;
      end
    end
  end

  // Extrinsic buffer, written a pair of entries at a time. Even pairs take
  // lanes 0 and 1. Odd pairs take lanes 2 and 3 of a register-file group or
  // lanes 0 and 1 of an odd store word.
  assign pair_low = {q_value[1], q_value[0]};
  assign pair_high = m_pair[0] ? {q_value[1], q_value[0]} : {q_value[3], q_value[2]};
  assign write_low = m_valid[1:0] != 2'b00;
  assign write_high = m_valid[3:2] != 2'b00 && !m_pair[0];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_write[p] = (write_low && {m_pos4, m_pair} == 4'(p)) || (write_high && {m_pos4, m_pair[1], 1'b1} == 4'(p));
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic             pair_clk;
    logic [2*Q_W-1:0] value;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_write[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    if (p % 2 == 0) begin : g_even
      always_ff @(posedge pair_clk) begin
        value <= pair_low;
      end
    end else begin : g_odd
      always_ff @(posedge pair_clk) begin
        value <= pair_high;
      end
    end

    assign buffer[2*p] = value[Q_W-1:0];
    assign buffer[2*p+1] = value[2*Q_W-1:Q_W];
  end

  // Write-back. Register-file lane k reads only entries 8 pos4 + 4 h + k and
  // store lane m only 8 pos4 + 2 w + m, which keeps the multiplexers small.
  assign final_set = running[x_tag];

  function automatic logic [P_W-1:0] write_back(input logic [Q_W-1:0] q, input logic [4:0] edge_index, input running_t set);
    logic [MAG_W-1:0] new_mag;
    logic [Q_W-1:0]   new_value;
    new_mag = (edge_index == set.word.index) ? set.word.min2 : set.word.min1;
    new_value = (set.parity ^ q[Q_W-1]) ? -Q_W'(new_mag) : Q_W'(new_mag);
    return sat63(q + new_value);
  endfunction

  always_comb begin
    for (int k = 0; k < EDGES_PER_CYCLE; k++) begin
      wb_next[k] = write_back(buffer[{x_rf_pos4, x_rf_half, 2'(k)}], {x_rf_c, x_rf_half, 2'(k)}, final_set);
    end
    for (int m = 0; m < 2; m++) begin
      wb_next[EDGES_PER_CYCLE + m] = write_back(buffer[{x_st_pos4, x_st_word, 1'(m)}], {x_st_c, x_st_word, 1'(m)}, final_set);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < EDGES_PER_CYCLE; k++) begin
      if (x_rf_valid) begin
        wb_p[k] <= wb_next[k];
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (x_st_valid) begin
        wb_p[EDGES_PER_CYCLE + m] <= wb_next[EDGES_PER_CYCLE + m];
      end
    end
  end

  // Message words of the layer in X
  assign fin_min = final_set.word;

  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      fin_sign[j] = final_set.parity ^ buffer[{msg_pos4, 3'(j)}][Q_W-1];
    end
  end

endmodule
