// Directed test of the unload register, after reads and after a scan shift.
`timescale 1ns / 1ps

module unload_port_tb;

  localparam int WORD_BITS = pia_pkg::FORCE_BITS;
  localparam int RESET_CYCLES = 10;
  localparam int SCAN_CYCLES = 4;
  localparam int QUIET_CYCLES = 24;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PORT
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] tile_row = 2'd0;
  logic [pia_pkg::COMMAND_BITS-1:0] south_unload_cmd = '0;
  logic [pia_pkg::COMMAND_BITS-1:0] north_unload_cmd;
  logic unload;
  logic [2:0] unload_slot;
  logic [WORD_BITS-1:0] unload_word;
  logic [WORD_BITS-1:0] north_unload_data = '0;
  logic [WORD_BITS-1:0] south_unload_data;

  pia_unload_port dut (
    .clk(clk),
    .rst_n(rst_n),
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

  // SLOT WORDS
  // Every slot offers a nonzero word in every cycle, so a load without a read shows on the bus.
  logic [WORD_BITS-1:0] slot_words [8];

  assign unload_word = slot_words[unload_slot];

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int i = 0; i < WORD_BITS; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word | WORD_BITS'(1);
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;
  string failed_step = "";
  int step_messages = 0;

  // Only the first few failures of a step are printed, so that every failing step shows.
  function automatic void fail(string step, string text);
    failed++;
    if (step != failed_step) begin
      failed_step = step;
      step_messages = 0;
    end
    if (step_messages < 3) begin
      $display("FAIL cycle %0d: %s, %s", cycle, step, text);
    end
    step_messages++;
  endfunction

  function automatic void expect_bus(string step, logic [WORD_BITS-1:0] expected);
    if (south_unload_data === expected) begin
      passed++;
    end else begin
      fail(step, $sformatf("south_unload_data %h, expected %h", south_unload_data, expected));
    end
  endfunction

  // Stimulus changes at the falling edge, after the checks of the cycle.
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic new_north();
    north_unload_data = random_word();
  endtask

  task automatic reset_port();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      new_north();
      tick();
    end
    rst_n = 1'b1;
  endtask

  task automatic idle(string step, int cycles);
    repeat (cycles) begin
      new_north();
      tick();
      expect_bus(step, north_unload_data);
    end
  endtask

  // READ
  // The command is sent for one cycle. The port must raise unload exactly once for a command
  // to its own row, and the word must then be on the bus for exactly the next cycle.
  task automatic read(logic [1:0] row, logic [2:0] slot, logic [2:0] count);
    string step;
    int fired = 0;
    int fired_offset = -1;
    logic [WORD_BITS-1:0] expected;

    step = $sformatf("read of row %0d slot %0d count %0d at row %0d", row, slot, count, tile_row);
    south_unload_cmd = {1'b1, row, slot, count};
    new_north();
    tick();
    south_unload_cmd = '0;

    for (int offset = 1; offset <= 12; offset++) begin
      expected = north_unload_data;
      if (fired_offset >= 0 && offset == fired_offset + 1) begin
        expected |= slot_words[slot];
      end
      expect_bus(step, expected);

      if (unload === 1'b1) begin
        fired++;
        fired_offset = offset;
        if (unload_slot !== slot) begin
          fail(step, $sformatf("unload_slot %0d", unload_slot));
        end
      end else if (unload !== 1'b0) begin
        fail(step, $sformatf("unload is %b", unload));
      end

      new_north();
      tick();
    end

    if (row != tile_row) begin
      if (fired == 0) passed++;
      else fail(step, "unload raised for another row");
    end else if (fired != 1) begin
      fail(step, $sformatf("unload raised %0d times", fired));
    end else if (fired_offset != int'(count)) begin
      fail(step, $sformatf("unload raised %0d cycles after the command", fired_offset));
    end else begin
      passed++;
    end
  endtask

  // STIMULUS
  logic [WORD_BITS-1:0] scan_word;

  initial begin
    foreach (slot_words[i]) begin
      slot_words[i] = random_word();
    end

    // Normal reads
    reset_port();
    idle("after reset", 4);
    for (int row = 0; row < pia_pkg::ROWS; row++) begin
      tile_row = 2'(row);
      read(2'(row), 3'(row + 1), 3'(row + 1));
      read(2'(row + 1), 3'(row + 2), 3'(row + 1));
    end
    tile_row = 2'd3;
    read(2'd3, 3'd7, 3'd4);
    read(2'd3, 3'd0, 3'd4);

    // Scan shift without reset
    // The shift is emulated by forcing the register while scan_en is high. The force is
    // released at the falling edge that drops scan_en, so the register keeps the word until
    // its own clock next rises.
    reset_port();
    idle("before scan", 4);
    scan_word = random_word();
    scan_en = 1'b1;
    force dut.unload_data = scan_word;
    repeat (SCAN_CYCLES) begin
      new_north();
      tick();
    end
    release dut.unload_data;
    scan_en = 1'b0;
    #0.1;
    expect_bus("word left by scan", north_unload_data | scan_word);

    // The word may still be on the bus after the first edge.
    new_north();
    tick();
    idle("after scan", QUIET_CYCLES);

    // Reads after the scan
    read(2'd3, 3'd5, 3'd4);
    idle("after last read", 4);

    $display("unload_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
