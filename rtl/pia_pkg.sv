// Record kinds, field positions and sizes shared by the tile and the top.
package pia_pkg;

  // SIZES
  localparam int NUM_RESIDENTS = 5;
  localparam int SLOT_BITS = 3;
  localparam int ROWS = 4;
  localparam int COLS = 4;
  localparam int RECORD_BITS = 128;
  localparam int FORCE_BITS = 113;
  localparam int COMMAND_BITS = 9;
  // An atom holds a local-sum entry from its first pair's issue until the
  // join takes its sum, up to 14 cycles at one atom every two cycles, so
  // seven entries keep a row at full rate; the eighth covers a join that
  // waits a cycle for the west partial.
  localparam int SUM_ENTRIES = 8;

  // RECORD KINDS
  localparam logic [3:0] KIND_ATOM = 4'd1;
  localparam logic [3:0] KIND_RESIDENT = 4'd2;
  localparam logic [3:0] KIND_TABLE = 4'd3;
  localparam logic [3:0] KIND_CONFIG = 4'd4;
  localparam logic [3:0] KIND_BATCH_END = 4'd5;

  // EGRESS KINDS
  localparam logic [3:0] KIND_ATOM_FORCE = 4'd1;
  localparam logic [3:0] KIND_RESIDENT_FORCE = 4'd2;

  // RECORD FIELDS
  localparam int KIND_MSB = 127;
  localparam int KIND_LSB = 124;
  localparam int ROW_MSB = 123;
  localparam int ROW_LSB = 122;
  localparam int COL_MSB = 121;
  localparam int COL_LSB = 120;
  localparam int SLOT_MSB = 119;
  localparam int SLOT_LSB = 117;
  localparam int TAG_MSB = 111;
  localparam int TAG_LSB = 96;
  localparam int CHARGE_MSB = 95;
  localparam int CHARGE_LSB = 80;
  localparam int TYPE_MSB = 79;
  localparam int TYPE_LSB = 72;
  localparam int X_MSB = 71;
  localparam int X_LSB = 48;
  localparam int Y_MSB = 47;
  localparam int Y_LSB = 24;
  localparam int Z_MSB = 23;
  localparam int Z_LSB = 0;

  // TABLE AND CONFIG FIELDS
  localparam int SEGMENT_MSB = 36;
  localparam int SEGMENT_LSB = 32;
  localparam int VALUE_MSB = 31;
  localparam int VALUE_LSB = 16;
  localparam int SLOPE_MSB = 15;
  localparam int SLOPE_LSB = 0;
  localparam int CUTOFF_MSB = 79;
  localparam int CUTOFF_LSB = 32;
  localparam int CHARGE_SHIFT_MSB = 20;
  localparam int CHARGE_SHIFT_LSB = 16;
  localparam int TABLE_SHIFT_MSB = 13;
  localparam int TABLE_SHIFT_LSB = 8;
  localparam int WINDOW_MSB = 7;
  localparam int WINDOW_LSB = 0;

  // FORCE LANE AND COLUMN BUS WORDS
  localparam int FLAG_BIT = 112;

endpackage
