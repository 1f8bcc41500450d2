// Pair-interaction array of sixteen tiles and three strips.
module pia_top (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] ingress_valid,
  input  logic [255:0] ingress_data,
  output logic ingress_ready,

  output logic [1:0] egress_valid,
  output logic [255:0] egress_data,
  input  logic egress_ready,

  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import pia_pkg::*;

  // ROW LANES
  // Index c is the boundary on the west side of column c, so index 4 is the
  // east edge of the array.
  logic tile_rst_n [ROWS][COLS+1];
  logic [3:0] scan_chain [ROWS][COLS+1];
  logic atom_valid [ROWS][COLS+1];
  logic [RECORD_BITS-1:0] atom_data [ROWS][COLS+1];
  logic atom_credit [ROWS][COLS+1];
  logic force_valid [ROWS][COLS+1];
  logic [FORCE_BITS-1:0] force_data [ROWS][COLS+1];
  logic force_credit [ROWS][COLS+1];

  // COLUMN BUSES
  // Index r is the boundary on the north side of row r, so index 4 is the
  // south edge of the array. The data bus crosses each tile without a
  // register, so the array is split for the simulator to see no loop.
  logic [FORCE_BITS-1:0] column_data [ROWS+1][COLS] /* verilator split_var */;
  logic [COMMAND_BITS-1:0] column_command [ROWS+1][COLS];

  // WEST STRIP
  logic stretched_rst_n;
  logic batch_done_west;
  logic [ROWS-1:0] west_atom_valid;
  logic [ROWS-1:0][RECORD_BITS-1:0] west_atom_data;
  logic [ROWS-1:0] west_atom_credit;

  pia_west_strip u_west (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_ready(ingress_ready),
    .stretched_rst_n(stretched_rst_n),
    .batch_done(batch_done_west),
    .atom_valid(west_atom_valid),
    .atom_data(west_atom_data),
    .atom_credit(west_atom_credit)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_west_edge
    assign tile_rst_n[r][0] = stretched_rst_n;
    assign scan_chain[r][0] = scan_in[4*r +: 4];
    assign atom_valid[r][0] = west_atom_valid[r];
    assign atom_data[r][0] = west_atom_data[r];
    assign west_atom_credit[r] = atom_credit[r][0];
    assign force_valid[r][0] = 1'b0;
    assign force_data[r][0] = '0;
  end

  // EAST STRIP
  // Its chained reset travels through relays in the south strip. The egress
  // valid bits take rst_n straight from the pin, so the egress offers
  // nothing in any cycle after an edge that samples it low.
  logic east_rst_n;
  logic unload_start;
  logic [1:0] unload_valid;
  logic [1:0][RECORD_BITS-1:0] unload_data;
  logic unload_take;
  logic unload_done;
  logic [ROWS-1:0] east_force_valid;
  logic [ROWS-1:0][FORCE_BITS-1:0] east_force_data;
  logic [ROWS-1:0] east_force_credit;

  for (genvar r = 0; r < ROWS; r++) begin : g_east_edge
    assign east_force_valid[r] = force_valid[r][COLS];
    assign east_force_data[r] = force_data[r][COLS];
    assign force_credit[r][COLS] = east_force_credit[r];
    assign atom_credit[r][COLS] = 1'b0;
    assign scan_out[4*r +: 4] = scan_chain[r][COLS];
  end

  pia_east_strip u_east (
    .clk(clk),
    .egress_rst_n(rst_n),
    .chained_rst_n(east_rst_n),
    .scan_en(scan_en),
    .force_valid(east_force_valid),
    .force_data(east_force_data),
    .force_credit(east_force_credit),
    .unload_start(unload_start),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_take(unload_take),
    .unload_done(unload_done),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready)
  );

  // SOUTH STRIP
  logic [COLS-1:0][COMMAND_BITS-1:0] south_command;
  logic [COLS-1:0][FORCE_BITS-1:0] south_data;

  for (genvar c = 0; c < COLS; c++) begin : g_south_edge
    assign column_command[ROWS][c] = south_command[c];
    assign south_data[c] = column_data[ROWS][c];
    assign column_data[0][c] = '0;
  end

  pia_south_strip u_south (
    .clk(clk),
    .rst_n(stretched_rst_n),
    .scan_en(scan_en),
    .east_rst_n(east_rst_n),
    .batch_done_west(batch_done_west),
    .unload_start(unload_start),
    .column_command(south_command),
    .column_data(south_data),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_take(unload_take),
    .unload_done(unload_done)
  );

  // STRIP SCAN
  // The strip chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] strip_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign strip_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // TILES
  pia_tile u_tile_r0_c0 (
    .clk(clk),
    .rst_n(tile_rst_n[0][0]),
    .rst_n_east(tile_rst_n[0][1]),
    .tile_row(2'd0),
    .tile_col(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_chain[0][0]),
    .scan_out(scan_chain[0][1]),
    .west_atom_valid(atom_valid[0][0]),
    .west_atom_data(atom_data[0][0]),
    .west_atom_credit(atom_credit[0][0]),
    .west_force_valid(force_valid[0][0]),
    .west_force_data(force_data[0][0]),
    .west_force_credit(force_credit[0][0]),
    .east_atom_valid(atom_valid[0][1]),
    .east_atom_data(atom_data[0][1]),
    .east_atom_credit(atom_credit[0][1]),
    .east_force_valid(force_valid[0][1]),
    .east_force_data(force_data[0][1]),
    .east_force_credit(force_credit[0][1]),
    .north_unload_data(column_data[0][0]),
    .south_unload_data(column_data[1][0]),
    .south_unload_cmd(column_command[1][0]),
    .north_unload_cmd(column_command[0][0])
  );

  pia_tile u_tile_r0_c1 (
    .clk(clk),
    .rst_n(tile_rst_n[0][1]),
    .rst_n_east(tile_rst_n[0][2]),
    .tile_row(2'd0),
    .tile_col(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_chain[0][1]),
    .scan_out(scan_chain[0][2]),
    .west_atom_valid(atom_valid[0][1]),
    .west_atom_data(atom_data[0][1]),
    .west_atom_credit(atom_credit[0][1]),
    .west_force_valid(force_valid[0][1]),
    .west_force_data(force_data[0][1]),
    .west_force_credit(force_credit[0][1]),
    .east_atom_valid(atom_valid[0][2]),
    .east_atom_data(atom_data[0][2]),
    .east_atom_credit(atom_credit[0][2]),
    .east_force_valid(force_valid[0][2]),
    .east_force_data(force_data[0][2]),
    .east_force_credit(force_credit[0][2]),
    .north_unload_data(column_data[0][1]),
    .south_unload_data(column_data[1][1]),
    .south_unload_cmd(column_command[1][1]),
    .north_unload_cmd(column_command[0][1])
  );

  pia_tile u_tile_r0_c2 (
    .clk(clk),
    .rst_n(tile_rst_n[0][2]),
    .rst_n_east(tile_rst_n[0][3]),
    .tile_row(2'd0),
    .tile_col(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_chain[0][2]),
    .scan_out(scan_chain[0][3]),
    .west_atom_valid(atom_valid[0][2]),
    .west_atom_data(atom_data[0][2]),
    .west_atom_credit(atom_credit[0][2]),
    .west_force_valid(force_valid[0][2]),
    .west_force_data(force_data[0][2]),
    .west_force_credit(force_credit[0][2]),
    .east_atom_valid(atom_valid[0][3]),
    .east_atom_data(atom_data[0][3]),
    .east_atom_credit(atom_credit[0][3]),
    .east_force_valid(force_valid[0][3]),
    .east_force_data(force_data[0][3]),
    .east_force_credit(force_credit[0][3]),
    .north_unload_data(column_data[0][2]),
    .south_unload_data(column_data[1][2]),
    .south_unload_cmd(column_command[1][2]),
    .north_unload_cmd(column_command[0][2])
  );

  pia_tile u_tile_r0_c3 (
    .clk(clk),
    .rst_n(tile_rst_n[0][3]),
    .rst_n_east(tile_rst_n[0][4]),
    .tile_row(2'd0),
    .tile_col(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_chain[0][3]),
    .scan_out(scan_chain[0][4]),
    .west_atom_valid(atom_valid[0][3]),
    .west_atom_data(atom_data[0][3]),
    .west_atom_credit(atom_credit[0][3]),
    .west_force_valid(force_valid[0][3]),
    .west_force_data(force_data[0][3]),
    .west_force_credit(force_credit[0][3]),
    .east_atom_valid(atom_valid[0][4]),
    .east_atom_data(atom_data[0][4]),
    .east_atom_credit(atom_credit[0][4]),
    .east_force_valid(force_valid[0][4]),
    .east_force_data(force_data[0][4]),
    .east_force_credit(force_credit[0][4]),
    .north_unload_data(column_data[0][3]),
    .south_unload_data(column_data[1][3]),
    .south_unload_cmd(column_command[1][3]),
    .north_unload_cmd(column_command[0][3])
  );

  pia_tile u_tile_r1_c0 (
    .clk(clk),
    .rst_n(tile_rst_n[1][0]),
    .rst_n_east(tile_rst_n[1][1]),
    .tile_row(2'd1),
    .tile_col(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_chain[1][0]),
    .scan_out(scan_chain[1][1]),
    .west_atom_valid(atom_valid[1][0]),
    .west_atom_data(atom_data[1][0]),
    .west_atom_credit(atom_credit[1][0]),
    .west_force_valid(force_valid[1][0]),
    .west_force_data(force_data[1][0]),
    .west_force_credit(force_credit[1][0]),
    .east_atom_valid(atom_valid[1][1]),
    .east_atom_data(atom_data[1][1]),
    .east_atom_credit(atom_credit[1][1]),
    .east_force_valid(force_valid[1][1]),
    .east_force_data(force_data[1][1]),
    .east_force_credit(force_credit[1][1]),
    .north_unload_data(column_data[1][0]),
    .south_unload_data(column_data[2][0]),
    .south_unload_cmd(column_command[2][0]),
    .north_unload_cmd(column_command[1][0])
  );

  pia_tile u_tile_r1_c1 (
    .clk(clk),
    .rst_n(tile_rst_n[1][1]),
    .rst_n_east(tile_rst_n[1][2]),
    .tile_row(2'd1),
    .tile_col(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_chain[1][1]),
    .scan_out(scan_chain[1][2]),
    .west_atom_valid(atom_valid[1][1]),
    .west_atom_data(atom_data[1][1]),
    .west_atom_credit(atom_credit[1][1]),
    .west_force_valid(force_valid[1][1]),
    .west_force_data(force_data[1][1]),
    .west_force_credit(force_credit[1][1]),
    .east_atom_valid(atom_valid[1][2]),
    .east_atom_data(atom_data[1][2]),
    .east_atom_credit(atom_credit[1][2]),
    .east_force_valid(force_valid[1][2]),
    .east_force_data(force_data[1][2]),
    .east_force_credit(force_credit[1][2]),
    .north_unload_data(column_data[1][1]),
    .south_unload_data(column_data[2][1]),
    .south_unload_cmd(column_command[2][1]),
    .north_unload_cmd(column_command[1][1])
  );

  pia_tile u_tile_r1_c2 (
    .clk(clk),
    .rst_n(tile_rst_n[1][2]),
    .rst_n_east(tile_rst_n[1][3]),
    .tile_row(2'd1),
    .tile_col(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_chain[1][2]),
    .scan_out(scan_chain[1][3]),
    .west_atom_valid(atom_valid[1][2]),
    .west_atom_data(atom_data[1][2]),
    .west_atom_credit(atom_credit[1][2]),
    .west_force_valid(force_valid[1][2]),
    .west_force_data(force_data[1][2]),
    .west_force_credit(force_credit[1][2]),
    .east_atom_valid(atom_valid[1][3]),
    .east_atom_data(atom_data[1][3]),
    .east_atom_credit(atom_credit[1][3]),
    .east_force_valid(force_valid[1][3]),
    .east_force_data(force_data[1][3]),
    .east_force_credit(force_credit[1][3]),
    .north_unload_data(column_data[1][2]),
    .south_unload_data(column_data[2][2]),
    .south_unload_cmd(column_command[2][2]),
    .north_unload_cmd(column_command[1][2])
  );

  pia_tile u_tile_r1_c3 (
    .clk(clk),
    .rst_n(tile_rst_n[1][3]),
    .rst_n_east(tile_rst_n[1][4]),
    .tile_row(2'd1),
    .tile_col(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_chain[1][3]),
    .scan_out(scan_chain[1][4]),
    .west_atom_valid(atom_valid[1][3]),
    .west_atom_data(atom_data[1][3]),
    .west_atom_credit(atom_credit[1][3]),
    .west_force_valid(force_valid[1][3]),
    .west_force_data(force_data[1][3]),
    .west_force_credit(force_credit[1][3]),
    .east_atom_valid(atom_valid[1][4]),
    .east_atom_data(atom_data[1][4]),
    .east_atom_credit(atom_credit[1][4]),
    .east_force_valid(force_valid[1][4]),
    .east_force_data(force_data[1][4]),
    .east_force_credit(force_credit[1][4]),
    .north_unload_data(column_data[1][3]),
    .south_unload_data(column_data[2][3]),
    .south_unload_cmd(column_command[2][3]),
    .north_unload_cmd(column_command[1][3])
  );

  pia_tile u_tile_r2_c0 (
    .clk(clk),
    .rst_n(tile_rst_n[2][0]),
    .rst_n_east(tile_rst_n[2][1]),
    .tile_row(2'd2),
    .tile_col(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_chain[2][0]),
    .scan_out(scan_chain[2][1]),
    .west_atom_valid(atom_valid[2][0]),
    .west_atom_data(atom_data[2][0]),
    .west_atom_credit(atom_credit[2][0]),
    .west_force_valid(force_valid[2][0]),
    .west_force_data(force_data[2][0]),
    .west_force_credit(force_credit[2][0]),
    .east_atom_valid(atom_valid[2][1]),
    .east_atom_data(atom_data[2][1]),
    .east_atom_credit(atom_credit[2][1]),
    .east_force_valid(force_valid[2][1]),
    .east_force_data(force_data[2][1]),
    .east_force_credit(force_credit[2][1]),
    .north_unload_data(column_data[2][0]),
    .south_unload_data(column_data[3][0]),
    .south_unload_cmd(column_command[3][0]),
    .north_unload_cmd(column_command[2][0])
  );

  pia_tile u_tile_r2_c1 (
    .clk(clk),
    .rst_n(tile_rst_n[2][1]),
    .rst_n_east(tile_rst_n[2][2]),
    .tile_row(2'd2),
    .tile_col(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_chain[2][1]),
    .scan_out(scan_chain[2][2]),
    .west_atom_valid(atom_valid[2][1]),
    .west_atom_data(atom_data[2][1]),
    .west_atom_credit(atom_credit[2][1]),
    .west_force_valid(force_valid[2][1]),
    .west_force_data(force_data[2][1]),
    .west_force_credit(force_credit[2][1]),
    .east_atom_valid(atom_valid[2][2]),
    .east_atom_data(atom_data[2][2]),
    .east_atom_credit(atom_credit[2][2]),
    .east_force_valid(force_valid[2][2]),
    .east_force_data(force_data[2][2]),
    .east_force_credit(force_credit[2][2]),
    .north_unload_data(column_data[2][1]),
    .south_unload_data(column_data[3][1]),
    .south_unload_cmd(column_command[3][1]),
    .north_unload_cmd(column_command[2][1])
  );

  pia_tile u_tile_r2_c2 (
    .clk(clk),
    .rst_n(tile_rst_n[2][2]),
    .rst_n_east(tile_rst_n[2][3]),
    .tile_row(2'd2),
    .tile_col(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_chain[2][2]),
    .scan_out(scan_chain[2][3]),
    .west_atom_valid(atom_valid[2][2]),
    .west_atom_data(atom_data[2][2]),
    .west_atom_credit(atom_credit[2][2]),
    .west_force_valid(force_valid[2][2]),
    .west_force_data(force_data[2][2]),
    .west_force_credit(force_credit[2][2]),
    .east_atom_valid(atom_valid[2][3]),
    .east_atom_data(atom_data[2][3]),
    .east_atom_credit(atom_credit[2][3]),
    .east_force_valid(force_valid[2][3]),
    .east_force_data(force_data[2][3]),
    .east_force_credit(force_credit[2][3]),
    .north_unload_data(column_data[2][2]),
    .south_unload_data(column_data[3][2]),
    .south_unload_cmd(column_command[3][2]),
    .north_unload_cmd(column_command[2][2])
  );

  pia_tile u_tile_r2_c3 (
    .clk(clk),
    .rst_n(tile_rst_n[2][3]),
    .rst_n_east(tile_rst_n[2][4]),
    .tile_row(2'd2),
    .tile_col(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_chain[2][3]),
    .scan_out(scan_chain[2][4]),
    .west_atom_valid(atom_valid[2][3]),
    .west_atom_data(atom_data[2][3]),
    .west_atom_credit(atom_credit[2][3]),
    .west_force_valid(force_valid[2][3]),
    .west_force_data(force_data[2][3]),
    .west_force_credit(force_credit[2][3]),
    .east_atom_valid(atom_valid[2][4]),
    .east_atom_data(atom_data[2][4]),
    .east_atom_credit(atom_credit[2][4]),
    .east_force_valid(force_valid[2][4]),
    .east_force_data(force_data[2][4]),
    .east_force_credit(force_credit[2][4]),
    .north_unload_data(column_data[2][3]),
    .south_unload_data(column_data[3][3]),
    .south_unload_cmd(column_command[3][3]),
    .north_unload_cmd(column_command[2][3])
  );

  pia_tile u_tile_r3_c0 (
    .clk(clk),
    .rst_n(tile_rst_n[3][0]),
    .rst_n_east(tile_rst_n[3][1]),
    .tile_row(2'd3),
    .tile_col(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_chain[3][0]),
    .scan_out(scan_chain[3][1]),
    .west_atom_valid(atom_valid[3][0]),
    .west_atom_data(atom_data[3][0]),
    .west_atom_credit(atom_credit[3][0]),
    .west_force_valid(force_valid[3][0]),
    .west_force_data(force_data[3][0]),
    .west_force_credit(force_credit[3][0]),
    .east_atom_valid(atom_valid[3][1]),
    .east_atom_data(atom_data[3][1]),
    .east_atom_credit(atom_credit[3][1]),
    .east_force_valid(force_valid[3][1]),
    .east_force_data(force_data[3][1]),
    .east_force_credit(force_credit[3][1]),
    .north_unload_data(column_data[3][0]),
    .south_unload_data(column_data[4][0]),
    .south_unload_cmd(column_command[4][0]),
    .north_unload_cmd(column_command[3][0])
  );

  pia_tile u_tile_r3_c1 (
    .clk(clk),
    .rst_n(tile_rst_n[3][1]),
    .rst_n_east(tile_rst_n[3][2]),
    .tile_row(2'd3),
    .tile_col(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_chain[3][1]),
    .scan_out(scan_chain[3][2]),
    .west_atom_valid(atom_valid[3][1]),
    .west_atom_data(atom_data[3][1]),
    .west_atom_credit(atom_credit[3][1]),
    .west_force_valid(force_valid[3][1]),
    .west_force_data(force_data[3][1]),
    .west_force_credit(force_credit[3][1]),
    .east_atom_valid(atom_valid[3][2]),
    .east_atom_data(atom_data[3][2]),
    .east_atom_credit(atom_credit[3][2]),
    .east_force_valid(force_valid[3][2]),
    .east_force_data(force_data[3][2]),
    .east_force_credit(force_credit[3][2]),
    .north_unload_data(column_data[3][1]),
    .south_unload_data(column_data[4][1]),
    .south_unload_cmd(column_command[4][1]),
    .north_unload_cmd(column_command[3][1])
  );

  pia_tile u_tile_r3_c2 (
    .clk(clk),
    .rst_n(tile_rst_n[3][2]),
    .rst_n_east(tile_rst_n[3][3]),
    .tile_row(2'd3),
    .tile_col(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_chain[3][2]),
    .scan_out(scan_chain[3][3]),
    .west_atom_valid(atom_valid[3][2]),
    .west_atom_data(atom_data[3][2]),
    .west_atom_credit(atom_credit[3][2]),
    .west_force_valid(force_valid[3][2]),
    .west_force_data(force_data[3][2]),
    .west_force_credit(force_credit[3][2]),
    .east_atom_valid(atom_valid[3][3]),
    .east_atom_data(atom_data[3][3]),
    .east_atom_credit(atom_credit[3][3]),
    .east_force_valid(force_valid[3][3]),
    .east_force_data(force_data[3][3]),
    .east_force_credit(force_credit[3][3]),
    .north_unload_data(column_data[3][2]),
    .south_unload_data(column_data[4][2]),
    .south_unload_cmd(column_command[4][2]),
    .north_unload_cmd(column_command[3][2])
  );

  pia_tile u_tile_r3_c3 (
    .clk(clk),
    .rst_n(tile_rst_n[3][3]),
    .rst_n_east(tile_rst_n[3][4]),
    .tile_row(2'd3),
    .tile_col(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_chain[3][3]),
    .scan_out(scan_chain[3][4]),
    .west_atom_valid(atom_valid[3][3]),
    .west_atom_data(atom_data[3][3]),
    .west_atom_credit(atom_credit[3][3]),
    .west_force_valid(force_valid[3][3]),
    .west_force_data(force_data[3][3]),
    .west_force_credit(force_credit[3][3]),
    .east_atom_valid(atom_valid[3][4]),
    .east_atom_data(atom_data[3][4]),
    .east_atom_credit(atom_credit[3][4]),
    .east_force_valid(force_valid[3][4]),
    .east_force_data(force_data[3][4]),
    .east_force_credit(force_credit[3][4]),
    .north_unload_data(column_data[3][3]),
    .south_unload_data(column_data[4][3]),
    .south_unload_cmd(column_command[4][3]),
    .north_unload_cmd(column_command[3][3])
  );

endmodule
