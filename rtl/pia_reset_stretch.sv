// Reset stretch and release count for the array.
module pia_reset_stretch (
  input  logic clk,
  input  logic rst_n,
  output logic stretched_rst_n,
  output logic released
);

  // The tiles re-register the stretched reset once each along a row and the
  // east and south strips take it through five registers each, four of them
  // shared along the south strip, so the strips are the last to leave reset.
  // Released waits for them, and falls at the first edge that samples rst_n
  // low, ahead of the stretch.
  localparam int STRETCH_CYCLES = 8;
  localparam int STRIP_DELAY = 5;
  localparam logic [3:0] STRETCH_END = 4'(STRETCH_CYCLES - 1);
  localparam logic [3:0] RELEASE_END = 4'(STRETCH_CYCLES - 1 + STRIP_DELAY);

  logic reset_sample;
  logic [3:0] hold_count;

  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  // HOLD COUNT
  always_ff @(posedge clk) begin
    if (!reset_sample) begin
      hold_count <= '0;
    end else if (hold_count != RELEASE_END) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    stretched_rst_n <= reset_sample && (hold_count >= STRETCH_END);
    released <= rst_n && reset_sample && (hold_count == RELEASE_END);
  end

endmodule
