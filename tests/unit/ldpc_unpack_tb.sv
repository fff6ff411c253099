// Unit testbench for the input unpacker

module ldpc_unpack_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #500 clk = !clk;

  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic         in_config;
  logic [79:0]  in_data;
  logic [7:0]   in_tag;
  logic         in_ready;
  logic         ar_req;
  logic [6:0]   ar_addr;
  logic         ar_half;
  logic [111:0] ar_data;
  logic         ar_ack;
  logic [6:0]   arrived_seq;
  logic [6:0]   free_seq;
  logic         fd_valid;
  logic [7:0]   fd_tag;
  logic [1:0]   fd_cap;
  logic         fd_early;
  logic         fd_pop;
  logic         ev_en;

  ldpc_unpack u_dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_config   (in_config),
    .in_data     (in_data),
    .in_tag      (in_tag),
    .in_ready    (in_ready),
    .ar_req      (ar_req),
    .ar_addr     (ar_addr),
    .ar_half     (ar_half),
    .ar_data     (ar_data),
    .ar_ack      (ar_ack),
    .arrived_seq (arrived_seq),
    .free_seq    (free_seq),
    .fd_valid    (fd_valid),
    .fd_tag      (fd_tag),
    .fd_cap      (fd_cap),
    .fd_early    (fd_early),
    .fd_pop      (fd_pop)
  );

  // The store refuses arrivals in cycles with an eviction
  assign ar_ack = ar_req && !ev_en;

  typedef struct {
    bit          config_beat;
    bit          first;
    bit          last;
    logic [79:0] data;
    logic [7:0]  tag;
  } beat_t;

  typedef struct {
    logic [6:0]   addr;
    bit           half;
    logic [111:0] data;
    logic [6:0]   seq;
    logic [2:0]   block;
  } write_t;

  typedef struct {
    logic [7:0] tag;
    logic [1:0] cap;
    bit         early;
  } descriptor_t;

  beat_t       stimulus [$];
  write_t      writes [$];
  descriptor_t descriptors [$];

  int errors = 0;
  int acked = 0;
  int fill_writes = 0;
  int dropped = 0;
  int configs = 0;
  int refused = 0;
  int slot_stalls = 0;
  int descriptor_stalls = 0;
  int fill_cycles = 0;
  int frames = 0;
  int max_distance = 0;
  int freeze_distance = 0;
  int freeze_ready_low = 0;
  int restarts = 0;
  int short_frames = 0;
  int long_frames = 0;
  int single_beat_frames = 0;
  int ready_delay = 0;

  // Reference framer, written from the port description

  logic [6:0] model_seq;
  int         model_beat;
  logic [1:0] model_cap;
  bit         model_early;

  function automatic logic [111:0] extend(input logic [79:0] llr);
    logic [111:0] block;
    for (int i = 0; i < 16; i++) begin
      block[7*i +: 7] = {{2{llr[5*i+4]}}, llr[5*i +: 5]};
    end
    return block;
  endfunction

  // Returns 1 when the beat was the last one of the frame
  function automatic bit emit(input logic [79:0] llr, input bit zero);
    write_t w;
    int     j;
    j = model_beat % 8;
    w.addr = {model_seq[4:0], 2'(j / 2)};
    w.half = 1'(j % 2);
    w.data = zero ? '0 : extend(llr);
    w.seq = model_seq;
    w.block = 3'(j);
    writes.push_back(w);
    if (zero) begin
      fill_writes++;
    end
    if (j == 7) begin
      model_seq = model_seq + 7'd1;
    end
    model_beat++;
    if (model_beat == 320) begin
      model_beat = 0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void fill();
    while (!emit('0, 1'b1)) begin
    end
  endfunction

  function automatic void model(input beat_t beats [$]);
    bit in_frame;
    int i;
    in_frame = 1'b0;
    model_seq = 7'd0;
    model_beat = 0;
    model_cap = 2'd3;
    model_early = 1'b1;
    i = 0;
    while (i < beats.size()) begin
      if (beats[i].config_beat) begin
        model_cap = beats[i].data[1:0];
        model_early = beats[i].data[2];
        i++;
      end else if (!in_frame && !beats[i].first) begin
        i++;
      end else if (!in_frame) begin
        descriptors.push_back('{tag: beats[i].tag, cap: model_cap, early: model_early});
        void'(emit(beats[i].data, 1'b0));
        in_frame = 1'b1;
        if (beats[i].last) begin
          fill();
          in_frame = 1'b0;
        end
        i++;
      end else if (beats[i].first) begin
        fill();
        in_frame = 1'b0;
      end else begin
        if (emit(beats[i].data, 1'b0)) begin
          in_frame = 1'b0;
        end else if (beats[i].last) begin
          fill();
          in_frame = 1'b0;
        end
        i++;
      end
    end
  endfunction

  // Stimulus

  function automatic logic [79:0] random_llr();
    return {16'($urandom()), $urandom(), $urandom()};
  endfunction

  function automatic void add_config(input int cap, input bit early, input bit noise);
    beat_t b;
    b.config_beat = 1'b1;
    b.first = noise ? 1'($urandom()) : 1'b0;
    b.last = noise ? 1'($urandom()) : 1'b0;
    b.data = noise ? {random_llr()} : '0;
    b.data[2:0] = {early, 2'(cap)};
    b.tag = 8'($urandom());
    stimulus.push_back(b);
    configs++;
  endfunction

  function automatic void add_data(input bit first, input bit last, input logic [7:0] tag);
    beat_t b;
    b.config_beat = 1'b0;
    b.first = first;
    b.last = last;
    b.data = random_llr();
    b.tag = first ? tag : 8'($urandom());
    stimulus.push_back(b);
  endfunction

  // A frame of length beats (in_last on its final beat when marked), with
  // an optional configuration packet after beat config_at
  function automatic void add_frame(input int length, input bit mark_last, input int config_at, input int cap, input bit early);
    logic [7:0] tag;
    tag = 8'($urandom());
    frames++;
    for (int k = 0; k < length; k++) begin
      add_data(k == 0, mark_last && k == length - 1, tag);
      if (k == config_at) begin
        add_config(cap, early, 1'b0);
      end
    end
  endfunction

  function automatic void add_stray(input int count);
    for (int k = 0; k < count; k++) begin
      add_data(1'b0, 1'($urandom()), 8'd0);
      dropped++;
    end
  endfunction

  function automatic void build_main();
    stimulus.delete();
    add_stray(3);
    add_config(1, 1'b0, 1'b0);
    add_frame(320, 1'b1, -1, 0, 1'b0);
    add_config(2, 1'b1, 1'b0);
    add_config(0, 1'b0, 1'b1);
    add_frame(320, 1'b1, 100, 3, 1'b0);
    add_frame(78, 1'b1, -1, 0, 1'b0);
    add_stray(2);
    add_frame(200, 1'b0, 150, 2, 1'b1);
    add_frame(320, 1'b0, -1, 0, 1'b0);
    add_stray(5);
    add_frame(1, 1'b1, -1, 0, 1'b0);
    add_stray(4);
    add_frame(50, 1'b0, -1, 0, 1'b0);
    add_frame(1, 1'b1, -1, 0, 1'b0);
    add_frame(320, 1'b1, 300, 1, 1'b1);
    add_frame(1, 1'b0, -1, 0, 1'b0);
    add_config(3, 1'b1, 1'b1);
    for (int f = 0; f < 16; f++) begin
      int kind;
      kind = $urandom_range(5);
      if (kind == 0) begin
        add_frame($urandom_range(1, 319), 1'b1, -1, 0, 1'b0);
      end else if (kind == 1) begin
        add_frame($urandom_range(1, 319), 1'b0, $urandom_range(400) - 80, $urandom_range(3), 1'($urandom()));
      end else if (kind == 2) begin
        add_frame(320, 1'b0, -1, 0, 1'b0);
        add_stray($urandom_range(1, 4));
      end else begin
        add_frame(320, 1'b1, $urandom_range(400) - 80, $urandom_range(3), 1'($urandom()));
      end
    end
    add_frame(320, 1'b1, -1, 0, 1'b0);
    add_config(0, 1'b0, 1'b0);
  endfunction

  // Environment: refusals, slot release and descriptor pops

  int  cycle = 0;
  int  refuse_percent = 0;
  int  gap_percent = 0;
  int  pop_percent = 50;
  bit  freeze = 1'b0;
  int  arrived_count = 0;
  int  started_count = 0;
  bit  request_held = 1'b0;
  logic [6:0]   held_addr;
  logic         held_half;
  logic [111:0] held_data;
  logic [6:0] distance;

  always @(negedge clk) begin
    cycle++;
    case ((cycle / 4000) % 5)
      0: refuse_percent = 0;
      1: refuse_percent = 35;
      2: refuse_percent = 80;
      3: refuse_percent = 10;
      default: refuse_percent = 50;
    endcase
    ev_en = $urandom_range(99) < refuse_percent;
    fd_pop = fd_valid && $urandom_range(99) < pop_percent;
    if (!rst && !freeze && free_seq != 7'(arrived_count) && $urandom_range(3) == 0) begin
      free_seq = free_seq + 7'd1;
    end
  end

  // Monitor
  always @(posedge clk) begin
    if (rst) begin
      request_held = 1'b0;
    end else begin
      if (request_held && (!ar_req || ar_addr != held_addr || ar_half != held_half || ar_data != held_data)) begin
        $error("arrival request changed before its acknowledge");
        errors++;
      end
      if (ar_req && writes.size() != 0 && writes[0].block == 3'd0) begin
        if (7'(writes[0].seq - free_seq) >= 7'd32) begin
          $error("position %0d offered with free_seq %0d", writes[0].seq, free_seq);
          errors++;
        end
        started_count += int'(!request_held);
      end
      if (arrived_seq != 7'(arrived_count)) begin
        $error("arrived_seq %0d expected %0d", arrived_seq, 7'(arrived_count));
        errors++;
      end
      if (ar_req && ar_ack) begin
        if (writes.size() == 0) begin
          $error("unexpected write to %0d", ar_addr);
          errors++;
        end else begin
          if (ar_addr !== writes[0].addr || ar_half !== writes[0].half || ar_data !== writes[0].data) begin
            $error("write %0d: got %0d.%0d %h expected %0d.%0d %h", acked, ar_addr, ar_half, ar_data, writes[0].addr, writes[0].half, writes[0].data);
            errors++;
          end
          if (writes[0].block == 3'd7) begin
            arrived_count++;
          end
          void'(writes.pop_front());
        end
        acked++;
      end
      refused += int'(ar_req && !ar_ack);
      request_held = ar_req && !ar_ack;
      held_addr = ar_addr;
      held_half = ar_half;
      held_data = ar_data;
      if (7'(started_count) - free_seq > 7'd32) begin
        $error("%0d positions started beyond free_seq %0d", started_count, free_seq);
        errors++;
      end
      distance = 7'(started_count) - free_seq;
      if (int'(distance) > max_distance) begin
        max_distance = int'(distance);
      end
      if (freeze) begin
        freeze_distance = int'(distance);
        freeze_ready_low += int'(!in_ready);
      end
      if (fd_valid && fd_pop) begin
        if (descriptors.size() == 0) begin
          $error("unexpected descriptor");
          errors++;
        end else begin
          if (fd_tag !== descriptors[0].tag || fd_cap !== descriptors[0].cap || fd_early !== descriptors[0].early) begin
            $error("descriptor: got %h %0d %b expected %h %0d %b", fd_tag, fd_cap, fd_early, descriptors[0].tag, descriptors[0].cap, descriptors[0].early);
            errors++;
          end
          void'(descriptors.pop_front());
        end
      end
      if (u_dut.state == u_dut.STATE_FILL) begin
        fill_cycles++;
        if (in_ready) begin
          $error("in_ready high while filling");
          errors++;
        end
      end
      if (u_dut.head_valid && !u_dut.slot_free) begin
        slot_stalls++;
      end
      if (u_dut.state == u_dut.STATE_DATA && u_dut.head_valid && !u_dut.head_config && u_dut.head_first) begin
        restarts++;
      end
      if (u_dut.state == u_dut.STATE_DATA && u_dut.write && u_dut.head_last && !u_dut.frame_end) begin
        short_frames++;
      end
      if (u_dut.state == u_dut.STATE_DATA && u_dut.write && !u_dut.head_last && u_dut.frame_end) begin
        long_frames++;
      end
      if (u_dut.state == u_dut.STATE_WAIT && u_dut.write && u_dut.head_last) begin
        single_beat_frames++;
      end
      if (u_dut.state == u_dut.STATE_WAIT && u_dut.head_valid && u_dut.head_first && !u_dut.head_config && u_dut.descriptor_count == 2'd2) begin
        descriptor_stalls++;
      end
    end
  end

  // in_ready comes from a flop, so it may change only at a rising edge
  always @(in_ready) begin
    if ($time != 0 && $time % 1000 != 500) begin
      $error("in_ready changed at %0t, away from a clock edge", $time);
      errors++;
    end
  end

  // Driver: one beat at a time, held until taken
  bit abort = 1'b0;
  int abort_after = 0;
  bit main_running = 1'b0;

  always @(negedge clk) begin
    if (abort_after > 0) begin
      abort_after--;
      abort = abort_after == 0;
    end
  end

  initial begin
    wait (main_running);
    // Slot release frozen long enough to fill all 32 slots
    repeat (5000) @(negedge clk);
    freeze = 1'b1;
    repeat (900) @(negedge clk);
    freeze = 1'b0;
    // Decoder slow to take frames, so frame starts wait for a descriptor
    repeat (3000) @(negedge clk);
    pop_percent = 0;
    for (int waited = 0; waited < 20000 && descriptor_stalls < 200; waited++) begin
      @(negedge clk);
    end
    pop_percent = 50;
    gap_percent = 30;
  end

  task automatic drive();
    for (int i = 0; i < stimulus.size() && !abort; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_config = stimulus[i].config_beat;
      in_first = stimulus[i].first;
      in_last = stimulus[i].last;
      in_data = stimulus[i].data;
      in_tag = stimulus[i].tag;
      forever begin
        bit taken;
        taken = in_ready;
        @(negedge clk);
        if (taken || abort) begin
          break;
        end
      end
      in_valid = 1'b0;
      in_config = 1'($urandom());
      in_first = 1'($urandom());
      in_last = 1'($urandom());
      in_data = random_llr();
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((writes.size() != 0 || descriptors.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (writes.size() != 0 || descriptors.size() != 0) begin
      $error("%0d writes and %0d descriptors still expected", writes.size(), descriptors.size());
      errors++;
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      if (in_ready !== 1'b0 || ar_req !== 1'b0 || fd_valid !== 1'b0 || arrived_seq !== 7'd0) begin
        $error("in reset: in_ready %b ar_req %b fd_valid %b arrived_seq %0d", in_ready, ar_req, fd_valid, arrived_seq);
        errors++;
      end
    end
    writes.delete();
    descriptors.delete();
    arrived_count = 0;
    started_count = 0;
    free_seq = 7'd0;
    rst = 1'b0;
  endtask

  initial begin
    in_valid = 1'b0;
    in_config = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    in_tag = '0;
    ev_en = 1'b0;
    fd_pop = 1'b0;
    free_seq = 7'd0;

    apply_reset(4);

    // Framing cases and configuration packets under changing back-pressure
    build_main();
    model(stimulus);
    main_running = 1'b1;
    drive();
    main_running = 1'b0;
    wait_drained(50000);
    gap_percent = 0;
    if (freeze_distance != 32 || freeze_ready_low < 100) begin
      $error("slot freeze reached distance %0d with in_ready low %0d cycles", freeze_distance, freeze_ready_low);
      errors++;
    end

    // Reset in mid-frame, then a beat offered in the first cycle after reset
    apply_reset(3);
    stimulus.delete();
    add_frame(320, 1'b1, -1, 0, 1'b0);
    model(stimulus);
    abort_after = 150;
    drive();
    in_valid = 1'b0;
    abort = 1'b0;
    apply_reset(4);
    stimulus.delete();
    add_frame(320, 1'b1, -1, 0, 1'b0);
    add_frame(40, 1'b1, -1, 0, 1'b0);
    model(stimulus);
    fork
      drive();
      while (!in_ready) begin
        @(negedge clk);
        ready_delay++;
      end
    join
    if (ready_delay > 1) begin
      $error("in_ready rose %0d cycles after reset", ready_delay);
      errors++;
    end
    wait_drained(5000);

    $display("unpack: %0d frames, %0d writes (%0d fill), %0d stray beats, %0d configs, %0d refused cycles", frames, acked, fill_writes, dropped, configs, refused);
    $display("unpack: %0d slot stall cycles, %0d descriptor stall cycles, %0d fill cycles, largest distance %0d", slot_stalls, descriptor_stalls, fill_cycles, max_distance);
    $display("unpack: %0d restarts, %0d short, %0d long and %0d single-beat frames", restarts, short_frames, long_frames, single_beat_frames);
    if (slot_stalls == 0 || descriptor_stalls == 0 || refused < 1000 || max_distance != 32) begin
      $error("a stall case was not reached");
      errors++;
    end
    if (restarts == 0 || short_frames == 0 || long_frames == 0 || single_beat_frames == 0) begin
      $error("a framing case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("ldpc_unpack_tb: 1 passed, 0 failed");
    end else begin
      $display("ldpc_unpack_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
