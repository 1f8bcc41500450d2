// Pair filter between the head atom and one resident slot.
module pia_match_unit (
  input  logic [23:0] atom_x,
  input  logic [23:0] atom_y,
  input  logic [23:0] atom_z,
  input  logic [7:0]  atom_type,
  input  logic [15:0] atom_tag,
  input  logic        res_valid,
  input  logic [23:0] res_x,
  input  logic [23:0] res_y,
  input  logic [23:0] res_z,
  input  logic [7:0]  res_type,
  input  logic [15:0] res_tag,
  input  logic [7:0]  window,
  output logic        match
);

  logic [7:0] low_limit;
  logic [7:0] high_x;
  logic [7:0] high_y;
  logic [7:0] high_z;
  logic       pass_x;
  logic       pass_y;
  logic       pass_z;

  assign low_limit = ~window;

  // Only the top byte of each wrapped delta is needed. It is the top-byte
  // difference less the borrow out of the low 16 bits.
  assign high_x = atom_x[23:16] - res_x[23:16] - 8'(atom_x[15:0] < res_x[15:0]);
  assign high_y = atom_y[23:16] - res_y[23:16] - 8'(atom_y[15:0] < res_y[15:0]);
  assign high_z = atom_z[23:16] - res_z[23:16] - 8'(atom_z[15:0] < res_z[15:0]);

  // WINDOW TEST
  assign pass_x = ($signed(high_x) >= $signed(low_limit)) && ($signed(high_x) <= $signed(window));
  assign pass_y = ($signed(high_y) >= $signed(low_limit)) && ($signed(high_y) <= $signed(window));
  assign pass_z = ($signed(high_z) >= $signed(low_limit)) && ($signed(high_z) <= $signed(window));

  assign match = res_valid
               && (atom_type != 8'd0)
               && (res_type != 8'd0)
               && (atom_tag != res_tag)
               && pass_x
               && pass_y
               && pass_z;

endmodule
