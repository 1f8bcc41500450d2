// Thirty-two segment force table with one clock gate per segment.
module pia_force_table (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          write,
  input  logic [4:0]    write_segment,
  input  logic [15:0]   write_value,
  input  logic [15:0]   write_slope,
  output logic [1023:0] table_words
);

  for (genvar s = 0; s < 32; s++) begin : g_segment
    logic gclk;
    logic [31:0] word;

    pia_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_segment == 5'(s))),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {write_value, write_slope};
    end

    assign table_words[32*s +: 32] = word;
  end

endmodule
