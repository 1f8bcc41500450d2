// South strip with the unload sequencer, column capture and unload FIFO.
module pia_south_strip (
  input  logic clk,
  input  logic rst_n,                            // stretched reset from the west strip
  input  logic scan_en,

  output logic east_rst_n,                       // stretched reset, four relays on
  output logic batch_done_west,

  input  logic unload_start,
  output logic [pia_pkg::COLS-1:0][pia_pkg::COMMAND_BITS-1:0] column_command,
  input  logic [pia_pkg::COLS-1:0][pia_pkg::FORCE_BITS-1:0] column_data,

  output logic [1:0] unload_valid,
  output logic [1:0][pia_pkg::RECORD_BITS-1:0] unload_data,
  input  logic unload_take,
  output logic unload_done
);

  import pia_pkg::*;

  localparam int WORD_BITS = FORCE_BITS - 1;      // tag and force, without slot_valid
  localparam int ENTRY_BITS = 2 + SLOT_BITS + COLS + COLS * WORD_BITS;
  localparam int ENTRIES = 4;

  // Row 3 receives the command with count 4 and each row above it one less,
  // so the addressed tile drives the bus at the same time whatever its row.
  localparam logic [2:0] ISSUE_COUNT = 3'd4;

  // RESET RELAYS
  // The stretched reset runs east along the strip through four relays,
  // which the east strip and this strip each finish with a register of
  // their own, five in all. The reset stretch counts on that depth.
  logic [3:0] reset_relay;
  logic strip_rst_n;

  always_ff @(posedge clk) begin
    reset_relay <= {reset_relay[2:0], rst_n};
  end

  assign east_rst_n = reset_relay[3];

  always_ff @(posedge clk) begin
    strip_rst_n <= reset_relay[3];
  end

  // SEQUENCER
  logic issue;
  logic [1:0] issue_row;
  logic [SLOT_BITS-1:0] issue_slot;
  logic capture_next;
  logic capture_valid;
  logic [1:0] capture_row;
  logic [SLOT_BITS-1:0] capture_slot;
  logic finished;
  logic [$clog2(ENTRIES+1)-1:0] entries_held;

  pia_unload_sequencer #(
    .ENTRIES(ENTRIES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(strip_rst_n),
    .start(unload_start),
    .entries_held(entries_held),
    .issue(issue),
    .issue_row(issue_row),
    .issue_slot(issue_slot),
    .capture_next(capture_next),
    .capture_valid(capture_valid),
    .capture_row(capture_row),
    .capture_slot(capture_slot),
    .finished(finished)
  );

  // BATCH DONE
  // The sequencer finishes once the capture registers hold the last
  // command's words, so every accumulator of the batch has been read. Done
  // is a pulse at the first edge after that, and runs west through two
  // relays to the west strip, which opens its batch fence on it.
  logic finished_before;
  logic batch_done_middle;

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      finished_before <= 1'b0;
      batch_done_middle <= 1'b0;
      batch_done_west <= 1'b0;
    end else begin
      finished_before <= finished;
      batch_done_middle <= finished && !finished_before;
      batch_done_west <= batch_done_middle;
    end
  end

  // COLUMN FEET
  // Each column has its own command register and capture register at its
  // foot, so the tiles' pins see short nets and every run along the strip
  // goes from register to register. The command registers load together.
  logic [COLS-1:0] captured_valid;
  logic [COLS-1:0][WORD_BITS-1:0] captured_words;

  for (genvar c = 0; c < COLS; c++) begin : g_column
    logic command_valid;
    logic [1:0] command_row;
    logic [SLOT_BITS-1:0] command_slot;
    logic [FORCE_BITS-1:0] captured;

    always_ff @(posedge clk) begin
      if (!strip_rst_n) begin
        command_valid <= 1'b0;
      end else begin
        command_valid <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        command_row <= issue_row;
        command_slot <= issue_slot;
      end
    end

    assign column_command[c] = {command_valid, command_row, command_slot, ISSUE_COUNT};

    // The bus carries a word only at the edge that the sequencer tracks, so
    // the capture register is clocked at that edge alone.
    logic capture_clock;

    pia_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_next),
      .scan_en(scan_en),
      .gclk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= column_data[c];
    end

    assign captured_valid[c] = captured[FLAG_BIT];
    assign captured_words[c] = captured[WORD_BITS-1:0];
  end

  // UNLOAD FIFO
  // One entry holds the four column words of one command. Commands whose
  // slot is empty in every column take no entry.
  logic push;
  logic pop;
  logic head_valid;
  logic [ENTRY_BITS-1:0] head_data;
  logic [1:0] head_row;
  logic [SLOT_BITS-1:0] head_slot;
  logic [COLS-1:0] head_mask;
  logic [COLS-1:0][WORD_BITS-1:0] head_words;

  assign push = capture_valid && (captured_valid != '0);

  pia_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(ENTRIES)
  ) u_unload_fifo (
    .clk(clk),
    .rst_n(strip_rst_n),
    .scan_en(scan_en),
    .active(1'b1),
    .push(push),
    .push_data({capture_row, capture_slot, captured_valid, captured_words}),
    .pop(pop),
    .head_data(head_data),
    .head_valid(head_valid),
    .count(entries_held)
  );

  assign {head_row, head_slot, head_mask, head_words} = head_data;

  // DRAIN
  // Sent marks the head words already moved to the output register. A beat
  // is the first two words left, in column order.
  logic [COLS-1:0] sent;
  logic [COLS-1:0] remaining;
  logic [1:0] first_column;
  logic [1:0] second_column;
  logic [1:0] beat_valid;
  logic [COLS-1:0] beat_columns;
  logic beat_last;
  logic load;

  assign remaining = head_valid ? (head_mask & ~sent) : '0;

  always_comb begin
    beat_valid = 2'b00;
    first_column = 2'd0;
    second_column = 2'd0;
    beat_columns = '0;
    for (int c = 0; c < COLS; c++) begin
      if (remaining[c] && !beat_valid[0]) begin
        beat_valid[0] = 1'b1;
        first_column = 2'(c);
        beat_columns[c] = 1'b1;
      end else if (remaining[c] && !beat_valid[1]) begin
        beat_valid[1] = 1'b1;
        second_column = 2'(c);
        beat_columns[c] = 1'b1;
      end
    end
  end

  assign beat_last = (remaining & ~beat_columns) == '0;
  assign load = beat_valid[0] && (!unload_valid[0] || unload_take);
  assign pop = load && beat_last;

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      sent <= '0;
    end else if (load) begin
      sent <= beat_last ? '0 : (sent | beat_columns);
    end
  end

  // OUTPUT REGISTER
  logic output_clock;
  logic [1:0] out_row;
  logic [SLOT_BITS-1:0] out_slot;
  logic [1:0] out_first_column;
  logic [1:0] out_second_column;
  logic [WORD_BITS-1:0] out_first_word;
  logic [WORD_BITS-1:0] out_second_word;

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      unload_valid <= 2'b00;
    end else if (load) begin
      unload_valid <= beat_valid;
    end else if (unload_take) begin
      unload_valid <= 2'b00;
    end
  end

  pia_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_row <= head_row;
    out_slot <= head_slot;
    out_first_column <= first_column;
    out_second_column <= second_column;
    out_first_word <= head_words[first_column];
    out_second_word <= head_words[second_column];
  end

  assign unload_data[0] = {KIND_RESIDENT_FORCE, out_row, out_first_column, out_slot, 5'd0, out_first_word};
  assign unload_data[1] = {KIND_RESIDENT_FORCE, out_row, out_second_column, out_slot, 5'd0, out_second_word};

  // UNLOAD DONE
  // Done comes from a register, cleared by the start pulse, so a done left
  // over from the last batch is never seen.
  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      unload_done <= 1'b0;
    end else begin
      unload_done <= !unload_start && finished && !head_valid && !unload_valid[0];
    end
  end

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
    reset_cycles <= (strip_rst_n !== 1'b1) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  take_when_valid: assert property (@(posedge clk) disable iff (strip_rst_n !== 1'b1 || !reset_seen) unload_take |-> unload_valid[0]);

  // A word on a column bus at an edge the sequencer does not track would be
  // lost behind the stopped capture clock.
  for (genvar c = 0; c < COLS; c++) begin : g_capture_check
    word_at_tracked_edge: assert property (@(posedge clk) disable iff (strip_rst_n !== 1'b1 || !reset_seen || scan_en !== 1'b0) column_data[c] != '0 |-> capture_next);
  end
`endif

endmodule
