// Unload command chain, slot countdown and column-bus register.
module pia_unload_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] tile_row,

  input  logic [pia_pkg::COMMAND_BITS-1:0] south_unload_cmd,    // {valid, row, slot, count}
  output logic [pia_pkg::COMMAND_BITS-1:0] north_unload_cmd,

  output logic unload,
  output logic [2:0] unload_slot,
  input  logic [112:0] unload_word,

  input  logic [112:0] north_unload_data,
  output logic [112:0] south_unload_data
);

  // The row-3 tile receives count 4 and waits longest.
  localparam int WAIT_STAGES = pia_pkg::ROWS - 1;

  // COMMAND REGISTER
  logic command_valid;
  logic [1:0] command_row;
  logic [2:0] command_slot;
  logic [2:0] command_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= south_unload_cmd[8];
    end
  end

  always_ff @(posedge clk) begin
    command_row <= south_unload_cmd[7:6];
    command_slot <= south_unload_cmd[5:3];
    command_count <= south_unload_cmd[2:0] - 3'd1;
  end

  assign north_unload_cmd = {command_valid, command_row, command_slot, command_count};

  // COUNTDOWN
  // Up to two commands for this tile can be waiting at once, so the wait is
  // a delay line with each command entered at the stage its count selects.
  logic addressed;
  logic [WAIT_STAGES-1:0] enter;
  logic [WAIT_STAGES-1:0] pending_valid;
  logic [WAIT_STAGES-1:0][2:0] pending_slot;
  logic [WAIT_STAGES-1:0][2:0] shifted_slot;

  assign addressed = command_valid && command_row == tile_row;
  assign shifted_slot = pending_slot >> 3;

  always_comb begin
    for (int k = 0; k < WAIT_STAGES; k++) begin
      enter[k] = addressed && command_count == 3'(k + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid >> 1) | enter;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WAIT_STAGES; k++) begin
      pending_slot[k] <= enter[k] ? command_slot : shifted_slot[k];
    end
  end

  assign unload = (addressed && command_count == 3'd0) || pending_valid[0];
  assign unload_slot = pending_valid[0] ? pending_slot[0] : command_slot;

  // UNLOAD REGISTER
  // The register holds zero in every cycle but the one after a read, and in
  // reset, so the bus needs only an OR on its way through the tile. Its clock
  // runs only in reset, to load a word, and while it holds one, so that a word
  // left by a scan shift is cleared too.
  logic [112:0] unload_data;
  logic unload_enable;
  logic unload_clock;

  assign unload_enable = !rst_n || unload || (unload_data != '0);

  pia_clock_gate u_unload_gate (
    .clk(clk),
    .enable(unload_enable),
    .scan_en(scan_en),
    .gclk(unload_clock)
  );

  always_ff @(posedge unload_clock) begin
    unload_data <= (rst_n && unload) ? unload_word : '0;
  end

  assign south_unload_data = north_unload_data | unload_data;

  // CHECKS
  // The checks wait until this block has been held in reset for eight
  // cycles, as the stretched reset does. Power-up values that pass down the
  // reset pipeline are shorter than that.
`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  int reset_cycles = 0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    reset_cycles <= (rst_n !== 1'b1) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  wait_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) addressed |-> command_count <= 3'(WAIT_STAGES));
  one_unload_at_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pending_valid[0] && addressed && command_count == 3'd0));
  unload_clock_stops: assert property (@(posedge clk) (rst_n === 1'b1 && !unload && unload_data == '0) |-> !unload_enable);
  no_wait_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (enter & (pending_valid >> 1)) == '0);
`endif

endmodule
