// Unit testbench for the posterior and message stores and their wrappers

module ldpc_store_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #500 clk = !clk;

  // Posterior store
  logic           post_rd_en;
  logic [6:0]     post_rd_addr;
  logic [255:0]   post_rd_data;
  logic           ev_en;
  logic [6:0]     ev_addr;
  logic [111:0]   ev_data [2];
  logic           ar_req;
  logic [6:0]     ar_addr;
  logic           ar_half;
  logic [111:0]   ar_data;
  logic           ar_ack;

  ldpc_post_store u_post (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .rd_en   (post_rd_en),
    .rd_addr (post_rd_addr),
    .rd_data (post_rd_data),
    .ev_en   (ev_en),
    .ev_addr (ev_addr),
    .ev_data (ev_data),
    .ar_req  (ar_req),
    .ar_addr (ar_addr),
    .ar_half (ar_half),
    .ar_data (ar_data),
    .ar_ack  (ar_ack)
  );

  // Message store
  logic           msg_rd_en;
  logic [5:0]     msg_rd_addr;
  logic [127:0]   msg_rd_data;
  logic           msg_wr_en;
  logic [5:0]     msg_wr_addr;
  logic [127:0]   msg_wr_data;

  ldpc_msg_store u_msg (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .rd_en   (msg_rd_en),
    .rd_addr (msg_rd_addr),
    .rd_data (msg_rd_data),
    .wr_en   (msg_wr_en),
    .wr_addr (msg_wr_addr),
    .wr_data (msg_wr_data)
  );

  // Reference contents
  logic [255:0] post_ref [128];
  logic [127:0] msg_ref [64];
  logic         post_check;
  logic [255:0] post_expect;
  logic         msg_check;
  logic [127:0] msg_expect;

  int errors = 0;
  int post_reads = 0;
  int msg_reads = 0;
  int arrivals = 0;
  int refused = 0;
  int evictions = 0;
  bit collide;

  function automatic logic [111:0] random_block();
    return {$urandom(), $urandom(), $urandom(), 16'($urandom())};
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic idle();
    post_rd_en = 1'b0;
    post_rd_addr = '0;
    ev_en = 1'b0;
    ev_addr = '0;
    ev_data[0] = '0;
    ev_data[1] = '0;
    ar_req = 1'b0;
    ar_addr = '0;
    ar_half = 1'b0;
    ar_data = '0;
    msg_rd_en = 1'b0;
    msg_rd_addr = '0;
    msg_wr_en = 1'b0;
    msg_wr_addr = '0;
    msg_wr_data = '0;
  endtask

  // Drive one cycle of random traffic with no read of the address written,
  // except in the two cycles chosen for the collision run
  task automatic random_cycle(input int cycle);
    logic [6:0] post_write_addr;
    logic       post_write;
    idle();
    ev_en = $urandom_range(3) == 0;
    ev_addr = 7'($urandom());
    ev_data[0] = random_block();
    ev_data[1] = random_block();
    ar_req = $urandom_range(1) == 0;
    ar_addr = 7'($urandom());
    ar_half = 1'($urandom());
    ar_data = random_block();
    post_write = ev_en || ar_req;
    post_write_addr = ev_en ? ev_addr : ar_addr;
    post_rd_en = $urandom_range(1) == 0;
    post_rd_addr = 7'($urandom());
    if (collide && cycle == 500) begin
      post_rd_en = 1'b1;
      ev_en = 1'b1;
      post_write = 1'b1;
      post_write_addr = ev_addr;
      post_rd_addr = ev_addr;
    end else if (post_write && post_rd_addr == post_write_addr) begin
      post_rd_addr = post_rd_addr + 7'd1;
    end
    msg_wr_en = $urandom_range(1) == 0;
    msg_wr_addr = 6'($urandom());
    msg_wr_data = random_word();
    msg_rd_en = $urandom_range(1) == 0;
    msg_rd_addr = 6'($urandom());
    if (collide && cycle == 700) begin
      msg_rd_en = 1'b1;
      msg_wr_en = 1'b1;
      msg_rd_addr = msg_wr_addr;
    end else if (msg_wr_en && msg_rd_addr == msg_wr_addr) begin
      msg_rd_addr = msg_rd_addr + 6'd1;
    end
  endtask

  // Check read data, arbitration and update the reference at each edge
  always @(posedge clk) begin
    if (post_check && post_rd_data !== post_expect) begin
      $error("posterior read: got %h expected %h", post_rd_data, post_expect);
      errors++;
    end
    if (msg_check && msg_rd_data !== msg_expect) begin
      $error("message read: got %h expected %h", msg_rd_data, msg_expect);
      errors++;
    end
    if (ar_ack !== (ar_req && !ev_en)) begin
      $error("ar_ack %b with ar_req %b ev_en %b", ar_ack, ar_req, ev_en);
      errors++;
    end
    post_check <= post_rd_en && !(ev_en && ev_addr == post_rd_addr);
    post_expect <= post_ref[post_rd_addr];
    msg_check <= msg_rd_en && !(msg_wr_en && msg_wr_addr == msg_rd_addr);
    msg_expect <= msg_ref[msg_rd_addr];
    post_reads += int'(post_rd_en);
    msg_reads += int'(msg_rd_en);
    if (ev_en) begin
      post_ref[ev_addr] <= {16'd0, ev_data[1], 16'd0, ev_data[0]};
      evictions++;
      refused += int'(ar_req);
    end else if (ar_req) begin
      post_ref[ar_addr][128*ar_half +: 128] <= {16'd0, ar_data};
      arrivals++;
    end
    if (msg_wr_en) begin
      msg_ref[msg_wr_addr] <= msg_wr_data;
    end
  end

  initial begin
    collide = $test$plusargs("collide");
    post_check = 1'b0;
    msg_check = 1'b0;
    idle();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Fill every word once so that every later read is defined
    for (int a = 0; a < 128; a++) begin
      idle();
      ev_en = 1'b1;
      ev_addr = 7'(a);
      ev_data[0] = random_block();
      ev_data[1] = random_block();
      if (a < 64) begin
        msg_wr_en = 1'b1;
        msg_wr_addr = 6'(a);
        msg_wr_data = random_word();
      end
      @(negedge clk);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      random_cycle(cycle);
      @(negedge clk);
    end
    idle();
    repeat (2) @(negedge clk);

    $display("store: %0d posterior reads, %0d message reads, %0d arrivals, %0d evictions, %0d arrivals refused", post_reads, msg_reads, arrivals, evictions, refused);
    if (arrivals < 1000 || refused < 1000 || evictions < 1000) begin
      $error("too little traffic of some kind");
      errors++;
    end
    if (errors == 0) begin
      $display("ldpc_store_tb: 1 passed, 0 failed");
    end else begin
      $display("ldpc_store_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
