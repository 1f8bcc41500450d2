// Nine-stage pair force pipeline.
module pia_pair_pipe #(
  parameter int SLOT_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic [23:0]          atom_x,
  input  logic [23:0]          atom_y,
  input  logic [23:0]          atom_z,
  input  logic [15:0]          atom_charge,
  input  logic [23:0]          res_x,
  input  logic [23:0]          res_y,
  input  logic [23:0]          res_z,
  input  logic [15:0]          res_charge,

  input  logic [47:0]          cutoff_sq,
  input  logic [5:0]           table_shift,
  input  logic [4:0]           charge_shift,
  input  logic [1023:0]        table_words,

  output logic                 force_valid,
  output logic [SLOT_BITS-1:0] force_slot,
  output logic                 force_first,
  output logic                 force_last,
  output logic [31:0]          force_x,
  output logic [31:0]          force_y,
  output logic [31:0]          force_z,
  output logic                 busy
);

  localparam int STAGES = 9;

  // CONTROL SHIFT REGISTER
  logic [STAGES:1]      valid;
  logic [SLOT_BITS-1:0] slot [1:STAGES];
  logic [STAGES:1]      first;
  logic [STAGES:1]      last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      for (int i = 1; i <= STAGES; i++) begin
        slot[i] <= '0;
      end
    end else begin
      valid <= {valid[STAGES-1:1], issue_valid};
      first <= {first[STAGES-1:1], issue_first};
      last <= {last[STAGES-1:1], issue_last};
      slot[1] <= issue_slot;
      for (int i = 2; i <= STAGES; i++) begin
        slot[i] <= slot[i-1];
      end
    end
  end

  assign busy = |valid;

  // STAGE CLOCK GATES
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  assign stage_enable = {valid[STAGES-1:1], issue_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    pia_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[k]),
      .scan_en(scan_en),
      .gclk(stage_clk[k])
    );
  end

  // RANGE GATES
  // A pair outside the cutoff gets a zero force whatever its scaled charge, so
  // the registers of that path keep their old value for it. Each of them loads
  // the first pair after reset whatever its range, so that the path never
  // carries a power-up value into the force product.
  logic       in_range4;
  logic       in_range5;
  logic       in_range6;
  logic       in_range4_next;
  logic [7:4] scaled_primed;
  logic [7:4] scaled_enable;
  logic [7:4] scaled_clk;

  assign scaled_enable[4] = stage_enable[4] && (in_range4_next || !scaled_primed[4]);
  assign scaled_enable[5] = stage_enable[5] && (in_range4 || !scaled_primed[5]);
  assign scaled_enable[6] = stage_enable[6] && (in_range5 || !scaled_primed[6]);
  assign scaled_enable[7] = stage_enable[7] && (in_range6 || !scaled_primed[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_primed <= '0;
    end else begin
      scaled_primed <= scaled_primed | scaled_enable;
    end
  end

  for (genvar k = 4; k <= 7; k++) begin : g_scaled_gate
    pia_clock_gate u_gate (
      .clk(clk),
      .enable(scaled_enable[k]),
      .scan_en(scan_en),
      .gclk(scaled_clk[k])
    );
  end

  // STAGE 1 DELTA
  logic signed [23:0] delta1 [3];
  logic signed [15:0] charge_a1;
  logic signed [15:0] charge_b1;

  always_ff @(posedge stage_clk[1]) begin
    delta1[0] <= atom_x - res_x;
    delta1[1] <= atom_y - res_y;
    delta1[2] <= atom_z - res_z;
    charge_a1 <= atom_charge;
    charge_b1 <= res_charge;
  end

  // STAGE 2 SQUARE PARTIALS
  // Each delta splits into a signed high half and an unsigned low half, so
  // d*d = high*high*2^24 + high*low*2^13 + low*low.
  logic signed [23:0] high_square2_next [3];
  logic signed [23:0] cross2_next [3];
  logic [23:0]        low_square2_next [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      high_square2_next[i] = $signed(delta1[i][23:12]) * $signed(delta1[i][23:12]);
      cross2_next[i] = $signed(delta1[i][23:12]) * $signed({1'b0, delta1[i][11:0]});
      low_square2_next[i] = delta1[i][11:0] * delta1[i][11:0];
    end
  end

  logic [22:0]        high_square2 [3];
  logic signed [23:0] cross2 [3];
  logic [23:0]        low_square2 [3];
  logic signed [23:0] delta2 [3];
  logic signed [31:0] charge_product2;

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < 3; i++) begin
      high_square2[i] <= high_square2_next[i][22:0];
    end
    cross2 <= cross2_next;
    low_square2 <= low_square2_next;
    delta2 <= delta1;
    charge_product2 <= charge_a1 * charge_b1;
  end

  // STAGE 3 R2 AND CHARGE PRODUCT
  // The high and low squares do not overlap, so each axis adds two terms.
  logic signed [47:0] cross3_term [3];
  logic [47:0]        radius3_next;
  logic               charge_round3;

  always_comb begin
    radius3_next = '0;
    for (int i = 0; i < 3; i++) begin
      cross3_term[i] = {{11{cross2[i][23]}}, cross2[i], 13'b0};
      radius3_next = radius3_next + {1'b0, high_square2[i], low_square2[i]} + cross3_term[i];
    end
  end

  assign charge_round3 = charge_product2[14] && ((|charge_product2[13:0]) || charge_product2[15]);

  logic [47:0]        radius3;
  logic signed [16:0] charge3;
  logic signed [23:0] delta3 [3];

  always_ff @(posedge stage_clk[3]) begin
    radius3 <= radius3_next;
    charge3 <= charge_product2[31:15] + 17'(charge_round3);
    delta3 <= delta2;
  end

  // STAGE 4 CUTOFF, INDEX AND CHARGE PARTIALS
  // qq * d is split at bit 12 like the squares, and stage 5 adds the halves
  // ahead of the charge shift. A whole 17 x 24 product here was the slowest
  // stage in trial synthesis.
  logic [14:0] index4_next;

  assign index4_next = 15'(radius3 >> table_shift);

  logic [4:0]         segment4;
  logic [9:0]         fraction4;
  logic signed [28:0] scaled_high4 [3];
  logic signed [28:0] scaled_low4 [3];

  assign in_range4_next = radius3 < cutoff_sq;

  always_ff @(posedge stage_clk[4]) begin
    in_range4 <= in_range4_next;
    segment4 <= index4_next[14:10];
    fraction4 <= index4_next[9:0];
  end

  always_ff @(posedge scaled_clk[4]) begin
    for (int i = 0; i < 3; i++) begin
      scaled_high4[i] <= charge3 * $signed(delta3[i][23:12]);
      scaled_low4[i] <= charge3 * $signed({1'b0, delta3[i][11:0]});
    end
  end

  // STAGE 5 TABLE READ AND CHARGE SHIFT
  // The shifted word keeps one bit below the quotient as the rounding bit.
  // For a shift of 0 that bit is zero and the sticky mask is empty.
  logic [40:0] scaled5_sum [3];
  logic [41:0] shifted5 [3];
  logic [40:0] sticky_mask5;
  logic [2:0]  round5;

  assign sticky_mask5 = ~({41{1'b1}} << charge_shift) >> 1;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled5_sum[i] = {scaled_high4[i], 12'b0} + {{12{scaled_low4[i][28]}}, scaled_low4[i]};
      shifted5[i] = $signed({scaled5_sum[i], 1'b0}) >>> charge_shift;
      round5[i] = shifted5[i][0] && ((|(scaled5_sum[i] & sticky_mask5)) || shifted5[i][1]);
    end
  end

  logic [9:0]         fraction5;
  logic signed [15:0] value5;
  logic signed [15:0] slope5;
  logic [23:0]        scaled5 [3];

  always_ff @(posedge stage_clk[5]) begin
    in_range5 <= in_range4;
    fraction5 <= fraction4;
    value5 <= table_words[32*segment4+16 +: 16];
    slope5 <= table_words[32*segment4 +: 16];
  end

  always_ff @(posedge scaled_clk[5]) begin
    for (int i = 0; i < 3; i++) begin
      scaled5[i] <= shifted5[i][24:1] + 24'(round5[i]);
    end
  end

  // STAGE 6 INTERPOLATION PRODUCT
  logic signed [15:0] value6;
  logic signed [25:0] product6;
  logic [23:0]        scaled6 [3];

  always_ff @(posedge stage_clk[6]) begin
    in_range6 <= in_range5;
    value6 <= value5;
    product6 <= slope5 * $signed({1'b0, fraction5});
  end

  always_ff @(posedge scaled_clk[6]) begin
    scaled6 <= scaled5;
  end

  // STAGE 7 INTERPOLATION SUM
  // Zeroing g outside the cutoff zeroes the force, rounding included.
  logic               round7;
  logic signed [16:0] table7_next;

  assign round7 = product6[9] && ((|product6[8:0]) || product6[10]);
  assign table7_next = {value6[15], value6} + {product6[25], product6[25:10]} + {16'b0, round7};

  logic signed [16:0] table7;
  logic [23:0]        scaled7 [3];

  always_ff @(posedge stage_clk[7]) begin
    table7 <= in_range6 ? table7_next : '0;
  end

  always_ff @(posedge scaled_clk[7]) begin
    scaled7 <= scaled6;
  end

  // STAGE 8 FORCE PARTIALS
  logic signed [28:0] force_high8 [3];
  logic signed [28:0] force_low8 [3];

  always_ff @(posedge stage_clk[8]) begin
    for (int i = 0; i < 3; i++) begin
      force_high8[i] <= table7 * $signed(scaled7[i][23:12]);
      force_low8[i] <= table7 * $signed({1'b0, scaled7[i][11:0]});
    end
  end

  // STAGE 9 FORCE VECTOR
  // The high partial sits 12 bits up, so the low partial alone decides the
  // rounding of the 9-bit shift.
  logic [2:0]         round9;
  logic signed [31:0] force9_next [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      round9[i] = force_low8[i][8] && ((|force_low8[i][7:0]) || force_low8[i][9]);
      force9_next[i] = {force_high8[i], 3'b0} + {{12{force_low8[i][28]}}, force_low8[i][28:9]} + {31'b0, round9[i]};
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    force_x <= force9_next[0];
    force_y <= force9_next[1];
    force_z <= force9_next[2];
  end

  assign force_valid = valid[STAGES];
  assign force_slot = slot[STAGES];
  assign force_first = first[STAGES];
  assign force_last = last[STAGES];

  // CHECKS
  // A slot read with force_valid must be one issued with a valid pair, never
  // what a reset left in an empty stage. The reference line takes only the
  // pipeline's inputs, so the check starts at the first edge with rst_n low.
`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic [STAGES:1] reference_valid;
  logic [SLOT_BITS-1:0] reference_slot [1:STAGES];

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    reference_valid <= (rst_n === 1'b1) ? {reference_valid[STAGES-1:1], issue_valid === 1'b1} : '0;
    reference_slot[1] <= issue_slot;
    for (int i = 2; i <= STAGES; i++) begin
      reference_slot[i] <= reference_slot[i-1];
    end
  end

  for (genvar k = 4; k <= 7; k++) begin : g_scaled_check
    scaled_path_stops: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) scaled_primed[k] && !stage_enable[k] |-> !scaled_enable[k]);
  end
  scaled_path_waits_outside_4: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) scaled_primed[4] && !in_range4_next |-> !scaled_enable[4]);
  scaled_path_waits_outside_5: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) scaled_primed[5] && !in_range4 |-> !scaled_enable[5]);
  scaled_path_waits_outside_6: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) scaled_primed[6] && !in_range5 |-> !scaled_enable[6]);
  scaled_path_waits_outside_7: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) scaled_primed[7] && !in_range6 |-> !scaled_enable[7]);
  slot_read_when_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) force_valid |-> reference_valid[STAGES] && force_slot == reference_slot[STAGES]);
`endif

endmodule
