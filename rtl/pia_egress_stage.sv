// Egress register with one skid beat behind it.
module pia_egress_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] offer_valid,
  input  logic [255:0] offer_data,
  output logic space,                            // an offer is taken whatever egress_ready does

  output logic [1:0] egress_valid,
  output logic [255:0] egress_data,
  input  logic egress_ready
);

  // egress_ready arrives late in the cycle, so it reaches only the
  // hold-or-advance select of these two registers.
  logic advance;
  logic offered;
  logic [1:0] skid_valid;
  logic [255:0] skid_data;

  assign advance = !egress_valid[0] || egress_ready;
  assign offered = offer_valid[0];
  assign space = !skid_valid[0];

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 2'b00;
      skid_valid <= 2'b00;
    end else if (advance) begin
      egress_valid <= skid_valid[0] ? skid_valid : offer_valid;
      skid_valid <= 2'b00;
    end else if (offered) begin
      skid_valid <= offer_valid;
    end
  end

  // EGRESS REGISTER
  logic egress_clock;

  pia_clock_gate u_egress_gate (
    .clk(clk),
    .enable(advance && (skid_valid[0] || offered)),
    .scan_en(scan_en),
    .gclk(egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    egress_data <= skid_valid[0] ? skid_data : offer_data;
  end

  // SKID BEAT
  logic skid_clock;

  pia_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!advance && offered),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= offer_data;
  end

  // CHECKS
  // This stage takes rst_n from the pin, where a reset can be one cycle
  // long, so the checks start after the first edge that samples it low.
`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  offer_with_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) offered |-> space);
  lane_zero_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) offer_valid != 2'b10);
`endif

endmodule
