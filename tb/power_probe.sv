`timescale 1ns/1ps
// Port activity of the tile measured for power, from the bench's run. It runs as a second top beside the bench, which
// it leaves unchanged. Depth 1 on the instance would also take the tile's own signals, so the ports are named one by
// one: a port added to the tile must be added here too, and the power script refuses a file that misses one.
`ifndef POWER_TILE
`define POWER_TILE pia_top_tb.dut.u_tile_r0_c0
`endif

module power_probe;

  initial begin
    string file;
    if (!$value$plusargs("power_vcd=%s", file)) $fatal(1, "power_probe: no +power_vcd=FILE");
    $dumpfile(file);
    $dumpvars(1,
      `POWER_TILE.clk,
      `POWER_TILE.rst_n,
      `POWER_TILE.rst_n_east,
      `POWER_TILE.tile_row,
      `POWER_TILE.tile_col,
      `POWER_TILE.scan_en,
      `POWER_TILE.scan_in,
      `POWER_TILE.scan_out,
      `POWER_TILE.west_atom_valid,
      `POWER_TILE.west_atom_data,
      `POWER_TILE.west_atom_credit,
      `POWER_TILE.west_force_valid,
      `POWER_TILE.west_force_data,
      `POWER_TILE.west_force_credit,
      `POWER_TILE.east_atom_valid,
      `POWER_TILE.east_atom_data,
      `POWER_TILE.east_atom_credit,
      `POWER_TILE.east_force_valid,
      `POWER_TILE.east_force_data,
      `POWER_TILE.east_force_credit,
      `POWER_TILE.north_unload_data,
      `POWER_TILE.south_unload_data,
      `POWER_TILE.south_unload_cmd,
      `POWER_TILE.north_unload_cmd);
  end

endmodule

`undef POWER_TILE
