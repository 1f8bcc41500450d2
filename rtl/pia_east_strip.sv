// East strip with the force FIFOs, egress merge and batch end.
module pia_east_strip (
  input  logic clk,
  input  logic egress_rst_n,                     // rst_n straight from the pin
  input  logic chained_rst_n,                    // stretched reset behind four relays
  input  logic scan_en,

  input  logic [pia_pkg::ROWS-1:0] force_valid,
  input  logic [pia_pkg::ROWS-1:0][pia_pkg::FORCE_BITS-1:0] force_data,
  output logic [pia_pkg::ROWS-1:0] force_credit,

  output logic unload_start,
  input  logic [1:0] unload_valid,
  input  logic [1:0][pia_pkg::RECORD_BITS-1:0] unload_data,
  output logic unload_take,
  input  logic unload_done,

  output logic [1:0] egress_valid,
  output logic [255:0] egress_data,
  input  logic egress_ready
);

  import pia_pkg::*;

  // RESET
  logic strip_rst_n;

  always_ff @(posedge clk) begin
    strip_rst_n <= chained_rst_n;
  end

  // FLUSH
  // The chained reset reaches this strip's register six edges after an edge
  // that samples rst_n low. The registers it passes through have no reset,
  // so until then it can carry values left by power-up or a scan shift. The
  // merge is held for six edges after the last edge that samples rst_n low,
  // and from then on for as long as the chained reset is low, so no record
  // from before the reset reaches the cleared egress register.
  localparam logic [2:0] CHAIN_DELAY = 3'd6;

  logic [2:0] reset_age;
  logic running;

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      reset_age <= 3'd0;
    end else if (reset_age != CHAIN_DELAY) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  assign running = (reset_age == CHAIN_DELAY) && strip_rst_n;

  // FORCE FIFOS
  logic [ROWS-1:0] row_pop;
  logic [ROWS-1:0] head_valid;
  logic [ROWS-1:0][FORCE_BITS-1:0] head_data;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    pia_fifo #(
      .WIDTH(FORCE_BITS),
      .DEPTH(4)
    ) u_force_fifo (
      .clk(clk),
      .rst_n(strip_rst_n),
      .scan_en(scan_en),
      .active(1'b1),
      .push(force_valid[r]),
      .push_data(force_data[r]),
      .pop(row_pop[r]),
      .head_data(head_data[r]),
      .head_valid(head_valid[r]),
      // The tile's credits already bound the fill, so the count is not needed.
      /* verilator lint_off PINCONNECTEMPTY */
      .count()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      force_credit <= '0;
    end else begin
      force_credit <= row_pop;
    end
  end

  // HEAD STATUS
  logic [ROWS-1:0] head_ready;
  logic [ROWS-1:0] head_end;

  for (genvar r = 0; r < ROWS; r++) begin : g_head
    assign head_ready[r] = head_valid[r] && !head_data[r][FLAG_BIT];
    assign head_end[r] = head_valid[r] && head_data[r][FLAG_BIT];
  end

  // ROUND ROBIN
  logic [1:0] next_row;
  logic first_found;
  logic second_found;
  logic [1:0] first_row;
  logic [1:0] second_row;
  logic [1:0] candidate;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_row = 2'd0;
    second_row = 2'd0;
    for (int i = 0; i < ROWS; i++) begin
      candidate = next_row + 2'(i);
      if (head_ready[candidate] && !first_found) begin
        first_found = 1'b1;
        first_row = candidate;
      end else if (head_ready[candidate] && !second_found) begin
        second_found = 1'b1;
        second_row = candidate;
      end
    end
  end

  // PHASE
  typedef enum logic [1:0] {
    STREAM,
    START,
    UNLOAD
  } phase_t;

  phase_t phase;
  logic space;
  logic end_batch;

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      phase <= STREAM;
    end else begin
      case (phase)
        STREAM: begin
          if (running && (&head_end)) begin
            phase <= START;
          end
        end
        START: begin
          phase <= UNLOAD;
        end
        default: begin
          if (end_batch) begin
            phase <= STREAM;
          end
        end
      endcase
    end
  end

  // The start pulse clears the finished flag of the south strip. The phase
  // waits one cycle in START so that a done left over from the last batch is
  // never seen.
  assign unload_start = (phase == START);

  // MERGE
  logic [1:0] offer_valid;
  logic [255:0] offer_data;
  logic [RECORD_BITS-1:0] end_record;

  assign end_record = {KIND_BATCH_END, 12'd0, head_data[0][TAG_MSB:TAG_LSB], 96'd0};

  always_comb begin
    offer_valid = 2'b00;
    row_pop = '0;
    unload_take = 1'b0;
    end_batch = 1'b0;
    if (running && space) begin
      if (phase == STREAM) begin
        offer_valid = {second_found, first_found};
        if (first_found) begin
          row_pop[first_row] = 1'b1;
        end
        if (second_found) begin
          row_pop[second_row] = 1'b1;
        end
      end else if (phase == UNLOAD) begin
        if (unload_valid[0]) begin
          offer_valid = unload_valid;
          unload_take = 1'b1;
        end else if (unload_done) begin
          offer_valid = 2'b01;
          end_batch = 1'b1;
          row_pop = '1;
        end
      end
    end
  end

  always_comb begin
    if (phase == UNLOAD) begin
      offer_data[127:0] = unload_valid[0] ? unload_data[0] : end_record;
      offer_data[255:128] = unload_data[1];
    end else begin
      offer_data[127:0] = {KIND_ATOM_FORCE, first_row, 10'd0, head_data[first_row][TAG_MSB:0]};
      offer_data[255:128] = {KIND_ATOM_FORCE, second_row, 10'd0, head_data[second_row][TAG_MSB:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      next_row <= 2'd0;
    end else if (offer_valid[0] && (phase == STREAM)) begin
      next_row <= (second_found ? second_row : first_row) + 2'd1;
    end
  end

  // EGRESS STAGE
  pia_egress_stage u_egress (
    .clk(clk),
    .rst_n(egress_rst_n),
    .scan_en(scan_en),
    .offer_valid(offer_valid),
    .offer_data(offer_data),
    .space(space),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready)
  );

  // CHECKS
  // The hold counts on the chained reset's depth, so the chained reset must
  // be low at the edge that ends the count.
`ifndef SYNTHESIS
  chain_depth: assert property (@(posedge clk) (egress_rst_n === 1'b1 && reset_age == CHAIN_DELAY - 3'd1) |=> strip_rst_n === 1'b0);
`endif

endmodule
