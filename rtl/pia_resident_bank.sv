// Resident slots with their valid bits and force accumulators.
module pia_resident_bank #(
  parameter int NUM_RESIDENTS = 4,
  parameter int SLOT_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic [23:0] load_x,
  input  logic [23:0] load_y,
  input  logic [23:0] load_z,
  input  logic [15:0] load_charge,
  input  logic [7:0] load_type,
  input  logic [15:0] load_tag,

  output logic [NUM_RESIDENTS-1:0] slot_valid,
  output logic [NUM_RESIDENTS-1:0][23:0] slot_x,
  output logic [NUM_RESIDENTS-1:0][23:0] slot_y,
  output logic [NUM_RESIDENTS-1:0][23:0] slot_z,
  output logic [NUM_RESIDENTS-1:0][15:0] slot_charge,
  output logic [NUM_RESIDENTS-1:0][7:0] slot_type,
  output logic [NUM_RESIDENTS-1:0][15:0] slot_tag,

  input  logic force_valid,
  input  logic [SLOT_BITS-1:0] force_slot,
  input  logic [31:0] force_x,
  input  logic [31:0] force_y,
  input  logic [31:0] force_z,

  input  logic unload,
  input  logic [SLOT_BITS-1:0] unload_slot,
  output logic [112:0] unload_word       // {slot_valid, tag, fx, fy, fz}
);

  logic [NUM_RESIDENTS-1:0][31:0] acc_x;
  logic [NUM_RESIDENTS-1:0][31:0] acc_y;
  logic [NUM_RESIDENTS-1:0][31:0] acc_z;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_RESIDENTS; i++) begin
        if (load && load_slot == SLOT_BITS'(i)) begin
          slot_valid[i] <= 1'b1;
        end
      end
    end
  end

  // ACCUMULATE
  logic [31:0] current_x;
  logic [31:0] current_y;
  logic [31:0] current_z;
  logic [31:0] difference_x;
  logic [31:0] difference_y;
  logic [31:0] difference_z;

  always_comb begin
    current_x = '0;
    current_y = '0;
    current_z = '0;
    for (int i = 0; i < NUM_RESIDENTS; i++) begin
      if (force_slot == SLOT_BITS'(i)) begin
        current_x = acc_x[i];
        current_y = acc_y[i];
        current_z = acc_z[i];
      end
    end
  end

  assign difference_x = current_x - force_x;
  assign difference_y = current_y - force_y;
  assign difference_z = current_z - force_z;

  // SLOTS
  for (genvar i = 0; i < NUM_RESIDENTS; i++) begin : g_slot
    logic field_clock;
    logic acc_clock;
    logic loading;
    logic accumulating;
    logic clearing;

    assign loading = load && load_slot == SLOT_BITS'(i);
    assign accumulating = force_valid && force_slot == SLOT_BITS'(i);
    assign clearing = loading || (unload && unload_slot == SLOT_BITS'(i));

    logic [23:0] x;
    logic [23:0] y;
    logic [23:0] z;
    logic [15:0] charge;
    logic [7:0] atom_type;
    logic [15:0] tag;
    logic [31:0] sum_x;
    logic [31:0] sum_y;
    logic [31:0] sum_z;

    pia_clock_gate u_field_gate (
      .clk(clk),
      .enable(loading),
      .scan_en(scan_en),
      .gclk(field_clock)
    );

    always_ff @(posedge field_clock) begin
      x <= load_x;
      y <= load_y;
      z <= load_z;
      charge <= load_charge;
      atom_type <= load_type;
      tag <= load_tag;
    end

    assign slot_x[i] = x;
    assign slot_y[i] = y;
    assign slot_z[i] = z;
    assign slot_charge[i] = charge;
    assign slot_type[i] = atom_type;
    assign slot_tag[i] = tag;

    pia_clock_gate u_acc_gate (
      .clk(clk),
      .enable(accumulating || clearing),
      .scan_en(scan_en),
      .gclk(acc_clock)
    );

    always_ff @(posedge acc_clock) begin
      sum_x <= clearing ? '0 : difference_x;
      sum_y <= clearing ? '0 : difference_y;
      sum_z <= clearing ? '0 : difference_z;
    end

    assign acc_x[i] = sum_x;
    assign acc_y[i] = sum_y;
    assign acc_z[i] = sum_z;

  end

  // UNLOAD READ
  always_comb begin
    unload_word = '0;
    for (int i = 0; i < NUM_RESIDENTS; i++) begin
      if (unload_slot == SLOT_BITS'(i)) begin
        unload_word = {slot_valid[i], slot_tag[i], acc_x[i], acc_y[i], acc_z[i]};
      end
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

  for (genvar i = 0; i < NUM_RESIDENTS; i++) begin : g_check
    no_clear_during_pair: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(g_slot[i].accumulating && g_slot[i].clearing));
  end
`endif

endmodule
