// Match queue, pair arbiter and issue register.
module pia_match_queue #(
  parameter int NUM_RESIDENTS = 4,
  parameter int SLOT_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [23:0] push_x,
  input  logic [23:0] push_y,
  input  logic [23:0] push_z,
  input  logic [15:0] push_charge,
  input  logic [NUM_RESIDENTS-1:0] push_mask,
  output logic room,
  output logic empty,

  input  logic [NUM_RESIDENTS-1:0][23:0] slot_x,
  input  logic [NUM_RESIDENTS-1:0][23:0] slot_y,
  input  logic [NUM_RESIDENTS-1:0][23:0] slot_z,
  input  logic [NUM_RESIDENTS-1:0][15:0] slot_charge,

  input  logic sum_release,               // a finished local sum left its FIFO

  output logic issue_valid,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic issue_first,
  output logic issue_last,
  output logic [23:0] atom_x,
  output logic [23:0] atom_y,
  output logic [23:0] atom_z,
  output logic [15:0] atom_charge,
  output logic [23:0] res_x,
  output logic [23:0] res_y,
  output logic [23:0] res_z,
  output logic [15:0] res_charge
);

  localparam int DEPTH = 4;
  localparam int SUM_ENTRIES = pia_pkg::SUM_ENTRIES;  // local-sum FIFO depth
  localparam int ENTRY_BITS = NUM_RESIDENTS + 16 + 3 * 24;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int RESERVE_BITS = $clog2(SUM_ENTRIES + 1);

  // QUEUE
  logic [ENTRY_BITS-1:0] head;
  logic head_valid;
  logic [COUNT_BITS-1:0] count;
  logic pop;

  pia_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(1'b1),
    .push(push),
    .push_data({push_mask, push_charge, push_x, push_y, push_z}),
    .pop(pop),
    .head_data(head),
    .head_valid(head_valid),
    .count(count)
  );

  assign room = (count != COUNT_BITS'(DEPTH));
  assign empty = !head_valid;

  // ARBITER
  logic [NUM_RESIDENTS-1:0] head_mask;
  logic [NUM_RESIDENTS-1:0] issued;
  logic [NUM_RESIDENTS-1:0] remaining;
  logic [NUM_RESIDENTS-1:0] select;
  logic [RESERVE_BITS-1:0] reserved;
  logic first;
  logic last;
  logic issue;

  assign head_mask = head[ENTRY_BITS-1 -: NUM_RESIDENTS];
  assign remaining = head_mask & ~issued;
  assign select = remaining & (~remaining + 1'b1);
  assign first = (issued == '0);
  assign last = (remaining == select);

  // An atom's first pair waits for a local-sum entry, counting every atom
  // whose sum is still in flight, because the pipeline cannot stall.
  assign issue = head_valid && (!first || reserved != RESERVE_BITS'(SUM_ENTRIES));
  assign pop = issue && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      reserved <= '0;
    end else begin
      if (issue) begin
        issued <= last ? '0 : (issued | select);
      end
      reserved <= reserved + RESERVE_BITS'(issue && first) - RESERVE_BITS'(sum_release);
    end
  end

  // RESIDENT SELECT
  logic [SLOT_BITS-1:0] select_slot;
  logic [23:0] select_x;
  logic [23:0] select_y;
  logic [23:0] select_z;
  logic [15:0] select_charge;

  always_comb begin
    select_slot = '0;
    select_x = '0;
    select_y = '0;
    select_z = '0;
    select_charge = '0;
    for (int i = 0; i < NUM_RESIDENTS; i++) begin
      select_slot = select_slot | (SLOT_BITS'(i) & {SLOT_BITS{select[i]}});
      select_x = select_x | (slot_x[i] & {24{select[i]}});
      select_y = select_y | (slot_y[i] & {24{select[i]}});
      select_z = select_z | (slot_z[i] & {24{select[i]}});
      select_charge = select_charge | (slot_charge[i] & {16{select[i]}});
    end
  end

  // ISSUE REGISTER
  // The atom's fields load with its first pair only, since the head holds the
  // same atom until its last pair issues.
  logic issue_clock;
  logic atom_clock;

  pia_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gclk(issue_clock)
  );

  pia_clock_gate u_atom_gate (
    .clk(clk),
    .enable(issue && first),
    .scan_en(scan_en),
    .gclk(atom_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_slot <= select_slot;
    issue_first <= first;
    issue_last <= last;
    res_x <= select_x;
    res_y <= select_y;
    res_z <= select_z;
    res_charge <= select_charge;
  end

  always_ff @(posedge atom_clock) begin
    atom_charge <= head[3*24 +: 16];
    atom_x <= head[2*24 +: 24];
    atom_y <= head[24 +: 24];
    atom_z <= head[0 +: 24];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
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
    reset_cycles <= (rst_n !== 1'b1) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  matched_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> push_mask != '0);
  later_pair_same_atom: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) issue && !first |-> head[87:0] == {atom_charge, atom_x, atom_y, atom_z});
  release_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) sum_release |-> reserved != '0);
`endif

endmodule
