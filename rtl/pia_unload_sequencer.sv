// Unload command sequencer for the four column buses.
module pia_unload_sequencer #(
  parameter int ENTRIES = 4                      // unload FIFO depth, one command each
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [$clog2(ENTRIES+1)-1:0] entries_held,
  output logic issue,                            // the column command registers load at this edge
  output logic [1:0] issue_row,
  output logic [pia_pkg::SLOT_BITS-1:0] issue_slot,
  output logic capture_next,                     // the capture registers load this command's words
  output logic capture_valid,                    // the capture registers hold this command's words
  output logic [1:0] capture_row,
  output logic [pia_pkg::SLOT_BITS-1:0] capture_slot,
  output logic finished
);

  import pia_pkg::*;

  localparam int CAPTURE_DELAY = 6;

  logic active;
  logic issued_all;
  logic [1:0] row;
  logic [SLOT_BITS-1:0] slot;
  logic last;
  logic room;
  logic [2:0] in_flight;

  logic command_valid;
  logic [1:0] command_row;
  logic [SLOT_BITS-1:0] command_slot;

  logic [CAPTURE_DELAY-1:0] track_valid;
  logic [CAPTURE_DELAY-1:0][1:0] track_row;
  logic [CAPTURE_DELAY-1:0][SLOT_BITS-1:0] track_slot;

  // ISSUE
  // Every command in flight may fill a FIFO entry, so it is counted as one.
  assign last = (row == 2'(ROWS - 1)) && (slot == SLOT_BITS'(NUM_RESIDENTS - 1));
  assign room = (4'(entries_held) + 4'(in_flight)) < 4'(ENTRIES);
  assign issue = active && !command_valid && room;
  assign issue_row = row;
  assign issue_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued_all <= 1'b0;
      row <= 2'd0;
      slot <= '0;
    end else if (start) begin
      active <= 1'b1;
      issued_all <= 1'b0;
      row <= 2'd0;
      slot <= '0;
    end else if (issue) begin
      if (last) begin
        active <= 1'b0;
        issued_all <= 1'b1;
      end
      if (slot == SLOT_BITS'(NUM_RESIDENTS - 1)) begin
        slot <= '0;
        row <= row + 2'd1;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(track_valid[CAPTURE_DELAY-1]);
    end
  end

  // COMMAND REGISTER
  // The south strip keeps a copy of this register at every column's foot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      command_row <= row;
      command_slot <= slot;
    end
  end

  // CAPTURE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[CAPTURE_DELAY-2:0], command_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_row <= {track_row[CAPTURE_DELAY-2:0], command_row};
    track_slot <= {track_slot[CAPTURE_DELAY-2:0], command_slot};
  end

  assign capture_next = track_valid[CAPTURE_DELAY-2];
  assign capture_valid = track_valid[CAPTURE_DELAY-1];
  assign capture_row = track_row[CAPTURE_DELAY-1];
  assign capture_slot = track_slot[CAPTURE_DELAY-1];

  assign finished = issued_all && (in_flight == 3'd0);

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

  start_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start |-> !active && (in_flight == 3'd0));
`endif

endmodule
