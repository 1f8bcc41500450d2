// Lane receiver buffer with a registered credit return.
module pia_lane_input #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,                   // the lane has a sender
  input  logic valid,
  input  logic [WIDTH-1:0] data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic head_valid,
  output logic credit
);

  localparam int DEPTH = 4;

  // The lane's valid pin has about 150 ps inside the tile, too little to
  // reach a clock-gate enable, so the buffer keeps its next entry open.
  pia_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .OPEN_ENTRY(1'b1)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(active),
    .push(valid),
    .push_data(data),
    .pop(pop),
    .head_data(head_data),
    .head_valid(head_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    // The sender's credits bound the fill, so the count is not needed.
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
