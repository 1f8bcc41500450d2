// Eight-entry row buffer that takes up to two records a cycle in order.
module pia_row_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] push,                       // record 0 is written ahead of record 1
  input  logic [1:0][pia_pkg::RECORD_BITS-1:0] push_data,
  input  logic pop,                              // may take a record pushed at the same edge
  output logic [pia_pkg::RECORD_BITS-1:0] head_data,
  output logic head_valid,
  output logic [3:0] count
);

  import pia_pkg::*;

  localparam int DEPTH = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [1:0] push_count;
  logic [RECORD_BITS-1:0] entries [DEPTH];

  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push_count);
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push_count) - 4'(pop);
    end
  end

  // WRITE DATA
  // The first record pushed lands at the write pointer and the second one
  // after it, so even and odd entries each need only one select.
  logic [RECORD_BITS-1:0] first_data;
  logic [RECORD_BITS-1:0] even_data;
  logic [RECORD_BITS-1:0] odd_data;

  assign first_data = push[0] ? push_data[0] : push_data[1];
  assign even_data = write_pointer[0] ? push_data[1] : first_data;
  assign odd_data = write_pointer[0] ? first_data : push_data[1];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic entry_clock;
    logic [RECORD_BITS-1:0] entry;

    assign write = ((push != 2'b00) && (write_pointer == 3'(i)))
                || ((push == 2'b11) && (write_pointer + 3'd1 == 3'(i)));

    pia_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= (i % 2 == 0) ? even_data : odd_data;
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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) 4'(push_count) <= 4'(DEPTH) - count);
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> head_valid || (push != 2'b00));
`endif

endmodule
