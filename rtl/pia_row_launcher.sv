// Row buffer, launch register and batch fence for one row of tiles.
module pia_row_launcher (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] record_valid,               // ingress records that belong to this row
  input  logic [1:0][pia_pkg::RECORD_BITS-1:0] record_data,
  input  logic batch_done,
  output logic room,                             // six free entries or more

  output logic atom_valid,
  output logic [pia_pkg::RECORD_BITS-1:0] atom_data,
  input  logic atom_credit
);

  import pia_pkg::*;

  // Six records can still land after the count is sampled (the beat in the
  // ingress register, the beat taken at the same edge and the one taken
  // while the registered ready is still high), so ready needs two or fewer.
  localparam logic [3:0] ROOM_LIMIT = 4'd2;

  logic [RECORD_BITS-1:0] head_data;
  logic head_valid;
  logic [3:0] count;
  logic credit_available;
  logic fenced;
  logic can_launch;
  logic take_head;
  logic bypass_first;
  logic bypass_second;
  logic launch;
  logic [RECORD_BITS-1:0] launch_record;

  // LAUNCH SELECT
  // An empty buffer is bypassed straight from the ingress register. The
  // buffer still takes every record of the row and pops the launched one at
  // the same edge, so its write side never waits on the credit logic.
  assign can_launch = credit_available && !fenced && !atom_valid;
  assign take_head = can_launch && head_valid;
  assign bypass_first = can_launch && !head_valid && record_valid[0];
  assign bypass_second = can_launch && !head_valid && !record_valid[0] && record_valid[1];
  assign launch = take_head || bypass_first || bypass_second;

  always_comb begin
    if (head_valid) begin
      launch_record = head_data;
    end else if (record_valid[0]) begin
      launch_record = record_data[0];
    end else begin
      launch_record = record_data[1];
    end
  end

  // ROW BUFFER
  pia_row_fifo u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(record_valid),
    .push_data(record_data),
    .pop(launch),
    .head_data(head_data),
    .head_valid(head_valid),
    .count(count)
  );

  assign room = (count <= ROOM_LIMIT);

  // CREDITS
  pia_credit_counter #(
    .CREDITS(4)
  ) u_credits (
    .clk(clk),
    .rst_n(rst_n),
    .send(launch),
    .credit(atom_credit),
    .available(credit_available)
  );

  // LAUNCH REGISTER
  logic launch_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_valid <= 1'b0;
    end else begin
      atom_valid <= launch;
    end
  end

  pia_clock_gate u_launch_gate (
    .clk(clk),
    .enable(launch),
    .scan_en(scan_en),
    .gclk(launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    atom_data <= launch_record;
  end

  // BATCH FENCE
  // The fence closes behind a launched BATCH_END and opens on batch done,
  // which the south strip raises once its unload has read every
  // accumulator. The kind is checked at each source to keep it off the wide
  // select.
  logic launch_batch_end;

  assign launch_batch_end = (take_head && (head_data[KIND_MSB:KIND_LSB] == KIND_BATCH_END))
                         || (bypass_first && (record_data[0][KIND_MSB:KIND_LSB] == KIND_BATCH_END))
                         || (bypass_second && (record_data[1][KIND_MSB:KIND_LSB] == KIND_BATCH_END));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fenced <= 1'b0;
    end else if (launch_batch_end) begin
      fenced <= 1'b1;
    end else if (batch_done) begin
      fenced <= 1'b0;
    end
  end

endmodule
