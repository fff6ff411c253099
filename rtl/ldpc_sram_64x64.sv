// Wrapper for one 64x64 register-file macro

module ldpc_sram_64x64 (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // The macro's view charges every clock edge, accessed or not
  logic rd_clk;
  logic wr_clk;

  ldpc_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  ldpc_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // The macro does not define what a read returns when the same address is
  // written in that cycle. An unknown address with both enables high fails too.
  // The check rests while reset is applied or still on its way down the tree,
  // because the controller's state is arbitrary until the tree has reached it,
  // and during scan shift, whose pattern opens both clock gates at random.
  no_read_write_collision: assert property (@(posedge clk) disable iff (in_reset !== 1'b0 || scan_en !== 1'b0) rd_en !== 1'b1 || wr_en !== 1'b1 || rd_addr != wr_addr)
    else $error("read and write of address %0d in one cycle", rd_addr);

endmodule
