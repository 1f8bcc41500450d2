// First-in first-out buffer with a clock gate on every entry.
module pia_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4,
  parameter bit OPEN_ENTRY = 1'b0        // next free entry loads every cycle
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,                   // entries load only while high
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic head_valid,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0] entries [DEPTH];

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  // With OPEN_ENTRY the free entry at the write pointer loads whether or not
  // a record arrives, so push, which may come straight from a pin, reaches no
  // clock-gate enable. A full FIFO loads nothing.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic entry_enable;
    logic [WIDTH-1:0] entry;

    if (OPEN_ENTRY) begin : g_open
      assign entry_enable = active && (count != COUNT_BITS'(DEPTH)) && write_pointer == POINTER_BITS'(i);
    end else begin : g_on_push
      assign entry_enable = active && push && write_pointer == POINTER_BITS'(i);
    end

    pia_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign head_data = entries[read_pointer];
  assign head_valid = (count != '0);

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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> count != COUNT_BITS'(DEPTH));
  no_push_while_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !active |-> !push);

  for (genvar i = 0; i < DEPTH; i++) begin : g_idle_check
    idle_entry_stopped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !active |-> !g_entry[i].entry_enable);
  end
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> head_valid);
`endif

endmodule
