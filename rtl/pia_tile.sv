// Pair-interaction tile with its resident slots, pair pipeline and row lanes.
module pia_tile #(
  parameter int NUM_RESIDENTS = pia_pkg::NUM_RESIDENTS
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_east,
  input  logic [1:0] tile_row,
  input  logic [1:0] tile_col,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,             // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic west_atom_valid,
  input  logic [127:0] west_atom_data,
  output logic west_atom_credit,
  input  logic west_force_valid,
  input  logic [112:0] west_force_data,
  output logic west_force_credit,

  output logic east_atom_valid,
  output logic [127:0] east_atom_data,
  input  logic east_atom_credit,
  output logic east_force_valid,
  output logic [112:0] east_force_data,
  input  logic east_force_credit,

  input  logic [112:0] north_unload_data,
  output logic [112:0] south_unload_data,
  input  logic [8:0] south_unload_cmd,
  output logic [8:0] north_unload_cmd
);

  import pia_pkg::*;

  // RESET PIPELINE
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign rst_n_east = tile_rst_n;

  // SCAN
  assign scan_out = '0;

  // POSITION
  logic first_column;
  logic last_column;

  assign first_column = (tile_col == 2'd0);
  assign last_column = (tile_col == 2'(COLS - 1));

  // ATOM LANE INPUT
  logic [RECORD_BITS-1:0] head;
  logic head_valid;
  logic head_pop;

  pia_lane_input #(
    .WIDTH(RECORD_BITS)
  ) u_atom_input (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .active(1'b1),
    .valid(west_atom_valid),
    .data(west_atom_data),
    .pop(head_pop),
    .head_data(head),
    .head_valid(head_valid),
    .credit(west_atom_credit)
  );

  // FORCE LANE INPUT
  // Column 0 starts from a zero partial, so its west force pins are ignored
  // and the buffer's entries are never clocked.
  logic [FORCE_BITS-1:0] west_force_head;
  logic west_force_head_valid;
  logic west_force_pop;

  pia_lane_input #(
    .WIDTH(FORCE_BITS)
  ) u_force_input (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .active(!first_column),
    .valid(west_force_valid && !first_column),
    .data(west_force_data),
    .pop(west_force_pop),
    .head_data(west_force_head),
    .head_valid(west_force_head_valid),
    .credit(west_force_credit)
  );

  // HEAD FIELDS
  logic [3:0] head_kind;
  logic [1:0] head_row;
  logic [1:0] head_col;
  logic [2:0] head_slot;
  logic [15:0] head_tag;
  logic [15:0] head_charge;
  logic [7:0] head_type;
  logic [23:0] head_x;
  logic [23:0] head_y;
  logic [23:0] head_z;

  assign head_kind = head[KIND_MSB:KIND_LSB];
  assign head_row = head[ROW_MSB:ROW_LSB];
  assign head_col = head[COL_MSB:COL_LSB];
  assign head_slot = head[SLOT_MSB:SLOT_LSB];
  assign head_tag = head[TAG_MSB:TAG_LSB];
  assign head_charge = head[CHARGE_MSB:CHARGE_LSB];
  assign head_type = head[TYPE_MSB:TYPE_LSB];
  assign head_x = head[X_MSB:X_LSB];
  assign head_y = head[Y_MSB:Y_LSB];
  assign head_z = head[Z_MSB:Z_LSB];

  // CONFIGURATION
  logic apply_config;
  logic config_clock;
  logic [7:0] window;
  logic [47:0] cutoff_sq;
  logic [5:0] table_shift;
  logic [4:0] charge_shift;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      window <= 8'hff;
    end else if (apply_config) begin
      window <= head[WINDOW_MSB:WINDOW_LSB];
    end
  end

  pia_clock_gate u_config_gate (
    .clk(clk),
    .enable(apply_config),
    .scan_en(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    cutoff_sq <= head[CUTOFF_MSB:CUTOFF_LSB];
    table_shift <= head[TABLE_SHIFT_MSB:TABLE_SHIFT_LSB];
    charge_shift <= head[CHARGE_SHIFT_MSB:CHARGE_SHIFT_LSB];
  end

  // PIPELINE OUTPUT
  logic force_valid;
  logic [SLOT_BITS-1:0] force_slot;
  logic force_first;
  logic force_last;
  logic [31:0] force_x;
  logic [31:0] force_y;
  logic [31:0] force_z;

  // RESIDENTS
  logic apply_resident;
  logic unload;
  logic [2:0] unload_slot;
  logic [FORCE_BITS-1:0] unload_word;
  logic [NUM_RESIDENTS-1:0] slot_valid;
  logic [NUM_RESIDENTS-1:0][23:0] slot_x;
  logic [NUM_RESIDENTS-1:0][23:0] slot_y;
  logic [NUM_RESIDENTS-1:0][23:0] slot_z;
  logic [NUM_RESIDENTS-1:0][15:0] slot_charge;
  logic [NUM_RESIDENTS-1:0][7:0] slot_type;
  logic [NUM_RESIDENTS-1:0][15:0] slot_tag;

  pia_resident_bank #(
    .NUM_RESIDENTS(NUM_RESIDENTS),
    .SLOT_BITS(SLOT_BITS)
  ) u_residents (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .load(apply_resident),
    .load_slot(head_slot),
    .load_x(head_x),
    .load_y(head_y),
    .load_z(head_z),
    .load_charge(head_charge),
    .load_type(head_type),
    .load_tag(head_tag),
    .slot_valid(slot_valid),
    .slot_x(slot_x),
    .slot_y(slot_y),
    .slot_z(slot_z),
    .slot_charge(slot_charge),
    .slot_type(slot_type),
    .slot_tag(slot_tag),
    .force_valid(force_valid),
    .force_slot(force_slot),
    .force_x(force_x),
    .force_y(force_y),
    .force_z(force_z),
    .unload(unload),
    .unload_slot(unload_slot),
    .unload_word(unload_word)
  );

  // MATCH
  logic [NUM_RESIDENTS-1:0] match_mask;
  logic matched;

  for (genvar i = 0; i < NUM_RESIDENTS; i++) begin : g_match
    pia_match_unit u_match (
      .atom_x(head_x),
      .atom_y(head_y),
      .atom_z(head_z),
      .atom_type(head_type),
      .atom_tag(head_tag),
      .res_valid(slot_valid[i]),
      .res_x(slot_x[i]),
      .res_y(slot_y[i]),
      .res_z(slot_z[i]),
      .res_type(slot_type[i]),
      .res_tag(slot_tag[i]),
      .window(window),
      .match(match_mask[i])
    );
  end

  assign matched = (match_mask != '0);

  // DISPATCH
  logic is_atom;
  logic is_batch_end;
  logic is_load;
  logic queue_room;
  logic queue_empty;
  logic list_room;
  logic issue_valid;
  logic pipe_busy;
  logic drained;
  logic east_atom_available;
  logic east_ready;
  logic take_atom;
  logic take_batch_end;
  logic take_load;
  logic forward;

  assign is_atom = head_kind == KIND_ATOM;
  assign is_batch_end = head_kind == KIND_BATCH_END;
  assign is_load = head_kind == KIND_RESIDENT || head_kind == KIND_TABLE || head_kind == KIND_CONFIG;

  // Load records wait until no pair is left between the queue and the
  // accumulators, because the pipeline reads residents, table and
  // configuration live. The pipeline's busy flag covers the force register.
  assign drained = queue_empty && !issue_valid && !pipe_busy;
  assign east_ready = last_column || east_atom_available;

  assign take_atom = head_valid && is_atom && list_room && (queue_room || !matched) && east_ready;
  assign take_batch_end = head_valid && is_batch_end && list_room && east_ready;
  assign take_load = head_valid && is_load && drained && east_ready;
  assign forward = (take_atom || take_batch_end || take_load) && !last_column;

  // Reserved kinds leave the head at once and go no further.
  assign head_pop = take_atom || take_batch_end || take_load || (head_valid && !is_atom && !is_batch_end && !is_load);

  assign apply_config = take_load && head_kind == KIND_CONFIG;
  assign apply_resident = take_load
                       && head_kind == KIND_RESIDENT
                       && head_row == tile_row
                       && head_col == tile_col
                       && head_slot < 3'(NUM_RESIDENTS);

  // EAST ATOM LANE
  logic east_atom_clock;

  pia_credit_counter #(
    .CREDITS(4)
  ) u_east_atom_credits (
    .clk(clk),
    .rst_n(tile_rst_n),
    .send(forward),
    .credit(east_atom_credit),
    .available(east_atom_available)
  );

  pia_clock_gate u_east_atom_gate (
    .clk(clk),
    .enable(forward),
    .scan_en(scan_en),
    .gclk(east_atom_clock)
  );

  always_ff @(posedge east_atom_clock) begin
    east_atom_data <= head;
  end

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      east_atom_valid <= 1'b0;
    end else begin
      east_atom_valid <= forward;
    end
  end

  // FORCE TABLE
  logic [1023:0] table_words;

  pia_force_table u_table (
    .clk(clk),
    .scan_en(scan_en),
    .write(take_load && head_kind == KIND_TABLE),
    .write_segment(head[SEGMENT_MSB:SEGMENT_LSB]),
    .write_value(head[VALUE_MSB:VALUE_LSB]),
    .write_slope(head[SLOPE_MSB:SLOPE_LSB]),
    .table_words(table_words)
  );

  // MATCH QUEUE AND ISSUE
  logic sum_release;
  logic [SLOT_BITS-1:0] issue_slot;
  logic issue_first;
  logic issue_last;
  logic [23:0] atom_x;
  logic [23:0] atom_y;
  logic [23:0] atom_z;
  logic [15:0] atom_charge;
  logic [23:0] res_x;
  logic [23:0] res_y;
  logic [23:0] res_z;
  logic [15:0] res_charge;

  pia_match_queue #(
    .NUM_RESIDENTS(NUM_RESIDENTS),
    .SLOT_BITS(SLOT_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .push(take_atom && matched),
    .push_x(head_x),
    .push_y(head_y),
    .push_z(head_z),
    .push_charge(head_charge),
    .push_mask(match_mask),
    .room(queue_room),
    .empty(queue_empty),
    .slot_x(slot_x),
    .slot_y(slot_y),
    .slot_z(slot_z),
    .slot_charge(slot_charge),
    .sum_release(sum_release),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .atom_x(atom_x),
    .atom_y(atom_y),
    .atom_z(atom_z),
    .atom_charge(atom_charge),
    .res_x(res_x),
    .res_y(res_y),
    .res_z(res_z),
    .res_charge(res_charge)
  );

  // PAIR PIPELINE
  pia_pair_pipe #(
    .SLOT_BITS(SLOT_BITS)
  ) u_pipe (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .atom_x(atom_x),
    .atom_y(atom_y),
    .atom_z(atom_z),
    .atom_charge(atom_charge),
    .res_x(res_x),
    .res_y(res_y),
    .res_z(res_z),
    .res_charge(res_charge),
    .cutoff_sq(cutoff_sq),
    .table_shift(table_shift),
    .charge_shift(charge_shift),
    .table_words(table_words),
    .force_valid(force_valid),
    .force_slot(force_slot),
    .force_first(force_first),
    .force_last(force_last),
    .force_x(force_x),
    .force_y(force_y),
    .force_z(force_z),
    .busy(pipe_busy)
  );

  // JOIN
  pia_join u_join (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .first_column(first_column),
    .force_valid(force_valid),
    .force_first(force_first),
    .force_last(force_last),
    .force_x(force_x),
    .force_y(force_y),
    .force_z(force_z),
    .list_push(take_atom || take_batch_end),
    .list_batch_end(is_batch_end),
    .list_tag(head_tag),
    .list_matched(is_atom && matched),
    .list_room(list_room),
    .west_valid(west_force_head_valid),
    .west_data(west_force_head),
    .west_pop(west_force_pop),
    .east_credit(east_force_credit),
    .sum_release(sum_release),
    .east_force_valid(east_force_valid),
    .east_force_data(east_force_data)
  );

  // UNLOAD
  pia_unload_port u_unload (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .tile_row(tile_row),
    .south_unload_cmd(south_unload_cmd),
    .north_unload_cmd(north_unload_cmd),
    .unload(unload),
    .unload_slot(unload_slot),
    .unload_word(unload_word),
    .north_unload_data(north_unload_data),
    .south_unload_data(south_unload_data)
  );

endmodule
