`timescale 1ns/1ps

module pia_top_tb;

  // CASE FILES
  // A stimulus entry is {op[7:0], arg[23:0], data[255:0]} and an expected
  // entry is {control[7:0], pairs or beat[23:0], record[127:0]}, as
  // gen_cases.py writes them.
  localparam int STIM_DEPTH  = 4096;
  localparam int EXP_DEPTH   = 8192;
  localparam int ROW_DEPTH   = 2048;
  localparam int UNLOAD_DEPTH = 128;

  localparam logic [7:0] OP_BEAT      = 8'h01;
  localparam logic [7:0] OP_IDLE      = 8'h02;
  localparam logic [7:0] OP_DRAIN     = 8'h03;
  localparam logic [7:0] OP_ARM_RESET = 8'h04;
  localparam logic [7:0] OP_SEGMENT   = 8'h05;
  localparam logic [7:0] OP_KNOB      = 8'h06;
  localparam logic [7:0] OP_END       = 8'hFF;

  localparam logic [7:0] EXP_ATOM_FORCE     = 8'h01;
  localparam logic [7:0] EXP_RESIDENT_FORCE = 8'h02;
  localparam logic [7:0] EXP_BATCH_END      = 8'h03;
  localparam logic [7:0] EXP_SEGMENT_END    = 8'h04;
  localparam logic [7:0] EXP_END            = 8'hFF;

  // beat field of a RESIDENT_FORCE or BATCH_END entry
  localparam int BEAT_LANE_1 = 8;   // the record goes in lane 1
  localparam int BEAT_FULL   = 9;   // its beat holds two records
  localparam int BEAT_TIMED  = 10;  // bits 7:0 hold its edge from the unload's first beat

  localparam int KNOB_GAP_PCT     = 1;
  localparam int KNOB_GAP_MAX     = 2;
  localparam int KNOB_EGRESS_MODE = 3;
  localparam int KNOB_EGRESS_PCT  = 4;
  localparam int KNOB_EGRESS_HOLD = 5;
  localparam int KNOB_JUNK        = 6;
  localparam int KNOB_LATENCY     = 7;
  localparam int KNOB_PAIRS       = 8;   // floor of the batch's pair rate, in hundredths
  localparam int KNOB_MAX_CYCLES  = 9;
  localparam int KNOB_FIGURE      = 10;
  localparam int KNOB_PACE        = 11;

  localparam int EGRESS_ALWAYS    = 0;
  localparam int EGRESS_RANDOM    = 1;
  localparam int EGRESS_STRETCHES = 2;
  localparam int EGRESS_HOLD_LOW  = 3;

  localparam int AFTER_CYCLES         = 0;
  localparam int AFTER_INGRESS_BEATS  = 1;
  localparam int AFTER_EGRESS_RECORDS = 2;
  localparam int UNDER_LOAD           = 'h10;  // trigger flag
  localparam int DURING_UNLOAD        = 'h20;  // trigger flag

  localparam int RESET_IDLE  = 0;
  localparam int RESET_ARMED = 1;
  localparam int RESET_DELAY = 2;
  localparam int RESET_PULSE = 3;
  localparam int RESET_LOAD_WAIT = 4;

  localparam int POWER_UP_CYCLES = 5;
  localparam int RELEASE_EDGES   = 16;  // first edge after a reset that takes a beat
  localparam int BATCH_END_GAP   = 2;   // least edges from the last RESIDENT_FORCE beat
  localparam int LOAD_WAIT_LIMIT = 2000;
  localparam int MAX_BATCHES     = 128;
  localparam int LATENCY_LIMIT   = 28;
  localparam int UNMATCHED_LATENCY_LIMIT = 14;
  localparam int STALL_LIMIT     = 3000;
  localparam int TAIL_CYCLES     = 200;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   ingress_valid = 2'b00;
  logic [255:0] ingress_data = '0;
  wire          ingress_ready;
  wire  [1:0]   egress_valid;
  wire  [255:0] egress_data;
  logic         egress_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  pia_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_ready  (egress_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH STATE
  string test_name = "workload";
  string case_name = "workload";
  int    seed = 0;

  logic [287:0] stim_mem [STIM_DEPTH];
  logic [159:0] exp_mem [EXP_DEPTH];

  logic [151:0] row_mem [4][ROW_DEPTH];   // {pairs, ATOM_FORCE}
  int           row_head [4];
  int           row_tail [4];
  logic [151:0] unload_mem [UNLOAD_DEPTH];  // {beat, RESIDENT_FORCE}
  int           unload_head = 0;
  int           unload_tail = 0;
  logic [127:0] batch_end_expected = '0;
  logic [23:0]  batch_end_beat = '0;
  logic         batch_closed = 1'b0;
  int           exp_ptr = 0;

  longint       stamp_mem [4][ROW_DEPTH];  // ingress edge of each ATOM
  int           stamp_head [4];
  int           stamp_tail [4];

  longint cycle = 0;
  logic   failed = 1'b0;
  logic   finished = 1'b0;
  logic   reset_acted = 1'b0;
  logic   checks_on = 1'b0;
  logic   prev_rst_low = 1'b0;
  logic   reset_edge = 1'b0;        // this edge samples rst_n low
  longint reset_first_edge = 0;     // edge 0 of the latest reset
  longint release_edge = 0;         // 1 at the first edge sampling rst_n high, 0 in reset
  logic   egress_quiet = 1'b0;      // no beat taken since an edge sampling rst_n low
  int     power_up_left = POWER_UP_CYCLES;
  logic   hold_pending = 1'b0;
  logic [1:0]   hold_valid = 2'b00;
  logic [255:0] hold_data = '0;
  int     stall_cycles = 0;
  longint max_cycles = 100000;

  // unload pace
  logic   paced = 1'b0;             // egress_ready high since the batch's last ATOM_FORCE was offered
  longint unload_first_edge = 0;
  longint unload_last_edge = 0;
  logic   pace_required [MAX_BATCHES];

  // stimulus program
  int     stim_ptr = 0;
  logic   started = 1'b0;
  logic   offer = 1'b0;
  logic [1:0]   offer_valid = 2'b00;
  logic [255:0] offer_data = '0;
  int     idle_left = 0;
  logic   idle_started = 1'b0;
  int     gap_left = 0;
  logic   gap_checked = 1'b0;
  logic   no_gap_once = 1'b0;
  logic   ending = 1'b0;
  int     tail_left = 0;

  // knobs
  int     gap_pct = 0;
  int     gap_max = 1;
  int     egress_mode = EGRESS_ALWAYS;
  int     egress_pct = 50;
  int     egress_hold_left = 0;
  int     phase_kind = 0;
  int     phase_left = 0;
  logic   junk_on = 1'b0;
  logic   latency_on = 1'b0;

  // reset program
  int     reset_state = RESET_IDLE;
  int     reset_trigger = 0;
  longint reset_count = 0;
  int     reset_delay = 0;
  int     reset_pulse = 0;
  int     delay_left = 0;
  int     pulse_left = 0;
  int     load_wait_cycles = 0;
  logic   load_pulse = 1'b0;        // the pulse started in a cycle with both sides busy
  longint armed_cycles = 0;
  longint armed_beats = 0;
  longint armed_records = 0;

  // next-cycle drive
  logic   rst_drive = 1'b0;
  logic   ready_drive = 1'b0;

  // counts
  longint beats_in = 0;
  longint records_in = 0;
  longint atom_forces_seen = 0;
  longint resident_forces_seen = 0;
  longint batch_ends_seen = 0;
  longint discarded = 0;
  longint resets_applied = 0;
  longint late_records = 0;         // taken at the first edge of a reset
  longint loaded_resets = 0;
  longint first_beats_taken = 0;
  longint paced_unloads = 0;
  longint timed_unloads = 0;
  longint segment_atoms_in = 0;
  longint segment_batch_ends_in = 0;
  longint segment_atoms_out = 0;
  longint segment_batch_ends_out = 0;

  // figures
  longint worst_latency = 0;
  logic [15:0] worst_latency_tag = '0;
  longint worst_unmatched_latency = 0;
  longint unmatched_atoms = 0;
  longint batch_atom_total = 0;
  longint batch_atoms_out = 0;
  longint window_first = 0;
  longint window_last = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  longint window_pairs = 0;
  int     pairs_floor [MAX_BATCHES];   // per batch of the segment, -1 unmeasured
  logic   pairs_figure [MAX_BATCHES];
  real    figure_rate = 0.0;
  int     figure_batches = 0;

  logic [31:0] rng_state = 32'h1234_5678;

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

  // Random draws stand in statements of their own, never in a concatenation,
  // a ?: or after && or ||, because simulators differ in the order and the
  // number of calls there, and the stimulus would differ between them.
  function automatic logic [127:0] random128();
    logic [127:0] value;
    for (int word = 0; word < 4; word++) value[32 * word +: 32] = random32();
    return value;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    value[127:0] = random128();
    value[255:128] = random128();
    return value;
  endfunction

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR test=%s cycle=%0d: %s", case_name, cycle, message);
      $display("BENCH counts: records in %0d, ATOM_FORCE %0d, RESIDENT_FORCE %0d, BATCH_END %0d",
               records_in, atom_forces_seen, resident_forces_seen, batch_ends_seen);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [7:0] exp_ctl(int index);
    return exp_mem[index][159:152];
  endfunction

  // EXPECTATIONS
  task automatic load_batch();
    for (int row = 0; row < 4; row++) begin
      row_head[row] = 0;
      row_tail[row] = 0;
    end
    unload_head = 0;
    unload_tail = 0;
    batch_closed = 1'b0;
    batch_atom_total = 0;
    while (exp_ctl(exp_ptr) == EXP_ATOM_FORCE) begin
      automatic int row = int'(exp_mem[exp_ptr][123:122]);
      row_mem[row][row_tail[row]] = exp_mem[exp_ptr][151:0];
      row_tail[row]++;
      batch_atom_total++;
      exp_ptr++;
    end
    while (exp_ctl(exp_ptr) == EXP_RESIDENT_FORCE) begin
      unload_mem[unload_tail] = exp_mem[exp_ptr][151:0];
      unload_tail++;
      exp_ptr++;
    end
    if (exp_ctl(exp_ptr) == EXP_BATCH_END) begin
      batch_end_expected = exp_mem[exp_ptr][127:0];
      batch_end_beat = exp_mem[exp_ptr][151:128];
      batch_closed = 1'b1;
      exp_ptr++;
    end else if (exp_ctl(exp_ptr) != EXP_SEGMENT_END) begin
      fail($sformatf("bad expectation entry %0d", exp_ptr));
    end

    // A batch without atoms counts its unload from the previous BATCH_END.
    paced = !hold_pending;

    // steady window, without the first and last tenth of the batch
    batch_atoms_out = 0;
    window_first = batch_atom_total / 10;
    window_last = batch_atom_total * 9 / 10;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_pairs = 0;
  endtask

  task automatic start_segment();
    for (int batch = 0; batch < MAX_BATCHES; batch++) begin
      pairs_floor[batch] = -1;
      pairs_figure[batch] = 1'b0;
      pace_required[batch] = 1'b0;
    end
    segment_atoms_in = 0;
    segment_batch_ends_in = 0;
    segment_atoms_out = 0;
    segment_batch_ends_out = 0;
    for (int row = 0; row < 4; row++) begin
      stamp_head[row] = 0;
      stamp_tail[row] = 0;
    end
    load_batch();
  endtask

  function automatic logic rows_empty();
    for (int row = 0; row < 4; row++)
      if (row_head[row] != row_tail[row]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic unload_under_way();
    return rows_empty() && batch_closed && unload_head > 0 && unload_head < unload_tail;
  endfunction

  function automatic logic all_consumed();
    return rows_empty() && unload_head == unload_tail && !batch_closed
           && exp_ctl(exp_ptr) == EXP_SEGMENT_END;
  endfunction

  // Records lost to a reset are dropped here: what came out before it was
  // already checked as an in-order prefix.
  task automatic abandon_segment();
    for (int row = 0; row < 4; row++) discarded += row_tail[row] - row_head[row];
    discarded += unload_tail - unload_head + (batch_closed ? 1 : 0);
    while (exp_ctl(exp_ptr) != EXP_SEGMENT_END) begin
      if (exp_ctl(exp_ptr) == EXP_END) begin
        fail("case file has no segment after this reset");
        return;
      end
      discarded++;
      exp_ptr++;
    end
    exp_ptr++;
    resets_applied++;
    start_segment();
  endtask

  function automatic string outstanding();
    automatic string text = "";
    for (int row = 0; row < 4; row++)
      if (row_head[row] != row_tail[row])
        text = {text, $sformatf(" row %0d next tag %04h;", row, row_mem[row][row_head[row]][111:96])};
    if (unload_head != unload_tail)
      text = {text, $sformatf(" %0d RESIDENT_FORCE left;", unload_tail - unload_head)};
    if (batch_closed) text = {text, $sformatf(" BATCH_END tag %04h;", batch_end_expected[111:96])};
    return text == "" ? " nothing" : text;
  endfunction

  // PAIR RATE
  // The rate is taken between the egress of two ATOM_FORCE records of the
  // batch, so that the fill before and the drain after are left out.
  task automatic measure_batch(int batch);
    automatic longint cycles = window_end_cycle - window_start_cycle;
    automatic real rate;
    if (batch >= MAX_BATCHES || pairs_floor[batch] < 0) return;
    if (window_first == 0 || cycles <= 0) begin
      fail($sformatf("no steady window for pairs_per_cycle in batch %0d of %0d atoms",
                     batch, batch_atom_total));
      return;
    end
    rate = real'(window_pairs) / real'(cycles);
    $display("BENCH batch %0d: %0.2f pairs per cycle, %0d pairs in %0d cycles, ATOM_FORCE %0d to %0d of %0d, floor %0.2f",
             batch, rate, window_pairs, cycles, window_first, window_last, batch_atom_total,
             real'(pairs_floor[batch]) / 100.0);
    if (window_pairs * 100 < longint'(pairs_floor[batch]) * cycles) begin
      fail($sformatf("batch %0d evaluates %0.2f pairs per cycle, below its floor of %0.2f",
                     batch, rate, real'(pairs_floor[batch]) / 100.0));
      return;
    end
    if (pairs_figure[batch]) begin
      if (figure_batches == 0 || rate < figure_rate) figure_rate = rate;
      figure_batches++;
    end
  endtask

  // UNLOAD PACE
  // Applied only while egress_ready has been high since the batch's last
  // ATOM_FORCE was offered, so that it was taken at its first edge. An unload
  // may start inside the block while that record waits, and would then run
  // ahead of the pace. Edge k is the transfer of the unload's first beat.
  task automatic check_unload_beat(logic [23:0] beat, int lane, logic [1:0] valid);
    automatic int expected_lane = beat[BEAT_LANE_1] ? 1 : 0;
    automatic logic [1:0] expected_valid = beat[BEAT_FULL] ? 2'b11 : 2'b01;
    if (lane != expected_lane) begin
      fail($sformatf("RESIDENT_FORCE %0d of the unload in lane %0d, expected in lane %0d",
                     unload_head, lane, expected_lane));
      return;
    end
    if (lane != 0) return;
    if (valid !== expected_valid) begin
      fail($sformatf("RESIDENT_FORCE %0d of the unload in a beat with egress_valid %b, expected %b",
                     unload_head, valid, expected_valid));
      return;
    end
    if (beat[BEAT_TIMED] && cycle != unload_first_edge + longint'(beat[7:0]))
      fail($sformatf("RESIDENT_FORCE beat from record %0d of the unload at edge k + %0d, expected k + %0d",
                     unload_head, cycle - unload_first_edge, beat[7:0]));
  endtask

  task automatic check_batch_end_beat(int lane, logic [1:0] valid);
    if (lane != 0 || valid !== 2'b01) begin
      fail($sformatf("BATCH_END in lane %0d of a beat with egress_valid %b, not alone in lane 0",
                     lane, valid));
      return;
    end
    if (unload_tail > 0 && cycle < unload_last_edge + BATCH_END_GAP) begin
      fail($sformatf("BATCH_END %0d edges after the last RESIDENT_FORCE beat, at least %0d expected",
                     cycle - unload_last_edge, BATCH_END_GAP));
      return;
    end
    if (batch_end_beat[BEAT_TIMED]) begin
      if (cycle != unload_first_edge + longint'(batch_end_beat[7:0])) begin
        fail($sformatf("BATCH_END at edge k + %0d, expected k + %0d",
                       cycle - unload_first_edge, batch_end_beat[7:0]));
        return;
      end
      timed_unloads++;
    end
    paced_unloads++;
  endtask

  // EGRESS CHECK
  task automatic check_record(logic [127:0] record, int lane, logic [1:0] valid);
    automatic logic [3:0] kind = record[127:124];
    automatic int row = int'(record[123:122]);
    automatic logic [151:0] expected;
    automatic longint latency;
    armed_records++;
    if (reset_edge) late_records++;
    case (kind)
      4'd1: begin
        if (row_head[row] == row_tail[row]) begin
          fail($sformatf("ATOM_FORCE not expected in row %0d: seen %032h, expecting%s",
                         row, record, outstanding()));
          return;
        end
        expected = row_mem[row][row_head[row]];
        if (record !== expected[127:0]) begin
          fail($sformatf("ATOM_FORCE %0d of row %0d: expected %032h seen %032h",
                         row_head[row], row, expected[127:0], record));
          return;
        end
        row_head[row]++;
        atom_forces_seen++;
        segment_atoms_out++;
        if (rows_empty()) paced = !hold_pending;
        if (stamp_head[row] == stamp_tail[row]) begin
          fail($sformatf("ATOM_FORCE in row %0d before its ATOM was taken", row));
          return;
        end
        latency = cycle - stamp_mem[row][stamp_head[row] % ROW_DEPTH];
        stamp_head[row]++;
        if (latency_on && expected[151:128] == '0) begin
          unmatched_atoms++;
          if (latency > worst_unmatched_latency) worst_unmatched_latency = latency;
          if (latency > UNMATCHED_LATENCY_LIMIT) begin
            fail($sformatf("latency %0d cycles of unmatched atom tag %04h in row %0d, above %0d",
                           latency, record[111:96], row, UNMATCHED_LATENCY_LIMIT));
            return;
          end
        end else if (latency > worst_latency) begin
          worst_latency = latency;
          worst_latency_tag = record[111:96];
        end
        batch_atoms_out++;
        if (batch_atoms_out == window_first) window_start_cycle = cycle;
        if (batch_atoms_out > window_first && batch_atoms_out <= window_last)
          window_pairs += longint'(expected[151:128]);
        if (batch_atoms_out == window_last) window_end_cycle = cycle;
      end
      4'd2: begin
        if (!rows_empty()) begin
          fail($sformatf("RESIDENT_FORCE %032h ahead of the batch's ATOM_FORCE records, expecting%s",
                         record, outstanding()));
          return;
        end
        if (unload_head == unload_tail) begin
          fail($sformatf("RESIDENT_FORCE not expected: seen %032h, expecting%s",
                         record, outstanding()));
          return;
        end
        if (record !== unload_mem[unload_head][127:0]) begin
          fail($sformatf("RESIDENT_FORCE %0d of the unload: expected %032h seen %032h",
                         unload_head, unload_mem[unload_head][127:0], record));
          return;
        end
        if (unload_head == 0) unload_first_edge = cycle;
        if (paced) begin
          check_unload_beat(unload_mem[unload_head][151:128], lane, valid);
          if (failed) return;
        end
        unload_last_edge = cycle;
        unload_head++;
        resident_forces_seen++;
      end
      4'd5: begin
        if (!rows_empty()) begin
          fail($sformatf("BATCH_END %032h ahead of the batch's ATOM_FORCE records, expecting%s",
                         record, outstanding()));
          return;
        end
        if (unload_head != unload_tail || !batch_closed) begin
          fail($sformatf("BATCH_END %032h not expected yet, expecting%s", record, outstanding()));
          return;
        end
        if (record !== batch_end_expected) begin
          fail($sformatf("BATCH_END: expected %032h seen %032h", batch_end_expected, record));
          return;
        end
        if (paced) begin
          check_batch_end_beat(lane, valid);
          if (failed) return;
        end else if (segment_batch_ends_out < MAX_BATCHES && pace_required[segment_batch_ends_out]) begin
          fail($sformatf("batch %0d: egress_ready low after its last ATOM_FORCE was offered, so its unload pace went unchecked",
                         segment_batch_ends_out));
          return;
        end
        batch_ends_seen++;
        measure_batch(int'(segment_batch_ends_out));
        if (failed) return;
        segment_batch_ends_out++;
        load_batch();
      end
      default: fail($sformatf("egress record of kind %0d: %032h", kind, record));
    endcase
  endtask

  // INGRESS ACCOUNTING
  task automatic count_ingress(logic [1:0] valid, logic [255:0] data);
    beats_in++;
    armed_beats++;
    for (int lane = 0; lane < 2; lane++) begin
      if (valid[lane]) begin
        automatic logic [127:0] record = lane == 0 ? data[127:0] : data[255:128];
        automatic int row = int'(record[123:122]);
        records_in++;
        if (record[127:124] == 4'd1) begin
          stamp_mem[row][stamp_tail[row] % ROW_DEPTH] = cycle;
          stamp_tail[row]++;
          segment_atoms_in++;
        end
        if (record[127:124] == 4'd5) segment_batch_ends_in++;
      end
    end
  endtask

  // STIMULUS PROGRAM
  task automatic apply_knob(int knob, longint value);
    case (knob)
      KNOB_GAP_PCT:     gap_pct = int'(value);
      KNOB_GAP_MAX:     gap_max = value > 0 ? int'(value) : 1;
      KNOB_EGRESS_MODE: begin
        egress_mode = int'(value);
        phase_left = 0;
      end
      KNOB_EGRESS_PCT:  egress_pct = int'(value);
      KNOB_EGRESS_HOLD: begin
        egress_mode = EGRESS_HOLD_LOW;
        egress_hold_left = int'(value);
      end
      KNOB_JUNK:        junk_on = value != 0;
      KNOB_LATENCY:     latency_on = value != 0;
      // Both apply to the batch that the ingress is taking now.
      KNOB_PAIRS: begin
        if (segment_batch_ends_in < MAX_BATCHES) pairs_floor[segment_batch_ends_in] = int'(value);
      end
      KNOB_FIGURE: begin
        if (segment_batch_ends_in < MAX_BATCHES) pairs_figure[segment_batch_ends_in] = value != 0;
      end
      KNOB_PACE: begin
        if (segment_batch_ends_in < MAX_BATCHES) pace_required[segment_batch_ends_in] = value != 0;
      end
      KNOB_MAX_CYCLES:  max_cycles = value;
      default:          fail($sformatf("unknown knob %0d", knob));
    endcase
  endtask

  function automatic logic drained();
    return segment_atoms_in == segment_atoms_out
           && segment_batch_ends_in == segment_batch_ends_out;
  endfunction

  task automatic next_offer();
    automatic logic [287:0] entry;
    automatic logic [7:0] op;
    if (offer || ending) return;
    // While rst_n is low the next beat is still offered, but never taken.
    if (reset_state == RESET_PULSE) begin
      if (stim_mem[stim_ptr][287:280] == OP_BEAT) begin
        offer = 1'b1;
        offer_valid = stim_mem[stim_ptr][257:256];
        offer_data = stim_mem[stim_ptr][255:0];
        stim_ptr++;
      end
      return;
    end
    forever begin
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      entry = stim_mem[stim_ptr];
      op = entry[287:280];
      case (op)
        OP_KNOB: begin
          apply_knob(int'(entry[279:272]), longint'(entry[63:0]));
          stim_ptr++;
        end
        OP_ARM_RESET: begin
          reset_state = RESET_ARMED;
          reset_trigger = int'(entry[263:256]);
          reset_count = longint'(entry[31:0]);
          reset_delay = int'(entry[63:32]);
          reset_pulse = int'(entry[95:64]);
          armed_cycles = 0;
          armed_beats = 0;
          armed_records = 0;
          stim_ptr++;
        end
        OP_IDLE: begin
          if (!idle_started) begin
            idle_started = 1'b1;
            idle_left = int'(entry[279:256]);
          end
          if (idle_left > 0) begin
            idle_left--;
            return;
          end
          idle_started = 1'b0;
          stim_ptr++;
        end
        OP_DRAIN: begin
          if (!drained()) return;
          stim_ptr++;
        end
        OP_SEGMENT: begin
          if (reset_state == RESET_IDLE) fail("segment ends without an armed reset");
          return;
        end
        OP_BEAT: begin
          if (!gap_checked && !no_gap_once) begin
            gap_checked = 1'b1;
            if (random_below(100) < gap_pct) begin
              gap_left = 1 + random_below(gap_max);
              continue;
            end
          end
          gap_checked = 1'b0;
          no_gap_once = 1'b0;
          offer = 1'b1;
          offer_valid = entry[257:256];
          offer_data = entry[255:0];
          stim_ptr++;
          return;
        end
        OP_END: begin
          if (all_consumed()) begin
            ending = 1'b1;
            tail_left = TAIL_CYCLES;
            egress_mode = EGRESS_ALWAYS;
          end
          return;
        end
        default: begin
          fail($sformatf("bad stimulus entry %0d", stim_ptr));
          return;
        end
      endcase
    end
  endtask

  // After a reset the program resumes behind the segment marker, and the
  // first beat is offered from the first cycle with rst_n high.
  task automatic resume_after_reset();
    offer = 1'b0;
    idle_started = 1'b0;
    idle_left = 0;
    gap_left = 0;
    gap_checked = 1'b0;
    while (stim_mem[stim_ptr][287:280] != OP_SEGMENT) begin
      if (stim_mem[stim_ptr][287:280] == OP_END) begin
        fail("reset fired with no segment marker behind it");
        return;
      end
      stim_ptr++;
    end
    stim_ptr++;
    no_gap_once = 1'b1;
  endtask

  task automatic plan_reset();
    automatic int count_kind = reset_trigger & 'hF;
    if (reset_state == RESET_ARMED) begin
      armed_cycles++;
      if ((count_kind == AFTER_CYCLES && armed_cycles >= reset_count)
          || (count_kind == AFTER_INGRESS_BEATS && armed_beats >= reset_count)
          || (count_kind == AFTER_EGRESS_RECORDS && armed_records >= reset_count)) begin
        reset_state = RESET_DELAY;
        delay_left = reset_delay;
      end
    end
    if (reset_state == RESET_DELAY) begin
      if (delay_left > 0) begin
        delay_left--;
      end else if ((reset_trigger & UNDER_LOAD) != 0) begin
        reset_state = RESET_LOAD_WAIT;
        load_wait_cycles = 0;
      end else begin
        reset_state = RESET_PULSE;
        pulse_left = reset_pulse;
      end
    end
    // The pulse itself starts at the falling edge, once the cycle is seen
    // to qualify.
    if (reset_state == RESET_LOAD_WAIT) begin
      load_wait_cycles++;
      if (load_wait_cycles > LOAD_WAIT_LIMIT)
        fail($sformatf("reset under load: no cycle in %0d with an egress beat waiting and an ingress beat offered to a ready ingress",
                       LOAD_WAIT_LIMIT));
    end
    if (reset_state == RESET_PULSE) begin
      if (pulse_left > 0) begin
        rst_drive = 1'b0;
        pulse_left--;
      end else begin
        rst_drive = 1'b1;
        reset_state = RESET_IDLE;
        resume_after_reset();
      end
    end
  endtask

  task automatic plan_egress();
    case (egress_mode)
      EGRESS_RANDOM: ready_drive = random_below(100) < egress_pct;
      EGRESS_STRETCHES: begin
        if (phase_left == 0) begin
          phase_kind = random_below(3);
          case (phase_kind)
            0:       phase_left = 20 + random_below(300);
            1:       phase_left = 20 + random_below(150);
            default: phase_left = 10 + random_below(80);
          endcase
        end
        phase_left--;
        case (phase_kind)
          0:       ready_drive = 1'b0;
          1:       ready_drive = random_below(100) < egress_pct;
          default: ready_drive = 1'b1;
        endcase
      end
      EGRESS_HOLD_LOW: begin
        if (egress_hold_left > 0) begin
          egress_hold_left--;
          ready_drive = 1'b0;
        end else begin
          egress_mode = EGRESS_ALWAYS;
          ready_drive = 1'b1;
        end
      end
      default: ready_drive = 1'b1;
    endcase
  endtask

  task automatic finish_run();
    if (!rows_empty() || !all_consumed()) begin
      fail("records outstanding at the end of the run");
      return;
    end
    if (latency_on) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("BENCH latency: worst %0d cycles matched, %0d cycles over %0d unmatched atoms",
               worst_latency, worst_unmatched_latency, unmatched_atoms);
      if (worst_latency > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles (atom tag %04h) above %0d",
                       worst_latency, worst_latency_tag, LATENCY_LIMIT));
        return;
      end
    end
    if (figure_batches > 0)
      $display("FIGURE pairs_per_cycle %0.2f", figure_rate);
    $display("BENCH counts: test %s, %0d cycles, %0d beats and %0d records in, ATOM_FORCE %0d, RESIDENT_FORCE %0d, BATCH_END %0d checked, %0d of them during a reset, %0d dropped by %0d resets",
             case_name, cycle, beats_in, records_in, atom_forces_seen,
             resident_forces_seen, batch_ends_seen, late_records, discarded, resets_applied);
    $display("BENCH resets: %0d first beats taken at edge %0d after the reset, %0d pulses under load",
             first_beats_taken, RELEASE_EDGES, loaded_resets);
    $display("BENCH unloads: %0d checked for pace with egress_ready high, %0d of them to the edge",
             paced_unloads, timed_unloads);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // SETUP
  initial begin
    for (int index = 0; index < STIM_DEPTH; index++) stim_mem[index] = '0;
    for (int index = 0; index < EXP_DEPTH; index++) exp_mem[index] = '0;
    for (int row = 0; row < 4; row++) begin
      row_head[row] = 0;
      row_tail[row] = 0;
      stamp_head[row] = 0;
      stamp_tail[row] = 0;
      for (int index = 0; index < ROW_DEPTH; index++) begin
        row_mem[row][index] = '0;
        stamp_mem[row][index] = 0;
      end
    end
    for (int index = 0; index < UNLOAD_DEPTH; index++) unload_mem[index] = '0;
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) case_name = $sformatf("%s_%0d", test_name, seed);
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    for (int index = 0; index < case_name.len(); index++)
      rng_state = (rng_state ^ 32'(case_name[index])) * 32'h0100_0193;
    if (rng_state == 0) rng_state = 32'h1;
    $readmemh($sformatf("tests/cases/%s.stim", case_name), stim_mem);
    $readmemh($sformatf("tests/cases/%s.exp", case_name), exp_mem);
    exp_ptr = 0;
    // Fail a missing case at the first clock edge, because a $finish at
    // time 0 left the simulation running.
    if (stim_mem[0][287:280] == 8'h00 || exp_ctl(0) == 8'h00) begin
      @(posedge clk);
      fail("no case files");
    end else begin
      start_segment();
    end
  end

  // SAMPLE AND CHECK
  always @(posedge clk) begin
    automatic logic         s_rst = rst_n;
    automatic logic         s_ready = ingress_ready;
    automatic logic [1:0]   s_ivalid = ingress_valid;
    automatic logic [255:0] s_idata = ingress_data;
    automatic logic [1:0]   s_evalid = egress_valid;
    automatic logic [255:0] s_edata = egress_data;
    automatic logic         s_eready = egress_ready;
    automatic logic         ingress_took = 1'b0;
    automatic logic         egress_took = 1'b0;

    if (!failed && !finished) begin
      cycle++;
      checks_on = reset_acted;
      reset_edge = !s_rst;
      if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));

      if (!s_rst) release_edge = 0;
      else if (prev_rst_low) release_edge = 1;
      else if (release_edge > 0) release_edge++;

      // ingress_ready, from the edge after the first reset edge on
      if (checks_on) begin
        if ($isunknown(s_ready))
          fail($sformatf("ingress_ready %b unknown", s_ready));
        if (prev_rst_low && s_ready !== 1'b0)
          fail("ingress_ready high in a cycle after an edge sampling rst_n low");
        if (release_edge > 0 && release_edge < RELEASE_EDGES && s_ready !== 1'b0)
          fail($sformatf("ingress_ready %b at edge %0d after reset, low expected through edge %0d",
                         s_ready, release_edge, RELEASE_EDGES - 1));
        if (release_edge == RELEASE_EDGES && s_ready !== 1'b1)
          fail($sformatf("ingress_ready %b at edge %0d after reset, high expected",
                         s_ready, RELEASE_EDGES));
      end

      // reset under load
      // The pulse was raised in a cycle in which the egress offered a beat
      // against egress_ready low and the ingress was offered a beat with
      // ingress_ready high. Neither beat may be taken at this edge.
      if (load_pulse && !s_rst) begin
        load_pulse = 1'b0;
        if (s_evalid == 2'b00 || s_eready !== 1'b0 || s_ready !== 1'b1 || s_ivalid == 2'b00)
          fail($sformatf("reset under load found egress_valid %b, egress_ready %b, ingress_ready %b, ingress_valid %b",
                         s_evalid, s_eready, s_ready, s_ivalid));
        else begin
          loaded_resets++;
          $display("BENCH reset under load at cycle %0d: egress beat %b held, ingress beat %b offered with ingress_ready high%s",
                   cycle, s_evalid, s_ivalid,
                   unload_under_way() ? $sformatf(", %0d RESIDENT_FORCE of the unload to come",
                                                  unload_tail - unload_head) : "");
        end
      end

      // egress, from the edge after the first reset edge on
      // A beat offered in a cycle with rst_n low is still checked as a
      // record of the old segment. After an edge that samples rst_n low the
      // egress stays quiet until a beat of the new segment has been taken.
      if (checks_on) begin
        if ($isunknown(s_evalid))
          fail($sformatf("egress_valid %b unknown", s_evalid));
        if (s_evalid == 2'b10) fail("egress_valid is 2'b10");
        if (egress_quiet && s_evalid !== 2'b00)
          fail($sformatf("egress_valid %b in the cycle after edge %0d of a reset, before any beat of the traffic after it was taken",
                         s_evalid, cycle - 1 - reset_first_edge));
        if (hold_pending && (s_evalid !== hold_valid || s_edata[127:0] !== hold_data[127:0]
                             || (s_evalid[1] && s_edata[255:128] !== hold_data[255:128])))
          fail($sformatf("offered egress beat changed before transfer: %b %064h became %b %064h",
                         hold_valid, hold_data, s_evalid, s_edata));
        if (!s_eready) paced = 1'b0;
        if (!failed && s_evalid != 2'b00 && s_eready) begin
          egress_took = 1'b1;
          check_record(s_edata[127:0], 0, s_evalid);
          if (s_evalid[1] && !failed) check_record(s_edata[255:128], 1, s_evalid);
        end
        hold_pending = s_evalid != 2'b00 && !s_eready && s_rst;
        hold_valid = s_evalid;
        hold_data = s_edata;
      end

      // ingress transfer
      if (s_rst && s_ready === 1'b1 && s_ivalid != 2'b00 && checks_on) begin
        if (!offer || s_ivalid !== offer_valid
            || (s_ivalid[0] && s_idata[127:0] !== offer_data[127:0])
            || (s_ivalid[1] && s_idata[255:128] !== offer_data[255:128]))
          fail("ingress beat taken that the bench did not offer");
        ingress_took = 1'b1;
        count_ingress(s_ivalid, s_idata);
        offer = 1'b0;
        egress_quiet = 1'b0;
      end

      // first beat after a reset, offered as rst_n rises and taken at edge 16
      if (checks_on && release_edge == RELEASE_EDGES && !failed) begin
        if (!ingress_took)
          fail($sformatf("no beat taken at edge %0d after a reset", RELEASE_EDGES));
        else
          first_beats_taken++;
      end

      // reset edges
      // The old segment is given up at the first edge of a reset, once the
      // beat offered in that cycle has been checked.
      if (!s_rst) begin
        if (!prev_rst_low) begin
          reset_first_edge = cycle;
          if (reset_acted && !failed) abandon_segment();
        end
        egress_quiet = 1'b1;
        reset_acted = 1'b1;
        prev_rst_low = 1'b1;
      end else begin
        prev_rst_low = 1'b0;
      end

      // watchdog on progress
      if (ingress_took || egress_took || !checks_on) stall_cycles = 0;
      else if (s_eready) stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("watchdog: no transfer in %0d cycles with egress_ready high", stall_cycles));

      // next cycle
      if (!failed) begin
        if (!started) begin
          if (power_up_left > 0) begin
            power_up_left--;
            rst_drive = 1'b0;
          end else begin
            rst_drive = 1'b1;
            started = 1'b1;
            no_gap_once = 1'b1;
          end
        end
        if (started) begin
          plan_reset();
          next_offer();
        end
        if (started) plan_egress();
        else ready_drive = 1'b0;
        if (ending) begin
          tail_left--;
          if (tail_left == 0) finish_run();
        end
      end
    end
  end

  // DRIVE
  // Inputs change at the falling edge, so the rising edge samples them
  // without a race against the DUT's own registers or clock gates.
  always @(negedge clk) begin
    // A reset under load is raised in the first cycle in which the ingress
    // is ready for the offered beat and the egress offers one. egress_ready
    // is pulled low in that cycle, so that the egress beat is still held.
    if (reset_state == RESET_LOAD_WAIT && offer && ingress_ready === 1'b1
        && (egress_valid == 2'b01 || egress_valid == 2'b11)
        && ((reset_trigger & DURING_UNLOAD) == 0 || unload_under_way())) begin
      reset_state = RESET_PULSE;
      pulse_left = reset_pulse - 1;
      rst_drive = 1'b0;
      ready_drive = 1'b0;
      load_pulse = 1'b1;
    end
    rst_n = rst_drive;
    egress_ready = ready_drive;
    if (offer) begin
      ingress_valid = offer_valid;
      ingress_data = offer_data;
      if (junk_on && !offer_valid[1]) ingress_data[255:128] = random128();
    end else begin
      ingress_valid = 2'b00;
      ingress_data = '0;
      if (junk_on) ingress_data = random256();
    end
    // A beat that ingress_ready turns away may be changed or dropped.
    if (junk_on && checks_on && ingress_ready === 1'b0) begin
      if (random_below(4) == 0) begin
        ingress_valid = 2'(random32());
        ingress_data = random256();
      end
    end
  end

endmodule
