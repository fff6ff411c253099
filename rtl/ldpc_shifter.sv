// Circulant shifter, a four-level rotate of 16 lanes and its inverse

module ldpc_shifter
  import ldpc_pkg::*;
#(
  parameter int WIDTH = P_W,
  parameter bit INVERSE = 1'b0
) (
  input  logic [Z*WIDTH-1:0] data_in,
  input  logic [3:0]         amount,
  output logic [Z*WIDTH-1:0] data_out
);

  // Lane i takes input lane (i + amount) mod 16, or (i - amount) mod 16 for INVERSE
  always_comb begin
    logic [Z-1:0][WIDTH-1:0] lanes;
    logic [Z-1:0][WIDTH-1:0] rotated;
    int step;
    lanes = data_in;
    for (int level = 0; level < 4; level++) begin
      step = INVERSE ? Z - (1 << level) : (1 << level);
      for (int lane = 0; lane < Z; lane++) begin
        rotated[lane] = lanes[(lane + step) % Z];
      end
      if (amount[level]) begin
        lanes = rotated;
      end
    end
    data_out = lanes;
  end

endmodule
