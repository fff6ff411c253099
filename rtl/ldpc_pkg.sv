// Code constants, circulant shift table and datapath arithmetic

package ldpc_pkg;

  // Not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // Code
  localparam int Z = 16;
  localparam int BLOCKS = 8;
  localparam int POSITIONS = 40;
  localparam int ROWS = 42;
  localparam int EDGES_PER_CYCLE = 4;

  // Value widths
  localparam int LLR_W = 5;
  localparam int P_W = 7;
  localparam int Q_W = 8;
  localparam int MAG_W = 4;

  /* verilator lint_on UNUSEDPARAM */

  // Bit i of a block at [7i+6:7i]
  typedef logic [Z*P_W-1:0] block_t;

  // Compressed message of one check, as in the message store's minimum words
  typedef struct packed {
    logic [4:0]       index;
    logic [MAG_W-1:0] min2;
    logic [MAG_W-1:0] min1;
  } min_word_t;

  // Shift S[c][j], zero for c = 3
  function automatic logic [3:0] circulant_shift(input logic [1:0] c, input logic [2:0] j);
    logic [3:0] shift;
    case ({c, j})
      {2'd0, 3'd0}: shift = 4'd6;
      {2'd0, 3'd1}: shift = 4'd2;
      {2'd0, 3'd2}: shift = 4'd12;
      {2'd0, 3'd3}: shift = 4'd13;
      {2'd0, 3'd4}: shift = 4'd2;
      {2'd0, 3'd5}: shift = 4'd3;
      {2'd0, 3'd6}: shift = 4'd15;
      {2'd0, 3'd7}: shift = 4'd5;
      {2'd1, 3'd0}: shift = 4'd3;
      {2'd1, 3'd1}: shift = 4'd14;
      {2'd1, 3'd2}: shift = 4'd1;
      {2'd1, 3'd3}: shift = 4'd5;
      {2'd1, 3'd4}: shift = 4'd13;
      {2'd1, 3'd5}: shift = 4'd10;
      {2'd1, 3'd6}: shift = 4'd15;
      {2'd1, 3'd7}: shift = 4'd15;
      {2'd2, 3'd0}: shift = 4'd9;
      {2'd2, 3'd1}: shift = 4'd12;
      {2'd2, 3'd2}: shift = 4'd4;
      {2'd2, 3'd3}: shift = 4'd4;
      {2'd2, 3'd4}: shift = 4'd1;
      {2'd2, 3'd5}: shift = 4'd3;
      {2'd2, 3'd6}: shift = 4'd0;
      {2'd2, 3'd7}: shift = 4'd1;
      default: shift = 4'd0;
    endcase
    return shift;
  endfunction

  // min(max(abs(q) - 1, 0), 15). For a negative q, abs(q) - 1 is ~q, and
  // less_one is negative only for q = 0.
  function automatic logic [MAG_W-1:0] magnitude(input logic [Q_W-1:0] q);
    logic [Q_W-1:0] less_one;
    less_one = q[Q_W-1] ? ~q : q - 1'b1;
    if (less_one[Q_W-1]) begin
      return '0;
    end
    if (less_one[Q_W-2:MAG_W] != '0) begin
      return '1;
    end
    return less_one[MAG_W-1:0];
  endfunction

  // Saturate to the symmetric posterior range -63 to 63
  function automatic logic [P_W-1:0] sat63(input logic [Q_W-1:0] value);
    if ($signed(value) > 8'sd63) begin
      return 7'd63;
    end
    if ($signed(value) < -8'sd63) begin
      return 7'(-63);
    end
    return value[P_W-1:0];
  endfunction

  function automatic logic [MAG_W-1:0] min_magnitude(input logic [MAG_W-1:0] a, input logic [MAG_W-1:0] b);
    return (b < a) ? b : a;
  endfunction

endpackage
