// Input unpacker. Beats wait in a two-entry skid buffer behind a registered
// in_ready. A framer counts 320 beats a frame, takes configuration packets at
// frame starts and offers each block at the buffer head to the posterior
// store, filling short and restarted frames with zero LLRs. A position starts
// only into a free slot.

module ldpc_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_config,
  input  logic [79:0]  in_data,
  input  logic [7:0]   in_tag,
  output logic         in_ready,
  output logic         ar_req,
  output logic [6:0]   ar_addr,
  output logic         ar_half,
  output logic [111:0] ar_data,
  input  logic         ar_ack,
  output logic [6:0]   arrived_seq,
  input  logic [6:0]   free_seq,
  output logic         fd_valid,
  output logic [7:0]   fd_tag,
  output logic [1:0]   fd_cap,
  output logic         fd_early,
  input  logic         fd_pop
);

  typedef enum logic [1:0] {
    STATE_WAIT,
    STATE_DATA,
    STATE_FILL
  } state_t;

  logic [79:0] buffer_data [2];
  logic        buffer_first [2];
  logic        buffer_last [2];
  logic        buffer_config [2];
  logic [7:0]  buffer_tag [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        accept;

  state_t      state;
  state_t      state_next;
  logic [5:0]  position;
  logic [2:0]  block;
  logic [6:0]  position_seq;
  logic [6:0]  slot_distance;
  logic [1:0]  config_cap;
  logic        config_early;

  logic [7:0]  descriptor_tag [2];
  logic [1:0]  descriptor_cap [2];
  logic        descriptor_early [2];
  logic        descriptor_write;
  logic        descriptor_read;
  logic [1:0]  descriptor_count;
  logic        descriptor_pop;

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        head_config;
  logic [79:0] head_data;
  logic [7:0]  head_tag;
  logic        slot_free;
  logic        frame_end;
  logic        request;
  logic        request_zero;
  logic        write;
  logic        pop;
  logic        start;
  logic        take_config;

  // Skid buffer. The entry under buffer_write is free whenever in_ready is
  // high, so it loads every such cycle and only the count looks at in_valid.
  assign accept = in_valid && in_ready;
  assign buffer_count_next = buffer_count + 2'(accept) - 2'(pop);

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_data[e] <= '0;
        buffer_first[e] <= 1'b0;
        buffer_last[e] <= 1'b0;
        buffer_config[e] <= 1'b0;
        buffer_tag[e] <= '0;
      end else if (in_ready && buffer_write == 1'(e)) begin
        buffer_data[e] <= in_data;
        buffer_first[e] <= in_first;
        buffer_last[e] <= in_last;
        buffer_config[e] <= in_config;
        buffer_tag[e] <= in_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (accept) begin
        buffer_write <= !buffer_write;
      end
      if (pop) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count_next;
      in_ready <= buffer_count_next != 2'd2 && state_next != STATE_FILL;
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_first = buffer_first[buffer_read];
  assign head_last = buffer_last[buffer_read];
  assign head_config = buffer_config[buffer_read];
  assign head_data = buffer_data[buffer_read];
  assign head_tag = buffer_tag[buffer_read];

  // A position starts only while fewer than 32 are in use
  assign slot_distance = position_seq - free_seq;
  assign slot_free = block != 3'd0 || slot_distance < 7'd32;
  assign frame_end = position == 6'd39 && block == 3'd7;

  // Framing. A data beat or a fill block is offered to the store as an
  // arrival request and moves on in the cycle that it is acknowledged.
  always_comb begin
    request = 1'b0;
    request_zero = 1'b0;
    case (state)
      STATE_WAIT: begin
        request = head_valid && !head_config && head_first && slot_free && descriptor_count != 2'd2;
      end
      STATE_DATA: begin
        request = head_valid && !head_config && !head_first && slot_free;
      end
      STATE_FILL: begin
        request = slot_free;
        request_zero = 1'b1;
      end
      default: begin
        request = 1'b0;
      end
    endcase
  end

  always_comb begin
    state_next = state;
    pop = 1'b0;
    start = 1'b0;
    take_config = 1'b0;
    case (state)
      STATE_WAIT: begin
        if (head_valid && head_config) begin
          pop = 1'b1;
          take_config = 1'b1;
        end else if (head_valid && !head_first) begin
          pop = 1'b1;
        end else if (write) begin
          pop = 1'b1;
          start = 1'b1;
          state_next = head_last ? STATE_FILL : STATE_DATA;
        end
      end
      STATE_DATA: begin
        if (head_valid && head_config) begin
          pop = 1'b1;
          take_config = 1'b1;
        end else if (head_valid && head_first) begin
          state_next = STATE_FILL;
        end else if (write) begin
          pop = 1'b1;
          if (frame_end) begin
            state_next = STATE_WAIT;
          end else if (head_last) begin
            state_next = STATE_FILL;
          end
        end
      end
      STATE_FILL: begin
        if (write && frame_end) begin
          state_next = STATE_WAIT;
        end
      end
      default: begin
        state_next = STATE_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_WAIT;
      position <= 6'd0;
      block <= 3'd0;
      position_seq <= 7'd0;
      config_cap <= 2'd3;
      config_early <= 1'b1;
    end else begin
      state <= state_next;
      if (write) begin
        block <= block + 3'd1;
      end
      if (write && block == 3'd7) begin
        position <= frame_end ? 6'd0 : position + 6'd1;
        position_seq <= position_seq + 7'd1;
      end
      if (take_config) begin
        config_cap <= head_data[1:0];
        config_early <= head_data[2];
      end
    end
  end

  // A position counts as arrived in the cycle after its last block is written
  assign arrived_seq = position_seq;

  // Arrival request
  assign ar_req = request;
  assign write = request && ar_ack;
  assign ar_addr = {position_seq[4:0], block[2:1]};
  assign ar_half = block[0];

  // Sign extension of each 5-bit LLR to a 7-bit posterior
  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign ar_data[7*i +: 7] = request_zero ? 7'd0 : {{2{head_data[5*i+4]}}, head_data[5*i +: 5]};
  end

  // Frame descriptors
  assign descriptor_pop = fd_pop && descriptor_count != 2'd0;

  for (genvar e = 0; e < 2; e++) begin : g_descriptor
    always_ff @(posedge clk) begin
      if (rst) begin
        descriptor_tag[e] <= '0;
        descriptor_cap[e] <= '0;
        descriptor_early[e] <= 1'b0;
      end else if (start && descriptor_write == 1'(e)) begin
        descriptor_tag[e] <= head_tag;
        descriptor_cap[e] <= config_cap;
        descriptor_early[e] <= config_early;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_write <= 1'b0;
      descriptor_read <= 1'b0;
      descriptor_count <= 2'd0;
    end else begin
      if (start) begin
        descriptor_write <= !descriptor_write;
      end
      if (descriptor_pop) begin
        descriptor_read <= !descriptor_read;
      end
      descriptor_count <= descriptor_count + 2'(start) - 2'(descriptor_pop);
    end
  end

  assign fd_valid = descriptor_count != 2'd0;
  assign fd_tag = descriptor_tag[descriptor_read];
  assign fd_cap = descriptor_cap[descriptor_read];
  assign fd_early = descriptor_early[descriptor_read];

endmodule
