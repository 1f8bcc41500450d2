// West strip with the ingress register, row launchers and reset stretch.
module pia_west_strip (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] ingress_valid,
  input  logic [255:0] ingress_data,
  output logic ingress_ready,

  output logic stretched_rst_n,
  input  logic batch_done,

  output logic [pia_pkg::ROWS-1:0] atom_valid,
  output logic [pia_pkg::ROWS-1:0][pia_pkg::RECORD_BITS-1:0] atom_data,
  input  logic [pia_pkg::ROWS-1:0] atom_credit
);

  import pia_pkg::*;

  // RESET STRETCH
  logic released;

  pia_reset_stretch u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .stretched_rst_n(stretched_rst_n),
    .released(released)
  );


  // ROW SORT
  function automatic logic [ROWS-1:0] record_rows(input logic [3:0] kind, input logic [1:0] row);
    case (kind)
      KIND_ATOM, KIND_RESIDENT: record_rows = ROWS'(1) << row;
      KIND_TABLE, KIND_CONFIG, KIND_BATCH_END: record_rows = '1;
      default: record_rows = '0;
    endcase
  endfunction

  // INGRESS REGISTER
  // Valid bits are held per row, so reserved kinds are dropped here.
  logic transfer;
  logic [1:0][RECORD_BITS-1:0] offered;
  logic [1:0][RECORD_BITS-1:0] ingress_records;
  logic [1:0][ROWS-1:0] ingress_rows;

  assign transfer = ingress_ready && rst_n;
  assign offered = ingress_data;

  logic [1:0][ROWS-1:0] offered_rows;

  for (genvar i = 0; i < 2; i++) begin : g_sort
    assign offered_rows[i] = record_rows(offered[i][KIND_MSB:KIND_LSB], offered[i][ROW_MSB:ROW_LSB]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_rows <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        ingress_rows[i] <= (transfer && ingress_valid[i]) ? offered_rows[i] : '0;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_ingress
    logic record_clock;
    logic [RECORD_BITS-1:0] record;

    pia_clock_gate u_gate (
      .clk(clk),
      .enable(transfer && ingress_valid[i]),
      .scan_en(scan_en),
      .gclk(record_clock)
    );

    always_ff @(posedge record_clock) begin
      record <= offered[i];
    end

    assign ingress_records[i] = record;
  end

  // BATCH DONE
  logic batch_done_held;

  always_ff @(posedge clk) begin
    if (!stretched_rst_n) begin
      batch_done_held <= 1'b0;
    end else begin
      batch_done_held <= batch_done;
    end
  end

  // ROW LAUNCHERS
  logic [ROWS-1:0] row_room;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    pia_row_launcher u_launcher (
      .clk(clk),
      .rst_n(stretched_rst_n),
      .scan_en(scan_en),
      .record_valid({ingress_rows[1][r], ingress_rows[0][r]}),
      .record_data(ingress_records),
      .batch_done(batch_done_held),
      .room(row_room[r]),
      .atom_valid(atom_valid[r]),
      .atom_data(atom_data[r]),
      .atom_credit(atom_credit[r])
    );
  end

  // INGRESS READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= released && (&row_room);
    end
  end

endmodule
