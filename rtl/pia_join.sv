// Local force sums, result list and force-lane join.
module pia_join (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic first_column,

  input  logic force_valid,
  input  logic force_first,
  input  logic force_last,
  input  logic [31:0] force_x,
  input  logic [31:0] force_y,
  input  logic [31:0] force_z,

  input  logic list_push,
  input  logic list_batch_end,
  input  logic [15:0] list_tag,
  input  logic list_matched,
  output logic list_room,

  input  logic west_valid,
  input  logic [112:0] west_data,
  output logic west_pop,

  input  logic east_credit,
  output logic sum_release,
  output logic east_force_valid,
  output logic [112:0] east_force_data
);

  localparam int LIST_DEPTH = 16;
  localparam int SUM_DEPTH = pia_pkg::SUM_ENTRIES;
  localparam int LIST_COUNT_BITS = $clog2(LIST_DEPTH + 1);

  // LOCAL SUM
  logic [31:0] running_x;
  logic [31:0] running_y;
  logic [31:0] running_z;
  logic [31:0] sum_x;
  logic [31:0] sum_y;
  logic [31:0] sum_z;
  logic running_clock;

  assign sum_x = (force_first ? '0 : running_x) + force_x;
  assign sum_y = (force_first ? '0 : running_y) + force_y;
  assign sum_z = (force_first ? '0 : running_z) + force_z;

  pia_clock_gate u_running_gate (
    .clk(clk),
    .enable(force_valid && !force_last),
    .scan_en(scan_en),
    .gclk(running_clock)
  );

  always_ff @(posedge running_clock) begin
    running_x <= sum_x;
    running_y <= sum_y;
    running_z <= sum_z;
  end

  // LOCAL SUM FIFO
  logic [95:0] sum_head;
  logic sum_valid;

  pia_fifo #(
    .WIDTH(96),
    .DEPTH(SUM_DEPTH)
  ) u_sums (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(1'b1),
    .push(force_valid && force_last),
    .push_data({sum_x, sum_y, sum_z}),
    .pop(sum_release),
    .head_data(sum_head),
    .head_valid(sum_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    // Issue reservations bound the fill, so the count is not needed.
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // RESULT LIST
  logic list_valid;
  logic head_batch_end;
  logic [15:0] head_tag;
  logic head_matched;
  logic [LIST_COUNT_BITS-1:0] list_count;
  logic fire;

  pia_fifo #(
    .WIDTH(18),
    .DEPTH(LIST_DEPTH)
  ) u_list (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(1'b1),
    .push(list_push),
    .push_data({list_batch_end, list_tag, list_matched}),
    .pop(fire),
    .head_data({head_batch_end, head_tag, head_matched}),
    .head_valid(list_valid),
    .count(list_count)
  );

  assign list_room = (list_count != LIST_COUNT_BITS'(LIST_DEPTH));

  // JOIN
  logic east_available;
  logic [95:0] west_force;
  logic [95:0] local_force;
  logic output_clock;

  assign fire = list_valid
             && (first_column || west_valid)
             && (!head_matched || sum_valid)
             && east_available;
  assign west_pop = fire && !first_column;
  assign sum_release = fire && head_matched;

  pia_credit_counter #(
    .CREDITS(4)
  ) u_east_credits (
    .clk(clk),
    .rst_n(rst_n),
    .send(fire),
    .credit(east_credit),
    .available(east_available)
  );

  assign west_force = first_column ? '0 : west_data[95:0];
  assign local_force = head_matched ? sum_head : '0;

  pia_clock_gate u_output_gate (
    .clk(clk),
    .enable(fire),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    east_force_data[pia_pkg::FLAG_BIT] <= head_batch_end;
    east_force_data[111:96] <= head_tag;
    east_force_data[95:64] <= west_force[95:64] + local_force[95:64];
    east_force_data[63:32] <= west_force[63:32] + local_force[63:32];
    east_force_data[31:0] <= west_force[31:0] + local_force[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_force_valid <= 1'b0;
    end else begin
      east_force_valid <= fire;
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

  west_kind_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) west_pop |-> west_data[pia_pkg::FLAG_BIT] == head_batch_end);
  west_tag_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) west_pop |-> west_data[111:96] == head_tag);
  batch_end_unmatched: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) list_push && list_batch_end |-> !list_matched);
`endif

endmodule
