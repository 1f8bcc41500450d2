// Lane sender credit counter.
module pia_credit_counter #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic send,
  input  logic credit,
  output logic available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] credits_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_held <= COUNT_BITS'(CREDITS);
    end else begin
      credits_held <= credits_held - COUNT_BITS'(send) + COUNT_BITS'(credit);
    end
  end

  assign available = (credits_held != '0);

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

  send_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) send |-> available);
  no_excess_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credit && !send |-> credits_held != COUNT_BITS'(CREDITS));
`endif

endmodule
