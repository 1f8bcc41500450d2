// Directed check of one lone atom, a full-rate row burst and two unloads.
module pia_top_tb;

  import pia_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] ingress_valid = 2'b00;
  logic [255:0] ingress_data = '0;
  logic ingress_ready;
  logic [1:0] egress_valid;
  logic [255:0] egress_data;
  logic egress_ready = 1'b1;
  logic [19:0] scan_out;

  pia_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // RECORD BUILDERS
  function automatic logic [127:0] atom(input logic [3:0] kind, input int row, input int col, input int slot,
                                        input int tag, input int charge, input int kind_type,
                                        input int x, input int y, input int z);
    atom = '0;
    atom[KIND_MSB:KIND_LSB] = kind;
    atom[ROW_MSB:ROW_LSB] = 2'(row);
    atom[COL_MSB:COL_LSB] = 2'(col);
    atom[SLOT_MSB:SLOT_LSB] = 3'(slot);
    atom[TAG_MSB:TAG_LSB] = 16'(tag);
    atom[CHARGE_MSB:CHARGE_LSB] = 16'(charge);
    atom[TYPE_MSB:TYPE_LSB] = 8'(kind_type);
    atom[X_MSB:X_LSB] = 24'(x);
    atom[Y_MSB:Y_LSB] = 24'(y);
    atom[Z_MSB:Z_LSB] = 24'(z);
  endfunction

  function automatic logic [127:0] config_record();
    config_record = '0;
    config_record[KIND_MSB:KIND_LSB] = KIND_CONFIG;
    config_record[CUTOFF_MSB:CUTOFF_LSB] = 48'h100_0000_0000;
    config_record[CHARGE_SHIFT_MSB:CHARGE_SHIFT_LSB] = 5'd10;
    config_record[TABLE_SHIFT_MSB:TABLE_SHIFT_LSB] = 6'd12;
    config_record[WINDOW_MSB:WINDOW_LSB] = 8'd127;
  endfunction

  function automatic logic [127:0] table_record(input int segment, input int value);
    table_record = '0;
    table_record[KIND_MSB:KIND_LSB] = KIND_TABLE;
    table_record[SEGMENT_MSB:SEGMENT_LSB] = 5'(segment);
    table_record[VALUE_MSB:VALUE_LSB] = 16'(value);
  endfunction

  function automatic logic [127:0] batch_end(input int tag);
    batch_end = '0;
    batch_end[KIND_MSB:KIND_LSB] = KIND_BATCH_END;
    batch_end[TAG_MSB:TAG_LSB] = 16'(tag);
  endfunction

  // CYCLE COUNT AND EGRESS LOG
  int cycle = 0;
  logic [127:0] egress_log [$];
  int egress_cycle [$];
  logic [127:0] sent_log [$];
  int sent_cycle [$];
  int errors = 0;
  int stalled_cycles = 0;
  logic [1:0] held_valid = 2'b00;
  logic [255:0] held_data;

  int release_edge = -1;
  int ready_edge = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && release_edge < 0) release_edge = cycle;
    if (ingress_ready && ready_edge < 0) ready_edge = cycle - 1;
    if (rst_n && ingress_ready) begin
      for (int i = 0; i < 2; i++) begin
        if (ingress_valid[i]) begin
          sent_log.push_back(ingress_data[128*i +: 128]);
          sent_cycle.push_back(cycle);
        end
      end
    end
    if (egress_valid == 2'b10) begin
      $display("ERROR: egress_valid 2'b10 at cycle %0d", cycle);
      errors++;
    end
    if (held_valid[0] && rst_n && (egress_valid != held_valid || egress_data != held_data)) begin
      $display("ERROR: offered beat changed at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && ingress_valid != 2'b00 && !ingress_ready) stalled_cycles++;
    if (dut.u_west.g_row[1].u_launcher.count > 4'(highest_count)) highest_count = int'(dut.u_west.g_row[1].u_launcher.count);
    held_valid <= (egress_valid[0] && !egress_ready) ? egress_valid : 2'b00;
    held_data <= egress_data;
    if (egress_valid[0] && egress_ready) begin
      for (int i = 0; i < 2; i++) begin
        if (egress_valid[i]) begin
          egress_log.push_back(egress_data[128*i +: 128]);
          egress_cycle.push_back(cycle);
        end
      end
    end
  end

  // DRIVE
  // Inputs change on the falling edge, where ingress_ready is settled for the
  // next rising edge. A beat stays offered until that edge takes it, and
  // back-to-back calls offer one beat every cycle.
  task automatic send_beat(input logic [1:0] valid, input logic [127:0] first, input logic [127:0] second);
    @(negedge clk);
    ingress_valid = valid;
    ingress_data = {second, first};
    while (!ingress_ready) @(negedge clk);
  endtask

  task automatic stop_ingress();
    @(negedge clk);
    ingress_valid = 2'b00;
  endtask

  task automatic idle(input int cycles);
    stop_ingress();
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int signed_field(input logic [127:0] record, input int lsb);
    signed_field = int'(signed'(record[lsb +: 32]));
  endfunction

  // EXPECTED UNLOAD
  // Row 0 has every slot loaded, row 2 only column 1 slot 3, row 3 only
  // column 3 slot 0.
  function automatic bit loaded(input int row, input int col, input int slot);
    loaded = (row == 0) || (row == 2 && col == 1 && slot == 3) || (row == 3 && col == 3 && slot == 0);
  endfunction

  task automatic check_unload(input int first_index, input int end_tag, output int next_index,
                              output int row0_sum_x, output int row2_sum_x);
    int index = first_index;
    row0_sum_x = 0;
    row2_sum_x = 0;
    for (int row = 0; row < 4; row++) begin
      for (int slot = 0; slot < NUM_RESIDENTS; slot++) begin
        for (int col = 0; col < 4; col++) begin
          if (loaded(row, col, slot)) begin
            logic [127:0] record = egress_log[index];
            if (record[127:124] != KIND_RESIDENT_FORCE || record[123:122] != 2'(row)
                || record[121:120] != 2'(col) || record[119:117] != 3'(slot) || record[116:112] != 5'd0) begin
              $display("ERROR: unload record %0d is %h, expected row %0d col %0d slot %0d", index, record, row, col, slot);
              errors++;
            end
            if (row == 0) row0_sum_x += signed_field(record, 64);
            if (row == 2) row2_sum_x += signed_field(record, 64);
            index++;
          end
        end
      end
    end
    if (egress_log[index] != batch_end(end_tag)) begin
      $display("ERROR: expected BATCH_END %h, got %h", end_tag, egress_log[index]);
      errors++;
    end
    next_index = index + 1;
  endtask

  // SEQUENCE
  localparam int BURST = 200;
  int latency;
  int atom_index;
  int row0_atom_x;
  int row2_atom_x;
  int held_atom_x;
  int next_index;
  int row0_sum_x;
  int row2_sum_x;
  int reset_records;
  int trickle;
  int highest_count;
  bit burst_ok;

  initial begin
    // Reset and release
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    while (!ingress_ready) @(posedge clk);
    @(posedge clk);
    $display("ingress_ready rises at edge %0d, counting the first edge that samples rst_n high as 0",
             ready_edge - release_edge);
    if (ready_edge - release_edge > 24) begin
      $display("ERROR: ready later than 24 cycles");
      errors++;
    end

    // Table, configuration and residents
    send_beat(2'b11, config_record(), table_record(0, 1000));
    for (int slot = 0; slot < NUM_RESIDENTS; slot++) begin
      for (int col = 0; col < 4; col += 2) begin
        send_beat(2'b11,
                  atom(KIND_RESIDENT, 0, col, slot, 16'h10 + 4 * slot + col, 16384, 1,
                       1000 + 97 * col + 31 * slot, 2000 - 53 * slot, 3000 + 11 * col),
                  atom(KIND_RESIDENT, 0, col + 1, slot, 16'h10 + 4 * slot + col + 1, 16384, 1,
                       1000 + 97 * (col + 1) + 31 * slot, 2000 - 53 * slot, 3000 + 11 * (col + 1)));
      end
    end
    send_beat(2'b11, atom(KIND_RESIDENT, 2, 1, 3, 16'h40, 16384, 2, 5000, 5000, 5000),
                     atom(KIND_RESIDENT, 3, 3, 0, 16'h41, 16384, 2, 9000, 9000, 9000));
    idle(80);

    // Lone atom for row 0
    atom_index = sent_log.size();
    send_beat(2'b01, atom(KIND_ATOM, 0, 0, 0, 16'h100, 16384, 1, 1200, 1900, 3100), '0);
    idle(60);
    if (egress_log.size() != 1 || egress_log[0][127:96] != {KIND_ATOM_FORCE, 2'd0, 10'd0, 16'h100}) begin
      $display("ERROR: lone atom gave %0d records", egress_log.size());
      errors++;
    end else begin
      latency = egress_cycle[0] - sent_cycle[atom_index];
      row0_atom_x = signed_field(egress_log[0], 64);
      $display("lone atom latency %0d cycles, fx %0d", latency, row0_atom_x);
    end

    // Row 2 atom, then a full-rate burst of unmatched atoms for row 1
    // against a stalled egress
    send_beat(2'b01, atom(KIND_ATOM, 2, 0, 0, 16'h200, 16384, 1, 5100, 5050, 4990), '0);
    idle(40);
    @(negedge clk);
    egress_ready = 1'b0;
    fork
      begin
        for (int i = 0; i < BURST / 2; i++) begin
          send_beat(2'b11, atom(KIND_ATOM, 1, 0, 0, 16'h300 + 2 * i, 0, 0, 0, 0, 0),
                           atom(KIND_ATOM, 1, 0, 0, 16'h301 + 2 * i, 0, 0, 0, 0, 0));
        end
        stop_ingress();
      end
      begin
        repeat (400) @(negedge clk);
        egress_ready = 1'b1;
      end
    join
    idle(300);
    if (egress_log.size() != BURST + 2) begin
      $display("ERROR: expected %0d atom records, got %0d", BURST + 2, egress_log.size());
      errors++;
    end else begin
      int burst = 0;
      for (int i = 1; i < BURST + 2; i++) begin
        if (egress_log[i][127:96] == {KIND_ATOM_FORCE, 2'd2, 10'd0, 16'h200}) begin
          row2_atom_x = signed_field(egress_log[i], 64);
        end else if (egress_log[i][127:96] != {KIND_ATOM_FORCE, 2'd1, 10'd0, 16'(16'h300 + burst)} || egress_log[i][95:0] != '0) begin
          $display("ERROR: burst record %0d is %h", burst, egress_log[i]);
          errors++;
          burst++;
        end else begin
          burst++;
        end
      end
      $display("burst of %0d row-1 atoms at full ingress rate against a stalled egress: %0d returned in order, ingress stalled %0d cycles",
               BURST, burst, stalled_cycles);
    end

    // Batch end with an atom behind it in the same beat, under backpressure
    send_beat(2'b11, batch_end(16'hbeef), atom(KIND_ATOM, 0, 0, 0, 16'h400, 16384, 1, 1100, 2100, 2900));
    stop_ingress();
    for (int i = 0; i < 150; i++) begin
      @(negedge clk);
      egress_ready = ($urandom % 3) != 0;
    end
    @(negedge clk);
    egress_ready = 1'b1;
    idle(50);
    check_unload(BURST + 2, 16'hbeef, next_index, row0_sum_x, row2_sum_x);
    $display("first unload: row 0 residents fx sum %0d against atom %0d, row 2 resident fx %0d against atom %0d",
             row0_sum_x, row0_atom_x, row2_sum_x, row2_atom_x);
    if (row0_sum_x != -row0_atom_x || row2_sum_x != -row2_atom_x || row0_atom_x == 0 || row2_atom_x == 0) begin
      $display("ERROR: resident forces do not balance the atom forces");
      errors++;
    end
    if (egress_log.size() != next_index + 1 || egress_log[next_index][127:96] != {KIND_ATOM_FORCE, 2'd0, 10'd0, 16'h400}) begin
      $display("ERROR: the atom behind the batch end is missing or early");
      errors++;
    end else begin
      held_atom_x = signed_field(egress_log[next_index], 64);
    end

    // Second unload sees only the atom behind the first batch end
    send_beat(2'b01, batch_end(16'h1234), '0);
    idle(120);
    check_unload(next_index + 1, 16'h1234, next_index, row0_sum_x, row2_sum_x);
    $display("second unload: row 0 residents fx sum %0d against atom %0d, row 2 resident fx %0d",
             row0_sum_x, held_atom_x, row2_sum_x);
    $display("second unload: BATCH_END taken at edge %0d, its records left over edges %0d to %0d, BATCH_END at %0d",
             sent_cycle[sent_cycle.size() - 1], egress_cycle[next_index - (4 * NUM_RESIDENTS + 3)], egress_cycle[next_index - 2],
             egress_cycle[next_index - 1]);
    if (row0_sum_x != -held_atom_x || row2_sum_x != 0) begin
      $display("ERROR: accumulators were not cleared by the first unload");
      errors++;
    end

    // One-cycle reset with records in flight
    next_index = egress_log.size();
    for (int i = 0; i < 6; i++) begin
      send_beat(2'b11, atom(KIND_ATOM, i % 4, 0, 0, 16'h500 + 2 * i, 16384, 1, 1200, 1900, 3100),
                       atom(KIND_ATOM, i % 4, 0, 0, 16'h501 + 2 * i, 16384, 1, 1200, 1900, 3100));
    end
    idle(12);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    // Records from before the reset may still leave up to the third edge after it.
    idle(3);
    reset_records = egress_log.size();
    idle(60);
    if (egress_log.size() != reset_records) begin
      $display("ERROR: %0d records left the egress after the reset", egress_log.size() - reset_records);
      errors++;
    end
    send_beat(2'b01, atom(KIND_ATOM, 0, 0, 0, 16'h600, 16384, 1, 1200, 1900, 3100), '0);
    idle(60);
    if (egress_log.size() != reset_records + 1 || egress_log[reset_records] != {KIND_ATOM_FORCE, 2'd0, 10'd0, 16'h600, 96'd0}) begin
      $display("ERROR: the atom after the reset did not give one zero force");
      errors++;
    end
    $display("reset with %0d atoms in flight: %0d left before the reset edge, none after; next atom gave zero force",
             12, reset_records - next_index);

    // Full-rate burst into a stalled row whose buffer holds two records
    egress_ready = 1'b0;
    next_index = egress_log.size();
    trickle = 0;
    while (dut.u_west.g_row[1].u_launcher.count != 4'd2 && trickle < 400) begin
      send_beat(2'b01, atom(KIND_ATOM, 1, 0, 0, 16'h700 + trickle, 0, 0, 0, 0, 0), '0);
      stop_ingress();
      repeat (3) @(negedge clk);
      trickle++;
    end
    highest_count = 0;
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          send_beat(2'b11, atom(KIND_ATOM, 1, 0, 0, 16'h700 + trickle + 2 * i, 0, 0, 0, 0, 0),
                           atom(KIND_ATOM, 1, 0, 0, 16'h701 + trickle + 2 * i, 0, 0, 0, 0, 0));
        end
        stop_ingress();
      end
      begin
        repeat (100) @(negedge clk);
        egress_ready = 1'b1;
      end
    join
    idle(400);
    burst_ok = egress_log.size() == next_index + trickle + 20;
    for (int i = 0; burst_ok && i < trickle + 20; i++) begin
      burst_ok = egress_log[next_index + i][127:96] == {KIND_ATOM_FORCE, 2'd1, 10'd0, 16'(16'h700 + i)};
    end
    if (!burst_ok) begin
      $display("ERROR: stalled-row burst lost or reordered records");
      errors++;
    end
    $display("stalled row: %0d single atoms to back it up, then 20 at full rate; row buffer peaked at %0d of 8",
             trickle, highest_count);

    $display("%0d egress records, %0d errors", egress_log.size(), errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: timeout");
    $finish;
  end

endmodule
