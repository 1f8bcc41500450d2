// Directed latency and unload test of one tile.
`timescale 1ns/1ps
module tile_tb #(
  parameter logic [1:0] COL = 2'd1
);

  localparam logic [1:0] ROW = 2'd3;
  localparam int WEST = (COL != 2'd0);    // column 0 ignores the west partial

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // TILE
  logic rst_n;
  logic rst_n_east;
  logic [3:0] scan_out;
  logic west_atom_valid;
  logic [127:0] west_atom_data;
  logic west_atom_credit;
  logic west_force_valid;
  logic [112:0] west_force_data;
  logic west_force_credit;
  logic east_atom_valid;
  logic [127:0] east_atom_data;
  logic east_atom_credit;
  logic east_force_valid;
  logic [112:0] east_force_data;
  logic east_force_credit;
  logic [112:0] south_unload_data;
  logic [8:0] south_unload_cmd;
  logic [8:0] north_unload_cmd;

  pia_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_east(rst_n_east),
    .tile_row(ROW),
    .tile_col(COL),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .west_atom_valid(west_atom_valid),
    .west_atom_data(west_atom_data),
    .west_atom_credit(west_atom_credit),
    .west_force_valid(west_force_valid),
    .west_force_data(west_force_data),
    .west_force_credit(west_force_credit),
    .east_atom_valid(east_atom_valid),
    .east_atom_data(east_atom_data),
    .east_atom_credit(east_atom_credit),
    .east_force_valid(east_force_valid),
    .east_force_data(east_force_data),
    .east_force_credit(east_force_credit),
    .north_unload_data(113'd0),
    .south_unload_data(south_unload_data),
    .south_unload_cmd(south_unload_cmd),
    .north_unload_cmd(north_unload_cmd)
  );

  // RECORDS
  function automatic logic [127:0] atom(input logic [3:0] kind, input logic [2:0] slot, input logic [15:0] tag,
                                        input logic [7:0] atom_type, input int x, input int y, input int z);
    return {kind, ROW, COL, slot, 5'd0, tag, 16'sd16384, atom_type, 24'(x), 24'(y), 24'(z)};
  endfunction

  function automatic logic [127:0] config_record();
    // Window 127, cutoff 2^46, table shift 8, charge shift 4.
    return {4'd4, 44'd0, 48'h4000_0000_0000, 11'd0, 5'd4, 2'd0, 6'd8, 8'd127};
  endfunction

  function automatic logic [127:0] table_record(input int segment);
    return {4'd3, 87'd0, 5'(segment), 16'sd1000, 16'sd0};
  endfunction

  // WEST SENDERS
  logic [127:0] atom_queue [$];
  logic [112:0] force_queue [$];
  int atom_credits = 4;
  int force_credits = 4;
  int sent_cycle [int];                   // by tag, the edge before the atom is on the pins

  always @(posedge clk) begin
    if (west_atom_credit) atom_credits++;
    if (west_force_credit) force_credits++;
  end

  always @(negedge clk) begin
    west_atom_valid <= 1'b0;
    west_force_valid <= 1'b0;
    if (rst_n && atom_queue.size() != 0 && atom_credits != 0) begin
      west_atom_data <= atom_queue[0];
      west_atom_valid <= 1'b1;
      if (atom_queue[0][127:124] == 4'd1) sent_cycle[int'(atom_queue[0][111:96])] = cycle;
      void'(atom_queue.pop_front());
      atom_credits--;
    end
    if (rst_n && force_queue.size() != 0 && force_credits != 0) begin
      west_force_data <= force_queue[0];
      west_force_valid <= 1'b1;
      void'(force_queue.pop_front());
      force_credits--;
    end
  end

  // EAST RECEIVER
  logic hold_credits = 1'b0;
  int owed_credits = 0;
  int east_atom_cycle [int];
  logic [112:0] east_records [$];
  int east_cycles [$];

  always @(negedge clk) begin
    east_atom_credit <= east_atom_valid;
    if (east_atom_valid && east_atom_data[127:124] == 4'd1) east_atom_cycle[int'(east_atom_data[111:96])] = cycle;
    if (east_force_valid) begin
      east_records.push_back(east_force_data);
      east_cycles.push_back(cycle);
      owed_credits++;
    end
    east_force_credit <= 1'b0;
    if (!hold_credits && owed_credits != 0) begin
      east_force_credit <= 1'b1;
      owed_credits--;
    end
  end

  // COLUMN BUS
  logic [112:0] bus_words [$];
  int bus_cycles [$];

  always @(negedge clk) begin
    if (south_unload_data != '0) begin
      bus_words.push_back(south_unload_data);
      bus_cycles.push_back(cycle);
    end
  end

  // CHECKS
  int failures = 0;

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d, expected %0d", what, got, want);
      failures++;
    end else begin
      $display("ok   %s: %0d", what, got);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [112:0] partial(input logic batch_end, input logic [15:0] tag, input int fx, input int fy, input int fz);
    return {batch_end, tag, 32'(fx), 32'(fy), 32'(fz)};
  endfunction

  task automatic unload_command(input int slot);
    south_unload_cmd <= {1'b1, ROW, 3'(slot), 3'd4};
    @(negedge clk);
    south_unload_cmd <= '0;
  endtask

  int first_tag_cycle;
  int issue_cycle;
  logic signed [31:0] local_sum [3];
  logic signed [31:0] acc_sum [3];
  logic [112:0] record;

  initial begin
    rst_n = 1'b0;
    south_unload_cmd = '0;
    east_atom_credit = 1'b0;
    east_force_credit = 1'b0;
    idle(10);
    rst_n = 1'b1;
    idle(4);

    // LOADS
    atom_queue.push_back(config_record());
    for (int s = 0; s < 32; s++) atom_queue.push_back(table_record(s));
    atom_queue.push_back(atom(4'd2, 3'd0, 16'd100, 8'd1, 1000, 2000, 3000));
    atom_queue.push_back(atom(4'd2, 3'd1, 16'd101, 8'd1, 1500, 2000, 3400));
    atom_queue.push_back(atom(4'd2, 3'd2, 16'd102, 8'd2, 1200, 2600, 3100));
    atom_queue.push_back(atom(4'd2, 3'd3, 16'd103, 8'd1, 800, 2100, 2500));
    idle(80);

    // LONE MATCHED ATOM
    force_queue.push_back(partial(1'b0, 16'd7, 5, -3, 11));
    idle(4);
    atom_queue.push_back(atom(4'd1, 3'd0, 16'd7, 8'd1, 1100, 2200, 3200));
    idle(40);
    expect_equal("east atom lane, edges after input edge", east_atom_cycle[7] - sent_cycle[7], 2);
    expect_equal("force record, edges after input edge (four matches)", east_cycles[0] - sent_cycle[7], 17);

    // LONE UNMATCHED ATOM
    force_queue.push_back(partial(1'b0, 16'd8, 1, 2, 3));
    idle(4);
    atom_queue.push_back(atom(4'd1, 3'd0, 16'd8, 8'd0, 1100, 2200, 3200));
    idle(20);
    expect_equal("unmatched force record, edges after input edge", east_cycles[1] - sent_cycle[8], 3);
    expect_equal("unmatched force is the west partial", longint'(east_records[1][95:64]), WEST);

    // TWO ATOMS BACK TO BACK
    force_queue.push_back(partial(1'b0, 16'd9, 0, 0, 0));
    force_queue.push_back(partial(1'b0, 16'd10, 0, 0, 0));
    idle(4);
    atom_queue.push_back(atom(4'd1, 3'd0, 16'd9, 8'd1, 1300, 2300, 3000));
    atom_queue.push_back(atom(4'd1, 3'd0, 16'd10, 8'd1, 900, 1900, 2900));
    idle(40);
    expect_equal("second atom behind the first, edges", east_cycles[3] - east_cycles[2], 4);

    // BATCH END
    force_queue.push_back(partial(1'b1, 16'h77, 0, 0, 0));
    idle(2);
    atom_queue.push_back({4'd5, 12'd0, 16'h77, 96'd0});
    idle(20);
    expect_equal("batch-end record flag", longint'(east_records[4][112]), 1);
    expect_equal("batch-end record tag", longint'(east_records[4][111:96]), 'h77);

    // UNLOAD TIMING
    issue_cycle = cycle;
    unload_command(0);
    unload_command(-1);
    for (int s = 1; s < 4; s++) begin
      unload_command(s);
      unload_command(-1);
    end
    idle(10);
    expect_equal("unload words", bus_words.size(), 4);
    expect_equal("slot 0 drives the bus, cycle after issue", bus_cycles[0] - issue_cycle, 5);
    for (int s = 1; s < 4; s++) expect_equal($sformatf("slot %0d spacing", s), bus_cycles[s] - bus_cycles[s-1], 2);

    // FORCE BALANCE
    // Each atom's force less its west partial equals the accumulators' loss.
    for (int axis = 0; axis < 3; axis++) begin
      local_sum[axis] = 0;
      acc_sum[axis] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (k == 1) continue;
      record = east_records[k];
      for (int axis = 0; axis < 3; axis++) local_sum[axis] += record[64 - 32 * axis +: 32];
    end
    local_sum[0] -= 5 * WEST;
    local_sum[1] -= -3 * WEST;
    local_sum[2] -= 11 * WEST;
    for (int s = 0; s < 4; s++) begin
      expect_equal($sformatf("slot %0d valid", s), longint'(bus_words[s][112]), 1);
      expect_equal($sformatf("slot %0d tag", s), longint'(bus_words[s][111:96]), 100 + s);
      for (int axis = 0; axis < 3; axis++) acc_sum[axis] += bus_words[s][64 - 32 * axis +: 32];
    end
    $display("local sums %0d %0d %0d", local_sum[0], local_sum[1], local_sum[2]);
    for (int axis = 0; axis < 3; axis++) expect_equal($sformatf("balance, axis %0d", axis), longint'(local_sum[axis] + acc_sum[axis]), 0);

    // UNLOAD CLEARS
    unload_command(2);
    idle(8);
    expect_equal("cleared slot, valid bit kept", longint'(bus_words[4][112]), 1);
    expect_equal("cleared slot, force", longint'(bus_words[4][95:0] != '0), 0);

    // BACKPRESSURE
    // Held east credits fill the result list and queue, with a CONFIG waiting
    // for the drain behind queued atoms.
    hold_credits = 1'b1;
    for (int k = 0; k < 24; k++) begin
      force_queue.push_back(partial(1'b0, 16'(200 + k), 0, 0, 0));
      atom_queue.push_back(atom(4'd1, 3'd0, 16'(200 + k), 8'(k % 2), 1100, 2200, 3200));
      if (k == 6) atom_queue.push_back(config_record());
    end
    idle(200);
    expect_equal("records out while held", east_records.size(), 9);
    hold_credits = 1'b0;
    idle(300);
    expect_equal("records out after release", east_records.size(), 5 + 24);
    for (int k = 0; k < 24; k++) begin
      if (east_records[5 + k][111:96] != 16'(200 + k)) begin
        $display("FAIL order at %0d: tag %0d", k, east_records[5 + k][111:96]);
        failures++;
      end
    end

    $display("%0d failed", failures);
    $finish;
  end

endmodule
