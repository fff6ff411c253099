// Message store: two 64x64 macros side by side as one 128-bit word

module ldpc_msg_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [127:0] wr_data
);

  // The store holds no state of its own outside the macros, and rst only
  // quiets the wrappers' checks
  for (genvar m = 0; m < 2; m++) begin : g_macro
    ldpc_sram_64x64 u_sram (
      .clk      (clk),
      .in_reset (rst),
      .scan_en  (scan_en),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*m +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*m +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

endmodule
