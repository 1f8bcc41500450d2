`timescale 1ns/1ps

module pia_tile_col0_tb;

  // PROGRAM
  // An entry is {op[7:0], arg[31:0], record[127:0]}.
  localparam int PROGRAM_DEPTH = 4096;

  localparam logic [7:0] OP_SEND     = 8'h01;
  localparam logic [7:0] OP_WAIT_END = 8'h02;
  localparam logic [7:0] OP_UNLOAD   = 8'h03;
  localparam logic [7:0] OP_IDLE     = 8'h04;
  localparam logic [7:0] OP_RESET    = 8'h05;
  localparam logic [7:0] OP_END      = 8'hFF;

  localparam int PHASE_RESET  = 0;
  localparam int PHASE_SETTLE = 1;
  localparam int PHASE_RUN    = 2;

  localparam int SLOTS          = 5;
  localparam int FIRST_RESET    = 10;
  localparam int SETTLE_CYCLES  = 4;
  localparam int LANE_CREDITS   = 4;
  localparam int BATCHES        = 4;
  localparam int TAIL_CYCLES    = 40;
  localparam int STALL_LIMIT    = 3000;
  localparam longint MAX_CYCLES = 60000;

  // arithmetic set-up
  localparam logic [47:0] CUTOFF_SQ    = 48'h0000_2400_0000;   // R = 0x6000
  localparam logic [4:0]  CHARGE_SHIFT = 5'd8;
  localparam logic [5:0]  TABLE_SHIFT  = 6'd15;
  localparam logic [7:0]  WINDOW       = 8'd0;

  // TILES
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   tile_row = 2'd0;
  logic         west_atom_valid = 1'b0;
  logic [127:0] west_atom_data = '0;
  logic         east_atom_credit = 1'b0;
  logic         east_force_credit = 1'b0;
  logic [112:0] north_unload_data = '0;
  logic [8:0]   south_unload_cmd = '0;
  logic         dut_force_valid = 1'b0;
  logic [112:0] dut_force_data = '0;

  wire          ref_rst_n_east,        dut_rst_n_east;
  wire  [3:0]   ref_scan_out,          dut_scan_out;
  wire          ref_west_atom_credit,  dut_west_atom_credit;
  wire          ref_west_force_credit, dut_west_force_credit;
  wire          ref_east_atom_valid,   dut_east_atom_valid;
  wire  [127:0] ref_east_atom_data,    dut_east_atom_data;
  wire          ref_east_force_valid,  dut_east_force_valid;
  wire  [112:0] ref_east_force_data,   dut_east_force_data;
  wire  [112:0] ref_south_unload_data, dut_south_unload_data;
  wire  [8:0]   ref_north_unload_cmd,  dut_north_unload_cmd;

  pia_tile ref_tile (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_east        (ref_rst_n_east),
    .tile_row          (tile_row),
    .tile_col          (2'd0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (ref_scan_out),
    .west_atom_valid   (west_atom_valid),
    .west_atom_data    (west_atom_data),
    .west_atom_credit  (ref_west_atom_credit),
    .west_force_valid  (1'b0),
    .west_force_data   (113'd0),
    .west_force_credit (ref_west_force_credit),
    .east_atom_valid   (ref_east_atom_valid),
    .east_atom_data    (ref_east_atom_data),
    .east_atom_credit  (east_atom_credit),
    .east_force_valid  (ref_east_force_valid),
    .east_force_data   (ref_east_force_data),
    .east_force_credit (east_force_credit),
    .north_unload_data (north_unload_data),
    .south_unload_data (ref_south_unload_data),
    .south_unload_cmd  (south_unload_cmd),
    .north_unload_cmd  (ref_north_unload_cmd)
  );

  pia_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_east        (dut_rst_n_east),
    .tile_row          (tile_row),
    .tile_col          (2'd0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (dut_scan_out),
    .west_atom_valid   (west_atom_valid),
    .west_atom_data    (west_atom_data),
    .west_atom_credit  (dut_west_atom_credit),
    .west_force_valid  (dut_force_valid),
    .west_force_data   (dut_force_data),
    .west_force_credit (dut_west_force_credit),
    .east_atom_valid   (dut_east_atom_valid),
    .east_atom_data    (dut_east_atom_data),
    .east_atom_credit  (east_atom_credit),
    .east_force_valid  (dut_east_force_valid),
    .east_force_data   (dut_east_force_data),
    .east_force_credit (east_force_credit),
    .north_unload_data (north_unload_data),
    .south_unload_data (dut_south_unload_data),
    .south_unload_cmd  (south_unload_cmd),
    .north_unload_cmd  (dut_north_unload_cmd)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH STATE
  int     seed = 0;
  int     row = 0;
  logic [31:0] rng_state = 32'h1234_5678;

  logic [167:0] program_mem [PROGRAM_DEPTH];
  int     program_length = 0;
  int     program_ptr = 0;

  longint cycle = 0;
  logic   failed = 1'b0;
  logic   finished = 1'b0;
  logic   compare_on = 1'b0;
  int     phase = PHASE_RESET;
  int     phase_left = FIRST_RESET;
  int     gap_left = 0;
  logic   gap_checked = 1'b0;
  logic   idle_started = 1'b0;
  int     idle_left = 0;
  logic   ending = 1'b0;
  int     tail_left = 0;
  int     stall_cycles = 0;

  // lanes
  int     west_credits = LANE_CREDITS;
  int     atom_held = 0;          // records in the east atom receiver
  int     atom_owed = 0;          // credit pulses not yet returned
  int     atom_hold_left = 0;
  int     force_held = 0;
  int     force_owed = 0;
  int     force_hold_left = 0;
  int     segment_ends_sent = 0;
  int     segment_ends_seen = 0;

  // next-cycle drive
  logic         rst_drive = 1'b0;
  logic         send_drive = 1'b0;
  logic [127:0] send_data = '0;
  logic         atom_credit_drive = 1'b0;
  logic         force_credit_drive = 1'b0;
  logic [8:0]   cmd_drive = '0;

  // counts
  longint atoms_sent = 0;
  longint records_sent = 0;
  longint east_atoms_seen = 0;
  longint force_records_seen = 0;
  longint nonzero_forces = 0;
  longint batch_ends_seen = 0;
  longint unload_commands = 0;
  longint unload_words = 0;
  longint dut_force_cycles = 0;  // cycles with west_force_valid high on the dut copy
  longint west_starved = 0;       // cycles with a record waiting for a west credit
  longint atom_lane_full = 0;     // cycles with the tile out of east atom credits
  longint force_lane_full = 0;
  longint resets_applied = 0;

  // UTILITIES
  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Draws stand in statements of their own, so that both simulators make
  // the same calls in the same order.
  function automatic logic [23:0] offset24(int span);
    automatic int value;
    value = random_below(2 * span + 1);
    return 24'(value - span);
  endfunction

  function automatic logic [15:0] charge16();
    automatic int magnitude;
    automatic int sign;
    magnitude = 4000 + random_below(28000);
    sign = random_below(2);
    return sign != 0 ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR row=%0d seed=%0d cycle=%0d: %s", row, seed, cycle, message);
      $display("BENCH counts: atoms sent %0d, east force records %0d with a nonzero force %0d, unload words with slot_valid %0d",
               atoms_sent, force_records_seen, nonzero_forces, unload_words);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // RECORDS
  function automatic logic [127:0] atom_record(logic [15:0] tag, logic [15:0] charge, logic [7:0] atom_type,
                                               logic [23:0] x, logic [23:0] y, logic [23:0] z);
    return {4'd1, 2'(row), 2'd0, 3'd0, 5'd0, tag, charge, atom_type, x, y, z};
  endfunction

  function automatic logic [127:0] resident_record(logic [1:0] col, logic [2:0] slot, logic [15:0] tag,
                                                   logic [15:0] charge, logic [7:0] atom_type,
                                                   logic [23:0] x, logic [23:0] y, logic [23:0] z);
    return {4'd2, 2'(row), col, slot, 5'd0, tag, charge, atom_type, x, y, z};
  endfunction

  function automatic logic [127:0] table_record(logic [4:0] segment, logic [15:0] value, logic [15:0] slope);
    return {4'd3, 87'd0, segment, value, slope};
  endfunction

  function automatic logic [127:0] config_record(logic [7:0] window);
    return {4'd4, 44'd0, CUTOFF_SQ, 11'd0, CHARGE_SHIFT, 2'd0, TABLE_SHIFT, window};
  endfunction

  function automatic logic [127:0] batch_end_record(logic [15:0] tag);
    return {4'd5, 12'd0, tag, 96'd0};
  endfunction

  // {valid, row, slot, count}, with the count that a tile of row r receives (r + 1)
  function automatic logic [31:0] unload_command(int target_row, int slot);
    return 32'({1'b1, 2'(target_row), 3'(slot), 3'(row + 1)});
  endfunction

  // PROGRAM BUILDER
  logic [23:0] site_x [SLOTS];
  logic [23:0] site_y [SLOTS];
  logic [23:0] site_z [SLOTS];
  logic [15:0] site_tag [SLOTS];
  logic [15:0] next_atom_tag = 16'h0001;
  logic [15:0] next_batch_tag = 16'hB000;

  task automatic push(logic [7:0] op, logic [31:0] arg, logic [127:0] record);
    if (program_length >= PROGRAM_DEPTH) begin
      fail("program longer than its memory");
      return;
    end
    program_mem[program_length] = {op, arg, record};
    program_length++;
  endtask

  // Slots 0 to 2 sit close together, so that an atom near them can match
  // all three; slots 3 and 4 lie two filter steps away along x and y.
  task automatic push_resident(int slot, logic [23:0] base_x, logic [23:0] base_y, logic [23:0] base_z);
    automatic logic [15:0] charge;
    automatic logic [23:0] dx;
    automatic logic [23:0] dy;
    automatic logic [23:0] dz;
    charge = charge16();
    dx = offset24('h3000);
    dy = offset24('h3000);
    dz = offset24('h3000);
    site_x[slot] = base_x + dx + (slot == 3 ? 24'h02_0000 : 24'h0);
    site_y[slot] = base_y + dy + (slot == 4 ? 24'h02_0000 : 24'h0);
    site_z[slot] = base_z + dz;
    site_tag[slot] = 16'hF000 + 16'(random_below(16'h0FFF));
    push(OP_SEND, 32'd0, resident_record(2'd0, 3'(slot), site_tag[slot], charge, 8'd3,
                                         site_x[slot], site_y[slot], site_z[slot]));
  endtask

  task automatic push_stranger();
    automatic logic [127:0] record;
    automatic int col;
    automatic int slot;
    col = 1 + random_below(3);
    slot = random_below(SLOTS);
    record = random_record();
    record[127:117] = {4'd2, 2'(row), 2'(col), 3'(slot)};
    push(OP_SEND, 32'd0, record);
  endtask

  function automatic logic [127:0] random_record();
    automatic logic [127:0] value;
    for (int word = 0; word < 4; word++) value[32 * word +: 32] = random32();
    return value;
  endfunction

  task automatic push_atom(logic [23:0] base_z);
    automatic int near;
    automatic int slot;
    automatic int flavour;
    automatic logic [15:0] charge;
    automatic logic [15:0] tag;
    automatic logic [7:0] atom_type;
    automatic logic [31:0] far_x;
    automatic logic [31:0] far_y;
    automatic logic [23:0] x;
    automatic logic [23:0] y;
    automatic logic [23:0] z;
    automatic logic [23:0] dx;
    automatic logic [23:0] dy;
    automatic logic [23:0] dz;
    near = random_below(100);
    slot = random_below(SLOTS);
    flavour = random_below(100);
    atom_type = 8'd1 + 8'(random_below(200));
    charge = charge16();
    dx = offset24('h4000);
    dy = offset24('h4000);
    dz = offset24('h4000);
    far_x = random32();
    far_y = random32();
    if (near < 80) begin
      x = site_x[slot] + dx;
      y = site_y[slot] + dy;
      z = site_z[slot] + dz;
    end else begin
      x = far_x[23:0];
      y = far_y[23:0];
      z = base_z + dz;
    end
    tag = next_atom_tag;
    next_atom_tag++;
    if (flavour < 4) atom_type = 8'd0;
    else if (flavour < 7) tag = site_tag[slot];
    push(OP_SEND, 32'd0, atom_record(tag, charge, atom_type, x, y, z));
  endtask

  task automatic push_unload(int batch);
    for (int slot = 0; slot < SLOTS; slot++) begin
      push(OP_UNLOAD, unload_command(row, slot), '0);
      if (slot == batch % SLOTS) push(OP_UNLOAD, unload_command((row + 1 + batch % 3) % 4, slot), '0);
    end
    push(OP_IDLE, 32'd12, '0);
  endtask

  // One segment: configuration, table, residents, then batches of atoms
  // closed by BATCH_END and an unload. With reset_batch >= 0 the segment
  // stops halfway through that batch with a reset pulse.
  task automatic push_segment(int reset_batch);
    automatic logic [31:0] base_x;
    automatic logic [31:0] base_y;
    automatic logic [31:0] base_z;
    base_x = random32();
    base_y = random32();
    base_z = random32();
    push(OP_SEND, 32'd0, config_record(WINDOW));
    for (int segment = 0; segment < 32; segment++) begin
      automatic int value;
      automatic int slope;
      value = 2000 + random_below(18000);
      slope = random_below(4001) - 2000;
      if (random_below(2) != 0) value = -value;
      push(OP_SEND, 32'd0, table_record(5'(segment), 16'(value), 16'(slope)));
    end
    for (int slot = 0; slot < SLOTS; slot++) push_resident(slot, base_x[23:0], base_y[23:0], base_z[23:0]);
    push_stranger();
    push_stranger();
    // a slot number past the last slot is discarded
    push(OP_SEND, 32'd0, resident_record(2'd0, 3'd6, 16'hEEEE, 16'h7FFF, 8'd3, site_x[0], site_y[0], site_z[0]));

    for (int batch = 0; batch < BATCHES; batch++) begin
      automatic int atoms;
      atoms = 40 + random_below(40);
      for (int index = 0; index < atoms; index++) begin
        automatic int load;
        load = random_below(100);
        if (batch == reset_batch && index == atoms / 2) begin
          push(OP_RESET, 32'(8 + random_below(5)), '0);
          return;
        end
        if (load < 3) push_resident(random_below(SLOTS), base_x[23:0], base_y[23:0], base_z[23:0]);
        else if (load < 5) push_stranger();
        else if (load < 6) push(OP_SEND, 32'd0, config_record(WINDOW));
        push_atom(base_z[23:0]);
      end
      push(OP_SEND, 32'd0, batch_end_record(next_batch_tag));
      next_batch_tag++;
      push(OP_WAIT_END, 32'd0, '0);
      push_unload(batch);
    end
  endtask

  // STEPS
  task automatic clear_lanes();
    west_credits = LANE_CREDITS;
    atom_held = 0;
    atom_owed = 0;
    atom_hold_left = 0;
    force_held = 0;
    force_owed = 0;
    force_hold_left = 0;
    segment_ends_sent = 0;
    segment_ends_seen = 0;
    gap_left = 0;
    gap_checked = 1'b0;
    idle_started = 1'b0;
  endtask

  task automatic next_step();
    automatic logic [167:0] entry;
    if (ending) return;
    forever begin
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      entry = program_mem[program_ptr];
      case (entry[167:160])
        OP_SEND: begin
          if (west_credits == 0) begin
            west_starved++;
            return;
          end
          if (!gap_checked) begin
            gap_checked = 1'b1;
            if (random_below(100) < 25) begin
              gap_left = 1 + random_below(3);
              continue;
            end
          end
          gap_checked = 1'b0;
          send_drive = 1'b1;
          send_data = entry[127:0];
          west_credits--;
          program_ptr++;
          return;
        end
        OP_WAIT_END: begin
          if (segment_ends_seen < segment_ends_sent) return;
          program_ptr++;
        end
        OP_UNLOAD: begin
          cmd_drive = entry[136:128];
          program_ptr++;
          gap_left = 1;
          return;
        end
        OP_IDLE: begin
          if (!idle_started) begin
            idle_started = 1'b1;
            idle_left = int'(entry[159:128]);
          end
          if (idle_left > 0) begin
            idle_left--;
            return;
          end
          idle_started = 1'b0;
          program_ptr++;
        end
        OP_RESET: begin
          phase = PHASE_RESET;
          phase_left = int'(entry[159:128]);
          program_ptr++;
          resets_applied++;
          return;
        end
        OP_END: begin
          ending = 1'b1;
          tail_left = TAIL_CYCLES;
          return;
        end
        default: begin
          fail($sformatf("bad program entry %0d", program_ptr));
          return;
        end
      endcase
    end
  endtask

  // The receiver frees an entry in most cycles, and now and then holds
  // every credit back for a stretch to stall the tile's east lanes.
  task automatic plan_credits();
    automatic int draw;
    draw = random_below(100);
    if (atom_hold_left > 0) atom_hold_left--;
    else if (draw < 3) atom_hold_left = 10 + random_below(40);
    draw = random_below(100);
    if (atom_hold_left == 0 && atom_owed > 0 && draw < 70) begin
      atom_credit_drive = 1'b1;
      atom_owed--;
    end
    draw = random_below(100);
    if (force_hold_left > 0) force_hold_left--;
    else if (draw < 3) force_hold_left = 10 + random_below(40);
    draw = random_below(100);
    if (force_hold_left == 0 && force_owed > 0 && draw < 70) begin
      force_credit_drive = 1'b1;
      force_owed--;
    end
  endtask

  task automatic finish_run();
    $display("BENCH counts: row %0d, seed %0d, %0d cycles, %0d resets, %0d records sent, atoms sent %0d",
             row, seed, cycle, resets_applied + 1, records_sent, atoms_sent);
    $display("BENCH counts: east atom records %0d, east force records %0d with a nonzero force %0d, BATCH_END %0d",
             east_atoms_seen, force_records_seen, nonzero_forces, batch_ends_seen);
    $display("BENCH counts: unload commands %0d, unload words with slot_valid %0d, cycles with west_force_valid high on the dut %0d",
             unload_commands, unload_words, dut_force_cycles);
    $display("BENCH stalls: %0d cycles waiting for a west credit, east lanes out of credit %0d (atom) and %0d (force) cycles",
             west_starved, atom_lane_full, force_lane_full);
    if (atoms_sent == 0) fail("no atoms sent");
    else if (nonzero_forces == 0) fail("no east force record with a nonzero force");
    else if (unload_words == 0) fail("no unload word with slot_valid set");
    else if (dut_force_cycles == 0) fail("west_force_valid never high on the dut");
    if (failed) return;
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // COMPARISON
  task automatic compare(string port, logic [127:0] dut_value, logic [127:0] ref_value);
    if (!failed && dut_value !== ref_value)
      fail($sformatf("%s differs: dut %0h, ref %0h", port, dut_value, ref_value));
  endtask

  // SETUP
  initial begin
    for (int index = 0; index < PROGRAM_DEPTH; index++) program_mem[index] = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("row=%d", row));
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(row) * 32'hC2B2_AE35);
    if (rng_state == 0) rng_state = 32'h1;
    if (row < 0 || row > 3) begin
      @(posedge clk);
      fail($sformatf("+row=%0d is not a tile row", row));
    end else begin
      tile_row = 2'(row);
      push_segment(1);
      push_segment(-1);
      push(OP_END, 32'd0, '0);
    end
  end

  // SAMPLE AND CHECK
  always @(posedge clk) begin
    automatic logic         s_rst = rst_n;
    automatic logic         s_send = west_atom_valid;
    automatic logic [127:0] s_send_data = west_atom_data;
    automatic logic         s_atom_credit = east_atom_credit;
    automatic logic         s_force_credit = east_force_credit;
    automatic logic [112:0] s_north = north_unload_data;
    automatic logic [8:0]   s_cmd = south_unload_cmd;
    automatic logic         s_west_credit = ref_west_atom_credit;
    automatic logic         s_atom_valid = ref_east_atom_valid;
    automatic logic         s_force_valid = ref_east_force_valid;
    automatic logic [112:0] s_force_data = ref_east_force_data;
    automatic logic [112:0] s_south = ref_south_unload_data;
    automatic logic         progress = 1'b0;

    if (!failed && !finished) begin
      cycle++;
      if (cycle > MAX_CYCLES) fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      if (dut_force_valid) dut_force_cycles++;

      // ref against dut, once the first reset has acted
      if (compare_on) begin
        compare("rst_n_east", 128'(dut_rst_n_east), 128'(ref_rst_n_east));
        compare("scan_out", 128'(dut_scan_out), 128'(ref_scan_out));
        compare("west_atom_credit", 128'(dut_west_atom_credit), 128'(ref_west_atom_credit));
        compare("west_force_credit", 128'(dut_west_force_credit), 128'(ref_west_force_credit));
        compare("east_atom_valid", 128'(dut_east_atom_valid), 128'(ref_east_atom_valid));
        compare("east_atom_data", dut_east_atom_data, ref_east_atom_data);
        compare("east_force_valid", 128'(dut_east_force_valid), 128'(ref_east_force_valid));
        compare("east_force_data", 128'(dut_east_force_data), 128'(ref_east_force_data));
        compare("south_unload_data", 128'(dut_south_unload_data), 128'(ref_south_unload_data));
        compare("north_unload_cmd", 128'(dut_north_unload_cmd), 128'(ref_north_unload_cmd));
        if (!failed && dut_west_force_credit !== 1'b0)
          fail($sformatf("dut pulses west_force_credit (%b)", dut_west_force_credit));
        if (!failed && ref_west_force_credit !== 1'b0)
          fail($sformatf("ref pulses west_force_credit (%b)", ref_west_force_credit));
        if (!failed && $isunknown({s_west_credit, s_atom_valid, s_force_valid}))
          fail($sformatf("lane control unknown: west_atom_credit %b, east_atom_valid %b, east_force_valid %b",
                         s_west_credit, s_atom_valid, s_force_valid));
      end

      // lanes
      // Anything seen at an edge that samples rst_n low belongs to the
      // traffic before the reset and is dropped with it.
      if (!s_rst) begin
        clear_lanes();
      end else if (!failed) begin
        if (s_west_credit) begin
          west_credits++;
          if (west_credits > LANE_CREDITS) fail("west_atom_credit returns more than four credits");
        end
        if (s_send) begin
          records_sent++;
          progress = 1'b1;
          if (s_send_data[127:124] == 4'd1) atoms_sent++;
          if (s_send_data[127:124] == 4'd5) segment_ends_sent++;
        end
        if (s_atom_valid) begin
          east_atoms_seen++;
          atom_held++;
          atom_owed++;
          progress = 1'b1;
          if (atom_held > LANE_CREDITS) fail("east atom record sent without a credit");
        end
        if (s_atom_credit) atom_held--;
        if (s_force_valid) begin
          force_records_seen++;
          force_held++;
          force_owed++;
          progress = 1'b1;
          if (force_held > LANE_CREDITS) fail("east force record sent without a credit");
          if (s_force_data[112]) begin
            batch_ends_seen++;
            segment_ends_seen++;
          end else if (s_force_data[95:0] != '0) begin
            nonzero_forces++;
          end
        end
        if (s_force_credit) force_held--;
        if (atom_held == LANE_CREDITS) atom_lane_full++;
        if (force_held == LANE_CREDITS) force_lane_full++;
        if (s_cmd[8]) unload_commands++;
        if (s_south[112] && !s_north[112]) unload_words++;
      end

      if (progress || phase != PHASE_RUN || ending) stall_cycles = 0;
      else stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("watchdog: no record moved in %0d cycles (program entry %0d)", STALL_LIMIT, program_ptr));

      // next cycle
      send_drive = 1'b0;
      atom_credit_drive = 1'b0;
      force_credit_drive = 1'b0;
      cmd_drive = '0;
      if (!failed) begin
        case (phase)
          PHASE_RESET: begin
            rst_drive = 1'b0;
            if (phase_left > 0) begin
              phase_left--;
            end else begin
              rst_drive = 1'b1;
              phase = PHASE_SETTLE;
              phase_left = SETTLE_CYCLES;
            end
          end
          PHASE_SETTLE: begin
            compare_on = 1'b1;
            if (phase_left > 0) phase_left--;
            else phase = PHASE_RUN;
          end
          default: begin
            plan_credits();
            next_step();
          end
        endcase
        if (ending) begin
          tail_left--;
          if (tail_left == 0) finish_run();
        end
      end
    end
  end

  // DRIVE
  // Inputs change at the falling edge, away from the tiles' own edge.
  always @(negedge clk) begin
    automatic logic [127:0] noise;
    automatic int draw;
    rst_n = rst_drive;
    west_atom_valid = send_drive;
    west_atom_data = send_drive ? send_data : '0;
    east_atom_credit = atom_credit_drive;
    east_force_credit = force_credit_drive;
    south_unload_cmd = cmd_drive;

    // The dut copy sees a busy force lane from the west in every cycle,
    // reset included; the ref copy has both pins tied low.
    draw = random_below(2);
    noise = random_record();
    dut_force_valid = draw != 0;
    dut_force_data = noise[112:0];

    // Tiles of rows 1 to 3 see the words of the tiles above them on the
    // column bus now and then.
    draw = random_below(100);
    noise = random_record();
    if (row != 0 && draw < 5) north_unload_data = {1'b1, noise[111:0]};
    else north_unload_data = '0;
  end

endmodule
