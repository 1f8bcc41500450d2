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
  send_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> available);
  no_excess_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit && !send |-> credits_held != COUNT_BITS'(CREDITS));

endmodule
